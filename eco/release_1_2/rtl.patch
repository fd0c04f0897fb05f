diff --git a/rtl/pbuf_free_list.sv b/rtl/pbuf_free_list.sv
index 801243c..5881990 100644
--- a/rtl/pbuf_free_list.sv
+++ b/rtl/pbuf_free_list.sv
@@ -1,6 +1,6 @@
 // ----------------------------------------------------------------------
 // pbuf_free_list.sv
-// Four page-ID queues in one register file
+// Eight page-ID queues in one register file
 // ----------------------------------------------------------------------
 
 module pbuf_free_list
@@ -11,11 +11,11 @@ module pbuf_free_list
   input  logic                        scan_en,
 
   // ---- Writer --------------------------------------------------------
-  output logic [BANKS-1:0]            fl_valid,
-  output logic [BANKS*PAGE_W-1:0]     fl_page,
-  output logic [1:0]                  fl_longest,
+  output logic [FL_QUEUES-1:0]        fl_valid,
+  output logic [FL_QUEUES*PAGE_W-1:0] fl_page,
+  output logic [2:0]                  fl_longest,
   output logic                        fl_ready,
-  input  logic [BANKS-1:0]            fl_pop,
+  input  logic [FL_QUEUES-1:0]        fl_pop,
 
   // ---- Reclaim -------------------------------------------------------
   input  logic [1:0]                  push_valid,
@@ -34,7 +34,7 @@ module pbuf_free_list
   output logic                        bist_fail
 );
 
-  localparam int QUEUES = BANKS;
+  localparam int QUEUES = FL_QUEUES;
 
   logic        filling;
   logic [6:0]  fill_address;
@@ -46,22 +46,22 @@ module pbuf_free_list
   logic [QUEUES-1:0]             write_request;
   logic [QUEUES-1:0]             write_grant;
   logic [QUEUES-1:0][63:0]       write_word;
-  logic [QUEUES-1:0][4:0]        write_address;
+  logic [QUEUES-1:0][3:0]        write_address;
   logic [QUEUES-1:0]             read_request;
   logic [QUEUES-1:0]             read_grant;
-  logic [QUEUES-1:0][4:0]        read_address;
+  logic [QUEUES-1:0][3:0]        read_address;
   logic [QUEUES-1:0]             queue_busy;
   logic [63:0]                   read_word;
 
-  logic [1:0] write_pointer;
-  logic [1:0] read_pointer;
+  logic [2:0] write_pointer;
+  logic [2:0] read_pointer;
   logic       write_any;
-  logic [1:0] write_queue;
+  logic [2:0] write_queue;
   logic       read_any;
-  logic [1:0] read_queue;
+  logic [2:0] read_queue;
 
-  logic [1:0] first_pair;
-  logic [1:0] second_pair;
+  logic [QUEUES/2-1:0][2:0] pair_longer;
+  logic [QUEUES/4-1:0][2:0] quad_longer;
 
   logic        mem_wen;
   logic [6:0]  mem_waddr;
@@ -85,7 +85,7 @@ module pbuf_free_list
   always_comb begin
     fill_word = '0;
     for (int slot = 0; slot < 4; slot++) begin
