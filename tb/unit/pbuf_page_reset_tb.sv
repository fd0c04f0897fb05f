// ----------------------------------------------------------------------
// pbuf_page_reset_tb.sv
// Four-state reset check of the page-lifecycle units
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module pbuf_page_reset_tb;
  import pbuf_pkg::*;

  localparam int RUN_CYCLES = 400;

  logic clk;
  logic rst_n;

  logic                    in_ready;
  logic [3:0]              fl_valid;
  logic [35:0]             fl_page;
  logic [1:0]              fl_longest;
  logic                    fl_ready;
  logic [3:0]              fl_pop;
  logic                    ptw_valid;
  logic [8:0]              ptw_page;
  logic [PT_ENTRY_W-1:0]   ptw_entry;
  logic                    alloc_valid;
  logic [8:0]              alloc_page;
  logic [3:0]              bw_valid;
  logic [35:0]             bw_page;
  logic [1023:0]           bw_data;
  logic                    qm_valid;
  logic [8:0]              qm_page;
  logic [1:0]              qm_cells;
  logic                    qm_sop;
  logic                    qm_eop;
  logic [4:0]              qm_copies;
  logic [15:0]             discarded;
  logic                    writer_idle;
  logic [1:0]              rc_req;
  logic [1:0]              rc_we;
  logic [17:0]             rc_page;
  logic [2*PT_ENTRY_W-1:0] rc_wentry;
  logic [1:0]              rc_gnt;
  logic [2*PT_ENTRY_W-1:0] rc_rentry;
  logic [1:0]              push_valid;
  logic [17:0]             push_page;
  logic                    free_idle;
  logic [3:0]              span_ready;
  logic [3:0]              log_valid;
  logic [35:0]             log_head;
  logic [35:0]             log_pages;
  logic [3:0]              log_pop;
  logic [3:0]              log_empty;
  logic [9:0]              occupancy;
  logic [15:0]             dropped;
  logic                    reclaim_idle;
  logic [1:0]              table_fail;
  logic                    free_fail;
  logic [3:0]              log_fail;
  int                      errors;

  // ---- Units with idle inputs ----------------------------------------
  pbuf_writer u_writer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (1'b0),
    .in_data     ('0),
    .in_sop      (1'b0),
    .in_eop      (1'b0),
    .in_copies   (5'd0),
    .in_ready    (in_ready),
    .mbist_close (1'b0),
    .fl_valid    (fl_valid),
    .fl_page     (fl_page),
    .fl_longest  (fl_longest),
    .fl_ready    (fl_ready),
    .fl_pop      (fl_pop),
    .ptw_valid   (ptw_valid),
    .ptw_page    (ptw_page),
    .ptw_entry   (ptw_entry),
    .alloc_valid (alloc_valid),
    .alloc_page  (alloc_page),
    .bw_valid    (bw_valid),
    .bw_page     (bw_page),
    .bw_data     (bw_data),
    .bw_credit   (4'd0),
    .qm_valid    (qm_valid),
    .qm_page     (qm_page),
    .qm_cells    (qm_cells),
    .qm_sop      (qm_sop),
    .qm_eop      (qm_eop),
    .qm_copies   (qm_copies),
    .discarded   (discarded),
    .idle        (writer_idle)
  );

  pbuf_free_list u_free_list (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .fl_valid    (fl_valid),
    .fl_page     (fl_page),
    .fl_longest  (fl_longest),
    .fl_ready    (fl_ready),
    .fl_pop      (fl_pop),
    .push_valid  (push_valid),
    .push_page   (push_page),
    .idle        (free_idle),
    .bist_sel    (1'b0),
    .bist_we     (1'b0),
    .bist_re     (1'b0),
    .bist_addr   (7'd0),
    .bist_data   (1'b0),
    .bist_cmp    (1'b0),
    .bist_expect (1'b0),
    .bist_clear  (1'b1),
    .bist_fail   (free_fail)
  );

  pbuf_page_table u_page_table (
    .clk         (clk),
    .ptw_valid   (ptw_valid),
    .ptw_page    (ptw_page),
    .ptw_entry   (ptw_entry),
    .rc_req      (rc_req),
    .rc_we       (rc_we),
    .rc_page     (rc_page),
    .rc_wentry   (rc_wentry),
    .rc_gnt      (rc_gnt),
    .rc_rentry   (rc_rentry),
    .bist_sel    (1'b0),
    .bist_we     (1'b0),
    .bist_re     (1'b0),
    .bist_addr   (8'd0),
    .bist_data   (1'b0),
    .bist_cmp    (1'b0),
    .bist_expect (1'b0),
    .bist_clear  (1'b1),
    .bist_fail   (table_fail)
  );

  for (genvar g = 0; g < 4; g++) begin : g_log
    pbuf_span_log u_log (
      .clk         (clk),
      .rst_n       (rst_n),
      .span_valid  (1'b0),
      .span_head   (9'd0),
      .span_pages  (9'd0),
      .span_ready  (span_ready[g]),
      .mbist_close (1'b0),
      .log_valid   (log_valid[g]),
      .log_head    (log_head[9*g +: 9]),
      .log_pages   (log_pages[9*g +: 9]),
      .log_pop     (log_pop[g]),
      .empty       (log_empty[g]),
      .bist_sel    (1'b0),
      .bist_we     (1'b0),
      .bist_re     (1'b0),
      .bist_addr   (5'd0),
      .bist_data   (1'b0),
      .bist_cmp    (1'b0),
      .bist_expect (1'b0),
      .bist_clear  (1'b1),
      .bist_fail   (log_fail[g])
    );
  end

  pbuf_reclaim u_reclaim (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .log_valid    (log_valid),
    .log_head     (log_head),
    .log_pages    (log_pages),
    .log_pop      (log_pop),
    .rc_req       (rc_req),
    .rc_we        (rc_we),
    .rc_page      (rc_page),
    .rc_wentry    (rc_wentry),
    .rc_gnt       (rc_gnt),
    .rc_rentry    (rc_rentry),
    .push_valid   (push_valid),
    .push_page    (push_page),
    .alloc_valid  (alloc_valid),
    .alloc_page   (alloc_page),
    .batch_window (8'd64),
    .occupancy    (occupancy),
    .dropped      (dropped),
    .idle         (reclaim_idle)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // ---- Control outputs after reset -----------------------------------
  task automatic check(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      $display("ERROR: %s unknown at %0t", name, $time);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    rst_n  = 1'b0;
    repeat (3) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (RUN_CYCLES) begin
      @(negedge clk);
      check("in_ready", 64'(in_ready));
      check("fl_valid", 64'(fl_valid));
      check("fl_longest", 64'(fl_longest));
      check("fl_ready", 64'(fl_ready));
      check("fl_pop", 64'(fl_pop));
      check("ptw_valid", 64'(ptw_valid));
      check("alloc_valid", 64'(alloc_valid));
      check("bw_valid", 64'(bw_valid));
      check("qm_valid", 64'(qm_valid));
      check("discarded", 64'(discarded));
      check("writer idle", 64'(writer_idle));
      check("rc_req", 64'(rc_req));
      check("rc_we", 64'(rc_we));
      check("rc_gnt", 64'(rc_gnt));
      check("push_valid", 64'(push_valid));
      check("free idle", 64'(free_idle));
      check("span_ready", 64'(span_ready));
      check("log_valid", 64'(log_valid));
      check("log_pop", 64'(log_pop));
      check("log empty", 64'(log_empty));
      check("occupancy", 64'(occupancy));
      check("dropped", 64'(dropped));
      check("reclaim idle", 64'(reclaim_idle));
    end
    if (!fl_ready || !in_ready || !free_idle || !reclaim_idle || occupancy != 10'd0) begin
      $display("ERROR: slice not ready and idle %0d cycles after reset", RUN_CYCLES);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "reset check: %0d errors", errors);
    end
    $display("reset check: PASS");
    $finish;
  end

endmodule
