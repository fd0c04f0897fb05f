// ----------------------------------------------------------------------
// pbuf_collar_two_port.sv
// MBIST collar for a 1R1W register-file macro
// ----------------------------------------------------------------------

module pbuf_collar_two_port #(
  parameter int ADDR_W = 7,
  parameter int BITS   = 64
) (
  input  logic              clk,

  // ---- Functional side -----------------------------------------------
  input  logic              wen,
  input  logic [ADDR_W-1:0] waddr,
  input  logic [BITS-1:0]   wdata,
  input  logic              ren,
  input  logic [ADDR_W-1:0] raddr,

  // ---- Macro pins ----------------------------------------------------
  output logic              macro_wen,
  output logic [ADDR_W-1:0] macro_waddr,
  output logic [BITS-1:0]   macro_wdata,
  output logic              macro_ren,
  output logic [ADDR_W-1:0] macro_raddr,
  input  logic [BITS-1:0]   macro_rdata,

  // ---- Test side -----------------------------------------------------
  input  logic              bist_sel,
  input  logic              bist_we,
  input  logic              bist_re,
  input  logic [ADDR_W-1:0] bist_addr,
  input  logic              bist_data,
  input  logic              bist_cmp,
  input  logic              bist_expect,
  input  logic              bist_clear,
  output logic              bist_fail
);

  logic mismatch;

  // ---- Input muxes ---------------------------------------------------
  assign macro_wen   = bist_sel ? bist_we : wen;
  assign macro_waddr = bist_sel ? bist_addr : waddr;
  assign macro_wdata = bist_sel ? {BITS{bist_data}} : wdata;
  assign macro_ren   = bist_sel ? bist_re : ren;
  assign macro_raddr = bist_sel ? bist_addr : raddr;

  // ---- Comparator ----------------------------------------------------
  assign mismatch = macro_rdata != {BITS{bist_expect}};

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_cmp && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
