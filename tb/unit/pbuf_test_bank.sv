// ----------------------------------------------------------------------
// pbuf_test_bank.sv
// Partition MBIST stand-in for the unit testbench
// ----------------------------------------------------------------------

// Holds the partition controller and its eight bank macros with the
// functional ports idle, and registers run on entry as the partition does.
module pbuf_test_bank (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_run,
  output logic       mbist_done,
  output logic [7:0] mbist_fail
);

  logic       run_in;
  logic       bist_sel;
  logic       bist_we;
  logic       bist_re;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_cmp;
  logic       bist_expect;
  logic       bist_clear;
  logic [7:0] bist_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_in <= 1'b0;
    end else begin
      run_in <= mbist_run;
    end
  end

  pbuf_bank_mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_run   (run_in),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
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

  for (genvar m = 0; m < 8; m++) begin : gen_mem
    logic [63:0] rdata;

    pbuf_mem_256x64 u_mem (
      .clk         (clk),
      .ce          (1'b0),
      .we          (1'b0),
      .addr        (8'd0),
      .wdata       (64'd0),
      .rdata       (rdata),
      .bist_sel    (bist_sel),
      .bist_we     (bist_we),
      .bist_re     (bist_re),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_cmp    (bist_cmp),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[m])
    );
  end

endmodule
