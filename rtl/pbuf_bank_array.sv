// ----------------------------------------------------------------------
// pbuf_bank_array.sv
// Two rows of four 256x64 bank macros
// ----------------------------------------------------------------------

module pbuf_bank_array
  import pbuf_pkg::*;
(
  input  logic                clk,

  // ---- Read issued this cycle ----------------------------------------
  input  logic                read_valid,
  input  logic [PAGE_W-1:0]   read_page,

  // ---- Drain from the holding buffer ---------------------------------
  input  logic [1:0]          drain_valid,
  input  logic [2*8-1:0]      drain_word,
  input  logic [2*CELL_W-1:0] drain_data,

  // ---- Read data, one cycle after the read ---------------------------
  output logic [2*CELL_W-1:0] row_data,

  // ---- MBIST collar bundle -------------------------------------------
  input  logic                bist_sel,
  input  logic                bist_we,
  input  logic                bist_re,
  input  logic [7:0]          bist_addr,
  input  logic                bist_data,
  input  logic                bist_cmp,
  input  logic                bist_expect,
  input  logic                bist_clear,
  output logic [7:0]          bist_fail
);

  localparam int SLICES  = 4;
  localparam int SLICE_W = CELL_W / SLICES;

  logic [7:0] read_word;

  assign read_word = word_of(read_page);

  for (genvar row = 0; row < 2; row++) begin : g_row
    logic       read_here;
    logic       macro_ce;
    logic       macro_we;
    logic [7:0] macro_addr;

    // ---- Row controls ------------------------------------------------
    assign read_here  = read_valid && (read_page[2] == 1'(row));
    assign macro_ce   = read_here || drain_valid[row];
    assign macro_we   = drain_valid[row];
    assign macro_addr = read_here ? read_word : drain_word[row*8 +: 8];

    // ---- Slices ------------------------------------------------------
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      pbuf_mem_256x64 u_mem (
        .clk         (clk),
        .ce          (macro_ce),
        .we          (macro_we),
        .addr        (macro_addr),
        .wdata       (drain_data[row*CELL_W + slice*SLICE_W +: SLICE_W]),
        .rdata       (row_data[row*CELL_W + slice*SLICE_W +: SLICE_W]),
        .bist_sel    (bist_sel),
        .bist_we     (bist_we),
        .bist_re     (bist_re),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_cmp    (bist_cmp),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[row*SLICES + slice])
      );
    end
  end

endmodule
