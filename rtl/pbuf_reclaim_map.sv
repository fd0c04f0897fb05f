// ----------------------------------------------------------------------
// pbuf_reclaim_map.sv
// Allocated-page map and occupancy count
// ----------------------------------------------------------------------

module pbuf_reclaim_map
  import pbuf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // ---- Updates -------------------------------------------------------
  input  logic                    alloc_valid,
  input  logic [PAGE_W-1:0]       alloc_page,
  input  logic [1:0]              free_valid,
  input  logic [2*PAGE_W-1:0]     free_page,

  // ---- Record heads --------------------------------------------------
  input  logic [1:0][PAGE_W-1:0]  head_page,
  output logic [1:0]              head_allocated,

  // ---- Walk lanes, one per page-table macro --------------------------
  input  logic [2*PAGE_W-1:0]     walk_page,
  output logic [1:0]              walk_allocated,

  output logic [9:0]              occupancy
);

  logic [PAGES-1:0]        allocated;
  logic [PAGES-1:0]        set_bits;
  logic [PAGES-1:0]        clear_bits;
  logic [1:0][PAGES/2-1:0] by_macro;

  // ---- Set and clear -------------------------------------------------
  // Lane m frees only pages of macro m, which leaves one clear source per bit.
  always_comb begin
    for (int p = 0; p < PAGES; p++) begin
      set_bits[p]   = alloc_valid && (alloc_page == PAGE_W'(p));
      clear_bits[p] = free_valid[p/4%2] && (free_page[(p/4%2)*PAGE_W +: PAGE_W] == PAGE_W'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
    end else begin
      allocated <= set_bits | (allocated & ~clear_bits);
    end
  end

  // ---- Lookups -------------------------------------------------------
  for (genvar p = 0; p < PAGES; p++) begin : g_by_macro
    assign by_macro[p/4%2][word_of(PAGE_W'(p))] = allocated[p];
  end

  assign head_allocated[0] = allocated[head_page[0]];
  assign head_allocated[1] = allocated[head_page[1]];
  assign walk_allocated[0] = by_macro[0][word_of(walk_page[0 +: PAGE_W])];
  assign walk_allocated[1] = by_macro[1][word_of(walk_page[PAGE_W +: PAGE_W])];

  // ---- Occupancy -----------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 10'(alloc_valid) - 10'(free_valid[0]) - 10'(free_valid[1]);
    end
  end

endmodule
