// ----------------------------------------------------------------------
// pbuf_bank_fault_tb.sv
// Partition MBIST testbench with planted macro faults
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module pbuf_bank_fault_tb;

  // ==== Constants =====================================================

  // mbist_done follows the input register, the 2,564-cycle march and the
  // output register. Registered outputs may show for two cycles after
  // rst_n falls.
  localparam int MACROS        = 8;
  localparam int FAULT_SLOTS   = 8;
  localparam int MBIST_LATENCY = 1 + 2564 + 1;
  localparam int RESET_HOLD    = 10;
  localparam int RESET_IGNORE  = 2;
  localparam int WATCHDOG      = 12000;

  // ==== Clock, reset and ports ========================================

  logic  clk       = 0;
  logic  rst_n     = 0;
  logic  mbist_run = 0;
  real   clk_period_ns = 1.0;
  int    clk_edges     = 0;
  int    errors        = 0;
  string run_name      = "bank_clean";

  logic         wr_credit;
  logic         rd_valid;
  logic [1:0]   rd_group;
  logic [5:0]   rd_tag;
  logic [255:0] rd_data;
  logic         mbist_done;
  logic [7:0]   mbist_fail;
  logic [7:0]   scan_out;

  // Write, request and scan inputs stay idle for the whole run.
  pbuf_bank dut (
    .wr_valid   (1'b0),
    .wr_page    (9'b0),
    .wr_data    (256'b0),
    .wr_credit  (wr_credit),
    .rq_valid   (4'b0),
    .rq_page    (36'b0),
    .rq_tag     (24'b0),
    .gnt_valid  (1'b0),
    .gnt_group  (2'b0),
    .rd_valid   (rd_valid),
    .rd_group   (rd_group),
    .rd_tag     (rd_tag),
    .rd_data    (rd_data),
    .mbist_run  (mbist_run),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .scan_in    (8'b0),
    .scan_out   (scan_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .clk        (clk),
    .rst_n      (rst_n)
  );

  // ==== Bench state ===================================================

  // Bit 4r + s of mbist_fail is row r, slice s.
  string      macro_name [MACROS];
  logic [7:0] planted    = '0;
  logic [7:0] result     = '0;
  bit         in_reset   = 1;
  int         reset_edge = 0;
  int         run_edge   = -1;
  int         done_edge  = -1;
  bit         holding    = 0;
  bit         reported [3];

  initial begin
    for (int row = 0; row < 2; row++)
      for (int slice = 0; slice < 4; slice++)
        macro_name[4 * row + slice] = $sformatf("u_array.g_row[%0d].g_slice[%0d].u_mem.u_macro", row, slice);
  end

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL %s at edge %0d: %s", run_name, clk_edges, what);
  endfunction

  function automatic void fail_once(int check, string what);
    if (!reported[check]) begin
      reported[check] = 1;
      fail(what);
    end
  endfunction

  // ==== Clock =========================================================

  initial begin
    void'($value$plusargs("run=%s", run_name));
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = 1;
      clk_edges++;
      if (clk_edges > WATCHDOG) begin
        $display("BENCH FAIL %s: watchdog after %0d clk cycles", run_name, WATCHDOG);
        $finish;
      end
      #(clk_period_ns / 2.0);
      clk = 0;
    end
  end

  // ==== Done and fail, every cycle ====================================
  // Inputs change on the falling edge, where the outputs are checked.
  // Once the first march has finished, done and fail must hold until the
  // next core reset, whatever mbist_run does.
  always @(negedge clk) begin
    if (!in_reset || clk_edges > reset_edge + RESET_IGNORE) begin
      if (in_reset || run_edge < 0 || clk_edges < run_edge + MBIST_LATENCY) begin
        if (mbist_done !== 1'b0 && run_edge >= 0 && !in_reset)
          fail_once(0, $sformatf("mbist_done after %0d cycles, expected %0d", clk_edges - run_edge, MBIST_LATENCY));
        else if (mbist_done !== 1'b0)
          fail_once(0, "mbist_done is not 0 with no run since the core reset");
      end else if (mbist_done !== 1'b1) begin
        fail_once(1, $sformatf("mbist_done is not 1 %0d cycles after mbist_run rose", clk_edges - run_edge));
      end else if (done_edge < 0) begin
        done_edge = clk_edges;
        result    = mbist_fail;
      end else if (holding && mbist_fail !== result) begin
        fail_once(2, $sformatf("mbist_fail changed from 0x%02h to 0x%02h after mbist_done", result, mbist_fail));
      end
    end
  end

  // ==== Run ===========================================================

  initial begin
    string spec;
    string target;
    string verdict;
    int    found;

    // ---- Planted faults, from the same plusargs as the models ----
    #0;
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      if ($value$plusargs($sformatf("fault%0d=%%s", slot), spec)) begin
        target = "";
        for (int position = 0; position < spec.len() && spec[position] != ":"; position++)
          target = {target, spec.substr(position, position)};
        found = -1;
        for (int index = 0; index < MACROS; index++)
          if (macro_name[index] == target)
            found = index;
        if (found < 0)
          fail($sformatf("fault%0d names no macro of the partition: %s", slot, target));
        else
          planted[found] = 1;
      end
    end

    // ---- Reset ----
    repeat (RESET_HOLD) @(negedge clk);
    rst_n    = 1;
    in_reset = 0;
    repeat (20) @(negedge clk);

    // ---- First march ----
    mbist_run = 1;
    run_edge  = clk_edges;
    $display("%s: mbist_run driven high at edge %0d", run_name, run_edge);
    while (done_edge < 0 && clk_edges < run_edge + MBIST_LATENCY + 100)
      @(negedge clk);
    if (done_edge < 0) begin
      fail("mbist_done never rose");
    end else begin
      $display("%s: MBIST done after %0d cycles", run_name, done_edge - run_edge);
      for (int index = 0; index < MACROS; index++) begin
        verdict = "unknown";
        if (result[index] === 1'b1)
          verdict = "fail";
        if (result[index] === 1'b0)
          verdict = "pass";
        $display("%s: MBIST macro %s %s", run_name, macro_name[index], verdict);
      end
      if (result !== planted)
        fail($sformatf("mbist_fail reads 0x%02h, expected 0x%02h", result, planted));
    end

    // ---- Second march, cut short ----
    // mbist_run falls and rises again, which restarts the engine, and
    // falls again in its third element. The collars then compare the
    // idle macros' read data, so their fail bits no longer match the
    // first march.
    holding = 1;
    repeat (20) @(negedge clk);
    mbist_run = 0;
    repeat (10) @(negedge clk);
    mbist_run = 1;
    repeat (1000) @(negedge clk);
    mbist_run = 0;
    repeat (MBIST_LATENCY) @(negedge clk);
    holding = 0;

    // ---- Core reset ----
    rst_n      = 0;
    in_reset   = 1;
    reset_edge = clk_edges;
    repeat (RESET_HOLD) @(negedge clk);
    rst_n     = 1;
    in_reset  = 0;
    run_edge  = -1;
    done_edge = -1;
    repeat (50) @(negedge clk);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", run_name, errors);
    $finish;
  end

endmodule
