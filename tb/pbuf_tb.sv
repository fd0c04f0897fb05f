// ----------------------------------------------------------------------
// pbuf_tb.sv
// Self-checking top-level testbench of pbuf_top
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module pbuf_tb;

  import pbuf_tb_pkg::*;

  // ==== Constants =====================================================

  // ---- Register map --------------------------------------------------
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_MBIST_CTRL  = 12'h004;
  localparam logic [11:0] REG_MBIST_STAT  = 12'h008;
  localparam logic [11:0] REG_MBIST_FAIL0 = 12'h00C;
  localparam logic [11:0] REG_MBIST_FAIL1 = 12'h010;
  localparam logic [11:0] REG_CONFIG      = 12'h014;
  localparam logic [11:0] REG_OCCUPANCY   = 12'h018;
  localparam logic [11:0] REG_DROPPED     = 12'h01C;
  localparam logic [11:0] REG_DISCARDED   = 12'h020;
  localparam logic [31:0] ID_VALUE        = 32'h5042_5546;

  // ---- Timing rules --------------------------------------------------
  localparam int  CLOSE_LIMIT    = 10;
  localparam int  RESET_QUIET    = 3;
  localparam int  RESET_OPEN     = 2;
  localparam int  FILL_MINIMUM   = 128;
  localparam int  SETTLE_CYCLES  = 300;
  localparam int  MBIST_LIMIT    = 10000;
  localparam int  MARCH_MINIMUM  = 2560;
  localparam int  PAGES          = 512;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_DRIFT_NS  = 10.07;
  localparam real PCLK_OFFSET_NS = 3.3;
  localparam string RUN_NAMES [12] = '{"workload", "latency", "reclaim", "mbist", "mbist_traffic", "core_reset",
                                       "apb_reset", "errors", "short", "five", "near_empty", "murphi"};

  // ==== Clocks, resets and ports ======================================

  logic clk     = 0;
  logic pclk    = 0;
  logic rst_n   = 0;
  logic presetn = 0;
  real  clk_period_ns  = 1.0;
  real  pclk_period_ns = PCLK_PERIOD_NS;
  event accept_tick;
  event control_tick;

  // ---- West edge -----------------------------------------------------
  logic           in_valid;
  logic           in_ready;
  logic [255:0]   in_data;
  logic           in_sop;
  logic           in_eop;
  logic [4:0]     in_copies;

  // ---- East edge -----------------------------------------------------
  logic [3:0]     req_valid;
  logic [3:0]     req_ready;
  logic [35:0]    req_page;
  logic [7:0]     req_cell;
  logic [23:0]    req_tag;
  logic [3:0]     rd_valid;
  logic [1023:0]  rd_data;
  logic [23:0]    rd_tag;
  logic [3:0]     span_valid;
  logic [3:0]     span_ready;
  logic [35:0]    span_head;
  logic [35:0]    span_pages;

  // ---- North edge ----------------------------------------------------
  logic           qm_valid;
  logic [8:0]     qm_page;
  logic [1:0]     qm_cells;
  logic           qm_sop;
  logic           qm_eop;
  logic [4:0]     qm_copies;
  logic [11:0]    paddr;
  logic           psel;
  logic           penable;
  logic           pwrite;
  logic [31:0]    pwdata;
  logic [31:0]    prdata;
  logic           pready;
  logic           pslverr;

  // ---- South edge ----------------------------------------------------
  logic           scan_en   = 0;
  logic           test_mode = 0;
  logic [39:0]    scan_in   = '0;
  logic [39:0]    scan_out;

  pbuf_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_sop     (in_sop),
    .in_eop     (in_eop),
    .in_copies  (in_copies),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_page   (req_page),
    .req_cell   (req_cell),
    .req_tag    (req_tag),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .rd_tag     (rd_tag),
    .span_valid (span_valid),
    .span_ready (span_ready),
    .span_head  (span_head),
    .span_pages (span_pages),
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  pbuf_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // ==== Bench state ===================================================

  bit frozen          = 1;
  int reset_fall_edge = 0;
  int reset_rise_edge = -100;
  bit ports_closed    = 0;
  int close_deadline  = 0;
  int mbist_start_edge;
  int watchdog_cycles = 20000;
  bit window_open     = 0;
  bit reported [9];

  // ---- Traffic profile -----------------------------------------------
  bit       traffic_on     = 0;
  int       profile_min    = 4;
  int       profile_max    = 16;
  int       profile_copies = 3;
  int       profile_zero   = 0;
  bit [3:0] profile_groups = 4'hF;
  int       rotation       = 0;
  int       discarded_sent = 0;

  function automatic void fail_once(int check, string what);
    if (!reported[check]) begin
      reported[check] = 1;
      fail(what);
    end
  endfunction

  // ==== Clocks ========================================================
  // Each clk period runs: accept tick, rising edge, control tick, falling
  // edge. Drivers change on the falling edge, handshakes are resolved at
  // the accept tick and the test sequence moves at the control tick.
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0;
    random_seed(seed);
    forever begin
      #(clk_period_ns / 4.0);
      -> accept_tick;
      #(clk_period_ns / 4.0);
      clk = 1;
      clk_edges++;
      if (clk_edges > watchdog_cycles) begin
        fail($sformatf("watchdog: run %s passed %0d clk cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
      #(clk_period_ns / 4.0);
      -> control_tick;
      #(clk_period_ns / 4.0);
      clk = 0;
    end
  end

  initial begin
    #(PCLK_OFFSET_NS);
    forever begin
      pclk = 1;
      #(pclk_period_ns / 2.0);
      pclk = 0;
      #(pclk_period_ns / 2.0);
    end
  end

  // ==== Per-cycle engine ==============================================

  always @(negedge clk) begin
    int cycle;
    cycle = clk_edges;

    // Reset and close rules
    if (!rst_n && cycle >= reset_fall_edge + 1 + RESET_QUIET) begin
      if (in_ready !== 1'b0 || req_ready !== 4'b0 || span_ready !== 4'b0)
        fail_once(0, $sformatf("ready high while rst_n is low (in %b req %b span %b)", in_ready, req_ready, span_ready));
      if (rd_valid !== 4'b0 || qm_valid !== 1'b0)
        fail_once(1, $sformatf("rd_valid %b or qm_valid %b while rst_n is low", rd_valid, qm_valid));
    end
    if (rst_n && cycle <= reset_rise_edge + RESET_OPEN) begin
      if (in_ready !== 1'b0 || req_ready !== 4'b0 || span_ready !== 4'b0)
        fail_once(2, $sformatf("ready high in cycle %0d after rst_n rose (in %b req %b span %b)",
                               cycle - reset_rise_edge, in_ready, req_ready, span_ready));
    end
    // The free list fill writes 128 words through one port
    if (rst_n && cycle <= reset_rise_edge + FILL_MINIMUM && in_ready !== 1'b0)
      fail_once(7, $sformatf("in_ready high %0d cycles after rst_n rose, before the free list can be filled",
                             cycle - reset_rise_edge));
    if (ports_closed && cycle >= close_deadline) begin
      if (in_ready !== 1'b0 || req_ready !== 4'b0 || span_ready !== 4'b0)
        fail_once(3, $sformatf("ports open %0d cycles after the MBIST start (in %b req %b span %b)",
                               cycle - mbist_start_edge, in_ready, req_ready, span_ready));
    end

    // Monitors
    if (!frozen) begin
      if (qm_valid === 1'b1)
        pbuf_tb_scoreboard::record_seen(qm_page, qm_cells, qm_sop, qm_eop, qm_copies, cycle);
      else if (qm_valid !== 1'b0)
        fail_once(4, "qm_valid is unknown after reset");
      if ($isunknown(rd_valid))
        fail_once(5, "rd_valid is unknown after reset");
      pbuf_tb_egress::sample_returns(rd_valid, rd_tag, rd_data, cycle, window_open);
      if (cycle % 64 == 0)
        pbuf_tb_egress::check_timeouts(cycle);
    end

    // Drivers
    if (frozen) begin
      in_valid   = 0;
      in_data    = junk256();
      in_sop     = 0;
      in_eop     = 0;
      in_copies  = '0;
      req_valid  = '0;
      req_page   = 36'(junk256());
      req_cell   = '0;
      req_tag    = '0;
      span_valid = '0;
      span_head  = 36'(junk256());
      span_pages = 36'(junk256());
    end else begin
      pbuf_tb_ingress::drive(in_valid, in_data, in_sop, in_eop, in_copies);
      pbuf_tb_egress::drive_requests(cycle, req_valid, req_page, req_cell, req_tag);
      pbuf_tb_egress::drive_spans(cycle, span_valid, span_head, span_pages);
    end
  end

  always @(accept_tick) begin
    int cycle;
    cycle = clk_edges;
    if (!frozen) begin
      pbuf_tb_ingress::accept(in_ready, window_open);
      pbuf_tb_egress::accept_requests(req_ready, cycle);
      pbuf_tb_egress::accept_spans(span_ready, cycle);
    end
  end

  // ==== Traffic =======================================================

  function automatic int make_packet(int cells, int copies, bit [3:0] groups);
    int packet;
    int used [4];
    int count;
    packet = pbuf_tb_scoreboard::new_packet(cells, copies);
    pbuf_tb_ingress::push(packet);
    count = 0;
    for (int group = 0; group < 4; group++)
      if (groups[group]) begin
        used[count] = group;
        count++;
      end
    for (int copy = 0; copy < copies; copy++)
      pbuf_tb_egress::assign_copy(packet, used[(rotation + copy) % count]);
    rotation++;
    if (copies == 0)
      discarded_sent++;
    return packet;
  endfunction

  function automatic void set_profile(int min_cells, int max_cells, int copies, int zero_percent, bit [3:0] groups);
    profile_min    = min_cells;
    profile_max    = max_cells;
    profile_copies = copies;
    profile_zero   = zero_percent;
    profile_groups = groups;
  endfunction

  always @(control_tick) begin
    int copies;
    if (traffic_on && !frozen) begin
      while (pbuf_tb_ingress::pending() < 8) begin
        copies = profile_copies;
        if (profile_zero != 0 && random_range(0, 99) < profile_zero)
          copies = 0;
        void'(make_packet(random_range(profile_min, profile_max), copies, profile_groups));
      end
    end
  end

  // ==== Sequence tasks ================================================

  task automatic cycles(int count);
    repeat (count) @(control_tick);
  endtask

  task automatic finish_run();
    $display("%s: %0d cells written, %0d reads returned (%0d without contention, longest %0d), %0d span records",
             test_name, pbuf_tb_ingress::accepted_cells, pbuf_tb_egress::reads_returned,
             pbuf_tb_egress::clean_reads, pbuf_tb_egress::latency_max, pbuf_tb_egress::spans_accepted);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, error_count);
    $finish;
  endtask

  task automatic give_up(string what);
    fail(what);
    finish_run();
  endtask

  function automatic string state_text();
    return $sformatf("ingress %0d packets queued, records caught up %0d, reads outstanding %0d, jobs open %0d/%0d/%0d/%0d, spans queued %0d/%0d/%0d/%0d, in_ready %b",
                     pbuf_tb_ingress::pending(), pbuf_tb_scoreboard::records_caught_up(),
                     pbuf_tb_egress::outstanding(),
                     pbuf_tb_egress::jobs_open[0], pbuf_tb_egress::jobs_open[1],
                     pbuf_tb_egress::jobs_open[2], pbuf_tb_egress::jobs_open[3],
                     pbuf_tb_egress::span_last[0] - pbuf_tb_egress::span_first[0],
                     pbuf_tb_egress::span_last[1] - pbuf_tb_egress::span_first[1],
                     pbuf_tb_egress::span_last[2] - pbuf_tb_egress::span_first[2],
                     pbuf_tb_egress::span_last[3] - pbuf_tb_egress::span_first[3], in_ready);
  endfunction

  function automatic bit ingress_done();
    return pbuf_tb_ingress::pending() == 0 && !pbuf_tb_ingress::presenting && pbuf_tb_scoreboard::records_caught_up();
  endfunction

  task automatic wait_ingress_done(int limit);
    int start;
    start = clk_edges;
    while (!ingress_done()) begin
      @(control_tick);
      if (clk_edges - start > limit)
        give_up($sformatf("packets not written and recorded within %0d cycles: %s", limit, state_text()));
    end
  endtask

  task automatic wait_reads_done(int limit);
    int start;
    start = clk_edges;
    while (!ingress_done() || pbuf_tb_egress::outstanding() != 0 ||
           pbuf_tb_egress::jobs_open[0] + pbuf_tb_egress::jobs_open[1] +
           pbuf_tb_egress::jobs_open[2] + pbuf_tb_egress::jobs_open[3] != 0) begin
      @(control_tick);
      if (clk_edges - start > limit)
        give_up($sformatf("copies not read within %0d cycles: %s", limit, state_text()));
    end
  endtask

  task automatic wait_outstanding_clear(int limit);
    int start;
    start = clk_edges;
    while (pbuf_tb_egress::outstanding() != 0) begin
      @(control_tick);
      if (clk_edges - start > limit)
        give_up($sformatf("reads outstanding after %0d cycles: %s", limit, state_text()));
    end
  endtask

  task automatic settle(int limit, int quiet = SETTLE_CYCLES);
    int start;
    traffic_on = 0;
    start = clk_edges;
    while (!(ingress_done() && pbuf_tb_egress::idle())) begin
      @(control_tick);
      if (clk_edges - start > limit)
        give_up($sformatf("slice did not drain within %0d cycles: %s", limit, state_text()));
    end
    cycles(quiet);
  endtask

  task automatic wait_in_ready(int limit);
    int start;
    start = clk_edges;
    while (in_ready !== 1'b1) begin
      @(control_tick);
      if (clk_edges - start > limit)
        give_up($sformatf("in_ready did not rise within %0d cycles", limit));
    end
  endtask

  // ---- Registers -----------------------------------------------------
  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    logic error;
    u_apb.transfer(0, address, '0, value, error);
    if (error !== 1'b0)
      fail($sformatf("pslverr on a read of mapped register 0x%03h", address));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    u_apb.transfer(1, address, value, unused, error);
    if (error !== 1'b0)
      fail($sformatf("pslverr on a write of mapped register 0x%03h", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
  endtask

  task automatic check_counters(string when);
    logic [31:0] value;
    reg_read(REG_OCCUPANCY, value);
    if (value !== 32'(pbuf_tb_scoreboard::live_pages))
      fail($sformatf("%s: OCCUPANCY reads %0d, expected %0d pages allocated", when, value,
                     pbuf_tb_scoreboard::live_pages));
    reg_read(REG_DROPPED, value);
    if (value !== 32'(pbuf_tb_scoreboard::dropped))
      fail($sformatf("%s: DROPPED reads %0d, expected %0d", when, value, pbuf_tb_scoreboard::dropped));
    reg_read(REG_DISCARDED, value);
    if (value !== 32'(pbuf_tb_scoreboard::discarded))
      fail($sformatf("%s: DISCARDED reads %0d, expected %0d", when, value, pbuf_tb_scoreboard::discarded));
  endtask

  task automatic check_reset_values();
    reg_expect(REG_ID,          ID_VALUE, "ID");
    reg_expect(REG_MBIST_CTRL,  32'h0,    "MBIST_CTRL");
    reg_expect(REG_MBIST_STAT,  32'h0,    "MBIST_STAT");
    reg_expect(REG_MBIST_FAIL0, 32'h0,    "MBIST_FAIL0");
    reg_expect(REG_MBIST_FAIL1, 32'h0,    "MBIST_FAIL1");
    reg_expect(REG_CONFIG,      32'd64,   "CONFIG");
    reg_expect(REG_OCCUPANCY,   32'h0,    "OCCUPANCY");
    reg_expect(REG_DROPPED,     32'h0,    "DROPPED");
    reg_expect(REG_DISCARDED,   32'h0,    "DISCARDED");
  endtask

  // ---- Resets --------------------------------------------------------
  task automatic core_reset_begin(int hold);
    traffic_on      = 0;
    rst_n           = 0;
    frozen          = 1;
    reset_fall_edge = clk_edges;
    cycles(hold);
    pbuf_tb_scoreboard::clear();
    pbuf_tb_egress::clear();
    pbuf_tb_ingress::clear();
    ports_closed = 0;
  endtask

  task automatic core_reset_end();
    rst_n           = 1;
    frozen          = 0;
    reset_rise_edge = clk_edges;
  endtask

  task automatic start_slice();
    pbuf_tb_scoreboard::start();
    pbuf_tb_egress::start();
    pbuf_tb_ingress::start();
    discarded_sent = 0;
    for (int check = 0; check < 9; check++)
      reported[check] = 0;
    rst_n           = 0;
    presetn         = 0;
    frozen          = 1;
    reset_fall_edge = 0;
    cycles(40);
    presetn = 1;
    cycles(8);
    core_reset_end();
    wait_in_ready(4000);
  endtask

  task automatic apb_reset_pulse(int hold);
    presetn = 0;
    cycles(hold);
    presetn = 1;
  endtask

  // ---- MBIST ---------------------------------------------------------
  // The drain rules apply from before the write, because the slice may
  // close its ports before the APB task returns.
  task automatic mbist_start();
    pbuf_tb_scoreboard::drain_mode = 1;
    reg_write(REG_MBIST_CTRL, 32'h1);
    mbist_start_edge = u_apb.done_edge;
    ports_closed     = 1;
    close_deadline   = mbist_start_edge + CLOSE_LIMIT;
    note($sformatf("MBIST start written at edge %0d", mbist_start_edge));
  endtask

  task automatic mbist_wait_done(int limit, output int taken);
    logic [31:0] status;
    bit          busy_seen;
    busy_seen = 0;
    forever begin
      reg_read(REG_MBIST_STAT, status);
      if (status[0])
        busy_seen = 1;
      if (status[1])
        break;
      if (status[2])
        fail("MBIST_STAT.fail is set before done");
      if (u_apb.done_edge - mbist_start_edge > limit)
        give_up($sformatf("MBIST done not seen within %0d cycles of the start (MBIST_STAT 0x%08h)", limit, status));
    end
    taken = u_apb.done_edge - mbist_start_edge;
    if (!busy_seen)
      fail("MBIST_STAT.busy never read 1 before done");
    if (taken < MARCH_MINIMUM)
      fail($sformatf("MBIST done after %0d cycles, fewer than a March C- over 256 words needs", taken));
    if (status[2])
      fail("MBIST_STAT.fail is set on the behavioural macros");
    if (status[31:3] != 0)
      fail($sformatf("MBIST_STAT unused bits set: 0x%08h", status));
    note($sformatf("MBIST done after %0d cycles", taken));
  endtask

  // A refused start reads busy alone while it is on its way to clk, and
  // then the status from before it.
  task automatic mbist_expect_refused(logic [31:0] previous);
    logic [31:0] status;
    int          start;
    reg_write(REG_MBIST_CTRL, 32'h1);
    start = u_apb.done_edge;
    forever begin
      reg_read(REG_MBIST_STAT, status);
      if (status === previous)
        break;
      if (status !== 32'h1 || u_apb.done_edge - start > 1000) begin
        fail($sformatf("MBIST_STAT reads 0x%08h %0d cycles after a refused start, expected 0x%08h",
                       status, u_apb.done_edge - start, previous));
        break;
      end
    end
    repeat (3)
      reg_expect(REG_MBIST_STAT, previous, "MBIST_STAT after a refused start");
  endtask

  task automatic check_mbist_passed();
    reg_expect(REG_MBIST_STAT,  32'h2, "MBIST_STAT after a passing run");
    reg_expect(REG_MBIST_FAIL0, 32'h0, "MBIST_FAIL0 after a passing run");
    reg_expect(REG_MBIST_FAIL1, 32'h0, "MBIST_FAIL1 after a passing run");
    reg_expect(REG_MBIST_CTRL,  32'h0, "MBIST_CTRL");
  endtask

  // ---- Throughput window ---------------------------------------------
  // The window closes at the first cycle after its nominal length where
  // the backlog of unread copies is back at its starting level, so reads
  // owed to cells of the window are not cut off at its end.
  function automatic int backlog();
    return pbuf_tb_scoreboard::copies_accepted - pbuf_tb_egress::job_reads_returned;
  endfunction

  task automatic measure(int length, output int write_rate, output int read_rate);
    int start;
    int start_backlog;
    int span;
    int extra;
    pbuf_tb_ingress::window_cells = 0;
    pbuf_tb_egress::window_reads  = 0;
    start_backlog = backlog();
    start         = clk_edges;
    window_open   = 1;
    cycles(length);
    extra = 0;
    while (backlog() > start_backlog && extra < 2000) begin
      cycles(1);
      extra++;
    end
    window_open = 0;
    span        = clk_edges - start;
    write_rate  = pbuf_tb_ingress::window_cells * 1000 / span;
    read_rate   = pbuf_tb_egress::window_reads * 1000 / span;
    note($sformatf("window of %0d cycles: %0d cells written, %0d read", span,
                   pbuf_tb_ingress::window_cells, pbuf_tb_egress::window_reads));
  endtask

  // ==== Runs ==========================================================

  // ---- workload ------------------------------------------------------
  task automatic run_workload();
    int write_rate;
    int read_rate;
    watchdog_cycles = 14000;
    start_slice();
    check_reset_values();
    set_profile(4, 16, 3, 0, 4'hF);
    traffic_on = 1;
    cycles(1500);
    measure(6000, write_rate, read_rate);
    $display("FIGURE write_cells_per_kcycle %0d", write_rate);
    $display("FIGURE read_cells_per_kcycle %0d", read_rate);
    settle(3000);
    check_counters("after the workload");
  endtask

  // ---- latency -------------------------------------------------------
  task automatic run_latency();
    int packets [32];
    int stalls;
    watchdog_cycles = 8000;
    start_slice();

    // Pages for filler reads, held by group 3
    pbuf_tb_egress::job_pause[3] = 1;
    for (int index = 0; index < 32; index++)
      packets[index] = make_packet(16, 1, 4'b1000);
    wait_ingress_done(2000);
    for (int index = 0; index < 32; index++)
      for (int page = 0; page < 4; page++)
        pbuf_tb_egress::filler_add(pbuf_tb_scoreboard::packet_page(packets[index], page));

    // Every group reads a different bank in every cycle
    for (int group = 0; group < 4; group++)
      pbuf_tb_egress::filler_on[group] = 1;
    cycles(600);
    for (int group = 0; group < 4; group++)
      pbuf_tb_egress::filler_on[group] = 0;
    wait_outstanding_clear(500);
    if (pbuf_tb_egress::clean_reads < 1500)
      fail($sformatf("only %0d reads ran without contention, too few to measure latency",
                     pbuf_tb_egress::clean_reads));

    // Fresh pages read from the cycle after their record
    for (int index = 0; index < 16; index++) begin
      void'(make_packet(4, 1, 4'b0001));
      cycles(24);
    end
    cycles(64);

    // Row 0 of every bank kept busy, so writes to row 0 wait in the
    // holding buffers while group 0 reads them back
    pbuf_tb_egress::filler_count = 0;
    for (int index = 0; index < 32; index++)
      for (int page = 0; page < 4; page++)
        if ((pbuf_tb_scoreboard::packet_page(packets[index], page) & 4) == 0)
          pbuf_tb_egress::filler_add(pbuf_tb_scoreboard::packet_page(packets[index], page));
    pbuf_tb_egress::filler_period = 32;
    pbuf_tb_egress::filler_active = 24;
    while (clk_edges % 32 != 30)
      cycles(1);
    for (int group = 0; group < 4; group++)
      pbuf_tb_egress::filler_on[group] = 1;
    for (int index = 0; index < 24; index++) begin
      void'(make_packet(4, 1, 4'b0001));
      cycles(32);
    end
    cycles(64);
    for (int group = 0; group < 4; group++)
      pbuf_tb_egress::filler_on[group] = 0;
    wait_outstanding_clear(500);

    // Row 1 of every bank read in every cycle while group 0 waits, so that
    // writes to row 1 fill the holding buffers. Once the reads stop, the
    // held writes and the rest of the packets must go through with no read.
    pbuf_tb_egress::filler_count = 0;
    for (int index = 0; index < 32; index++)
      for (int page = 0; page < 4; page++)
        if ((pbuf_tb_scoreboard::packet_page(packets[index], page) & 4) != 0)
          pbuf_tb_egress::filler_add(pbuf_tb_scoreboard::packet_page(packets[index], page));
    pbuf_tb_egress::filler_period = 1;
    pbuf_tb_egress::filler_active = 1;
    pbuf_tb_egress::job_pause[0]  = 1;
    for (int group = 0; group < 4; group++)
      pbuf_tb_egress::filler_on[group] = 1;
    for (int index = 0; index < 6; index++)
      void'(make_packet(16, 1, 4'b0001));
    cycles(200);
    for (int group = 0; group < 4; group++)
      pbuf_tb_egress::filler_on[group] = 0;
    wait_outstanding_clear(100);
    wait_ingress_done(300);

    // Every group reads bank 2 in every cycle, so that its queues fill and
    // req_ready falls
    pbuf_tb_egress::filler_count = 0;
    for (int index = 0; index < 32; index++)
      for (int page = 0; page < 4; page++)
        pbuf_tb_egress::filler_add(pbuf_tb_scoreboard::packet_page(packets[index], page));
    pbuf_tb_egress::filler_bank = 2;
    stalls = 0;
    for (int group = 0; group < 4; group++) begin
      stalls -= pbuf_tb_egress::request_stalls[group];
      pbuf_tb_egress::filler_on[group] = 1;
    end
    cycles(300);
    for (int group = 0; group < 4; group++) begin
      stalls += pbuf_tb_egress::request_stalls[group];
      pbuf_tb_egress::filler_on[group] = 0;
    end
    pbuf_tb_egress::filler_bank = -1;
    wait_outstanding_clear(1000);
    if (stalls == 0)
      fail("req_ready never fell while four groups read one bank");
    pbuf_tb_egress::job_pause[0] = 0;

    pbuf_tb_egress::job_pause[3] = 0;
    settle(3000);
    check_counters("after the latency run");
    $display("FIGURE read_latency_cycles %0d", pbuf_tb_egress::latency_max_clean);
  endtask

  // ---- reclaim -------------------------------------------------------
  task automatic run_reclaim();
    logic [31:0] value;
    int          full;
    int          samples;
    int          last_full_edge;
    int          first_below_edge;
    int          last_above_edge;
    int          first_zero_edge;
    int          start;
    int          rate;
    watchdog_cycles = 16000;
    start_slice();

    pbuf_tb_egress::hold_all = 1;
    for (int index = 0; index < 127; index++)
      void'(make_packet(16, 3, 4'hF));
    wait_reads_done(5000);
    cycles(200);
    full = pbuf_tb_scoreboard::live_pages;
    check_counters("with the buffer filled");

    // Release every record and sample OCCUPANCY back to back
    pbuf_tb_egress::hold_all = 0;
    pbuf_tb_egress::release_all(clk_edges);
    start            = clk_edges;
    samples          = 0;
    last_full_edge   = start;
    first_below_edge = -1;
    last_above_edge  = start;
    first_zero_edge  = -1;
    forever begin
      reg_read(REG_OCCUPANCY, value);
      samples++;
      if (value == full && first_below_edge < 0)
        last_full_edge = u_apb.done_edge;
      if (value < full && first_below_edge < 0)
        first_below_edge = u_apb.done_edge;
      if (value != 0)
        last_above_edge = u_apb.done_edge;
      if (value == 0) begin
        first_zero_edge = u_apb.done_edge;
        break;
      end
      if (clk_edges - start > 5000)
        give_up($sformatf("OCCUPANCY still %0d pages 5000 cycles after the span records were released", value));
    end

    // Each end lies between two samples, taken at its middle
    if (first_below_edge < 0 || (last_above_edge + first_zero_edge) <= (last_full_edge + first_below_edge))
      give_up("OCCUPANCY samples give no interval between the first and the last free");
    rate = full * 2000 / ((last_above_edge + first_zero_edge) - (last_full_edge + first_below_edge));
    note($sformatf("%0d pages freed, first free between edges %0d and %0d, last between %0d and %0d, %0d samples",
                   full, last_full_edge, first_below_edge, last_above_edge, first_zero_edge, samples));
    $display("FIGURE reclaim_pages_per_kcycle %0d", rate);
    settle(2000);
    check_counters("after the reclaim burst");
    lane_sweep();
  endtask

  // Batches of every size from 1 to 32 spans in which only the last span
  // has its page in page-table macro m. Lane m then starts every batch idle
  // and has one span to walk, at each position of the table in turn. Pages
  // carry 31 copies, so that one page can take a record in many batches.
  task automatic lane_sweep();
    localparam int PACKETS = 96;
    localparam int SPACING = 120;
    int packets [PACKETS];
    int pool    [2][PACKETS];
    int left    [2][PACKETS];
    int size    [2];
    int page;
    int macro;
    int odd;
    int due;

    reg_write(REG_CONFIG, 32'd40);
    pbuf_tb_egress::hold_all = 1;
    for (int index = 0; index < PACKETS; index++)
      packets[index] = make_packet(1, 31, 4'hF);
    wait_reads_done(4000);
    pbuf_tb_egress::hold_all = 0;
    pbuf_tb_egress::park_clear();

    // Pages by page-table macro
    size = '{0, 0};
    for (int index = 0; index < PACKETS; index++) begin
      page  = pbuf_tb_scoreboard::packet_head(packets[index]);
      macro = (page >> 2) & 1;
      pool[macro][size[macro]] = page;
      left[macro][size[macro]] = 31;
      size[macro]++;
    end
    if (size[0] < 33 || size[1] < 33)
      give_up($sformatf("lane sweep needs 33 pages in each page-table macro, found %0d and %0d", size[0], size[1]));

    // The lone span arrives after the others, so it takes the last position
    due = clk_edges + 20;
    for (int lane = 0; lane < 2; lane++) begin
      for (int spans = 1; spans <= 32; spans++) begin
        for (int index = 0; index < spans - 1; index++) begin
          pbuf_tb_egress::span_push(index % 4, pool[1 - lane][index], 1, due);
          left[1 - lane][index]--;
        end
        odd = spans < 32 ? 31 : 32;
        pbuf_tb_egress::span_push((spans - 1) % 4, pool[lane][odd], 1, due + 24);
        left[lane][odd]--;
        due += SPACING;
      end
    end
    while (clk_edges < due)
      cycles(SPACING);

    // Records still owed free every page
    for (int lane = 0; lane < 2; lane++)
      for (int index = 0; index < size[lane]; index++)
        for (int record = 0; record < left[lane][index]; record++)
          pbuf_tb_egress::span_push(index % 4, pool[lane][index], 1, clk_edges);
    settle(4000);
    check_counters("after the lane sweep");
  endtask

  // ---- mbist ---------------------------------------------------------
  task automatic run_mbist();
    int taken;
    watchdog_cycles = 12000;
    start_slice();
    check_reset_values();

    set_profile(4, 16, 3, 0, 4'hF);
    traffic_on = 1;
    cycles(200);
    settle(2000);
    check_counters("before MBIST");

    // Run on an idle slice
    mbist_start();
    mbist_wait_done(MBIST_LIMIT + 2000, taken);
    $display("FIGURE mbist_cycles %0d", taken);
    cycles(100);
    check_mbist_passed();
    check_counters("after MBIST");

    // Closed ports refuse offered traffic
    void'(make_packet(6, 3, 4'hF));
    pbuf_tb_egress::direct_read(1, 3, 0, -1, 0);
    pbuf_tb_egress::span_push(2, 5, 1, clk_edges);
    cycles(200);
    if (pbuf_tb_ingress::pending() != 1 || pbuf_tb_egress::outstanding() != 0 ||
        pbuf_tb_egress::span_last[2] - pbuf_tb_egress::span_first[2] != 1)
      fail("a transfer was accepted after MBIST done, before a core reset");

    // A second start after done, with no core reset, is ignored
    mbist_start();
    repeat (40) begin
      cycles(75);
      reg_expect(REG_MBIST_STAT, 32'h2, "MBIST_STAT after a start written after done");
    end
    check_mbist_passed();

    // Core reset after done, with traffic from the first cycle after it
    core_reset_begin(20);
    void'(make_packet(9, 3, 4'hF));
    pbuf_tb_egress::direct_read(3, 11, 2, -1, 0);
    core_reset_end();
    wait_in_ready(2000);
    traffic_on = 1;
    cycles(400);
    settle(2000);
    check_counters("after the core reset that followed MBIST");
    reg_expect(REG_MBIST_STAT, 32'h2, "MBIST_STAT after a core reset");
    reg_expect(REG_MBIST_FAIL0, 32'h0, "MBIST_FAIL0 after a core reset");
    reg_expect(REG_MBIST_FAIL1, 32'h0, "MBIST_FAIL1 after a core reset");
  endtask

  // ---- mbist_traffic -------------------------------------------------
  task automatic run_mbist_traffic();
    int taken;
    int stalled;
    watchdog_cycles = 12000;
    start_slice();

    // Start in mid-traffic
    set_profile(4, 16, 3, 0, 4'hF);
    traffic_on = 1;
    cycles(1200);
    mbist_start();
    traffic_on = 0;
    mbist_wait_done(MBIST_LIMIT, taken);
    if (taken > MBIST_LIMIT)
      fail($sformatf("MBIST with traffic took %0d cycles", taken));
    if (pbuf_tb_egress::outstanding() != 0)
      fail($sformatf("%0d accepted reads never returned across the MBIST start", pbuf_tb_egress::outstanding()));
    cycles(100);
    check_mbist_passed();
    check_counters("after MBIST started in mid-traffic");

    // Every page allocated and a cell waiting for a page
    core_reset_begin(20);
    core_reset_end();
    wait_in_ready(2000);
    pbuf_tb_egress::hold_all = 1;
    for (int index = 0; index < PAGES + 4; index++)
      void'(make_packet(1, 1, 4'hF));
    stalled = 0;
    while (pbuf_tb_ingress::stall_cycles < 100) begin
      cycles(1);
      stalled++;
      if (stalled > 3000)
        give_up($sformatf("in_ready did not stay low with every page allocated: %s", state_text()));
    end
    if (pbuf_tb_scoreboard::live_pages != PAGES)
      fail($sformatf("ingress stalled with %0d of %0d pages allocated", pbuf_tb_scoreboard::live_pages, PAGES));
    check_counters("with every page allocated");
    mbist_start();
    mbist_wait_done(MBIST_LIMIT, taken);
    if (taken > MBIST_LIMIT)
      fail($sformatf("MBIST with a cell waiting for a page took %0d cycles", taken));
    cycles(100);
    check_mbist_passed();
    check_counters("after MBIST with a cell waiting for a page");
  endtask

  // ---- core_reset ----------------------------------------------------
  task automatic run_core_reset();
    logic [31:0] status;
    int          stale_head;
    int          stale_pages;
    int          packet;
    watchdog_cycles = 12000;
    start_slice();
    reg_write(REG_CONFIG, 32'd40);

    // Reset in mid-traffic, traffic in the first cycle after
    set_profile(4, 16, 3, 0, 4'hF);
    traffic_on = 1;
    cycles(1000);
    core_reset_begin(30);
    void'(make_packet(8, 3, 4'b0111));
    pbuf_tb_egress::direct_read(3, 17, 2, -1, 0);
    core_reset_end();
    wait_in_ready(2000);
    traffic_on = 1;
    cycles(600);
    settle(3000);
    check_counters("after a core reset in mid-traffic");
    reg_expect(REG_CONFIG, 32'd40, "CONFIG across a core reset");

    // Stale span record in the first cycle after a reset
    pbuf_tb_egress::hold_all = 1;
    for (int index = 0; index < 8; index++)
      packet = make_packet(12, 3, 4'hF);
    wait_reads_done(2000);
    stale_head  = pbuf_tb_scoreboard::packet_head(packet);
    stale_pages = pbuf_tb_scoreboard::packet_pages(packet);
    core_reset_begin(30);
    pbuf_tb_egress::span_push(1, stale_head, stale_pages, 0);
    core_reset_end();
    wait_in_ready(2000);
    cycles(400);
    if (pbuf_tb_scoreboard::dropped != 1)
      fail("bench did not count the stale record as dropped");
    check_counters("after a stale span record");
    set_profile(4, 16, 3, 0, 4'hF);
    traffic_on = 1;
    cycles(300);
    settle(2000);
    check_counters("after traffic that followed the stale record");

    // Core reset in mid-march
    mbist_start();
    status = '0;
    while (!status[0]) begin
      reg_read(REG_MBIST_STAT, status);
      if (u_apb.done_edge - mbist_start_edge > 1000)
        give_up("MBIST_STAT.busy not seen within 1000 cycles of the start");
    end
    cycles(600);
    core_reset_begin(30);
    void'(make_packet(5, 2, 4'b1100));
    core_reset_end();
    cycles(100);
    reg_expect(REG_MBIST_STAT, 32'h0, "MBIST_STAT after a core reset in mid-march");
    wait_in_ready(2000);
    set_profile(1, 16, 3, 0, 4'hF);
    traffic_on = 1;
    cycles(500);
    settle(3000);
    check_counters("after a core reset in mid-march");

    // A start written while rst_n is low is not taken
    core_reset_begin(10);
    reg_write(REG_MBIST_CTRL, 32'h1);
    cycles(20);
    core_reset_end();
    wait_in_ready(2000);
    cycles(100);
    reg_expect(REG_MBIST_STAT, 32'h0, "MBIST_STAT after a start written in reset");
    traffic_on = 1;
    cycles(300);
    settle(2000);
    check_counters("after a start written in reset");
  endtask

  // ---- apb_reset -----------------------------------------------------
  task automatic run_apb_reset();
    logic [31:0] status;
    int          released;
    int          idle_reads;
    int          taken;
    // pclk runs a little slower than 10 ns here, so that its edges slide
    // across clk as an asynchronous clock's would.
    watchdog_cycles = 13000;
    pclk_period_ns  = PCLK_DRIFT_NS;
    start_slice();
    reg_write(REG_CONFIG, 32'd16);
    reg_expect(REG_CONFIG, 32'd16, "CONFIG");

    // presetn alone in mid-traffic
    set_profile(1, 16, 3, 15, 4'hF);
    pbuf_tb_ingress::gap_percent = 10;
    traffic_on = 1;
    cycles(800);
    apb_reset_pulse(60);
    reg_expect(REG_CONFIG, 32'd64, "CONFIG in the first access after presetn");
    reg_expect(REG_MBIST_STAT, 32'h0, "MBIST_STAT after presetn");
    cycles(600);
    settle(3000);
    check_counters("after presetn in mid-traffic");

    // presetn alone in mid-march
    mbist_start();
    status = '0;
    while (!status[0]) begin
      reg_read(REG_MBIST_STAT, status);
      if (u_apb.done_edge - mbist_start_edge > 1000)
        give_up("MBIST_STAT.busy not seen within 1000 cycles of the start");
    end
    cycles(500);
    apb_reset_pulse(60);
    released = clk_edges;
    reg_read(REG_MBIST_STAT, status);
    if (status[2:1] != 2'b00)
      fail($sformatf("MBIST_STAT reads 0x%08h in the first access after presetn in mid-march", status));
    // busy and done cross on separate synchronizers, so one read with
    // neither set is allowed just before done
    idle_reads = 0;
    forever begin
      reg_read(REG_MBIST_STAT, status);
      if (status[1])
        break;
      if (!status[0] && u_apb.done_edge - released > 60)
        idle_reads++;
      if (idle_reads > 1)
        fail_once(6, $sformatf("MBIST_STAT.busy reads 0 in mid-march %0d cycles after presetn",
                               u_apb.done_edge - released));
      if (u_apb.done_edge - mbist_start_edge > MBIST_LIMIT)
        give_up("MBIST done not seen after presetn in mid-march");
    end
    taken = u_apb.done_edge - mbist_start_edge;
    note($sformatf("MBIST done %0d cycles after its start, across presetn", taken));
    cycles(100);
    check_mbist_passed();
    check_counters("after MBIST across presetn");

    // Starts written after done are refused
    for (int attempt = 0; attempt < 8; attempt++) begin
      cycles(random_range(10, 150));
      mbist_expect_refused(32'h2);
    end

    // Done survives a core reset, and the next start clears it
    core_reset_begin(20);
    core_reset_end();
    wait_in_ready(2000);
    reg_expect(REG_MBIST_STAT, 32'h2, "MBIST_STAT after a core reset that followed done");
    mbist_start();
    mbist_wait_done(MBIST_LIMIT, taken);
    cycles(100);
    check_mbist_passed();

    // presetn after done clears it
    apb_reset_pulse(60);
    reg_expect(REG_MBIST_STAT, 32'h0, "MBIST_STAT after presetn following done");
    reg_expect(REG_CONFIG, 32'd64, "CONFIG after presetn following done");
    check_counters("after presetn following done");
  endtask

  // ---- errors --------------------------------------------------------
  task automatic run_errors();
    logic [31:0] value;
    logic        error;
    int          first;
    int          second;
    int          third;
    int          fourth;
    int          wrong_group;
    logic [11:0] unmapped [4];
    watchdog_cycles = 9000;
    start_slice();
    check_reset_values();

    // Register map
    reg_write(REG_ID,          32'hFFFF_FFFF);
    reg_write(REG_MBIST_STAT,  32'hFFFF_FFFF);
    reg_write(REG_MBIST_FAIL0, 32'hFFFF_FFFF);
    reg_write(REG_MBIST_FAIL1, 32'hFFFF_FFFF);
    reg_write(REG_OCCUPANCY,   32'hFFFF_FFFF);
    reg_write(REG_DROPPED,     32'hFFFF_FFFF);
    reg_write(REG_DISCARDED,   32'hFFFF_FFFF);
    check_reset_values();
    unmapped = '{12'h024, 12'h040, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      u_apb.transfer(0, unmapped[index], '0, value, error);
      if (error !== 1'b1 || value !== 32'h0)
        fail($sformatf("read of unmapped 0x%03h: pslverr %b prdata 0x%08h", unmapped[index], error, value));
      u_apb.transfer(1, unmapped[index], 32'hFFFF_FFFF, value, error);
      if (error !== 1'b1)
        fail($sformatf("write of unmapped 0x%03h: pslverr %b", unmapped[index], error));
    end
    reg_write(REG_CONFIG, 32'h0);
    reg_expect(REG_CONFIG, 32'h1, "CONFIG after a write of 0");
    reg_write(REG_CONFIG, 32'hFFFF_FF80);
    reg_expect(REG_CONFIG, 32'h80, "CONFIG after a write of 0xFFFFFF80");
    reg_write(REG_CONFIG, 32'd64);

    // Count-0 packets in mid-traffic, with gaps inside packets
    set_profile(1, 16, 3, 20, 4'hF);
    pbuf_tb_ingress::gap_percent = 20;
    traffic_on = 1;
    cycles(1500);
    settle(3000);
    pbuf_tb_ingress::gap_percent = 0;
    if (discarded_sent == 0)
      fail("no count-0 packet was sent");
    check_counters("after count-0 packets");

    // Two-cell packet, then a record that runs past its last page
    pbuf_tb_egress::hold_all = 1;
    first  = make_packet(2, 1, 4'b0001);
    second = make_packet(4, 1, 4'b0010);
    wait_reads_done(1000);
    if (!pbuf_tb_egress::discard_parked(first, 0))
      fail("bench lost a parked record");
    pbuf_tb_egress::span_push(0, pbuf_tb_scoreboard::packet_head(first), 2, clk_edges);
    settle(1000);
    check_counters("after a record past the last page");

    // Record with page count 0 for a live packet
    third = make_packet(9, 2, 4'b1100);
    wait_reads_done(1000);
    pbuf_tb_egress::span_push(2, pbuf_tb_scoreboard::packet_head(third), 0, clk_edges);
    settle(1000);
    check_counters("after a record of page count 0");
    void'(pbuf_tb_egress::release_packet(second, clk_edges));
    void'(pbuf_tb_egress::release_packet(third, clk_edges));
    settle(1000);
    check_counters("after the held packets drained");

    // Record for a free page, with ingress idle since it was freed
    pbuf_tb_egress::span_push(1, pbuf_tb_scoreboard::packet_head(third), 3, clk_edges);
    settle(1000);
    check_counters("after a record for a free page");

    // Copies with equal head and different page counts
    wrong_group = (rotation + 2) % 3;
    fourth      = make_packet(8, 3, 4'b0111);
    wait_reads_done(1000);
    if (!pbuf_tb_egress::discard_parked(fourth, wrong_group))
      fail("bench lost a parked record");
    void'(pbuf_tb_egress::release_packet(fourth, clk_edges));
    pbuf_tb_egress::span_push(wrong_group, pbuf_tb_scoreboard::packet_head(fourth), 3, clk_edges);
    settle(1000);
    check_counters("after copies with different page counts");

    // Replication counts above the group count
    pbuf_tb_egress::hold_all = 0;
    void'(make_packet(12, 6, 4'hF));
    void'(make_packet(5, 31, 4'hF));
    void'(make_packet(1, 17, 4'hF));
    settle(3000);
    check_counters("after packets of 6, 17 and 31 copies");
  endtask

  // ---- short ---------------------------------------------------------
  task automatic run_short();
    int write_rate;
    int read_rate;
    int records;
    int share;
    int start;
    watchdog_cycles = 13000;
    start_slice();

    // Sustained single-cell rate
    set_profile(1, 1, 3, 0, 4'hF);
    traffic_on = 1;
    cycles(600);
    measure(2000, write_rate, read_rate);
    note($sformatf("single-cell packets: %0d cells written and %0d read per 1000 cycles", write_rate, read_rate));
    if (write_rate < 400 || read_rate < 1200)
      fail($sformatf("single-cell rate %0d written and %0d read per 1000 cycles, below 400 and 1200",
                     write_rate, read_rate));

    // One group paused and resumed
    pbuf_tb_egress::job_pause[3] = 1;
    cycles(700);
    pbuf_tb_egress::job_pause[3] = 0;
    for (int bank = 0; bank < 4; bank++)
      pbuf_tb_scoreboard::bank_records[bank] = 0;
    pbuf_tb_scoreboard::bank_window = 1;
    measure(1500, write_rate, read_rate);
    pbuf_tb_scoreboard::bank_window = 0;
    records = pbuf_tb_scoreboard::bank_records[0] + pbuf_tb_scoreboard::bank_records[1] +
              pbuf_tb_scoreboard::bank_records[2] + pbuf_tb_scoreboard::bank_records[3];
    note($sformatf("after the pause: %0d written and %0d read per 1000 cycles, cell 0 in banks %0d/%0d/%0d/%0d",
                   write_rate, read_rate, pbuf_tb_scoreboard::bank_records[0], pbuf_tb_scoreboard::bank_records[1],
                   pbuf_tb_scoreboard::bank_records[2], pbuf_tb_scoreboard::bank_records[3]));
    if (read_rate < 1200)
      fail($sformatf("read rate %0d per 1000 cycles after a paused group resumed", read_rate));
    for (int bank = 0; bank < 4; bank++) begin
      share = records == 0 ? 100 : pbuf_tb_scoreboard::bank_records[bank] * 100 / records;
      if (share > 40)
        fail($sformatf("bank %0d holds cell 0 of %0d%% of new pages after the pause", bank, share));
    end
    settle(3000);
    check_counters("after the paused group drained");

    // Near full, with every free page in page-table macro 0
    for (int page = 0; page < PAGES; page++)
      pbuf_tb_egress::hold_page[page] = (page & 4) != 0 || (page >> 3) < 16;
    set_profile(1, 1, 3, 0, 4'b0111);
    traffic_on = 1;
    start = clk_edges;
    while (pbuf_tb_scoreboard::live_pages < 440) begin
      cycles(1);
      if (clk_edges - start > 4000)
        give_up($sformatf("buffer did not fill to 440 pages: %s", state_text()));
    end
    records = pbuf_tb_scoreboard::record_total;
    cycles(1500);
    records = pbuf_tb_scoreboard::record_total - records;
    note($sformatf("near full: %0d pages written in 1500 cycles on 64 free pages", records));
    if (records < 150)
      fail($sformatf("only %0d pages written in 1500 cycles near full", records));
    traffic_on = 0;
    for (int page = 0; page < PAGES; page++)
      pbuf_tb_egress::hold_page[page] = 0;
    wait_ingress_done(1000);
    wait_reads_done(3000);
    pbuf_tb_egress::release_all(clk_edges);
    settle(3000);
    check_counters("after the near-full run");
  endtask

  // ---- five ----------------------------------------------------------
  task automatic run_five();
    int write_rate;
    int read_rate;
    watchdog_cycles = 10000;
    start_slice();

    // Five-cell packets with copies up to one batch window apart
    pbuf_tb_egress::span_delay[0] = 0;
    pbuf_tb_egress::span_delay[1] = 32;
    pbuf_tb_egress::span_delay[2] = 64;
    pbuf_tb_egress::span_delay[3] = 16;
    set_profile(5, 5, 3, 0, 4'hF);
    traffic_on = 1;
    cycles(1000);
    measure(2500, write_rate, read_rate);
    note($sformatf("five-cell packets, skew 64: %0d written and %0d read per 1000 cycles", write_rate, read_rate));
    if (write_rate < 1000 || read_rate < 3000)
      fail($sformatf("five-cell packets at skew 64 sustain %0d written and %0d read per 1000 cycles",
                     write_rate, read_rate));
    settle(3000);
    check_counters("after five-cell packets");

    // Whole-page packets
    for (int group = 0; group < 4; group++)
      pbuf_tb_egress::span_delay[group] = 0;
    set_profile(4, 4, 3, 0, 4'hF);
    traffic_on = 1;
    cycles(800);
    measure(2500, write_rate, read_rate);
    note($sformatf("four-cell packets: %0d written and %0d read per 1000 cycles", write_rate, read_rate));
    if (write_rate < 1000 || read_rate < 3000)
      fail($sformatf("four-cell packets sustain %0d written and %0d read per 1000 cycles", write_rate, read_rate));
    settle(3000);
    check_counters("after four-cell packets");
  endtask

  // ---- near_empty ----------------------------------------------------
  task automatic run_near_empty();
    int chosen [3][3];
    int count;
    int records;
    int accepted;
    int start;
    bit found;
    watchdog_cycles = 8000;
    chosen = '{'{37, 0, 0}, '{64, 129, 0}, '{202, 206, 210}};
    start_slice();

    // Every page handed out exactly once after the fill
    pbuf_tb_egress::hold_all = 1;
    for (int index = 0; index < PAGES + 12; index++)
      void'(make_packet(1, 1, 4'hF));
    start = clk_edges;
    while (pbuf_tb_scoreboard::record_total < PAGES || pbuf_tb_ingress::stall_cycles < 100) begin
      cycles(1);
      if (clk_edges - start > 3000)
        give_up($sformatf("buffer did not fill and stall: %0d records, %s", pbuf_tb_scoreboard::record_total,
                          state_text()));
    end
    if (pbuf_tb_scoreboard::record_total != PAGES || pbuf_tb_scoreboard::live_pages != PAGES)
      fail($sformatf("%0d records and %0d live pages with the buffer full", pbuf_tb_scoreboard::record_total,
                     pbuf_tb_scoreboard::live_pages));

    // Single-cell packets rotate through the queues, so the pages come in
    // ID order
    for (int index = 0; index < PAGES; index++)
      if (pbuf_tb_scoreboard::record_page[index] != index)
        fail_once(8, $sformatf("record %0d after the fill names page %0d, expected page %0d", index,
                               pbuf_tb_scoreboard::record_page[index], index));
    wait_reads_done_parked(2000);
    check_counters("with every page allocated");

    // One, two and three freed pages, the last three in one queue. The
    // writer may hold waiting cells, so in_ready need only have risen once
    // all six pages are used.
    accepted = pbuf_tb_ingress::accepted_cells;
    for (int round = 0; round < 3; round++) begin
      count    = round + 1;
      records  = pbuf_tb_scoreboard::record_total;
      for (int index = 0; index < count; index++)
        if (pbuf_tb_egress::release_packet(pbuf_tb_scoreboard::page_packet[chosen[round][index]], clk_edges) != 1)
          fail($sformatf("bench found no parked record for page %0d", chosen[round][index]));
      start = clk_edges;
      while (pbuf_tb_scoreboard::record_total < records + count) begin
        cycles(1);
        if (clk_edges - start > 800)
          give_up($sformatf("%0d freed pages gave %0d new records within 800 cycles", count,
                            pbuf_tb_scoreboard::record_total - records));
      end
      for (int index = 0; index < count; index++) begin
        found = 0;
        for (int position = 0; position < count; position++)
          if (pbuf_tb_scoreboard::record_page[(records + position) & 16'hFFFF] == chosen[round][index])
            found = 1;
        if (!found)
          fail($sformatf("freed page %0d was not handed out again", chosen[round][index]));
      end
      cycles(150);
      if (pbuf_tb_scoreboard::record_total != records + count)
        fail($sformatf("%0d records after freeing %0d pages into a full buffer",
                       pbuf_tb_scoreboard::record_total - records, count));
      if (pbuf_tb_ingress::stall_cycles < 50)
        fail($sformatf("in_ready did not fall again once the freed pages were used: %s", state_text()));
      wait_reads_done_parked(1000);
    end
    if (pbuf_tb_ingress::accepted_cells == accepted)
      fail("in_ready did not rise while six freed pages were handed out");

    pbuf_tb_egress::hold_all = 0;
    pbuf_tb_egress::release_all(clk_edges);
    settle(4000);
    check_counters("after the full buffer drained");
  endtask

  // Every packet here is one page with one copy, so the copies still
  // open must be exactly those of packets without a record.
  task automatic wait_reads_done_parked(int limit);
    int start;
    start = clk_edges;
    while (pbuf_tb_egress::outstanding() != 0 ||
           pbuf_tb_egress::jobs_open[0] + pbuf_tb_egress::jobs_open[1] + pbuf_tb_egress::jobs_open[2] +
           pbuf_tb_egress::jobs_open[3] != pbuf_tb_scoreboard::packet_total - pbuf_tb_scoreboard::record_total) begin
      cycles(1);
      if (clk_edges - start > limit)
        give_up($sformatf("copies of recorded packets not read within %0d cycles: %s", limit, state_text()));
    end
  endtask

  // ---- murphi --------------------------------------------------------
  task automatic run_murphi();
    int records;
    int start;
    int stalls;
    watchdog_cycles = 9000;
    start_slice();

    // Copies in consecutive one-record batches on the same pages
    reg_write(REG_CONFIG, 32'd1);
    for (int group = 0; group < 4; group++)
      pbuf_tb_egress::span_delay[group] = group;
    set_profile(4, 4, 3, 0, 4'hF);
    traffic_on = 1;
    cycles(1200);
    settle(3000);
    check_counters("after one-record batches");

    // Copies merged in one long batch
    reg_write(REG_CONFIG, 32'd255);
    for (int group = 0; group < 4; group++)
      pbuf_tb_egress::span_delay[group] = 0;
    set_profile(8, 8, 3, 0, 4'hF);
    traffic_on = 1;
    cycles(600);
    settle(3000, 600);
    check_counters("after merged batches");

    // Four free pages, each reused as soon as it is freed
    reg_write(REG_CONFIG, 32'd1);
    for (int page = 0; page < PAGES; page++)
      pbuf_tb_egress::hold_page[page] = page < PAGES - 4;
    set_profile(1, 1, 1, 0, 4'hF);
    traffic_on = 1;
    start = clk_edges;
    while (pbuf_tb_scoreboard::live_pages < PAGES - 4) begin
      cycles(1);
      if (clk_edges - start > 3000)
        give_up($sformatf("buffer did not fill to %0d pages: %s", PAGES - 4, state_text()));
    end
    records = pbuf_tb_scoreboard::record_total;
    cycles(800);
    records = pbuf_tb_scoreboard::record_total - records;
    note($sformatf("%0d pages written in 800 cycles on four free pages", records));
    if (records < 40)
      fail($sformatf("only %0d pages written in 800 cycles on four free pages", records));
    traffic_on = 0;
    for (int page = 0; page < PAGES; page++)
      pbuf_tb_egress::hold_page[page] = 0;
    wait_ingress_done(1000);
    wait_reads_done(2000);
    pbuf_tb_egress::release_all(clk_edges);
    settle(3000);
    check_counters("after pages reused at once");

    // Span logs filled by four groups at once. Reclaim frees at most two
    // pages a cycle and the logs and batch table hold about 200 records,
    // so 480 records arriving four a cycle must fill a log.
    reg_write(REG_CONFIG, 32'd64);
    pbuf_tb_egress::hold_all = 1;
    for (int index = 0; index < 480; index++)
      void'(make_packet(1, 1, 4'hF));
    wait_reads_done(2000);
    stalls = 0;
    for (int group = 0; group < 4; group++)
      stalls += pbuf_tb_egress::span_stalls[group];
    pbuf_tb_egress::hold_all = 0;
    pbuf_tb_egress::release_all(clk_edges);
    settle(3000);
    for (int group = 0; group < 4; group++)
      stalls -= pbuf_tb_egress::span_stalls[group];
    if (stalls == 0)
      fail("span_ready never fell while 480 span records arrived at once");
    check_counters("after the span logs filled");
  endtask

  // ==== Main ==========================================================
  // Each run is its own process, which keeps the simulator's code for
  // every process small and quick to compile.
  bit known_run;

  initial begin
    @(control_tick);
    note($sformatf("seed %0d, clk period %0.3f ns", seed, clk_period_ns));
    known_run = 0;
    foreach (RUN_NAMES[index])
      if (test_name == RUN_NAMES[index])
        known_run = 1;
    if (!known_run)
      give_up($sformatf("unknown run name %s", test_name));
  end

  initial begin
    @(control_tick);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    @(control_tick);
    if (test_name == "latency") begin
      run_latency();
      finish_run();
    end
  end

  initial begin
    @(control_tick);
    if (test_name == "reclaim") begin
      run_reclaim();
      finish_run();
    end
  end

  initial begin
    @(control_tick);
    if (test_name == "mbist") begin
      run_mbist();
      finish_run();
    end
  end

  initial begin
    @(control_tick);
    if (test_name == "mbist_traffic") begin
      run_mbist_traffic();
      finish_run();
    end
  end

  initial begin
    @(control_tick);
    if (test_name == "core_reset") begin
      run_core_reset();
      finish_run();
    end
  end

  initial begin
    @(control_tick);
    if (test_name == "apb_reset") begin
      run_apb_reset();
      finish_run();
    end
  end

  initial begin
    @(control_tick);
    if (test_name == "errors") begin
      run_errors();
      finish_run();
    end
  end

  initial begin
    @(control_tick);
    if (test_name == "short") begin
      run_short();
      finish_run();
    end
  end

  initial begin
    @(control_tick);
    if (test_name == "five") begin
      run_five();
      finish_run();
    end
  end

  initial begin
    @(control_tick);
    if (test_name == "near_empty") begin
      run_near_empty();
      finish_run();
    end
  end

  initial begin
    @(control_tick);
    if (test_name == "murphi") begin
      run_murphi();
      finish_run();
    end
  end

endmodule
