diff --git a/tb/pbuf_tb.sv b/tb/pbuf_tb.sv
index 9f96e7d..5cfee22 100644
--- a/tb/pbuf_tb.sv
+++ b/tb/pbuf_tb.sv
@@ -29,6 +29,7 @@ module pbuf_tb;
   localparam int  RESET_QUIET    = 3;
   localparam int  RESET_OPEN     = 2;
   localparam int  FILL_MINIMUM   = 128;
+  localparam int  READY_EDGE     = 142;
   localparam int  SETTLE_CYCLES  = 300;
   localparam int  MBIST_LIMIT    = 10000;
   localparam int  MARCH_MINIMUM  = 2560;
@@ -39,8 +40,17 @@ module pbuf_tb;
   localparam real PCLK_PERIOD_NS = 10.0;
   localparam real PCLK_DRIFT_NS  = 10.07;
   localparam real PCLK_OFFSET_NS = 3.3;
-  localparam string RUN_NAMES [12] = '{"workload", "latency", "reclaim", "mbist", "mbist_traffic", "core_reset",
-                                       "apb_reset", "errors", "short", "five", "near_empty", "murphi"};
+  localparam string RUN_NAMES [15] = '{"workload", "latency", "reclaim", "mbist", "mbist_traffic", "core_reset",
+                                       "apb_reset", "errors", "short", "five", "near_empty", "murphi",
+                                       "row_rate", "free_order", "short_skew"};
+
+  // ---- Rate windows --------------------------------------------------
+  localparam int RATE_START       = 3000;
+  localparam int RATE_LENGTH      = 20000;
+  localparam int READ_GRACE       = 400;
+  // The budget model's one-cell rate at skew 64. The stated 400 is not
+  // met at this skew in every seed, which is a listed miss.
+  localparam int SHORT_SKEW_FLOOR = 310;
 
   // ==== Clocks, resets and ports ======================================
 
@@ -162,7 +172,9 @@ module pbuf_tb;
   int close_deadline  = 0;
   int mbist_start_edge;
   int watchdog_cycles = 20000;
+  int watchdog_base   = 0;
   bit window_open     = 0;
+  string then_name    = "";
   bit reported [9];
 
   // ---- Traffic profile -----------------------------------------------
@@ -172,6 +184,7 @@ module pbuf_tb;
   int       profile_copies = 3;
   int       profile_zero   = 0;
   bit [3:0] profile_groups = 4'hF;
+  bit       profile_random = 0;
   int       rotation       = 0;
   int       discarded_sent = 0;
 
@@ -212,6 +225,8 @@ module pbuf_tb;
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("then=%s", then_name))
+      then_name = "";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", clk_period_ns))
@@ -223,7 +238,7 @@ module pbuf_tb;
       #(clk_period_ns / 4.0);
       clk = 1;
       clk_edges++;
-      if (clk_edges > watchdog_cycles) begin
+      if (clk_edges - watchdog_base > watchdog_cycles) begin
         fail($sformatf("watchdog: run %s passed %0d clk cycles", test_name, watchdog_cycles));
         $display("BENCH FAIL %s: watchdog", test_name);
         $finish;
@@ -355,6 +370,8 @@ module pbuf_tb;
         copies = profile_copies;
         if (profile_zero != 0 && random_range(0, 99) < profile_zero)
           copies = 0;
+        if (profile_random)
+          rotation = random_range(0, 3);
         void'(make_packet(random_range(profile_min, profile_max), copies, profile_groups));
       end
     end
@@ -366,7 +383,18 @@ module pbuf_tb;
     repeat (count) @(control_tick);
   endtask
 
+  // With +then=NAME a second run follows the first from a new reset, so
+  // that two runs share one simulation.
+  bit first_done = 0;
+
   task automatic finish_run();
+    if (then_name != "" && !first_done) begin
+      traffic_on     = 0;
+      profile_random = 0;
+      watchdog_base  = clk_edges;
+      first_done     = 1;
+      return;
+    end
     $display("%s: %0d cells written, %0d reads returned (%0d without contention, longest %0d), %0d span records",
              test_name, pbuf_tb_ingress::accepted_cells, pbuf_tb_egress::reads_returned,
              pbuf_tb_egress::clean_reads, pbuf_tb_egress::latency_max, pbuf_tb_egress::spans_accepted);
