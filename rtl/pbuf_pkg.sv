// ----------------------------------------------------------------------
// pbuf_pkg.sv
// Slice-wide sizes, types and address mapping
// ----------------------------------------------------------------------

package pbuf_pkg;

  // ---- Sizes ---------------------------------------------------------
  localparam int PAGES           = 512;
  localparam int PAGE_W          = 9;
  localparam int CELL_W          = 256;
  localparam int GROUPS          = 4;
  localparam int BANKS           = 4;
  localparam int TAG_W           = 6;
  localparam int COPIES_W        = 5;
  localparam int REQ_QUEUE_DEPTH = 24;
  localparam int SPAN_LOG_DEPTH  = 32;
  localparam int BATCH_SPANS     = 32;
  localparam int HOLD_ENTRIES    = 4;
  localparam int BATCH_WINDOW_RESET = 64;

  // ---- Page-table entry ----------------------------------------------
  typedef struct packed {
    logic                last;
    logic [COPIES_W-1:0] sum;
    logic [COPIES_W-1:0] count;
    logic [PAGE_W-1:0]   link;
  } pt_entry_t;

  localparam int PT_ENTRY_W = $bits(pt_entry_t);

  // ---- Address mapping -----------------------------------------------
  function automatic logic [1:0] bank_of(input logic [PAGE_W-1:0] page, input logic [1:0] cell_index);
    bank_of = cell_index + page[1:0];
  endfunction

  function automatic logic row_of(input logic [PAGE_W-1:0] page);
    row_of = page[2];
  endfunction

  function automatic logic [7:0] word_of(input logic [PAGE_W-1:0] page);
    word_of = {page[8:3], page[1:0]};
  endfunction

endpackage
