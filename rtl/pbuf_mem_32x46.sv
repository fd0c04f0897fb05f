// ----------------------------------------------------------------------
// pbuf_mem_32x46.sv
// Span-log register file with its MBIST collar
// ----------------------------------------------------------------------

module pbuf_mem_32x46 (
  input  logic         clk,

  // ---- Functional ports ----------------------------------------------
  input  logic         wen,
  input  logic [4:0]   waddr,
  input  logic [45:0]  wdata,
  input  logic         ren,
  input  logic [4:0]   raddr,
  output logic [45:0]  rdata,

  // ---- MBIST collar --------------------------------------------------
  input  logic         bist_sel,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [4:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_cmp,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic        macro_wen;
  logic [4:0]  macro_waddr;
  logic [45:0] macro_wdata;
  logic        macro_ren;
  logic [4:0]  macro_raddr;

  pbuf_collar_two_port #(
    .ADDR_W (5),
    .BITS   (46)
  ) u_collar (
    .clk         (clk),
    .wen         (wen),
    .waddr       (waddr),
    .wdata       (wdata),
    .ren         (ren),
    .raddr       (raddr),
    .macro_wen   (macro_wen),
    .macro_waddr (macro_waddr),
    .macro_wdata (macro_wdata),
    .macro_ren   (macro_ren),
    .macro_raddr (macro_raddr),
    .macro_rdata (rdata),
    .bist_sel    (bist_sel),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // Both ports share the core clock and every write covers the whole word.
  fakeregfile_32x46 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({46{1'b1}}),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
  );

endmodule
