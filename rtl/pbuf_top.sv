// ----------------------------------------------------------------------
// pbuf_top.sv
// Ingress packet buffer slice, top level
// ----------------------------------------------------------------------

module pbuf_top
  import pbuf_pkg::*;
(
  // ---- West edge: ingress cells --------------------------------------
  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic [CELL_W-1:0]         in_data,
  input  logic                      in_sop,
  input  logic                      in_eop,
  input  logic [COPIES_W-1:0]       in_copies,

  // ---- East edge: egress requests ------------------------------------
  input  logic [GROUPS-1:0]         req_valid,
  output logic [GROUPS-1:0]         req_ready,
  input  logic [GROUPS*PAGE_W-1:0]  req_page,
  input  logic [GROUPS*2-1:0]       req_cell,
  input  logic [GROUPS*TAG_W-1:0]   req_tag,

  // ---- East edge: read data ------------------------------------------
  output logic [GROUPS-1:0]         rd_valid,
  output logic [GROUPS*CELL_W-1:0]  rd_data,
  output logic [GROUPS*TAG_W-1:0]   rd_tag,

  // ---- East edge: span records ---------------------------------------
  input  logic [GROUPS-1:0]         span_valid,
  output logic [GROUPS-1:0]         span_ready,
  input  logic [GROUPS*PAGE_W-1:0]  span_head,
  input  logic [GROUPS*PAGE_W-1:0]  span_pages,

  // ---- North edge: queue-manager records -----------------------------
  output logic                      qm_valid,
  output logic [PAGE_W-1:0]         qm_page,
  output logic [1:0]                qm_cells,
  output logic                      qm_sop,
  output logic                      qm_eop,
  output logic [COPIES_W-1:0]       qm_copies,

  // ---- North edge: APB -----------------------------------------------
  input  logic                      pclk,
  input  logic                      presetn,
  input  logic [11:0]               paddr,
  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  input  logic [31:0]               pwdata,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,

  // ---- South edge: clock, reset and test -----------------------------
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [39:0]               scan_in,
  output logic [39:0]               scan_out
);

  // ====================================================================
  // Resets
  // ====================================================================

  logic core_rst_n;
  logic apb_rst_n;
  logic bank_rst_n;

  pbuf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  pbuf_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n)
  );

  always_ff @(posedge clk) begin
    bank_rst_n <= core_rst_n;
  end

  // ====================================================================
  // Internal nets
  // ====================================================================

  // ---- Free list -----------------------------------------------------
  logic [3:0]              fl_valid;
  logic [4*PAGE_W-1:0]     fl_page;
  logic [1:0]              fl_longest;
  logic                    fl_ready;
  logic [3:0]              fl_pop;
  logic [1:0]              push_valid;
  logic [2*PAGE_W-1:0]     push_page;
  logic                    free_list_idle;

  // ---- Page table ----------------------------------------------------
  logic                    ptw_valid;
  logic [PAGE_W-1:0]       ptw_page;
  logic [PT_ENTRY_W-1:0]   ptw_entry;
  logic [1:0]              rc_req;
  logic [1:0]              rc_we;
  logic [2*PAGE_W-1:0]     rc_page;
  logic [2*PT_ENTRY_W-1:0] rc_wentry;
  logic [1:0]              rc_gnt;
  logic [2*PT_ENTRY_W-1:0] rc_rentry;

  // ---- Writer --------------------------------------------------------
  logic                    alloc_valid;
  logic [PAGE_W-1:0]       alloc_page;
  logic [BANKS-1:0]        bw_valid;
  logic [BANKS*PAGE_W-1:0] bw_page;
  logic [BANKS*CELL_W-1:0] bw_data;
  logic [BANKS-1:0]        bw_credit;
  logic [15:0]             discarded;
  logic                    writer_idle;

  // ---- Span logs and reclaim -----------------------------------------
  logic [GROUPS-1:0]        log_valid;
  logic [GROUPS*PAGE_W-1:0] log_head;
  logic [GROUPS*PAGE_W-1:0] log_pages;
  logic [GROUPS-1:0]        log_pop;
  logic [GROUPS-1:0]        log_empty;
  logic [7:0]               batch_window;
  logic [9:0]               occupancy;
  logic [15:0]              dropped;
  logic                     reclaim_idle;

  // ---- Crossbar and banks --------------------------------------------
  logic [BANKS*GROUPS-1:0]        bk_rq_valid;
  logic [BANKS*GROUPS*PAGE_W-1:0] bk_rq_page;
  logic [BANKS*GROUPS*TAG_W-1:0]  bk_rq_tag;
  logic [BANKS-1:0]               bk_gnt_valid;
  logic [BANKS*2-1:0]             bk_gnt_group;
  logic [BANKS-1:0]               bk_rd_valid;
  logic [BANKS*2-1:0]             bk_rd_group;
  logic [BANKS*TAG_W-1:0]         bk_rd_tag;
  logic [BANKS*CELL_W-1:0]        bk_rd_data;
  logic                           xbar_idle;

  // ---- MBIST ---------------------------------------------------------
  logic        mbist_start;
  logic        mbist_close;
  logic        mbist_run;
  logic        mbist_busy;
  logic        mbist_done;
  logic [38:0] mbist_fail;
  logic [3:0]  bank_mbist_done;
  logic [31:0] bank_mbist_fail;
  logic        drain_idle;

  logic        pt_bist_we;
  logic        pt_bist_re;
  logic [7:0]  pt_bist_addr;
  logic        pt_bist_data;
  logic        pt_bist_cmp;
  logic        pt_bist_expect;
  logic        pt_bist_clear;
  logic [1:0]  pt_bist_fail;

  logic        fl_bist_we;
  logic        fl_bist_re;
  logic [6:0]  fl_bist_addr;
  logic        fl_bist_data;
  logic        fl_bist_cmp;
  logic        fl_bist_expect;
  logic        fl_bist_clear;
  logic        fl_bist_fail;

  logic        sl_bist_we;
  logic        sl_bist_re;
  logic [4:0]  sl_bist_addr;
  logic        sl_bist_data;
  logic        sl_bist_cmp;
  logic        sl_bist_expect;
  logic        sl_bist_clear;
  logic [3:0]  sl_bist_fail;

  // ====================================================================
  // Writer
  // ====================================================================

  pbuf_writer u_writer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_sop      (in_sop),
    .in_eop      (in_eop),
    .in_copies   (in_copies),
    .mbist_close (mbist_close),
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
    .bw_credit   (bw_credit),
    .qm_valid    (qm_valid),
    .qm_page     (qm_page),
    .qm_cells    (qm_cells),
    .qm_sop      (qm_sop),
    .qm_eop      (qm_eop),
    .qm_copies   (qm_copies),
    .discarded   (discarded),
    .idle        (writer_idle)
  );

  // ====================================================================
  // Free list
  // ====================================================================

  pbuf_free_list u_free_list (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .fl_valid    (fl_valid),
    .fl_page     (fl_page),
    .fl_longest  (fl_longest),
    .fl_ready    (fl_ready),
    .fl_pop      (fl_pop),
    .push_valid  (push_valid),
    .push_page   (push_page),
    .idle        (free_list_idle),
    .bist_sel    (mbist_run),
    .bist_we     (fl_bist_we),
    .bist_re     (fl_bist_re),
    .bist_addr   (fl_bist_addr),
    .bist_data   (fl_bist_data),
    .bist_cmp    (fl_bist_cmp),
    .bist_expect (fl_bist_expect),
    .bist_clear  (fl_bist_clear),
    .bist_fail   (fl_bist_fail)
  );

  // ====================================================================
  // Page table
  // ====================================================================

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
    .bist_sel    (mbist_run),
    .bist_we     (pt_bist_we),
    .bist_re     (pt_bist_re),
    .bist_addr   (pt_bist_addr),
    .bist_data   (pt_bist_data),
    .bist_cmp    (pt_bist_cmp),
    .bist_expect (pt_bist_expect),
    .bist_clear  (pt_bist_clear),
    .bist_fail   (pt_bist_fail)
  );

  // ====================================================================
  // Span logs
  // ====================================================================

  for (genvar group = 0; group < GROUPS; group++) begin : g_span_log
    pbuf_span_log u_span_log (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .span_valid  (span_valid[group]),
      .span_ready  (span_ready[group]),
      .span_head   (span_head[group*PAGE_W +: PAGE_W]),
      .span_pages  (span_pages[group*PAGE_W +: PAGE_W]),
      .mbist_close (mbist_close),
      .log_valid   (log_valid[group]),
      .log_head    (log_head[group*PAGE_W +: PAGE_W]),
      .log_pages   (log_pages[group*PAGE_W +: PAGE_W]),
      .log_pop     (log_pop[group]),
      .empty       (log_empty[group]),
      .bist_sel    (mbist_run),
      .bist_we     (sl_bist_we),
      .bist_re     (sl_bist_re),
      .bist_addr   (sl_bist_addr),
      .bist_data   (sl_bist_data),
      .bist_cmp    (sl_bist_cmp),
      .bist_expect (sl_bist_expect),
      .bist_clear  (sl_bist_clear),
      .bist_fail   (sl_bist_fail[group])
    );
  end

  // ====================================================================
  // Reclaim engine
  // ====================================================================

  pbuf_reclaim u_reclaim (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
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
    .batch_window (batch_window),
    .occupancy    (occupancy),
    .dropped      (dropped),
    .idle         (reclaim_idle)
  );

  // ====================================================================
  // Read crossbar
  // ====================================================================

  pbuf_xbar u_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_page     (req_page),
    .req_cell     (req_cell),
    .req_tag      (req_tag),
    .mbist_close  (mbist_close),
    .bk_rq_valid  (bk_rq_valid),
    .bk_rq_page   (bk_rq_page),
    .bk_rq_tag    (bk_rq_tag),
    .bk_gnt_valid (bk_gnt_valid),
    .bk_gnt_group (bk_gnt_group),
    .bk_rd_valid  (bk_rd_valid),
    .bk_rd_group  (bk_rd_group),
    .bk_rd_tag    (bk_rd_tag),
    .bk_rd_data   (bk_rd_data),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_tag       (rd_tag),
    .idle         (xbar_idle)
  );

  // ====================================================================
  // Bank partitions
  // ====================================================================

  // Instances are written out because sign-off names them u_bank0 to u_bank3.
  pbuf_bank u_bank0 (
    .wr_valid   (bw_valid[0]),
    .wr_page    (bw_page[0*PAGE_W +: PAGE_W]),
    .wr_data    (bw_data[0*CELL_W +: CELL_W]),
    .wr_credit  (bw_credit[0]),
    .rq_valid   (bk_rq_valid[0*GROUPS +: GROUPS]),
    .rq_page    (bk_rq_page[0*GROUPS*PAGE_W +: GROUPS*PAGE_W]),
    .rq_tag     (bk_rq_tag[0*GROUPS*TAG_W +: GROUPS*TAG_W]),
    .gnt_valid  (bk_gnt_valid[0]),
    .gnt_group  (bk_gnt_group[0*2 +: 2]),
    .rd_valid   (bk_rd_valid[0]),
    .rd_group   (bk_rd_group[0*2 +: 2]),
    .rd_tag     (bk_rd_tag[0*TAG_W +: TAG_W]),
    .rd_data    (bk_rd_data[0*CELL_W +: CELL_W]),
    .mbist_run  (mbist_run),
    .mbist_done (bank_mbist_done[0]),
    .mbist_fail (bank_mbist_fail[0*8 +: 8]),
    .scan_in    (scan_in[0*8 +: 8]),
    .scan_out   (scan_out[0*8 +: 8]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .clk        (clk),
    .rst_n      (bank_rst_n)
  );

  pbuf_bank u_bank1 (
    .wr_valid   (bw_valid[1]),
    .wr_page    (bw_page[1*PAGE_W +: PAGE_W]),
    .wr_data    (bw_data[1*CELL_W +: CELL_W]),
    .wr_credit  (bw_credit[1]),
    .rq_valid   (bk_rq_valid[1*GROUPS +: GROUPS]),
    .rq_page    (bk_rq_page[1*GROUPS*PAGE_W +: GROUPS*PAGE_W]),
    .rq_tag     (bk_rq_tag[1*GROUPS*TAG_W +: GROUPS*TAG_W]),
    .gnt_valid  (bk_gnt_valid[1]),
    .gnt_group  (bk_gnt_group[1*2 +: 2]),
    .rd_valid   (bk_rd_valid[1]),
    .rd_group   (bk_rd_group[1*2 +: 2]),
    .rd_tag     (bk_rd_tag[1*TAG_W +: TAG_W]),
    .rd_data    (bk_rd_data[1*CELL_W +: CELL_W]),
    .mbist_run  (mbist_run),
    .mbist_done (bank_mbist_done[1]),
    .mbist_fail (bank_mbist_fail[1*8 +: 8]),
    .scan_in    (scan_in[1*8 +: 8]),
    .scan_out   (scan_out[1*8 +: 8]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .clk        (clk),
    .rst_n      (bank_rst_n)
  );

  pbuf_bank u_bank2 (
    .wr_valid   (bw_valid[2]),
    .wr_page    (bw_page[2*PAGE_W +: PAGE_W]),
    .wr_data    (bw_data[2*CELL_W +: CELL_W]),
    .wr_credit  (bw_credit[2]),
    .rq_valid   (bk_rq_valid[2*GROUPS +: GROUPS]),
    .rq_page    (bk_rq_page[2*GROUPS*PAGE_W +: GROUPS*PAGE_W]),
    .rq_tag     (bk_rq_tag[2*GROUPS*TAG_W +: GROUPS*TAG_W]),
    .gnt_valid  (bk_gnt_valid[2]),
    .gnt_group  (bk_gnt_group[2*2 +: 2]),
    .rd_valid   (bk_rd_valid[2]),
    .rd_group   (bk_rd_group[2*2 +: 2]),
    .rd_tag     (bk_rd_tag[2*TAG_W +: TAG_W]),
    .rd_data    (bk_rd_data[2*CELL_W +: CELL_W]),
    .mbist_run  (mbist_run),
    .mbist_done (bank_mbist_done[2]),
    .mbist_fail (bank_mbist_fail[2*8 +: 8]),
    .scan_in    (scan_in[2*8 +: 8]),
    .scan_out   (scan_out[2*8 +: 8]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .clk        (clk),
    .rst_n      (bank_rst_n)
  );

  pbuf_bank u_bank3 (
    .wr_valid   (bw_valid[3]),
    .wr_page    (bw_page[3*PAGE_W +: PAGE_W]),
    .wr_data    (bw_data[3*CELL_W +: CELL_W]),
    .wr_credit  (bw_credit[3]),
    .rq_valid   (bk_rq_valid[3*GROUPS +: GROUPS]),
    .rq_page    (bk_rq_page[3*GROUPS*PAGE_W +: GROUPS*PAGE_W]),
    .rq_tag     (bk_rq_tag[3*GROUPS*TAG_W +: GROUPS*TAG_W]),
    .gnt_valid  (bk_gnt_valid[3]),
    .gnt_group  (bk_gnt_group[3*2 +: 2]),
    .rd_valid   (bk_rd_valid[3]),
    .rd_group   (bk_rd_group[3*2 +: 2]),
    .rd_tag     (bk_rd_tag[3*TAG_W +: TAG_W]),
    .rd_data    (bk_rd_data[3*CELL_W +: CELL_W]),
    .mbist_run  (mbist_run),
    .mbist_done (bank_mbist_done[3]),
    .mbist_fail (bank_mbist_fail[3*8 +: 8]),
    .scan_in    (scan_in[3*8 +: 8]),
    .scan_out   (scan_out[3*8 +: 8]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .clk        (clk),
    .rst_n      (bank_rst_n)
  );

  // Top chains are stitched in the flow; the RTL keeps their outputs low.
  assign scan_out[39:32] = '0;

  // ====================================================================
  // MBIST
  // ====================================================================

  assign drain_idle = writer_idle & xbar_idle & reclaim_idle & free_list_idle & (&log_empty);

  pbuf_mbist u_mbist (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .start                  (mbist_start),
    .drain_idle             (drain_idle),
    .close                  (mbist_close),
    .run                    (mbist_run),
    .busy                   (mbist_busy),
    .done                   (mbist_done),
    .fail                   (mbist_fail),
    .bank_done              (bank_mbist_done),
    .bank_fail              (bank_mbist_fail),
    .page_table_bist_we     (pt_bist_we),
    .page_table_bist_re     (pt_bist_re),
    .page_table_bist_addr   (pt_bist_addr),
    .page_table_bist_data   (pt_bist_data),
    .page_table_bist_cmp    (pt_bist_cmp),
    .page_table_bist_expect (pt_bist_expect),
    .page_table_bist_clear  (pt_bist_clear),
    .page_table_bist_fail   (pt_bist_fail),
    .free_list_bist_we      (fl_bist_we),
    .free_list_bist_re      (fl_bist_re),
    .free_list_bist_addr    (fl_bist_addr),
    .free_list_bist_data    (fl_bist_data),
    .free_list_bist_cmp     (fl_bist_cmp),
    .free_list_bist_expect  (fl_bist_expect),
    .free_list_bist_clear   (fl_bist_clear),
    .free_list_bist_fail    (fl_bist_fail),
    .span_log_bist_we       (sl_bist_we),
    .span_log_bist_re       (sl_bist_re),
    .span_log_bist_addr     (sl_bist_addr),
    .span_log_bist_data     (sl_bist_data),
    .span_log_bist_cmp      (sl_bist_cmp),
    .span_log_bist_expect   (sl_bist_expect),
    .span_log_bist_clear    (sl_bist_clear),
    .span_log_bist_fail     (sl_bist_fail)
  );

  // ====================================================================
  // APB block
  // ====================================================================

  pbuf_apb u_apb (
    .pclk         (pclk),
    .presetn_sync (apb_rst_n),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .mbist_start  (mbist_start),
    .batch_window (batch_window),
    .mbist_busy   (mbist_busy),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .occupancy    (occupancy),
    .dropped      (dropped),
    .discarded    (discarded)
  );

endmodule
