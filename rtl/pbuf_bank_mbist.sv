// ----------------------------------------------------------------------
// pbuf_bank_mbist.sv
// Partition MBIST controller over eight bank macros
// ----------------------------------------------------------------------

module pbuf_bank_mbist (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       mbist_run,
  output logic       mbist_done,
  output logic [7:0] mbist_fail,

  // ---- Shared collar bundle ------------------------------------------
  output logic       bist_sel,
  output logic       bist_we,
  output logic       bist_re,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_cmp,
  output logic       bist_expect,
  output logic       bist_clear,
  input  logic [7:0] bist_fail
);

  logic run_seen;
  logic start;
  logic march_done;

  // ---- Start on the rising run level ---------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
    end else begin
      run_seen <= mbist_run;
    end
  end

  assign start    = mbist_run && !run_seen;
  assign bist_sel = mbist_run;

  pbuf_march #(
    .ADDR_W (8),
    .WORDS  (256)
  ) u_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .done        (march_done),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear)
  );

  // ---- Result ---------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else if (march_done && !mbist_done) begin
      mbist_done <= 1'b1;
      mbist_fail <= bist_fail;
    end
  end

endmodule
