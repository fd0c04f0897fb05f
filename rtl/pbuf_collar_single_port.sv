// ----------------------------------------------------------------------
// pbuf_collar_single_port.sv
// MBIST collar for a single-port RAM macro
// ----------------------------------------------------------------------

module pbuf_collar_single_port #(
  parameter int ADDR_W = 8,
  parameter int BITS   = 64
) (
  input  logic              clk,

  // ---- Functional side -----------------------------------------------
  input  logic              ce,
  input  logic              we,
  input  logic [ADDR_W-1:0] addr,
  input  logic [BITS-1:0]   wdata,

  // ---- Macro pins ----------------------------------------------------
  output logic              macro_ce,
  output logic              macro_we,
  output logic [ADDR_W-1:0] macro_addr,
  output logic [BITS-1:0]   macro_wdata,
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
  assign macro_ce    = bist_sel ? (bist_we | bist_re) : ce;
  assign macro_we    = bist_sel ? bist_we : we;
  assign macro_addr  = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? {BITS{bist_data}} : wdata;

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
