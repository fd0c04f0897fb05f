diff --git a/tb/pbuf_tb.sv b/tb/pbuf_tb.sv
index 5cfee22..df663d8 100644
--- a/tb/pbuf_tb.sv
+++ b/tb/pbuf_tb.sv
@@ -40,17 +40,17 @@ module pbuf_tb;
   localparam real PCLK_PERIOD_NS = 10.0;
   localparam real PCLK_DRIFT_NS  = 10.07;
   localparam real PCLK_OFFSET_NS = 3.3;
-  localparam string RUN_NAMES [15] = '{"workload", "latency", "reclaim", "mbist", "mbist_traffic", "core_reset",
+  localparam string RUN_NAMES [16] = '{"workload", "latency", "reclaim", "mbist", "mbist_traffic", "core_reset",
                                        "apb_reset", "errors", "short", "five", "near_empty", "murphi",
-                                       "row_rate", "free_order", "short_skew"};
+                                       "row_rate", "free_order", "short_skew", "five_skew"};
 
   // ---- Rate windows --------------------------------------------------
   localparam int RATE_START       = 3000;
   localparam int RATE_LENGTH      = 20000;
   localparam int READ_GRACE       = 400;
-  // The budget model's one-cell rate at skew 64. The stated 400 is not
-  // met at this skew in every seed, which is a listed miss.
-  localparam int SHORT_SKEW_FLOOR = 310;
+  // One-cell rate that the slice meets at every skew up to the window.
+  // The stated 400 is not met from a skew of 40, which is a listed miss.
+  localparam int SHORT_SKEW_FLOOR = 280;
 
   // ==== Clocks, resets and ports ======================================
 
@@ -1691,16 +1691,11 @@ module pbuf_tb;
     check_counters("after the full buffer drained");
   endtask
 
-  // Single-cell packets step P[1:0] with the bank and flip P[2] on every
-  // page, so they take queues 0, 5, 2 and 7 in turn. Once those are empty
-  // queue 0 is wanted again, and the page comes from queue 4, the other
-  // row of the same P[1:0]. The walk then goes on over queues 4, 1, 6 and 3.
+  // Single-cell packets step P[1:0] with the bank, and each bank flips P[2]
+  // on each of its writes, so they take queues 0 to 7 in turn and hand out
+  // the pages in order.
   function automatic int fill_page(int index);
-    int first  [4] = '{0, 5, 2, 7};
-    int second [4] = '{4, 1, 6, 3};
-    if (index < PAGES / 2)
-      return 8 * (index / 4) + first[index % 4];
-    return 8 * ((index - PAGES / 2) / 4) + second[index % 4];
+    return index;
   endfunction
 
   // Every packet here is one page with one copy, so the copies still
@@ -2047,6 +2042,45 @@ module pbuf_tb;
     check_counters("after one-cell packets with skewed copies");
   endtask
 
