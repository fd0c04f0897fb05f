diff --git a/rtl/pbuf_apb.sv b/rtl/pbuf_apb.sv
index 8a26d4a..3c11759 100644
--- a/rtl/pbuf_apb.sv
+++ b/rtl/pbuf_apb.sv
@@ -26,7 +26,8 @@ module pbuf_apb (
   input  logic [38:0] mbist_fail,
   input  logic [9:0]  occupancy,
   input  logic [15:0] dropped,
-  input  logic [15:0] discarded
+  input  logic [15:0] discarded,
+  input  logic [31:0] refused
 );
 
   logic        start_request;
@@ -45,7 +46,7 @@ module pbuf_apb (
   logic        snapshot_ack;
   logic        snapshot_ack_sync;
   logic [38:0] result_fail;
-  logic [41:0] snapshot;
+  logic [73:0] snapshot;
 
   // ---- pclk side -----------------------------------------------------
   pbuf_apb_regs u_regs (
@@ -130,7 +131,8 @@ module pbuf_apb (
     .mbist_fail            (mbist_fail),
     .occupancy             (occupancy),
     .dropped               (dropped),
-    .discarded             (discarded)
+    .discarded             (discarded),
+    .refused               (refused)
   );
 
 endmodule
diff --git a/rtl/pbuf_apb_core.sv b/rtl/pbuf_apb_core.sv
index 573d873..f955617 100644
--- a/rtl/pbuf_apb_core.sv
+++ b/rtl/pbuf_apb_core.sv
@@ -21,7 +21,7 @@ module pbuf_apb_core
   output logic        run_done,
   output logic [38:0] result_fail,
   output logic        snapshot_ack,
-  output logic [41:0] snapshot,
+  output logic [73:0] snapshot,
 
   // ---- Core ----------------------------------------------------------
   output logic        mbist_start,
@@ -31,7 +31,8 @@ module pbuf_apb_core
   input  logic [38:0] mbist_fail,
   input  logic [9:0]  occupancy,
   input  logic [15:0] dropped,
-  input  logic [15:0] discarded
+  input  logic [15:0] discarded,
+  input  logic [31:0] refused
 );
 
   logic start_seen;
@@ -59,7 +60,7 @@ module pbuf_apb_core
 
   always_ff @(posedge clk) begin
     if (capture) begin
-      snapshot <= {occupancy, dropped, discarded};
+      snapshot <= {refused, occupancy, dropped, discarded};
     end
   end
 
diff --git a/rtl/pbuf_apb_regs.sv b/rtl/pbuf_apb_regs.sv
index 57278ef..542a594 100644
--- a/rtl/pbuf_apb_regs.sv
+++ b/rtl/pbuf_apb_regs.sv
@@ -26,7 +26,7 @@ module pbuf_apb_regs
   input  logic        run_done_sync,
   input  logic [38:0] run_fail,
   input  logic        snapshot_ack_sync,
-  input  logic [41:0] snapshot,
+  input  logic [73:0] snapshot,
 
   // ---- To the core side ----------------------------------------------
   output logic        start_request,
@@ -44,6 +44,7 @@ module pbuf_apb_regs
   localparam logic [11:0] OFFSET_OCCUPANCY   = 12'h018;
   localparam logic [11:0] OFFSET_DROPPED     = 12'h01C;
   localparam logic [11:0] OFFSET_DISCARDED   = 12'h020;
+  localparam logic [11:0] OFFSET_REFUSED     = 12'h024;
 
   localparam logic [31:0] ID_VALUE = 32'h5042_5546;
 
@@ -57,6 +58,7 @@ module pbuf_apb_regs
   logic [9:0]  occupancy;
   logic [15:0] dropped;
   logic [15:0] discarded;
+  logic [31:0] refused;
   logic [1:0]  settle_count;
   logic        primed;
   logic        run_done_seen;
@@ -106,6 +108,7 @@ module pbuf_apb_regs
       OFFSET_OCCUPANCY:   read_data = {22'd0, occupancy};
       OFFSET_DROPPED:     read_data = {16'd0, dropped};
       OFFSET_DISCARDED:   read_data = {16'd0, discarded};
+      OFFSET_REFUSED:     read_data = refused;
       default:            mapped    = 1'b0;
     endcase
   end
@@ -191,7 +194,7 @@ module pbuf_apb_regs
       config_window <= window;
     end
     if (snapshot_turn && primed) begin
-      {occupancy, dropped, discarded} <= snapshot;
+      {refused, occupancy, dropped, discarded} <= snapshot;
     end
   end
 
diff --git a/rtl/pbuf_reclaim.sv b/rtl/pbuf_reclaim.sv
index b24db26..4e5fb04 100644
--- a/rtl/pbuf_reclaim.sv
+++ b/rtl/pbuf_reclaim.sv
@@ -36,6 +36,7 @@ module pbuf_reclaim
   input  logic [7:0]                  batch_window,
   output logic [9:0]                  occupancy,
   output logic [15:0]                 dropped,
+  output logic [31:0]                 refused,
   output logic                        idle
 );
 
@@ -98,6 +99,9 @@ module pbuf_reclaim
   logic [6:0]  drop_total;
   logic [16:0] dropped_sum;
 
+  logic        refusal;
+  logic        refusal_seen;
+
   // ---- Log input slots -----------------------------------------------
   // log_pop is a registered request. A record moves in a cycle with log_pop
   // and log_valid high, and two slots per log keep one record per cycle
@@ -347,6 +351,22 @@ module pbuf_reclaim
     end
   end
 
+  // ---- Refused page-table requests -----------------------------------
+  // The writer writes one page-table macro a cycle, so at most one lane is
+  // refused in a cycle. The refusal is registered ahead of the adder to
+  // keep the count off the page-table grant path.
+  assign refusal = |(rc_req & ~rc_gnt);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      refusal_seen <= 1'b0;
+      refused      <= '0;
+    end else begin
+      refusal_seen <= refusal;
+      refused      <= refused + 32'(refusal_seen);
+    end
+  end
+
   assign idle = batch_empty && (slot_count == '0) && (check_valid == '0) && (merge_valid == '0) &&
                 !walk_busy && (bad_total == 2'd0);
 
diff --git a/rtl/pbuf_top.sv b/rtl/pbuf_top.sv
index cc09113..21bc3cb 100644
--- a/rtl/pbuf_top.sv
+++ b/rtl/pbuf_top.sv
@@ -129,6 +129,7 @@ module pbuf_top
   logic [7:0]               batch_window;
   logic [9:0]               occupancy;
   logic [15:0]              dropped;
+  logic [31:0]              refused;
   logic                     reclaim_idle;
 
   // ---- Crossbar and banks --------------------------------------------
@@ -328,6 +329,7 @@ module pbuf_top
     .batch_window (batch_window),
     .occupancy    (occupancy),
     .dropped      (dropped),
+    .refused      (refused),
     .idle         (reclaim_idle)
   );
 
@@ -536,7 +538,8 @@ module pbuf_top
     .mbist_fail   (mbist_fail),
     .occupancy    (occupancy),
     .dropped      (dropped),
-    .discarded    (discarded)
+    .discarded    (discarded),
+    .refused      (refused)
   );
 
 endmodule
