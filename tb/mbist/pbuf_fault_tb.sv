// ----------------------------------------------------------------------
// pbuf_fault_tb.sv
// Slice MBIST testbench with planted macro faults
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module pbuf_fault_tb;

  // ==== Constants =====================================================

  localparam logic [11:0] REG_MBIST_CTRL  = 12'h004;
  localparam logic [11:0] REG_MBIST_STAT  = 12'h008;
  localparam logic [11:0] REG_MBIST_FAIL0 = 12'h00C;
  localparam logic [11:0] REG_MBIST_FAIL1 = 12'h010;

  localparam int  MACROS         = 39;
  localparam int  FAULT_SLOTS    = 8;
  localparam int  FILL_LIMIT     = 4000;
  localparam int  MBIST_LIMIT    = 10000;
  localparam int  WATCHDOG       = 20000;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_OFFSET_NS = 3.3;

  // ==== Clocks, resets and ports ======================================

  logic  clk     = 0;
  logic  pclk    = 0;
  logic  rst_n   = 0;
  logic  presetn = 0;
  real   clk_period_ns = 1.0;
  int    clk_edges     = 0;
  int    errors        = 0;
  string run_name      = "clean";

  logic [3:0]    req_ready;
  logic [3:0]    rd_valid;
  logic [1023:0] rd_data;
  logic [23:0]   rd_tag;
  logic [3:0]    span_ready;
  logic          in_ready;
  logic          qm_valid;
  logic [8:0]    qm_page;
  logic [1:0]    qm_cells;
  logic          qm_sop;
  logic          qm_eop;
  logic [4:0]    qm_copies;
  logic [11:0]   paddr   = '0;
  logic          psel    = 0;
  logic          penable = 0;
  logic          pwrite  = 0;
  logic [31:0]   pwdata  = '0;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic [39:0]   scan_out;

  // Ingress, egress and scan inputs stay idle for the whole run.
  pbuf_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (256'b0),
    .in_sop     (1'b0),
    .in_eop     (1'b0),
    .in_copies  (5'b0),
    .req_valid  (4'b0),
    .req_ready  (req_ready),
    .req_page   (36'b0),
    .req_cell   (8'b0),
    .req_tag    (24'b0),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .rd_tag     (rd_tag),
    .span_valid (4'b0),
    .span_ready (span_ready),
    .span_head  (36'b0),
    .span_pages (36'b0),
    .qm_valid   (qm_valid),
    .qm_page    (qm_page),
    .qm_cells   (qm_cells),
    .qm_sop     (qm_sop),
    .qm_eop     (qm_eop),
    .qm_copies  (qm_copies),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (40'b0),
    .scan_out   (scan_out)
  );

  // ==== Macro names by fail bit =======================================
  // Bit 8b + 4r + s is bank b, row r, slice s, then the two page-table
  // macros, the free list and the four span logs.
  string macro_name [MACROS];
  bit    planted    [MACROS];

  initial begin
    for (int bank = 0; bank < 4; bank++)
      for (int row = 0; row < 2; row++)
        for (int slice = 0; slice < 4; slice++)
          macro_name[8 * bank + 4 * row + slice] =
            $sformatf("u_bank%0d.u_array.g_row[%0d].g_slice[%0d].u_mem.u_macro", bank, row, slice);
    macro_name[32] = "u_page_table.g_macro[0].u_mem.u_macro";
    macro_name[33] = "u_page_table.g_macro[1].u_mem.u_macro";
    macro_name[34] = "u_free_list.u_mem.u_macro";
    for (int group = 0; group < 4; group++)
      macro_name[35 + group] = $sformatf("g_span_log[%0d].u_span_log.u_mem.u_macro", group);
  end

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL %s at edge %0d: %s", run_name, clk_edges, what);
  endfunction

  // ==== Clocks ========================================================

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

  initial begin
    #(PCLK_OFFSET_NS);
    forever begin
      pclk = 1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // ==== APB ===========================================================
  // Each transfer ends at the pclk edge that samples pready high, and
  // returns the clk edge count of that moment.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output int end_edge);
    @(negedge pclk);
    paddr   = address;
    pwrite  = write;
    pwdata  = data;
    psel    = 1;
    penable = 0;
    @(negedge pclk);
    penable = 1;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1)
        break;
    end
    read_data = prdata;
    end_edge  = clk_edges;
    if (pslverr !== 1'b0)
      fail($sformatf("pslverr on an access to 0x%03h", address));
    @(negedge pclk);
    psel    = 0;
    penable = 0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value, output int end_edge);
    apb_transfer(0, address, '0, value, end_edge);
  endtask

  // ==== Run ===========================================================

  initial begin
    string       spec;
    string       target;
    int          found;
    int          start_edge;
    int          done_edge;
    int          fill_start;
    logic [31:0] status;
    logic [31:0] fail_low;
    logic [31:0] fail_high;
    logic [38:0] fail_bits;
    logic [31:0] unused;
    bit          any_planted;
    string       verdict;

    // ---- Planted faults, from the same plusargs as the models ----
    #0;
    any_planted = 0;
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      if ($value$plusargs($sformatf("fault%0d=%%s", slot), spec)) begin
        target = "";
        for (int position = 0; position < spec.len() && spec[position] != ":"; position++)
          target = {target, spec.substr(position, position)};
        found = -1;
        for (int index = 0; index < MACROS; index++)
          if (macro_name[index] == target)
            found = index;
        if (found < 0) begin
          fail($sformatf("fault%0d names no macro of the slice: %s", slot, target));
        end else begin
          planted[found] = 1;
          any_planted    = 1;
        end
      end
    end

    // ---- Resets and free-list fill ----
    repeat (40) @(posedge clk);
    presetn = 1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    fill_start = clk_edges;
    while (in_ready !== 1'b1) begin
      @(posedge clk);
      if (clk_edges - fill_start > FILL_LIMIT) begin
        fail($sformatf("in_ready did not rise within %0d cycles of the core reset", FILL_LIMIT));
        break;
      end
    end
    repeat (20) @(posedge clk);

    // ---- March ----
    apb_transfer(1, REG_MBIST_CTRL, 32'h1, unused, start_edge);
    $display("%s: MBIST start written at edge %0d", run_name, start_edge);
    forever begin
      reg_read(REG_MBIST_STAT, status, done_edge);
      if (status[1] === 1'b1)
        break;
      if (status[2] !== 1'b0)
        fail($sformatf("MBIST_STAT reads 0x%08h, fail before done", status));
      if (done_edge - start_edge > MBIST_LIMIT) begin
        fail($sformatf("MBIST done not seen within %0d cycles of the start", MBIST_LIMIT));
        break;
      end
    end
    $display("%s: MBIST done after %0d cycles", run_name, done_edge - start_edge);
    if (done_edge - start_edge > MBIST_LIMIT)
      fail($sformatf("MBIST took %0d cycles, more than %0d", done_edge - start_edge, MBIST_LIMIT));

    // ---- Status by macro ----
    reg_read(REG_MBIST_STAT, status, done_edge);
    reg_read(REG_MBIST_FAIL0, fail_low, done_edge);
    reg_read(REG_MBIST_FAIL1, fail_high, done_edge);
    fail_bits = {fail_high[6:0], fail_low};
    if (status !== (any_planted ? 32'h6 : 32'h2))
      fail($sformatf("MBIST_STAT reads 0x%08h, expected 0x%08h", status, any_planted ? 32'h6 : 32'h2));
    if (fail_high[31:7] !== '0)
      fail($sformatf("MBIST_FAIL1 unused bits set: 0x%08h", fail_high));
    for (int index = 0; index < MACROS; index++) begin
      verdict = "unknown";
      if (fail_bits[index] === 1'b1)
        verdict = "fail";
      if (fail_bits[index] === 1'b0)
        verdict = "pass";
      $display("%s: MBIST macro %s %s", run_name, macro_name[index], verdict);
      if (fail_bits[index] !== planted[index])
        fail($sformatf("fail bit %0d of %s reads %b, expected %b", index, macro_name[index], fail_bits[index],
                       planted[index]));
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", run_name, errors);
    $finish;
  end

endmodule