-      fill_word[16*slot +: PAGE_W] = {fill_address[4:0], 2'(slot), fill_address[6:5]};
+      fill_word[16*slot +: PAGE_W] = {fill_address[3:0], 2'(slot), fill_address[6:4]};
     end
   end
 
@@ -94,8 +94,8 @@ module pbuf_free_list
     for (int q = 0; q < QUEUES; q++) begin
       logic first;
       logic second;
-      first  = push_valid[0] && (push_page[1:0] == 2'(q));
-      second = push_valid[1] && (push_page[PAGE_W +: 2] == 2'(q));
+      first  = push_valid[0] && (push_page[2:0] == 3'(q));
+      second = push_valid[1] && (push_page[PAGE_W +: 3] == 3'(q));
       push_count[q] = 2'(first) + 2'(second);
       push_first[q] = first ? push_page[0 +: PAGE_W] : push_page[PAGE_W +: PAGE_W];
     end
@@ -113,7 +113,7 @@ module pbuf_free_list
       .length        (length[q]),
       .push_count    (push_count[q]),
       .push_page     ({push_page[PAGE_W +: PAGE_W], push_first[q]}),
-      .fill_write    (filling && fill_address[6:5] == 2'(q)),
+      .fill_write    (filling && fill_address[6:4] == 3'(q)),
       .write_request (write_request[q]),
       .write_grant   (write_grant[q]),
       .write_word    (write_word[q]),
@@ -134,13 +134,13 @@ module pbuf_free_list
     read_any    = 1'b0;
     read_queue  = read_pointer;
     for (int i = QUEUES - 1; i >= 0; i--) begin
-      if (write_request[2'(write_pointer + 2'(i))]) begin
+      if (write_request[3'(write_pointer + 3'(i))]) begin
         write_any   = 1'b1;
-        write_queue = write_pointer + 2'(i);
+        write_queue = write_pointer + 3'(i);
       end
-      if (read_request[2'(read_pointer + 2'(i))]) begin
+      if (read_request[3'(read_pointer + 3'(i))]) begin
         read_any   = 1'b1;
-        read_queue = read_pointer + 2'(i);
+        read_queue = read_pointer + 3'(i);
       end
     end
     write_any = write_any && !filling;
@@ -159,10 +159,10 @@ module pbuf_free_list
       read_pointer  <= '0;
     end else begin
       if (write_any) begin
-        write_pointer <= write_queue + 2'd1;
+        write_pointer <= write_queue + 3'd1;
       end
       if (read_any) begin
-        read_pointer <= read_queue + 2'd1;
+        read_pointer <= read_queue + 3'd1;
       end
     end
   end
@@ -192,16 +192,23 @@ module pbuf_free_list
   );
 
   // ---- Longest queue and ready ---------------------------------------
-  assign first_pair  = (length[1] > length[0]) ? 2'd1 : 2'd0;
-  assign second_pair = (length[3] > length[2]) ? 2'd3 : 2'd2;
+  always_comb begin
+    for (int pair = 0; pair < QUEUES / 2; pair++) begin
+      pair_longer[pair] = (length[2*pair + 1] > length[2*pair]) ? 3'(2*pair + 1) : 3'(2*pair);
+    end
+    for (int quad = 0; quad < QUEUES / 4; quad++) begin
+      quad_longer[quad] = (length[pair_longer[2*quad + 1]] > length[pair_longer[2*quad]])
+                        ? pair_longer[2*quad + 1] : pair_longer[2*quad];
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       fl_longest <= '0;
-    end else if (length[second_pair] > length[first_pair]) begin
-      fl_longest <= second_pair;
+    end else if (length[quad_longer[1]] > length[quad_longer[0]]) begin
+      fl_longest <= quad_longer[1];
     end else begin
-      fl_longest <= first_pair;
+      fl_longest <= quad_longer[0];
     end
   end
 
diff --git a/rtl/pbuf_free_list_queue.sv b/rtl/pbuf_free_list_queue.sv
index ca031a2..af5e308 100644
--- a/rtl/pbuf_free_list_queue.sv
+++ b/rtl/pbuf_free_list_queue.sv
@@ -25,11 +25,11 @@ module pbuf_free_list_queue
   output logic                    write_request,
   input  logic                    write_grant,
   output logic [63:0]             write_word,
-  output logic [4:0]              write_address,
+  output logic [3:0]              write_address,
   input  logic                    read_enable,
   output logic                    read_request,
   input  logic                    read_grant,
-  output logic [4:0]              read_address,
+  output logic [3:0]              read_address,
   input  logic [63:0]             read_word,
   output logic                    busy
 );
@@ -47,7 +47,7 @@ module pbuf_free_list_queue
   logic [SLOTS-1:0][PAGE_W-1:0] tail_slot;
   logic [3:0]                   tail_count;
   logic [2:0]                   tail_write;
-  logic                         tail_half;
+  logic [2:0]                   tail_oldest;
 
   logic              reload;
   logic              from_head;
@@ -60,13 +60,13 @@ module pbuf_free_list_queue
   // ---- Output register -----------------------------------------------
   // With the region and the head empty, the queue is served from the tail
   // or straight from a push. One to three freed pages would otherwise wait
-  // for a fourth.
+  // for a fourth. The tail's oldest page goes ahead of a push.
   assign reload      = pop || !out_valid;
   assign from_head   = reload && (head_count != 4'd0);
   assign bypass      = reload && (head_count == 4'd0) && (words == 6'd0) && !read_pending &&
                        (tail_count < 4'd4);
-  assign bypass_push = bypass && (push_count != 2'd0);
-  assign bypass_tail = bypass && (push_count == 2'd0) && (tail_count != 4'd0);
+  assign bypass_tail = bypass && (tail_count != 4'd0);
+  assign bypass_push = bypass && (tail_count == 4'd0) && (push_count != 2'd0);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -82,7 +82,7 @@ module pbuf_free_list_queue
     end else if (bypass_push) begin
       out_page <= push_page[0];
     end else if (bypass_tail) begin
-      out_page <= tail_slot[tail_write - 3'd1];
+      out_page <= tail_slot[tail_oldest];
     end
   end
 
@@ -132,17 +132,17 @@ module pbuf_free_list_queue
       read_address  <= '0;
     end else begin
       words         <= words + 6'(fill_write || write_grant) - 6'(read_grant);
-      write_address <= write_address + 5'(fill_write || write_grant);
-      read_address  <= read_address + 5'(read_grant);
+      write_address <= write_address + 4'(fill_write || write_grant);
+      read_address  <= read_address + 4'(read_grant);
     end
   end
 
   // ---- Tail combining register ---------------------------------------
-  // Words leave from an aligned half. The tail bypass takes the newest ID
-  // to keep the read position on a word boundary.
+  // The slots form a ring. Words leave as the four oldest IDs, and the tail
+  // bypass takes the oldest, so pages leave in the order they were pushed.
   assign tail_in       = push_count - 2'(bypass_push);
   assign tail_first    = bypass_push ? push_page[1] : push_page[0];
-  assign tail_half     = (3'(tail_write - tail_count[2:0]) >= 3'd4);
+  assign tail_oldest   = tail_write - tail_count[2:0];
   assign write_request = (tail_count >= 4'd4);
 
   always_ff @(posedge clk) begin
@@ -151,7 +151,7 @@ module pbuf_free_list_queue
       tail_write <= '0;
     end else begin
       tail_count <= tail_count + 4'(tail_in) - (write_grant ? 4'd4 : 4'd0) - 4'(bypass_tail);
-      tail_write <= tail_write + 3'(tail_in) - 3'(bypass_tail);
+      tail_write <= tail_write + 3'(tail_in);
     end
   end
 
@@ -181,7 +181,7 @@ module pbuf_free_list_queue
   always_comb begin
     write_word = '0;
     for (int slot = 0; slot < 4; slot++) begin
-      write_word[16*slot +: PAGE_W] = tail_slot[{tail_half, 2'(slot)}];
+      write_word[16*slot +: PAGE_W] = tail_slot[3'(tail_oldest + 3'(slot))];
     end
   end
 
diff --git a/rtl/pbuf_pkg.sv b/rtl/pbuf_pkg.sv
index 615f1cb..5d77f73 100644
--- a/rtl/pbuf_pkg.sv
+++ b/rtl/pbuf_pkg.sv
@@ -11,6 +11,7 @@ package pbuf_pkg;
   localparam int CELL_W          = 256;
   localparam int GROUPS          = 4;
   localparam int BANKS           = 4;
+  localparam int FL_QUEUES       = 8;
   localparam int TAG_W           = 6;
   localparam int COPIES_W        = 5;
   localparam int REQ_QUEUE_DEPTH = 24;
diff --git a/rtl/pbuf_top.sv b/rtl/pbuf_top.sv
index 21bc3cb..c6b7005 100644
--- a/rtl/pbuf_top.sv
+++ b/rtl/pbuf_top.sv
@@ -90,11 +90,11 @@ module pbuf_top
   // ====================================================================
 
   // ---- Free list -----------------------------------------------------
-  logic [3:0]              fl_valid;
-  logic [4*PAGE_W-1:0]     fl_page;
-  logic [1:0]              fl_longest;
-  logic                    fl_ready;
-  logic [3:0]              fl_pop;
+  logic [FL_QUEUES-1:0]        fl_valid;
+  logic [FL_QUEUES*PAGE_W-1:0] fl_page;
+  logic [2:0]                  fl_longest;
+  logic                        fl_ready;
+  logic [FL_QUEUES-1:0]        fl_pop;
   logic [1:0]              push_valid;
   logic [2*PAGE_W-1:0]     push_page;
   logic                    free_list_idle;
diff --git a/rtl/pbuf_writer.sv b/rtl/pbuf_writer.sv
index 259fa41..a49d199 100644
--- a/rtl/pbuf_writer.sv
+++ b/rtl/pbuf_writer.sv
@@ -20,11 +20,11 @@ module pbuf_writer
   input  logic                        mbist_close,
 
   // ---- Free list -----------------------------------------------------
-  input  logic [BANKS-1:0]            fl_valid,
-  input  logic [BANKS*PAGE_W-1:0]     fl_page,
-  input  logic [1:0]                  fl_longest,
+  input  logic [FL_QUEUES-1:0]        fl_valid,
+  input  logic [FL_QUEUES*PAGE_W-1:0] fl_page,
+  input  logic [2:0]                  fl_longest,
   input  logic                        fl_ready,
-  output logic [BANKS-1:0]            fl_pop,
+  output logic [FL_QUEUES-1:0]        fl_pop,
 
   // ---- Page table and allocated map ----------------------------------
   output logic                        ptw_valid,
@@ -85,8 +85,11 @@ module pbuf_writer
   logic                cut;
   logic                want_link;
   logic                want_page;
-  logic [1:0]          preferred;
-  logic [1:0]          chosen;
+  logic                last_row;
+  logic [1:0]          rotation;
+  logic [2:0]          preferred;
+  logic [2:0]          same_row;
+  logic [2:0]          chosen;
   logic                page_ready;
   logic [PAGE_W-1:0]   new_page;
   logic [PAGE_W-1:0]   cell_page;
@@ -166,7 +169,10 @@ module pbuf_writer
   // ---- Cell placement ------------------------------------------------
   // A packet takes its first page at the SOP cell and every further page at
   // the fourth cell of the page before, which writes that page's link. Both
-  // come from the queue whose cell 0 lands in the bank after the last cell.
+  // come from the queue whose cell 0 lands in the bank after the last cell,
+  // on the row that the page taken before does not use. Reads of a page then
+  // leave the banks' other row free for the writes of the page after it.
+  // With that queue empty the other row keeps the bank rotation.
   assign copies    = head_sop ? head_copies : packet_copies;
   assign drop      = head_sop ? (head_copies == '0 || mbist_close) : discard;
   assign index     = head_sop ? 2'd0 : cell_index;
@@ -175,13 +181,16 @@ module pbuf_writer
   assign want_link = !drop && !head_eop && (index == 2'd3) && !mbist_close;
   assign want_page = want_link || (head_sop && !drop);
 
-  assign preferred  = head_sop ? next_bank : page[1:0];
-  assign chosen     = fl_valid[preferred] ? preferred : fl_longest;
+  assign rotation   = head_sop ? next_bank : page[1:0];
+  assign preferred  = {!last_row, rotation};
+  assign same_row   = {last_row, rotation};
+  assign chosen     = fl_valid[preferred] ? preferred :
+                      fl_valid[same_row]  ? same_row  : fl_longest;
   assign page_ready = fl_valid[chosen];
   assign new_page   = fl_page[chosen*PAGE_W +: PAGE_W];
 
   assign cell_page = head_sop ? new_page : page;
-  assign bank      = head_sop ? chosen : cell_bank;
+  assign bank      = head_sop ? chosen[1:0] : cell_bank;
 
   assign go    = head_valid && (drop || (credit_ok[bank] && (!want_page || page_ready)));
   assign write = go && !drop;
@@ -199,6 +208,7 @@ module pbuf_writer
       cell_index <= '0;
       next_bank  <= '0;
       first_page <= 1'b0;
+      last_row   <= 1'b1;
     end else if (go) begin
       if (drop) begin
         discard <= !head_eop;
@@ -207,6 +217,7 @@ module pbuf_writer
         cell_index <= last_cell ? 2'd0 : index + 2'd1;
         next_bank  <= bank + 2'd1;
         first_page <= !last_cell && (head_sop || first_page);
+        last_row   <= pop ? new_page[2] : last_row;
       end
     end
   end
@@ -219,7 +230,7 @@ module pbuf_writer
       page <= new_page;
     end
     if (write) begin
-      cell_bank <= want_link ? chosen : bank + 2'd1;
+      cell_bank <= want_link ? chosen[1:0] : bank + 2'd1;
     end
   end
 
