// ----------------------------------------------------------------------
// pbuf_mem_256x32.sv
// Page-table RAM with its MBIST collar
// ----------------------------------------------------------------------

module pbuf_mem_256x32 (
  input  logic         clk,

  // ---- Functional port -----------------------------------------------
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata,

  // ---- MBIST collar --------------------------------------------------
  input  logic         bist_sel,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_cmp,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;

  pbuf_collar_single_port #(
    .ADDR_W (8),
    .BITS   (32)
  ) u_collar (
    .clk         (clk),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .macro_ce    (macro_ce),
    .macro_we    (macro_we),
    .macro_addr  (macro_addr),
    .macro_wdata (macro_wdata),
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

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
