diff --git a/rtl/pbuf_writer.sv b/rtl/pbuf_writer.sv
index a49d199..e09493d 100644
--- a/rtl/pbuf_writer.sv
+++ b/rtl/pbuf_writer.sv
@@ -85,7 +85,7 @@ module pbuf_writer
   logic                cut;
   logic                want_link;
   logic                want_page;
-  logic                last_row;
+  logic [BANKS-1:0]    bank_row;
   logic [1:0]          rotation;
   logic [2:0]          preferred;
   logic [2:0]          same_row;
@@ -170,9 +170,9 @@ module pbuf_writer
   // A packet takes its first page at the SOP cell and every further page at
   // the fourth cell of the page before, which writes that page's link. Both
   // come from the queue whose cell 0 lands in the bank after the last cell,
-  // on the row that the page taken before does not use. Reads of a page then
-  // leave the banks' other row free for the writes of the page after it.
-  // With that queue empty the other row keeps the bank rotation.
+  // on the row opposite to that bank's last write. Each bank then alternates
+  // rows at any packet length, so its held writes and its reads share the
+  // two rows. With that queue empty the other row keeps the bank rotation.
   assign copies    = head_sop ? head_copies : packet_copies;
   assign drop      = head_sop ? (head_copies == '0 || mbist_close) : discard;
   assign index     = head_sop ? 2'd0 : cell_index;
@@ -182,8 +182,8 @@ module pbuf_writer
   assign want_page = want_link || (head_sop && !drop);
 
   assign rotation   = head_sop ? next_bank : page[1:0];
-  assign preferred  = {!last_row, rotation};
-  assign same_row   = {last_row, rotation};
+  assign preferred  = {!bank_row[rotation], rotation};
+  assign same_row   = {bank_row[rotation], rotation};
   assign chosen     = fl_valid[preferred] ? preferred :
                       fl_valid[same_row]  ? same_row  : fl_longest;
   assign page_ready = fl_valid[chosen];
@@ -208,7 +208,7 @@ module pbuf_writer
       cell_index <= '0;
       next_bank  <= '0;
       first_page <= 1'b0;
-      last_row   <= 1'b1;
+      bank_row   <= '1;
     end else if (go) begin
       if (drop) begin
         discard <= !head_eop;
@@ -217,7 +217,7 @@ module pbuf_writer
         cell_index <= last_cell ? 2'd0 : index + 2'd1;
         next_bank  <= bank + 2'd1;
         first_page <= !last_cell && (head_sop || first_page);
-        last_row   <= pop ? new_page[2] : last_row;
+        bank_row[bank] <= cell_page[2];
       end
     end
   end
