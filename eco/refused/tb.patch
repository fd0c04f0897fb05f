diff -ruN a/tb/pbuf_refused_tb.sv b/tb/pbuf_refused_tb.sv
--- a/tb/pbuf_refused_tb.sv
+++ b/tb/pbuf_refused_tb.sv
@@ -0,0 +1,660 @@
+// ----------------------------------------------------------------------
+// pbuf_refused_tb.sv
+// REFUSED counter against the bench's own refusal count
+// ----------------------------------------------------------------------
+
+`timescale 1ns/1ps
+
+module pbuf_refused_tb;
+
+  import pbuf_tb_pkg::*;
+
+  // ==== Constants =====================================================
+
+  // ---- Register map --------------------------------------------------
+  localparam logic [11:0] REG_MBIST_CTRL = 12'h004;
+  localparam logic [11:0] REG_MBIST_STAT = 12'h008;
+  localparam logic [11:0] REG_REFUSED    = 12'h024;
+
+  // ---- Timing rules --------------------------------------------------
+  localparam int  RESET_QUIET    = 3;
+  localparam int  STATUS_AGE     = 70;
+  localparam int  COUNT_LAG      = 4;
+  localparam int  MBIST_LIMIT    = 10000;
+  localparam int  PAGES          = 512;
+  localparam int  EDGE_SLOTS     = 65536;
+  localparam real PCLK_PERIOD_NS = 10.0;
+  localparam real PCLK_OFFSET_NS = 3.3;
+
+  // ---- Runs ----------------------------------------------------------
+  localparam logic [31:0] WRAP_START   = 32'hFFFF_FFC0;
+  localparam int          MIN_REFUSALS = 40;
+
+  // ==== Clocks, resets and ports ======================================
+
+  logic clk     = 0;
+  logic pclk    = 0;
+  logic rst_n   = 0;
+  logic presetn = 0;
+  real  clk_period_ns = 1.0;
+  event accept_tick;
+  event control_tick;
+
+  // ---- West edge -----------------------------------------------------
+  logic           in_valid;
+  logic           in_ready;
+  logic [255:0]   in_data;
+  logic           in_sop;
+  logic           in_eop;
+  logic [4:0]     in_copies;
+
+  // ---- East edge -----------------------------------------------------
+  logic [3:0]     req_valid;
+  logic [3:0]     req_ready;
+  logic [35:0]    req_page;
+  logic [7:0]     req_cell;
+  logic [23:0]    req_tag;
+  logic [3:0]     rd_valid;
+  logic [1023:0]  rd_data;
+  logic [23:0]    rd_tag;
+  logic [3:0]     span_valid;
+  logic [3:0]     span_ready;
+  logic [35:0]    span_head;
+  logic [35:0]    span_pages;
+
+  // ---- North edge ----------------------------------------------------
+  logic           qm_valid;
+  logic [8:0]     qm_page;
+  logic [1:0]     qm_cells;
+  logic           qm_sop;
+  logic           qm_eop;
+  logic [4:0]     qm_copies;
+  logic [11:0]    paddr;
+  logic           psel;
+  logic           penable;
+  logic           pwrite;
+  logic [31:0]    pwdata;
+  logic [31:0]    prdata;
+  logic           pready;
+  logic           pslverr;
+
+  // ---- South edge ----------------------------------------------------
+  logic           scan_en   = 0;
+  logic           test_mode = 0;
+  logic [39:0]    scan_in   = '0;
+  logic [39:0]    scan_out;
+
+  pbuf_top dut (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .in_valid   (in_valid),
+    .in_ready   (in_ready),
+    .in_data    (in_data),
+    .in_sop     (in_sop),
+    .in_eop     (in_eop),
+    .in_copies  (in_copies),
+    .req_valid  (req_valid),
+    .req_ready  (req_ready),
+    .req_page   (req_page),
+    .req_cell   (req_cell),
+    .req_tag    (req_tag),
+    .rd_valid   (rd_valid),
+    .rd_data    (rd_data),
+    .rd_tag     (rd_tag),
+    .span_valid (span_valid),
+    .span_ready (span_ready),
+    .span_head  (span_head),
+    .span_pages (span_pages),
+    .qm_valid   (qm_valid),
+    .qm_page    (qm_page),
+    .qm_cells   (qm_cells),
+    .qm_sop     (qm_sop),
+    .qm_eop     (qm_eop),
+    .qm_copies  (qm_copies),
+    .pclk       (pclk),
+    .presetn    (presetn),
+    .paddr      (paddr),
+    .psel       (psel),
+    .penable    (penable),
+    .pwrite     (pwrite),
+    .pwdata     (pwdata),
+    .prdata     (prdata),
+    .pready     (pready),
+    .pslverr    (pslverr),
+    .scan_en    (scan_en),
+    .test_mode  (test_mode),
+    .scan_in    (scan_in),
+    .scan_out   (scan_out)
+  );
+
+  pbuf_tb_apb u_apb (
+    .pclk    (pclk),
+    .presetn (presetn),
+    .paddr   (paddr),
+    .psel    (psel),
+    .penable (penable),
+    .pwrite  (pwrite),
+    .pwdata  (pwdata),
+    .prdata  (prdata),
+    .pready  (pready),
+    .pslverr (pslverr)
+  );
+
+  // ==== Bench state ===================================================
+
+  bit frozen          = 1;
+  int reset_fall_edge = 0;
+  int watchdog_cycles = 20000;
+  bit both_reported   = 0;
+
+  // ---- Traffic profile -----------------------------------------------
+  bit       traffic_on     = 0;
+  int       profile_min    = 4;
+  int       profile_max    = 16;
+  int       profile_copies = 3;
+  bit [3:0] profile_groups = 4'hF;
+  int       rotation       = 0;
+
+  // ==== Clocks ========================================================
+  // Each clk period runs: accept tick, rising edge, control tick, falling
+  // edge, as in the top-level testbench.
+  initial begin
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "workload";
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    if (!$value$plusargs("period_ns=%f", clk_period_ns))
+      clk_period_ns = 1.0;
+    random_seed(seed);
+    forever begin
+      #(clk_period_ns / 4.0);
+      -> accept_tick;
+      #(clk_period_ns / 4.0);
+      clk = 1;
+      clk_edges++;
+      if (clk_edges > watchdog_cycles) begin
+        fail($sformatf("watchdog: run %s passed %0d clk cycles", test_name, watchdog_cycles));
+        $display("BENCH FAIL %s: watchdog", test_name);
+        $finish;
+      end
+      #(clk_period_ns / 4.0);
+      -> control_tick;
+      #(clk_period_ns / 4.0);
+      clk = 0;
+    end
+  end
+
+  initial begin
+    #(PCLK_OFFSET_NS);
+    forever begin
+      pclk = 1;
+      #(PCLK_PERIOD_NS / 2.0);
+      pclk = 0;
+      #(PCLK_PERIOD_NS / 2.0);
+    end
+  end
+
+  // ==== Own refusal count =============================================
+  // A lane's request is refused in a cycle in which rc_req is set without
+  // rc_gnt. expected_at holds the value that REFUSED should have after
+  // each edge, and is 0 from the third edge of a core reset on.
+  logic [1:0]  refusals;
+  logic [31:0] expected    = '0;
+  logic [31:0] expected_at [EDGE_SLOTS];
+  int          counted     = 0;
+  int          last_change = 0;
+
+  assign refusals = dut.rc_req & ~dut.rc_gnt;
+
+  initial
+    foreach (expected_at[index])
+      expected_at[index] = '0;
+
+  always @(accept_tick) begin
+    if (refusals === 2'b11 && !both_reported) begin
+      both_reported = 1;
+      fail("both reclaim lanes refused in one cycle");
+    end
+    if (!rst_n && clk_edges >= reset_fall_edge + RESET_QUIET) begin
+      expected = '0;
+    end else if (refusals !== 2'b00) begin
+      expected++;
+      counted++;
+    end
+    if (expected !== expected_at[clk_edges % EDGE_SLOTS])
+      last_change = clk_edges + 1;
+    expected_at[(clk_edges + 1) % EDGE_SLOTS] = expected;
+  end
+
+  // ==== Per-cycle engine ==============================================
+
+  always @(negedge clk) begin
+    int cycle;
+    cycle = clk_edges;
+
+    if (!frozen) begin
+      if (qm_valid === 1'b1)
+        pbuf_tb_scoreboard::record_seen(qm_page, qm_cells, qm_sop, qm_eop, qm_copies, cycle);
+      pbuf_tb_egress::sample_returns(rd_valid, rd_tag, rd_data, cycle, 0);
+      if (cycle % 64 == 0)
+        pbuf_tb_egress::check_timeouts(cycle);
+    end
+
+    if (frozen) begin
+      in_valid   = 0;
+      in_data    = junk256();
+      in_sop     = 0;
+      in_eop     = 0;
+      in_copies  = '0;
+      req_valid  = '0;
+      req_page   = 36'(junk256());
+      req_cell   = '0;
+      req_tag    = '0;
+      span_valid = '0;
+      span_head  = 36'(junk256());
+      span_pages = 36'(junk256());
+    end else begin
+      pbuf_tb_ingress::drive(in_valid, in_data, in_sop, in_eop, in_copies);
+      pbuf_tb_egress::drive_requests(cycle, req_valid, req_page, req_cell, req_tag);
+      pbuf_tb_egress::drive_spans(cycle, span_valid, span_head, span_pages);
+    end
+  end
+
+  always @(accept_tick) begin
+    int cycle;
+    cycle = clk_edges;
+    if (!frozen) begin
+      pbuf_tb_ingress::accept(in_ready, 0);
+      pbuf_tb_egress::accept_requests(req_ready, cycle);
+      pbuf_tb_egress::accept_spans(span_ready, cycle);
+    end
+  end
+
+  // ==== Traffic =======================================================
+
+  function automatic void make_packet(int cells, int copies, bit [3:0] groups);
+    int packet;
+    int used [4];
+    int count;
+    packet = pbuf_tb_scoreboard::new_packet(cells, copies);
+    pbuf_tb_ingress::push(packet);
+    count = 0;
+    for (int group = 0; group < 4; group++)
+      if (groups[group]) begin
+        used[count] = group;
+        count++;
+      end
+    for (int copy = 0; copy < copies; copy++)
+      pbuf_tb_egress::assign_copy(packet, used[(rotation + copy) % count]);
+    rotation++;
+  endfunction
+
+  function automatic void set_profile(int min_cells, int max_cells, int copies, bit [3:0] groups);
+    profile_min    = min_cells;
+    profile_max    = max_cells;
+    profile_copies = copies;
+    profile_groups = groups;
+  endfunction
+
+  always @(control_tick) begin
+    if (traffic_on && !frozen)
+      while (pbuf_tb_ingress::pending() < 8)
+        make_packet(random_range(profile_min, profile_max), profile_copies, profile_groups);
+  end
+
+  // ==== Sequence tasks ================================================
+
+  task automatic cycles(int count);
+    repeat (count) @(control_tick);
+  endtask
+
+  task automatic finish_run();
+    $display("%s: %0d cells written, %0d reads returned, %0d span records, %0d refusals counted",
+             test_name, pbuf_tb_ingress::accepted_cells, pbuf_tb_egress::reads_returned,
+             pbuf_tb_egress::spans_accepted, counted);
+    if (error_count == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL %s: %0d failures", test_name, error_count);
+    $finish;
+  endtask
+
+  task automatic give_up(string what);
+    fail(what);
+    finish_run();
+  endtask
+
+  function automatic bit ingress_done();
+    return pbuf_tb_ingress::pending() == 0 && !pbuf_tb_ingress::presenting && pbuf_tb_scoreboard::records_caught_up();
+  endfunction
+
+  task automatic settle(int limit);
+    int start;
+    traffic_on = 0;
+    start = clk_edges;
+    while (!(ingress_done() && pbuf_tb_egress::idle())) begin
+      @(control_tick);
+      if (clk_edges - start > limit)
+        give_up($sformatf("slice did not drain within %0d cycles", limit));
+    end
+    cycles(300);
+  endtask
+
+  task automatic wait_in_ready(int limit);
+    int start;
+    start = clk_edges;
+    while (in_ready !== 1'b1) begin
+      @(control_tick);
+      if (clk_edges - start > limit)
+        give_up($sformatf("in_ready did not rise within %0d cycles", limit));
+    end
+  endtask
+
+  // ---- Registers -----------------------------------------------------
+  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
+    logic error;
+    u_apb.transfer(0, address, '0, value, error);
+    if (error !== 1'b0)
+      fail($sformatf("pslverr on a read of mapped register 0x%03h", address));
+  endtask
+
+  task automatic reg_write(logic [11:0] address, logic [31:0] value);
+    logic [31:0] unused;
+    logic        error;
+    u_apb.transfer(1, address, value, unused, error);
+    if (error !== 1'b0)
+      fail($sformatf("pslverr on a write of mapped register 0x%03h", address));
+  endtask
+
+  // ---- Resets --------------------------------------------------------
+  task automatic start_slice();
+    pbuf_tb_scoreboard::start();
+    pbuf_tb_egress::start();
+    pbuf_tb_ingress::start();
+    rst_n           = 0;
+    presetn         = 0;
+    frozen          = 1;
+    reset_fall_edge = 0;
+    cycles(40);
+    presetn = 1;
+    cycles(8);
+    rst_n  = 1;
+    frozen = 0;
+    wait_in_ready(4000);
+  endtask
+
+  task automatic core_reset_begin(int hold);
+    traffic_on      = 0;
+    rst_n           = 0;
+    frozen          = 1;
+    reset_fall_edge = clk_edges;
+    cycles(hold);
+    pbuf_tb_scoreboard::clear();
+    pbuf_tb_egress::clear();
+    pbuf_tb_ingress::clear();
+  endtask
+
+  task automatic core_reset_end();
+    rst_n  = 1;
+    frozen = 0;
+  endtask
+
+  task automatic apb_reset_pulse(int hold);
+    presetn = 0;
+    cycles(hold);
+    presetn = 1;
+  endtask
+
+  // ==== REFUSED checks ================================================
+
+  // A read returns the count of some edge from STATUS_AGE cycles before its
+  // access phase to its last edge. A refusal reaches the count a few cycles
+  // after its grant, which COUNT_LAG allows for.
+  function automatic int oldest_edge();
+    int access;
+    int oldest;
+    access = int'((u_apb.wait_states + 1) * PCLK_PERIOD_NS / clk_period_ns) + 1;
+    oldest = u_apb.done_edge - access - STATUS_AGE - COUNT_LAG;
+    return oldest < 0 ? 0 : oldest;
+  endfunction
+
+  task automatic refused_read(output logic [31:0] value, output int oldest, output int newest);
+    reg_read(REG_REFUSED, value);
+    newest = u_apb.done_edge;
+    oldest = oldest_edge();
+    @(control_tick);
+  endtask
+
+  // In traffic, REFUSED must equal the own count of an edge in its window
+  task automatic refused_window(string when);
+    logic [31:0] value;
+    int          oldest;
+    int          newest;
+    bit          found;
+    refused_read(value, oldest, newest);
+    found = 0;
+    for (int edge_number = oldest; edge_number <= newest; edge_number++)
+      if (expected_at[edge_number % EDGE_SLOTS] == value)
+        found = 1;
+    if (!found)
+      fail($sformatf("%s: REFUSED reads 0x%08h, the own count from edge %0d to %0d is 0x%08h to 0x%08h",
+                     when, value, oldest, newest, expected_at[oldest % EDGE_SLOTS],
+                     expected_at[newest % EDGE_SLOTS]));
+  endtask
+
+  // Once the count has been still for a whole window, REFUSED equals it
+  task automatic refused_exact(string when);
+    logic [31:0] value;
+    int          oldest;
+    int          newest;
+    refused_read(value, oldest, newest);
+    if (last_change > oldest)
+      fail($sformatf("%s: bench read REFUSED %0d cycles after its count changed, before it was still",
+                     when, newest - last_change));
+    else if (value !== expected)
+      fail($sformatf("%s: REFUSED reads 0x%08h, own count 0x%08h", when, value, expected));
+  endtask
+
+  task automatic refused_watch(int length, int period, string when);
+    int finish;
+    finish = clk_edges + length;
+    while (clk_edges + period < finish) begin
+      refused_window(when);
+      cycles(period);
+    end
+    if (clk_edges < finish)
+      cycles(finish - clk_edges);
+  endtask
+
+  task automatic expect_refusals(int since, string when);
+    if (counted - since < MIN_REFUSALS)
+      fail($sformatf("%s: only %0d refusals, too few to test the count", when, counted - since));
+  endtask
+
+  // ==== Runs ==========================================================
+
+  // ---- workload ------------------------------------------------------
+  task automatic run_workload();
+    watchdog_cycles = 8000;
+    start_slice();
+    refused_exact("after both resets");
+    set_profile(4, 16, 3, 4'hF);
+    traffic_on = 1;
+    refused_watch(4000, 150, "in the workload");
+    settle(3000);
+    refused_exact("after the workload");
+    expect_refusals(0, "workload");
+  endtask
+
+  // ---- short ---------------------------------------------------------
+  // Single-cell packets, then near full with every free page in
+  // page-table macro 0, so that lane 0 is refused most.
+  task automatic run_short();
+    int since;
+    int start;
+    watchdog_cycles = 10000;
+    start_slice();
+    set_profile(1, 1, 3, 4'hF);
+    traffic_on = 1;
+    refused_watch(1500, 100, "in single-cell traffic");
+    settle(3000);
+    refused_exact("after single-cell traffic");
+    expect_refusals(0, "single-cell traffic");
+
+    since = counted;
+    for (int page = 0; page < PAGES; page++)
+      pbuf_tb_egress::hold_page[page] = (page & 4) != 0 || (page >> 3) < 16;
+    set_profile(1, 1, 3, 4'b0111);
+    traffic_on = 1;
+    start = clk_edges;
+    while (pbuf_tb_scoreboard::live_pages < 440) begin
+      cycles(1);
+      if (clk_edges - start > 4000)
+        give_up("buffer did not fill to 440 pages");
+    end
+    refused_watch(1500, 100, "near full");
+    traffic_on = 0;
+    for (int page = 0; page < PAGES; page++)
+      pbuf_tb_egress::hold_page[page] = 0;
+    pbuf_tb_egress::release_all(clk_edges);
+    settle(4000);
+    refused_exact("after the near-full traffic");
+    expect_refusals(since, "near-full traffic");
+  endtask
+
+  // ---- core_reset ----------------------------------------------------
+  task automatic run_core_reset();
+    int since;
+    watchdog_cycles = 8000;
+    start_slice();
+
+    // Reset in mid-traffic, read from the first cycle after it
+    set_profile(1, 4, 3, 4'hF);
+    traffic_on = 1;
+    refused_watch(800, 100, "before a core reset");
+    expect_refusals(0, "traffic before a core reset");
+    core_reset_begin(30);
+    core_reset_end();
+    repeat (4)
+      refused_window("after a core reset in mid-traffic");
+    refused_exact("after a core reset, before traffic");
+    wait_in_ready(2000);
+
+    // The count restarts from 0
+    since = counted;
+    traffic_on = 1;
+    refused_watch(800, 100, "after a core reset");
+    settle(3000);
+    refused_exact("after traffic that followed a core reset");
+    expect_refusals(since, "traffic after a core reset");
+
+    // Reset while a read of REFUSED is on the bus
+    traffic_on = 1;
+    cycles(400);
+    fork
+      refused_window("read across a core reset");
+      begin
+        cycles(4);
+        core_reset_begin(20);
+        core_reset_end();
+      end
+    join
+    refused_window("after a core reset during a read");
+    wait_in_ready(2000);
+    refused_exact("after a core reset during a read");
+  endtask
+
+  // ---- apb_reset -----------------------------------------------------
+  task automatic run_apb_reset();
+    int since;
+    watchdog_cycles = 8000;
+    start_slice();
+    set_profile(1, 4, 3, 4'hF);
+    traffic_on = 1;
+    refused_watch(800, 100, "before presetn");
+    since = counted;
+    apb_reset_pulse(60);
+    refused_window("in the first access after presetn");
+    refused_watch(800, 100, "after presetn");
+    settle(3000);
+    refused_exact("after traffic across presetn");
+    expect_refusals(since, "traffic across presetn");
+  endtask
+
+  // ---- mbist ---------------------------------------------------------
+  // Lane requests left by the drain are counted like any other
+  task automatic run_mbist();
+    logic [31:0] status;
+    int          start;
+    watchdog_cycles = 9000;
+    start_slice();
+    set_profile(1, 4, 3, 4'hF);
+    traffic_on = 1;
+    refused_watch(1000, 100, "before MBIST");
+    pbuf_tb_scoreboard::drain_mode = 1;
+    reg_write(REG_MBIST_CTRL, 32'h1);
+    start      = clk_edges;
+    traffic_on = 0;
+    status     = '0;
+    while (!status[1]) begin
+      refused_window("during MBIST");
+      reg_read(REG_MBIST_STAT, status);
+      cycles(200);
+      if (clk_edges - start > MBIST_LIMIT)
+        give_up("MBIST done not seen");
+    end
+    cycles(200);
+    refused_exact("after MBIST started in mid-traffic");
+    expect_refusals(0, "MBIST run");
+
+    core_reset_begin(20);
+    core_reset_end();
+    cycles(150);
+    refused_exact("after the core reset that followed MBIST");
+  endtask
+
+  // ---- wrap ----------------------------------------------------------
+  // 2^32 cycles cannot be simulated, so the count is preloaded just below
+  // the wrap on a quiet slice.
+  task automatic run_wrap();
+    logic [31:0] value;
+    int          oldest;
+    int          newest;
+    watchdog_cycles = 6000;
+    start_slice();
+    refused_exact("before the preload");
+    force dut.u_reclaim.refused = WRAP_START;
+    expected = WRAP_START;
+    cycles(1);
+    release dut.u_reclaim.refused;
+    cycles(100);
+    refused_exact("after the preload");
+
+    set_profile(1, 1, 3, 4'hF);
+    traffic_on = 1;
+    refused_watch(1200, 60, "across the wrap");
+    settle(3000);
+    refused_exact("after the count passed 0");
+    if (expected >= WRAP_START)
+      fail($sformatf("the own count 0x%08h did not pass 0, so the wrap was not tested", expected));
+    expect_refusals(0, "wrap run");
+  endtask
+
+  // ==== Main ==========================================================
+
+  initial begin
+    @(control_tick);
+    note($sformatf("seed %0d, clk period %0.3f ns", seed, clk_period_ns));
+    case (test_name)
+      "workload":   run_workload();
+      "short":      run_short();
+      "core_reset": run_core_reset();
+      "apb_reset":  run_apb_reset();
+      "mbist":      run_mbist();
+      "wrap":       run_wrap();
+      default:      fail($sformatf("unknown run name %s", test_name));
+    endcase
+    finish_run();
+  end
+
+endmodule
diff -ruN a/tb/pbuf_tb.sv b/tb/pbuf_tb.sv
--- a/tb/pbuf_tb.sv
+++ b/tb/pbuf_tb.sv
@@ -21,6 +21,7 @@
   localparam logic [11:0] REG_OCCUPANCY   = 12'h018;
   localparam logic [11:0] REG_DROPPED     = 12'h01C;
   localparam logic [11:0] REG_DISCARDED   = 12'h020;
+  localparam logic [11:0] REG_REFUSED     = 12'h024;
   localparam logic [31:0] ID_VALUE        = 32'h5042_5546;
 
   // ---- Timing rules --------------------------------------------------
@@ -32,6 +33,9 @@
   localparam int  MBIST_LIMIT    = 10000;
   localparam int  MARCH_MINIMUM  = 2560;
   localparam int  PAGES          = 512;
+  localparam int  STATUS_AGE     = 70;
+  localparam int  COUNT_LAG      = 4;
+  localparam int  END_SLOTS      = 16384;
   localparam real PCLK_PERIOD_NS = 10.0;
   localparam real PCLK_DRIFT_NS  = 10.07;
   localparam real PCLK_OFFSET_NS = 3.3;
@@ -171,6 +175,29 @@
   int       rotation       = 0;
   int       discarded_sent = 0;
 
+  // ---- REFUSED bounds -----------------------------------------------
+  // The ports bound page-table writes: the writer writes a page's entry
+  // after the page's first cell is accepted and before its record. Each
+  // record's edge is kept so that the bound can start in the past.
+  int     page_ends       = 0;
+  int     end_edge [END_SLOTS];
+  longint refused_last    = 0;
+  longint watch_first     = 0;
+  int     refused_cleared = 0;
+
+  typedef struct {
+    longint value;
+    int     oldest;
+    int     ended;
+    longint floor;
+    int     floor_edge;
+  } refused_state_t;
+
+  refused_state_t refused;
+  refused_state_t refused_before;
+  bit             before_known  = 0;
+  int             before_starts = 0;
+
   function automatic void fail_once(int check, string what);
     if (!reported[check]) begin
       reported[check] = 1;
@@ -248,9 +275,10 @@
 
     // Monitors
     if (!frozen) begin
-      if (qm_valid === 1'b1)
+      if (qm_valid === 1'b1) begin
         pbuf_tb_scoreboard::record_seen(qm_page, qm_cells, qm_sop, qm_eop, qm_copies, cycle);
-      else if (qm_valid !== 1'b0)
+        pages_ended(1, cycle);
+      end else if (qm_valid !== 1'b0)
         fail_once(4, "qm_valid is unknown after reset");
       if ($isunknown(rd_valid))
         fail_once(5, "rd_valid is unknown after reset");
@@ -447,7 +475,7 @@
       fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
   endtask
 
-  task automatic check_counters(string when);
+  task automatic check_counters(string when, bit with_refused = 1);
     logic [31:0] value;
     reg_read(REG_OCCUPANCY, value);
     if (value !== 32'(pbuf_tb_scoreboard::live_pages))
@@ -459,6 +487,134 @@
     reg_read(REG_DISCARDED, value);
     if (value !== 32'(pbuf_tb_scoreboard::discarded))
       fail($sformatf("%s: DISCARDED reads %0d, expected %0d", when, value, pbuf_tb_scoreboard::discarded));
+    if (with_refused)
+      refused_read(when);
+  endtask
+
+  // ---- REFUSED -------------------------------------------------------
+  function automatic void pages_ended(int count, int edge_number);
+    repeat (count) begin
+      end_edge[page_ends % END_SLOTS] = edge_number;
+      page_ends++;
+    end
+  endfunction
+
+  function automatic int ended_by(int edge_number);
+    int count;
+    count = page_ends;
+    while (count > 0 && page_ends - count < END_SLOTS && end_edge[(count - 1) % END_SLOTS] > edge_number)
+      count--;
+    return count;
+  endfunction
+
+  // Pages still open when the writer can write no more, after a core
+  // reset or once MBIST is done, are closed at that edge.
+  function automatic void pages_closed(int edge_number);
+    pages_ended(pbuf_tb_ingress::page_starts - page_ends, edge_number);
+  endfunction
+
+  function automatic longint smaller(longint first, longint second);
+    return first < second ? first : second;
+  endfunction
+
+  // A read returns the count of some edge from STATUS_AGE cycles before its
+  // access phase to its last edge. A refusal reaches the count a few cycles
+  // after its grant, which COUNT_LAG allows for.
+  function automatic int oldest_edge();
+    int access;
+    access = int'((u_apb.wait_states + 1) * pclk_period_ns / clk_period_ns) + 1;
+    return u_apb.done_edge - access - STATUS_AGE - COUNT_LAG;
+  endfunction
+
+  // At most one lane is refused a cycle, and only while the writer writes
+  // the page table, so the rise since the last read is bounded by the
+  // cycles and by the pages open since that read's oldest edge. A read
+  // that cannot reach back to an earlier read never returns less.
+  function automatic bit refused_fits(refused_state_t state, longint value, int newest, int oldest, int starts,
+                                      output string why);
+    longint limit;
+    limit = smaller(newest - state.oldest, starts - state.ended);
+    if (limit < 0)
+      limit = 0;
+    if (value - state.value > limit) begin
+      why = $sformatf("rose from %0d to %0d, by more than the %0d page-table writes possible", state.value, value,
+                      limit);
+      return 0;
+    end
+    if (oldest >= state.floor_edge && value < state.floor) begin
+      why = $sformatf("fell below %0d to %0d", state.floor, value);
+      return 0;
+    end
+    return 1;
+  endfunction
+
+  task automatic refused_read(string when);
+    logic [31:0] data;
+    longint      value;
+    int          newest;
+    int          oldest;
+    string       why;
+    string       why_before;
+    // The sequence moves on at the control tick, as after cycles()
+    reg_read(REG_REFUSED, data);
+    @(control_tick);
+    value        = data;
+    refused_last = value;
+    newest       = u_apb.done_edge;
+    oldest       = oldest_edge();
+
+    // A read that reaches back across a core reset returns the count from
+    // before the reset or from after it.
+    if (oldest < refused_cleared) begin
+      if (!refused_fits(refused, value, newest, oldest, pbuf_tb_ingress::page_starts, why) &&
+          !(before_known && refused_fits(refused_before, value, newest, oldest, before_starts, why_before)))
+        fail($sformatf("%s: REFUSED reads %0d across a core reset, neither a count from after it (%s) nor one from before it (%s)",
+                       when, value, why, before_known ? why_before : "no earlier read"));
+      return;
+    end
+
+    if (!refused_fits(refused, value, newest, oldest, pbuf_tb_ingress::page_starts, why))
+      fail($sformatf("%s: REFUSED %s by edge %0d", when, why, newest));
+    refused.value      = value;
+    refused.oldest     = oldest;
+    refused.ended      = ended_by(oldest);
+    refused.floor      = value > refused.floor ? value : refused.floor;
+    refused.floor_edge = newest;
+  endtask
+
+  task automatic refused_during(string when, int count);
+    fork
+      refused_read(when);
+      cycles(count);
+    join
+  endtask
+
+  task automatic refused_watch(int length, int period, string when);
+    int finish;
+    finish = clk_edges + length;
+    refused_read(when);
+    watch_first = refused_last;
+    while (clk_edges + period < finish) begin
+      cycles(period);
+      refused_read(when);
+    end
+    if (clk_edges < finish)
+      cycles(finish - clk_edges);
+  endtask
+
+  // Reads from the first cycle after a core reset until one that cannot
+  // reach back across it, which must give 0 while no page has started.
+  task automatic refused_after_reset(string when);
+    int reads;
+    reads = 0;
+    do begin
+      refused_read($sformatf("%s, read %0d", when, reads));
+      reads++;
+    end while (oldest_edge() < refused_cleared && reads < 8);
+    if (oldest_edge() < refused_cleared)
+      fail($sformatf("%s: no REFUSED read reached past the reset in %0d reads", when, reads));
+    else if (pbuf_tb_ingress::page_starts == page_ends && refused_last != 0)
+      fail($sformatf("%s: REFUSED reads %0d after the reset, with no page written since", when, refused_last));
   endtask
 
   task automatic check_reset_values();
@@ -471,6 +627,7 @@
     reg_expect(REG_OCCUPANCY,   32'h0,    "OCCUPANCY");
     reg_expect(REG_DROPPED,     32'h0,    "DROPPED");
     reg_expect(REG_DISCARDED,   32'h0,    "DISCARDED");
+    reg_expect(REG_REFUSED,     32'h0,    "REFUSED");
   endtask
 
   // ---- Resets --------------------------------------------------------
@@ -479,6 +636,7 @@
     rst_n           = 0;
     frozen          = 1;
     reset_fall_edge = clk_edges;
+    refused_reset();
     cycles(hold);
     pbuf_tb_scoreboard::clear();
     pbuf_tb_egress::clear();
@@ -486,6 +644,25 @@
     ports_closed = 0;
   endtask
 
+  // The count is 0 from the edge after the ready outputs close. The state
+  // before the reset is kept for reads that reach back across it.
+  function automatic void refused_reset();
+    refused_before  = refused;
+    before_known    = 1;
+    before_starts   = pbuf_tb_ingress::page_starts;
+    refused_cleared = reset_fall_edge + RESET_QUIET + 1;
+    pages_closed(reset_fall_edge);
+    refused_start(refused_cleared);
+  endfunction
+
+  function automatic void refused_start(int edge_number);
+    refused.value      = 0;
+    refused.oldest     = edge_number;
+    refused.ended      = page_ends;
+    refused.floor      = 0;
+    refused.floor_edge = edge_number;
+  endfunction
+
   task automatic core_reset_end();
     rst_n           = 1;
     frozen          = 0;
@@ -499,6 +676,10 @@
     discarded_sent = 0;
     for (int check = 0; check < 9; check++)
       reported[check] = 0;
+    page_ends       = 0;
+    refused_cleared = 0;
+    before_known    = 0;
+    refused_start(0);
     rst_n           = 0;
     presetn         = 0;
     frozen          = 1;
@@ -544,6 +725,7 @@
         give_up($sformatf("MBIST done not seen within %0d cycles of the start (MBIST_STAT 0x%08h)", limit, status));
     end
     taken = u_apb.done_edge - mbist_start_edge;
+    pages_closed(u_apb.done_edge);
     if (!busy_seen)
       fail("MBIST_STAT.busy never read 1 before done");
     if (taken < MARCH_MINIMUM)
@@ -619,17 +801,24 @@
 
   // ---- workload ------------------------------------------------------
   task automatic run_workload();
-    int write_rate;
-    int read_rate;
+    int     write_rate;
+    int     read_rate;
+    longint first;
+    int     first_edge;
     watchdog_cycles = 14000;
     start_slice();
     check_reset_values();
     set_profile(4, 16, 3, 0, 4'hF);
     traffic_on = 1;
-    cycles(1500);
+    refused_watch(1500, 300, "in the workload");
+    refused_read("at the start of the window");
+    first      = refused_last;
+    first_edge = u_apb.done_edge;
     measure(6000, write_rate, read_rate);
+    refused_read("at the end of the window");
     $display("FIGURE write_cells_per_kcycle %0d", write_rate);
     $display("FIGURE read_cells_per_kcycle %0d", read_rate);
+    $display("FIGURE refused_per_kcycle %0d", (refused_last - first) * 1000 / (u_apb.done_edge - first_edge));
     settle(3000);
     check_counters("after the workload");
   endtask
@@ -758,9 +947,9 @@
     for (int index = 0; index < 127; index++)
       void'(make_packet(16, 3, 4'hF));
     wait_reads_done(5000);
-    cycles(200);
+    refused_during("with the buffer filled", 200);
     full = pbuf_tb_scoreboard::live_pages;
-    check_counters("with the buffer filled");
+    check_counters("with the buffer filled", 0);
 
     // Release every record and sample OCCUPANCY back to back
     pbuf_tb_egress::hold_all = 0;
@@ -905,6 +1094,7 @@
     void'(make_packet(9, 3, 4'hF));
     pbuf_tb_egress::direct_read(3, 11, 2, -1, 0);
     core_reset_end();
+    refused_after_reset("after the core reset that followed MBIST");
     wait_in_ready(2000);
     traffic_on = 1;
     cycles(400);
@@ -925,7 +1115,7 @@
     // Start in mid-traffic
     set_profile(4, 16, 3, 0, 4'hF);
     traffic_on = 1;
-    cycles(1200);
+    refused_watch(1200, 300, "in traffic before MBIST");
     mbist_start();
     traffic_on = 0;
     mbist_wait_done(MBIST_LIMIT, taken);
@@ -936,6 +1126,8 @@
     cycles(100);
     check_mbist_passed();
     check_counters("after MBIST started in mid-traffic");
+    cycles(200);
+    refused_read("with the ports closed after MBIST");
 
     // Every page allocated and a cell waiting for a page
     core_reset_begin(20);
@@ -976,11 +1168,12 @@
     // Reset in mid-traffic, traffic in the first cycle after
     set_profile(4, 16, 3, 0, 4'hF);
     traffic_on = 1;
-    cycles(1000);
+    refused_watch(1000, 250, "in traffic before a core reset");
     core_reset_begin(30);
     void'(make_packet(8, 3, 4'b0111));
     pbuf_tb_egress::direct_read(3, 17, 2, -1, 0);
     core_reset_end();
+    refused_after_reset("after a core reset in mid-traffic");
     wait_in_ready(2000);
     traffic_on = 1;
     cycles(600);
@@ -1021,6 +1214,7 @@
     core_reset_begin(30);
     void'(make_packet(5, 2, 4'b1100));
     core_reset_end();
+    refused_after_reset("after a core reset in mid-march");
     cycles(100);
     reg_expect(REG_MBIST_STAT, 32'h0, "MBIST_STAT after a core reset in mid-march");
     wait_in_ready(2000);
@@ -1062,11 +1256,15 @@
     set_profile(1, 16, 3, 15, 4'hF);
     pbuf_tb_ingress::gap_percent = 10;
     traffic_on = 1;
-    cycles(800);
+    refused_watch(800, 200, "in traffic before presetn");
     apb_reset_pulse(60);
     reg_expect(REG_CONFIG, 32'd64, "CONFIG in the first access after presetn");
+    refused_read("after presetn in mid-traffic");
     reg_expect(REG_MBIST_STAT, 32'h0, "MBIST_STAT after presetn");
-    cycles(600);
+    refused_watch(300, 100, "in traffic after presetn");
+    apb_reset_pulse(60);
+    refused_read("in the first access after a second presetn");
+    refused_watch(300, 100, "in traffic after a second presetn");
     settle(3000);
     check_counters("after presetn in mid-traffic");
 
@@ -1137,7 +1335,7 @@
     int          third;
     int          fourth;
     int          wrong_group;
-    logic [11:0] unmapped [4];
+    logic [11:0] unmapped [5];
     watchdog_cycles = 9000;
     start_slice();
     check_reset_values();
@@ -1150,8 +1348,9 @@
     reg_write(REG_OCCUPANCY,   32'hFFFF_FFFF);
     reg_write(REG_DROPPED,     32'hFFFF_FFFF);
     reg_write(REG_DISCARDED,   32'hFFFF_FFFF);
+    reg_write(REG_REFUSED,     32'hFFFF_FFFF);
     check_reset_values();
-    unmapped = '{12'h024, 12'h040, 12'h800, 12'hFFC};
+    unmapped = '{12'h028, 12'h026, 12'h040, 12'h800, 12'hFFC};
     foreach (unmapped[index]) begin
       u_apb.transfer(0, unmapped[index], '0, value, error);
       if (error !== 1'b1 || value !== 32'h0)
@@ -1177,6 +1376,14 @@
       fail("no count-0 packet was sent");
     check_counters("after count-0 packets");
 
+    // Writes to REFUSED change nothing, whatever its count
+    reg_write(REG_REFUSED, 32'h0);
+    refused_read("after a write of 0 to REFUSED");
+    reg_write(REG_REFUSED, 32'hFFFF_FFFF);
+    refused_read("after a write of 0xFFFFFFFF to REFUSED");
+    reg_write(REG_REFUSED, ~32'(refused_last));
+    refused_read("after a write of its complement to REFUSED");
+
     // Two-cell packet, then a record that runs past its last page
     pbuf_tb_egress::hold_all = 1;
     first  = make_packet(2, 1, 4'b0001);
@@ -1230,14 +1437,13 @@
     int read_rate;
     int records;
     int share;
-    int start;
-    watchdog_cycles = 13000;
+    watchdog_cycles = 18000;
     start_slice();
 
     // Sustained single-cell rate
     set_profile(1, 1, 3, 0, 4'hF);
     traffic_on = 1;
-    cycles(600);
+    refused_watch(600, 150, "in single-cell traffic");
     measure(2000, write_rate, read_rate);
     note($sformatf("single-cell packets: %0d cells written and %0d read per 1000 cycles", write_rate, read_rate));
     if (write_rate < 400 || read_rate < 1200)
@@ -1268,9 +1474,16 @@
     settle(3000);
     check_counters("after the paused group drained");
 
-    // Near full, with every free page in page-table macro 0
+    // Near full, with every free page in one page-table macro
+    near_full(0);
+    near_full(1);
+  endtask
+
+  task automatic near_full(int macro);
+    int records;
+    int start;
     for (int page = 0; page < PAGES; page++)
-      pbuf_tb_egress::hold_page[page] = (page & 4) != 0 || (page >> 3) < 16;
+      pbuf_tb_egress::hold_page[page] = ((page >> 2) & 1) != macro || (page >> 3) < 16;
     set_profile(1, 1, 3, 0, 4'b0111);
     traffic_on = 1;
     start = clk_edges;
@@ -1280,11 +1493,20 @@
         give_up($sformatf("buffer did not fill to 440 pages: %s", state_text()));
     end
     records = pbuf_tb_scoreboard::record_total;
-    cycles(1500);
+    refused_watch(1500, 250, $sformatf("near full in macro %0d", macro));
+    refused_read($sformatf("at the end of the near-full traffic in macro %0d", macro));
     records = pbuf_tb_scoreboard::record_total - records;
-    note($sformatf("near full: %0d pages written in 1500 cycles on 64 free pages", records));
+    note($sformatf("near full in macro %0d: %0d pages written in 1500 cycles on 64 free pages, REFUSED rose by %0d",
+                   macro, records, refused_last - watch_first));
     if (records < 150)
-      fail($sformatf("only %0d pages written in 1500 cycles near full", records));
+      fail($sformatf("only %0d pages written in 1500 cycles near full in macro %0d", records, macro));
+
+    // Every new page is in one page-table macro, whose reclaim work here
+    // needs more than the accesses that the writer leaves, so its lane has
+    // a request waiting in most of the writer's cycles.
+    if (refused_last - watch_first < records / 4)
+      fail($sformatf("REFUSED rose by %0d near full in macro %0d, less than a quarter of the %0d pages written",
+                     refused_last - watch_first, macro, records));
     traffic_on = 0;
     for (int page = 0; page < PAGES; page++)
       pbuf_tb_egress::hold_page[page] = 0;
@@ -1292,7 +1514,7 @@
     wait_reads_done(3000);
     pbuf_tb_egress::release_all(clk_edges);
     settle(3000);
-    check_counters("after the near-full run");
+    check_counters($sformatf("after the near-full run in macro %0d", macro));
   endtask
 
   // ---- five ----------------------------------------------------------
diff -ruN a/tb/pbuf_tb_ingress.sv b/tb/pbuf_tb_ingress.sv
--- a/tb/pbuf_tb_ingress.sv
+++ b/tb/pbuf_tb_ingress.sv
@@ -23,6 +23,7 @@
   int stall_cycles;
   int accepted_cells;
   int window_cells;
+  int page_starts;
 
   // ---- Control -------------------------------------------------------
   function automatic void clear();
@@ -37,6 +38,7 @@
     clear();
     accepted_cells = 0;
     window_cells   = 0;
+    page_starts    = 0;
   endfunction
 
   function automatic void push(int packet);
@@ -88,6 +90,8 @@
     end
     stall_cycles = 0;
     presenting   = 0;
+    if (packet_accepted[slot(current_packet)] % 4 == 0 && packet_copies[slot(current_packet)] != 0)
+      page_starts++;
     cell_accepted(current_packet);
     accepted_cells++;
     if (in_window)
