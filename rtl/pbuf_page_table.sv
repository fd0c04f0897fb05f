// ----------------------------------------------------------------------
// pbuf_page_table.sv
// Page-table macros with writer priority
// ----------------------------------------------------------------------

module pbuf_page_table
  import pbuf_pkg::*;
(
  input  logic                        clk,

  // ---- Writer --------------------------------------------------------
  input  logic                        ptw_valid,
  input  logic [PAGE_W-1:0]           ptw_page,
  input  logic [PT_ENTRY_W-1:0]       ptw_entry,

  // ---- Reclaim, one request per macro --------------------------------
  input  logic [1:0]                  rc_req,
  input  logic [1:0]                  rc_we,
  input  logic [2*PAGE_W-1:0]         rc_page,
  input  logic [2*PT_ENTRY_W-1:0]     rc_wentry,
  output logic [1:0]                  rc_gnt,
  output logic [2*PT_ENTRY_W-1:0]     rc_rentry,

  // ---- MBIST collars, shared by both macros --------------------------
  input  logic                        bist_sel,
  input  logic                        bist_we,
  input  logic                        bist_re,
  input  logic [7:0]                  bist_addr,
  input  logic                        bist_data,
  input  logic                        bist_cmp,
  input  logic                        bist_expect,
  input  logic                        bist_clear,
  output logic [1:0]                  bist_fail
);

  localparam int WORD_W = 32;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic              writer_hit;
    logic [PAGE_W-1:0] reclaim_page;
    logic [7:0]        address;
    logic [WORD_W-1:0] write_word;

    // Entry bits above the entry width read back as written and are unused.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WORD_W-1:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    // ---- Writer wins -------------------------------------------------
    assign writer_hit   = ptw_valid && (ptw_page[2] == 1'(m));
    assign reclaim_page = rc_page[m*PAGE_W +: PAGE_W];
    assign rc_gnt[m]    = rc_req[m] && !writer_hit;

    assign address    = writer_hit ? word_of(ptw_page) : word_of(reclaim_page);
    assign write_word = writer_hit ? WORD_W'(ptw_entry) : WORD_W'(rc_wentry[m*PT_ENTRY_W +: PT_ENTRY_W]);

    pbuf_mem_256x32 u_mem (
      .clk         (clk),
      .ce          (writer_hit || rc_req[m]),
      .we          (writer_hit || rc_we[m]),
      .addr        (address),
      .wdata       (write_word),
      .rdata       (read_word),
      .bist_sel    (bist_sel),
      .bist_we     (bist_we),
      .bist_re     (bist_re),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_cmp    (bist_cmp),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[m])
    );

    assign rc_rentry[m*PT_ENTRY_W +: PT_ENTRY_W] = read_word[PT_ENTRY_W-1:0];
  end

endmodule