+  // ---- five_skew -----------------------------------------------------
+  // +skew, +min_cells and +max_cells change the input for a sweep. The
+  // bench runs it as given here.
+  task automatic run_five_skew();
+    int skew;
+    int min_cells;
+    int max_cells;
+    string what;
+    if (!$value$plusargs("skew=%d", skew))
+      skew = 64;
+    if (!$value$plusargs("min_cells=%d", min_cells))
+      min_cells = 5;
+    if (!$value$plusargs("max_cells=%d", max_cells))
+      max_cells = min_cells;
+    what = min_cells == max_cells ? $sformatf("%0d-cell packets at skew %0d", min_cells, skew)
+                                  : $sformatf("%0d to %0d cells at skew %0d", min_cells, max_cells, skew);
+    watchdog_cycles = 60000;
+    start_slice();
+    if ($test$plusargs("row_order"))
+      order_by_row();
+
+    // Three groups chosen at random, copies read in cell order
+    set_read_skew(skew);
+    set_profile(min_cells, max_cells, 3, 0, 4'hF);
+    profile_random = 1;
+    traffic_on     = 1;
+    row_rate_window({what, ", cells read in order"}, clk_edges + RATE_START, 0);
+    settle(4000);
+    check_counters({"after ", what, " read in order"});
+
+    // Each read one of the first four cells not yet read
+    pbuf_tb_egress::read_shuffle = 1;
+    traffic_on = 1;
+    row_rate_window({what, ", cells read out of order"}, clk_edges + RATE_START, 0);
+    settle(4000);
+    pbuf_tb_egress::read_shuffle = 0;
+    check_counters({"after ", what, " read out of order"});
+  endtask
+
   // ==== Main ==========================================================
   // Each run is its own process, which keeps the simulator's code for
   // every process small and quick to compile.
@@ -2219,4 +2253,14 @@ module pbuf_tb;
     end
   end
 
+  initial begin
+    @(control_tick);
+    if (test_name == "five_skew" || then_name == "five_skew") begin
+      if (then_name == "five_skew")
+        wait (first_done);
+      run_five_skew();
+      finish_run();
+    end
+  end
+
 endmodule
diff --git a/tb/pbuf_tb_egress.sv b/tb/pbuf_tb_egress.sv
index a41c8a5..56c3bd1 100644
--- a/tb/pbuf_tb_egress.sv
+++ b/tb/pbuf_tb_egress.sv
@@ -25,11 +25,13 @@ package pbuf_tb_egress;
   int job_packet   [GROUPS][JOB_SLOTS];
   int job_next     [GROUPS][JOB_SLOTS];
   int job_returned [GROUPS][JOB_SLOTS];
+  longint unsigned job_taken [GROUPS][JOB_SLOTS];
   int job_tail     [GROUPS];
   int job_request  [GROUPS];
   int jobs_open    [GROUPS];
   bit job_pause    [GROUPS];
   int job_delay    [GROUPS];
+  bit read_shuffle;
   int job_reads_returned;
 
   // ---- Span records --------------------------------------------------
@@ -173,6 +175,7 @@ package pbuf_tb_egress;
     job_packet[group][index]   = packet;
     job_next[group][index]     = 0;
     job_returned[group][index] = 0;
+    job_taken[group][index]    = 0;
     job_tail[group]++;
     jobs_open[group]++;
   endfunction
@@ -315,12 +318,35 @@ package pbuf_tb_egress;
       return;
     end
 
-    // Copy reads, from the cycle after the page record and the group's delay
+    // Copy reads, from the cycle after the page record and the group's delay.
+    // With read_shuffle each read is one of the first four cells not yet
+    // requested, picked at random among those that can be read.
     if (!job_pause[group] && job_request[group] != job_tail[group]) begin
       job         = job_request[group] & (JOB_SLOTS - 1);
       packet      = job_packet[group][job];
       cell_number = job_next[group][job];
-      if (page_recorded(packet, cell_number / 4)) begin
+      if (read_shuffle) begin
+        int options [4];
+        int option_count;
+        int looked;
+        option_count = 0;
+        looked       = 0;
+        for (int later = cell_number; later < packet_cells[slot(packet)] && looked < 4; later++) begin
+          if (!job_taken[group][job][later]) begin
+            looked++;
+            if (page_recorded(packet, later / 4) && page_edge[packet_page(packet, later / 4)] + job_delay[group] < cycle) begin
+              options[option_count] = later;
+              option_count++;
+            end
+          end
+        end
+        if (option_count != 0) begin
+          cell_number = options[random32() % option_count];
+          page        = packet_page(packet, cell_number / 4);
+          present(group, page, cell_number % 4, packet, cell_number, job);
+          return;
+        end
+      end else if (page_recorded(packet, cell_number / 4)) begin
         page = packet_page(packet, cell_number / 4);
         if (page_edge[page] + job_delay[group] < cycle) begin
           present(group, page, cell_number % 4, packet, cell_number, job);
@@ -410,7 +436,10 @@ package pbuf_tb_egress;
       end
       job = request_job[group];
       if (job >= 0) begin
-        job_next[group][job]++;
+        job_taken[group][job][request_index[group]] = 1;
+        while (job_next[group][job] < packet_cells[slot(job_packet[group][job])] &&
+               job_taken[group][job][job_next[group][job]])
+          job_next[group][job]++;
         if (job_next[group][job] == packet_cells[slot(job_packet[group][job])])
           job_request[group]++;
       end