@@ -683,12 +711,17 @@ module pbuf_tb;
     rst_n           = 0;
     presetn         = 0;
     frozen          = 1;
-    reset_fall_edge = 0;
+    reset_fall_edge = first_done ? clk_edges : 0;
     cycles(40);
     presetn = 1;
     cycles(8);
     core_reset_end();
     wait_in_ready(4000);
+
+    // in_ready rises at the edge that READY_EDGE counts
+    if (clk_edges - reset_rise_edge != READY_EDGE)
+      fail($sformatf("in_ready is 1 from rising edge %0d with rst_n high, expected %0d",
+                     clk_edges - reset_rise_edge, READY_EDGE));
   endtask
 
   task automatic apb_reset_pulse(int hold);
@@ -797,6 +830,34 @@ module pbuf_tb;
                    pbuf_tb_ingress::window_cells, pbuf_tb_egress::window_reads));
   endtask
 
+  // Counts the cells accepted and the reads sampled at edges start to
+  // start + length - 1, with no extension at the end. Reads of the cells
+  // accepted in the window go on being counted after it closes.
+  task automatic count_window(int start, int length, output int written, output int read);
+    if (clk_edges >= start)
+      give_up($sformatf("count window due at edge %0d, already at edge %0d", start, clk_edges));
+    while (clk_edges < start - 1)
+      cycles(1);
+    pbuf_tb_ingress::window_cells     = 0;
+    pbuf_tb_ingress::window_stalls    = 0;
+    pbuf_tb_egress::window_reads      = 0;
+    pbuf_tb_egress::window_cell_reads = 0;
+    pbuf_tb_egress::window_key_low    = pbuf_tb_ingress::last_key;
+    pbuf_tb_egress::window_key_high   = 32'h7FFF_FFFF;
+    window_open = 1;
+    cycles(length);
+    window_open = 0;
+    pbuf_tb_egress::window_key_high = pbuf_tb_ingress::last_key;
+    written = pbuf_tb_ingress::window_cells;
+    read    = pbuf_tb_egress::window_reads;
+  endtask
+
+  // Group g starts each copy g x skew / 3 cycles after the page record
+  function automatic void set_read_skew(int skew);
+    for (int group = 0; group < 4; group++)
+      pbuf_tb_egress::job_delay[group] = group * skew / 3;
+  endfunction
+
   // ==== Runs ==========================================================
 
   // ---- workload ------------------------------------------------------
@@ -1563,7 +1624,7 @@ module pbuf_tb;
     int start;
     bit found;
     watchdog_cycles = 8000;
-    chosen = '{'{37, 0, 0}, '{64, 129, 0}, '{202, 206, 210}};
+    chosen = '{'{37, 0, 0}, '{64, 129, 0}, '{202, 210, 218}};
     start_slice();
 
     // Every page handed out exactly once after the fill
@@ -1581,12 +1642,10 @@ module pbuf_tb;
       fail($sformatf("%0d records and %0d live pages with the buffer full", pbuf_tb_scoreboard::record_total,
                      pbuf_tb_scoreboard::live_pages));
 
-    // Single-cell packets rotate through the queues, so the pages come in
-    // ID order
     for (int index = 0; index < PAGES; index++)
-      if (pbuf_tb_scoreboard::record_page[index] != index)
+      if (pbuf_tb_scoreboard::record_page[index] != fill_page(index))
         fail_once(8, $sformatf("record %0d after the fill names page %0d, expected page %0d", index,
-                               pbuf_tb_scoreboard::record_page[index], index));
+                               pbuf_tb_scoreboard::record_page[index], fill_page(index)));
     wait_reads_done_parked(2000);
     check_counters("with every page allocated");
 
@@ -1632,6 +1691,18 @@ module pbuf_tb;
     check_counters("after the full buffer drained");
   endtask
 
+  // Single-cell packets step P[1:0] with the bank and flip P[2] on every
+  // page, so they take queues 0, 5, 2 and 7 in turn. Once those are empty
+  // queue 0 is wanted again, and the page comes from queue 4, the other
+  // row of the same P[1:0]. The walk then goes on over queues 4, 1, 6 and 3.
+  function automatic int fill_page(int index);
+    int first  [4] = '{0, 5, 2, 7};
+    int second [4] = '{4, 1, 6, 3};
+    if (index < PAGES / 2)
+      return 8 * (index / 4) + first[index % 4];
+    return 8 * ((index - PAGES / 2) / 4) + second[index % 4];
+  endfunction
+
   // Every packet here is one page with one copy, so the copies still
   // open must be exactly those of packets without a record.
   task automatic wait_reads_done_parked(int limit);
@@ -1722,6 +1793,260 @@ module pbuf_tb;
     check_counters("after the span logs filled");
   endtask
 
+  // ---- row_rate ------------------------------------------------------
+  task automatic run_row_rate();
+    int reused;
+    watchdog_cycles = 60000;
+    start_slice();
+
+    // Four-cell packets, every copy read from the cycle after its record
+    set_profile(4, 4, 3, 0, 4'hF);
+    traffic_on = 1;
+    row_rate_window("four-cell packets at skew 0", reset_rise_edge + RATE_START, 1);
+    reused = reused_pages();
+    note($sformatf("%0d page records, %0d of them for a page allocated before", pbuf_tb_scoreboard::record_total,
+                   reused));
+    if (reused == 0)
+      fail("no page was allocated a second time");
+    settle(4000);
+    check_counters("after four-cell packets at skew 0");
+
+    // Packets of 4 to 16 cells to three groups at random, copies up to 64
+    // cycles apart, on a free list ordered by row
+    order_by_row();
+    set_read_skew(64);
+    set_profile(4, 16, 3, 0, 4'hF);
+    profile_random = 1;
+    traffic_on     = 1;
+    row_rate_window("4 to 16 cells at skew 64", clk_edges + RATE_START, 0);
+    settle(4000);
+    check_counters("after packets of 4 to 16 cells at skew 64");
+  endtask
+
+  // A skewed window can end with reads of its cells still owed, so the
+  // read count is taken over those cells, which must all be read within
+  // READ_GRACE cycles. With no skew the reads of the window itself are
+  // counted as well.
+  task automatic row_rate_window(string what, int start, bit exact_reads);
+    int written;
+    int read;
+    int lag;
+    count_window(start, RATE_LENGTH, written, read);
+    lag = 0;
+    while (pbuf_tb_egress::window_cell_reads < 3 * written && lag < READ_GRACE) begin
+      cycles(1);
+      lag++;
+    end
+    $display("row_rate: %0d cells accepted, %0d read in %0d cycles from cycle %0d (%s)", written, read,
+             RATE_LENGTH, start - reset_rise_edge, what);
+    note($sformatf("%0d reads of the window's cells, the last %0d cycles after it closed",
+                   pbuf_tb_egress::window_cell_reads, lag));
+    if (written != RATE_LENGTH)
+      fail($sformatf("%s: %0d cells accepted in %0d cycles, expected %0d (in_ready low in %0d cycles with a cell offered)",
+                     what, written, RATE_LENGTH, RATE_LENGTH, pbuf_tb_ingress::window_stalls));
+    if (pbuf_tb_egress::window_cell_reads != 3 * written)
+      fail($sformatf("%s: %0d reads of the %0d cells accepted in the window within %0d cycles of its end, expected %0d",
+                     what, pbuf_tb_egress::window_cell_reads, written, READ_GRACE, 3 * written));
+    if (exact_reads && read != 3 * RATE_LENGTH)
+      fail($sformatf("%s: %0d cells read in %0d cycles, expected %0d", what, read, RATE_LENGTH, 3 * RATE_LENGTH));
+  endtask
+
+  // One-cell packets take every page. Row 0 pages are then freed ahead of
+  // row 1 pages, which puts pages of one row next to each other in any
+  // queue that holds both rows.
+  task automatic order_by_row();
+    int packets [PAGES];
+    pbuf_tb_egress::hold_all = 1;
+    for (int index = 0; index < PAGES; index++)
+      packets[index] = make_packet(1, 1, 4'hF);
+    wait_reads_done(3000);
+    pbuf_tb_egress::hold_all = 0;
+    for (int row = 0; row < 2; row++) begin
+      for (int index = 0; index < PAGES; index++)
+        if (((pbuf_tb_scoreboard::packet_head(packets[index]) >> 2) & 1) == row)
+          void'(pbuf_tb_egress::release_packet(packets[index], clk_edges));
+      settle(3000, 100);
+    end
+    pbuf_tb_egress::park_clear();
+  endtask
+
+  function automatic int reused_pages();
+    bit seen [PAGES];
+    int page;
+    int reused;
+    reused = 0;
+    for (page = 0; page < PAGES; page++)
+      seen[page] = 0;
+    for (int index = 0; index < pbuf_tb_scoreboard::record_total && index < 65536; index++) begin
+      page = pbuf_tb_scoreboard::record_page[index];
+      if (seen[page])
+        reused++;
+      seen[page] = 1;
+    end
+    return reused;
+  endfunction
+
+  // ---- free_order ----------------------------------------------------
+  // Model of the eight free-list queues and of the writer's choice for
+  // four-cell packets. Each packet is one page that ends in bank
+  // P[1:0] + 3, so the next packet wants the same P[1:0] and the other P[2].
+  int free_queue [8][$];
+  int order_bank;
+  int order_high;
+
+  function automatic void order_start();
+    for (int queue = 0; queue < 8; queue++) begin
+      free_queue[queue].delete();
+      for (int page = queue; page < PAGES; page += 8)
+        free_queue[queue].push_back(page);
+    end
+    order_bank = 3;
+    order_high = 1;
+  endfunction
+
+  function automatic void order_check(string when, int index, int seen);
+    int queue;
+    int expected;
+    int position;
+    queue = (order_high == 0 ? 4 : 0) + (order_bank + 1) % 4;
+    if (free_queue[queue].size() == 0) begin
+      fail($sformatf("%s, packet %0d: bench sent a packet while queue %0d is empty", when, index, queue));
+      return;
+    end
+    expected = free_queue[queue].pop_front();
+
+    // Follow the slice after a wrong page, so that each one is reported once
+    if (seen != expected) begin
+      fail($sformatf("%s, packet %0d: expected page %0d from queue %0d, seen page %0d", when, index, expected,
+                     queue, seen));
+      free_queue[queue].push_front(expected);
+      for (int other = 0; other < 8; other++) begin
+        position = -1;
+        foreach (free_queue[other][entry])
+          if (free_queue[other][entry] == seen)
+            position = entry;
+        if (position >= 0)
+          free_queue[other].delete(position);
+      end
+    end
+    order_bank = (seen + 3) % 4;
+    order_high = (seen >> 2) & 1;
+  endfunction
+
+  // The record is sent once the copy is read, and the next page is freed
+  // only after OCCUPANCY shows this one, so frees reach the queues in turn.
+  task automatic free_in_order(int page);
+    logic [31:0] value;
+    int          start;
+    if (!pbuf_tb_scoreboard::page_live[page])
+      give_up($sformatf("bench frees page %0d, which is not allocated", page));
+    if (pbuf_tb_egress::release_packet(pbuf_tb_scoreboard::page_packet[page], clk_edges) != 1)
+      give_up($sformatf("bench found no parked record for page %0d", page));
+    start = clk_edges;
+    while (pbuf_tb_scoreboard::page_live[page]) begin
+      cycles(1);
+      if (clk_edges - start > 500)
+        give_up($sformatf("span record for page %0d not accepted within 500 cycles", page));
+    end
+    do begin
+      reg_read(REG_OCCUPANCY, value);
+      if (clk_edges - start > 1000)
+        give_up($sformatf("OCCUPANCY reads %0d 1000 cycles after page %0d was freed, expected %0d", value, page,
+                          pbuf_tb_scoreboard::live_pages));
+    end while (value != 32'(pbuf_tb_scoreboard::live_pages));
+    free_queue[page % 8].push_back(page);
+  endtask
+
+  task automatic take_in_order(string when, int count);
+    int records;
+    records = pbuf_tb_scoreboard::record_total;
+    for (int index = 0; index < count; index++)
+      void'(make_packet(4, 1, 4'hF));
+    wait_ingress_done(2000);
+    for (int index = 0; index < count; index++)
+      order_check(when, index, pbuf_tb_scoreboard::record_page[(records + index) & 16'hFFFF]);
+    wait_reads_done(2000);
+  endtask
+
+  task automatic run_free_order();
+    int fourth      [3]  = '{340, 460, 124};
+    int zeroth      [3]  = '{200, 48, 376};
+    int tail_fourth [10] = '{412, 28, 196, 92, 508, 4, 300, 164, 252, 132};
+    int tail_zeroth [10] = '{400, 8, 136, 504, 56, 272, 0, 448, 104, 312};
+    watchdog_cycles = 15000;
+    start_slice();
+    order_start();
+
+    // Queues 0 and 4 handed out whole, records held
+    pbuf_tb_egress::hold_all = 1;
+    take_in_order("after the core reset", 128);
+    cycles(STATUS_AGE + 30);
+    check_counters("with queues 0 and 4 allocated");
+
+    // Two pages of queue 0 around one of queue 4, which come out in the
+    // order freed also from a free list that keeps all three in one queue
+    free_in_order(256);
+    free_in_order(44);
+    free_in_order(184);
+    take_in_order("pages 256, 44 and 184 freed", 3);
+
+    // Three pages in each queue, two of them in the tail
+    foreach (fourth[index])
+      free_in_order(fourth[index]);
+    foreach (zeroth[index])
+      free_in_order(zeroth[index]);
+    take_in_order("three pages freed in queues 4 and 0", 6);
+
+    // Pages freed behind a page still waiting
+    free_in_order(68);
+    free_in_order(16);
+    free_in_order(36);
+    free_in_order(480);
+    take_in_order("two pages freed in queues 4 and 0", 2);
+    free_in_order(500);
+    free_in_order(288);
+    free_in_order(236);
+    free_in_order(152);
+    take_in_order("pages freed behind a waiting page", 6);
+
+    // Ten pages in each queue, through the queue's region
+    foreach (tail_fourth[index]) begin
+      free_in_order(tail_fourth[index]);
+      free_in_order(tail_zeroth[index]);
+    end
+    take_in_order("ten pages freed in queues 4 and 0", 20);
+
+    pbuf_tb_egress::hold_all = 0;
+    pbuf_tb_egress::release_all(clk_edges);
+    settle(3000);
+    check_counters("after the held packets drained");
+  endtask
+
+  // ---- short_skew ----------------------------------------------------
+  task automatic run_short_skew();
+    int skew;
+    int written;
+    int read;
+    if (!$value$plusargs("skew=%d", skew))
+      skew = 64;
+    watchdog_cycles = 60000;
+    start_slice();
+
+    // One-cell packets to three groups chosen at random
+    set_read_skew(skew);
+    set_profile(1, 1, 3, 0, 4'hF);
+    profile_random = 1;
+    traffic_on     = 1;
+    count_window(reset_rise_edge + RATE_START, RATE_LENGTH, written, read);
+    $display("short_skew: %0d cells written, %0d read per 1,000 cycles at skew %0d", written * 1000 / RATE_LENGTH,
+             read * 1000 / RATE_LENGTH, skew);
+    if (written * 1000 < SHORT_SKEW_FLOOR * RATE_LENGTH)
+      fail($sformatf("one-cell packets at skew %0d: %0d cells written in %0d cycles, below %0d per 1,000 cycles",
+                     skew, written, RATE_LENGTH, SHORT_SKEW_FLOOR));
+    settle(20000);
+    check_counters("after one-cell packets with skewed copies");
+  endtask
+
   // ==== Main ==========================================================
   // Each run is its own process, which keeps the simulator's code for
   // every process small and quick to compile.
@@ -1736,11 +2061,19 @@ module pbuf_tb;
         known_run = 1;
     if (!known_run)
       give_up($sformatf("unknown run name %s", test_name));
+    known_run = (then_name == "");
+    foreach (RUN_NAMES[index])
+      if (then_name == RUN_NAMES[index])
+        known_run = 1;
+    if (!known_run)
+      give_up($sformatf("unknown run name %s", then_name));
   end
 
   initial begin
     @(control_tick);
-    if (test_name == "workload") begin
+    if (test_name == "workload" || then_name == "workload") begin
+      if (then_name == "workload")
+        wait (first_done);
       run_workload();
       finish_run();
     end
@@ -1748,7 +2081,9 @@ module pbuf_tb;
 
   initial begin
     @(control_tick);
-    if (test_name == "latency") begin
+    if (test_name == "latency" || then_name == "latency") begin
+      if (then_name == "latency")
+        wait (first_done);
       run_latency();
       finish_run();
     end
@@ -1756,7 +2091,9 @@ module pbuf_tb;
 
   initial begin
     @(control_tick);
-    if (test_name == "reclaim") begin
+    if (test_name == "reclaim" || then_name == "reclaim") begin
+      if (then_name == "reclaim")
+        wait (first_done);
       run_reclaim();
       finish_run();
     end
@@ -1764,7 +2101,9 @@ module pbuf_tb;
 
   initial begin
     @(control_tick);
-    if (test_name == "mbist") begin
+    if (test_name == "mbist" || then_name == "mbist") begin
+      if (then_name == "mbist")
+        wait (first_done);
       run_mbist();
       finish_run();
     end
@@ -1772,7 +2111,9 @@ module pbuf_tb;
 
   initial begin
     @(control_tick);
-    if (test_name == "mbist_traffic") begin
+    if (test_name == "mbist_traffic" || then_name == "mbist_traffic") begin
+      if (then_name == "mbist_traffic")
+        wait (first_done);
       run_mbist_traffic();
       finish_run();
     end
@@ -1780,7 +2121,9 @@ module pbuf_tb;
 
   initial begin
     @(control_tick);
-    if (test_name == "core_reset") begin
+    if (test_name == "core_reset" || then_name == "core_reset") begin
+      if (then_name == "core_reset")
+        wait (first_done);
       run_core_reset();
       finish_run();
     end
@@ -1788,7 +2131,9 @@ module pbuf_tb;
 
   initial begin
     @(control_tick);
-    if (test_name == "apb_reset") begin
+    if (test_name == "apb_reset" || then_name == "apb_reset") begin
+      if (then_name == "apb_reset")
+        wait (first_done);
       run_apb_reset();
       finish_run();
     end
@@ -1796,7 +2141,9 @@ module pbuf_tb;
 
   initial begin
     @(control_tick);
-    if (test_name == "errors") begin
+    if (test_name == "errors" || then_name == "errors") begin
+      if (then_name == "errors")
+        wait (first_done);
       run_errors();
       finish_run();
     end
@@ -1804,7 +2151,9 @@ module pbuf_tb;
 
   initial begin
     @(control_tick);
-    if (test_name == "short") begin
+    if (test_name == "short" || then_name == "short") begin
+      if (then_name == "short")
+        wait (first_done);
       run_short();
       finish_run();
     end
@@ -1812,7 +2161,9 @@ module pbuf_tb;
 
   initial begin
     @(control_tick);
-    if (test_name == "five") begin
+    if (test_name == "five" || then_name == "five") begin
+      if (then_name == "five")
+        wait (first_done);
       run_five();
       finish_run();
     end
@@ -1820,7 +2171,9 @@ module pbuf_tb;
 
   initial begin
     @(control_tick);
-    if (test_name == "near_empty") begin
+    if (test_name == "near_empty" || then_name == "near_empty") begin
+      if (then_name == "near_empty")
+        wait (first_done);
       run_near_empty();
       finish_run();
     end
@@ -1828,10 +2181,42 @@ module pbuf_tb;
 
   initial begin
     @(control_tick);
-    if (test_name == "murphi") begin
+    if (test_name == "murphi" || then_name == "murphi") begin
+      if (then_name == "murphi")
+        wait (first_done);
       run_murphi();
       finish_run();
     end
   end
 
+  initial begin
+    @(control_tick);
+    if (test_name == "row_rate" || then_name == "row_rate") begin
+      if (then_name == "row_rate")
+        wait (first_done);
+      run_row_rate();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(control_tick);
+    if (test_name == "free_order" || then_name == "free_order") begin
+      if (then_name == "free_order")
+        wait (first_done);
+      run_free_order();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(control_tick);
+    if (test_name == "short_skew" || then_name == "short_skew") begin
+      if (then_name == "short_skew")
+        wait (first_done);
+      run_short_skew();
+      finish_run();
+    end
+  end
+
 endmodule
diff --git a/tb/pbuf_tb_egress.sv b/tb/pbuf_tb_egress.sv
index 1204d6f..a41c8a5 100644
--- a/tb/pbuf_tb_egress.sv
+++ b/tb/pbuf_tb_egress.sv
@@ -29,6 +29,7 @@ package pbuf_tb_egress;
   int job_request  [GROUPS];
   int jobs_open    [GROUPS];
   bit job_pause    [GROUPS];
+  int job_delay    [GROUPS];
   int job_reads_returned;
 
   // ---- Span records --------------------------------------------------
@@ -98,6 +99,9 @@ package pbuf_tb_egress;
   // ---- Statistics ----------------------------------------------------
   int reads_returned;
   int window_reads;
+  int window_key_low;
+  int window_key_high;
+  int window_cell_reads;
   int clean_reads;
   int latency_max_clean;
   int latency_max;
@@ -110,6 +114,7 @@ package pbuf_tb_egress;
       job_request[group]        = 0;
       jobs_open[group]          = 0;
       job_pause[group]          = 0;
+      job_delay[group]          = 0;
       span_first[group]         = 0;
       span_last[group]          = 0;
       span_presenting[group]    = 0;
@@ -154,6 +159,9 @@ package pbuf_tb_egress;
     spans_accepted    = 0;
     reads_returned    = 0;
     window_reads      = 0;
+    window_key_low    = 0;
+    window_key_high   = -1;
+    window_cell_reads = 0;
     clean_reads       = 0;
     latency_max_clean = 0;
     latency_max       = 0;
@@ -307,14 +315,14 @@ package pbuf_tb_egress;
       return;
     end
 
-    // Copy reads, from the cycle after the page record
+    // Copy reads, from the cycle after the page record and the group's delay
     if (!job_pause[group] && job_request[group] != job_tail[group]) begin
       job         = job_request[group] & (JOB_SLOTS - 1);
       packet      = job_packet[group][job];
       cell_number = job_next[group][job];
       if (page_recorded(packet, cell_number / 4)) begin
         page = packet_page(packet, cell_number / 4);
-        if (page_edge[page] < cycle) begin
+        if (page_edge[page] + job_delay[group] < cycle) begin
           present(group, page, cell_number % 4, packet, cell_number, job);
           return;
         end
@@ -499,6 +507,9 @@ package pbuf_tb_egress;
       if (in_window)
         window_reads++;
       job = out_job[group][tag];
+      if (job >= 0 && cell_key(out_packet[group][tag], out_index[group][tag]) > window_key_low &&
+          cell_key(out_packet[group][tag], out_index[group][tag]) <= window_key_high)
+        window_cell_reads++;
       if (job >= 0) begin
         job_returned[group][job]++;
         job_reads_returned++;
diff --git a/tb/pbuf_tb_ingress.sv b/tb/pbuf_tb_ingress.sv
index fe349d3..5cfe619 100644
--- a/tb/pbuf_tb_ingress.sv
+++ b/tb/pbuf_tb_ingress.sv
@@ -23,6 +23,8 @@ package pbuf_tb_ingress;
   int stall_cycles;
   int accepted_cells;
   int window_cells;
+  int window_stalls;
+  int last_key;
   int page_starts;
 
   // ---- Control -------------------------------------------------------
@@ -38,6 +40,8 @@ package pbuf_tb_ingress;
     clear();
     accepted_cells = 0;
     window_cells   = 0;
+    window_stalls  = 0;
+    last_key       = -1;
     page_starts    = 0;
   endfunction
 
@@ -86,6 +90,8 @@ package pbuf_tb_ingress;
       return;
     if (!ready) begin
       stall_cycles++;
+      if (in_window)
+        window_stalls++;
       return;
     end
     stall_cycles = 0;
@@ -93,6 +99,7 @@ package pbuf_tb_ingress;
     if (packet_accepted[slot(current_packet)] % 4 == 0 && packet_copies[slot(current_packet)] != 0)
       page_starts++;
     cell_accepted(current_packet);
+    last_key = cell_key(current_packet, current_cell);
     accepted_cells++;
     if (in_window)
       window_cells++;
diff --git a/tb/pbuf_tb_scoreboard.sv b/tb/pbuf_tb_scoreboard.sv
index dad8c62..d7e30e6 100644
--- a/tb/pbuf_tb_scoreboard.sv
+++ b/tb/pbuf_tb_scoreboard.sv
@@ -54,6 +54,11 @@ package pbuf_tb_scoreboard;
     return packet & (PACKET_SLOTS - 1);
   endfunction
 
+  // Cells are accepted in packet order, so keys rise with acceptance
+  function automatic int cell_key(int packet, int index);
+    return packet * 256 + index;
+  endfunction
+
   function automatic int pages_of(int cells);
     return (cells + 3) / 4;
   endfunction
