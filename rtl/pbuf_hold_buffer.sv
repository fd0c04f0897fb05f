// ----------------------------------------------------------------------
// pbuf_hold_buffer.sv
// Bank write holding buffer with read forwarding
// ----------------------------------------------------------------------

module pbuf_hold_buffer
  import pbuf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ---- Write from the partition input register -----------------------
  input  logic                  write_valid,
  input  logic [PAGE_W-1:0]     write_page,
  input  logic [CELL_W-1:0]     write_data,

  // ---- Read issued this cycle ----------------------------------------
  input  logic                  read_valid,
  input  logic [PAGE_W-1:0]     read_page,

  // ---- Drain to the macro rows ---------------------------------------
  output logic [1:0]            drain_valid,
  output logic [2*8-1:0]        drain_word,
  output logic [2*CELL_W-1:0]   drain_data,

  // ---- Forwarding, hit now and data one cycle after the read ---------
  output logic                  forward_hit,
  output logic                  forward_valid,
  output logic [CELL_W-1:0]     forward_data,

  output logic                  credit
);

  localparam int ENTRIES = HOLD_ENTRIES;

  // older[i*ENTRIES + j] is set while entry i was loaded before entry j.
  logic [ENTRIES-1:0]         valid;
  logic [PAGE_W-1:0]          page [ENTRIES];
  logic [CELL_W-1:0]          data [ENTRIES];
  logic [ENTRIES*ENTRIES-1:0] older;
  logic [ENTRIES-1:0]         drain_pick [2];
  logic                       oldest_row;
  logic [ENTRIES-1:0]         forward_select;

  logic [ENTRIES-1:0]         allocate;
  logic [ENTRIES-1:0]         load;
  logic [ENTRIES-1:0]         freed;
  logic [ENTRIES-1:0]         valid_next;
  logic [ENTRIES-1:0]         row_next;
  logic [ENTRIES*ENTRIES-1:0] older_next;
  logic [ENTRIES-1:0]         match;
  logic [ENTRIES-1:0]         forward_next;
  logic                       read_row;
  logic                       write_match;

  function automatic logic [ENTRIES-1:0] oldest_of(input logic [ENTRIES-1:0]         candidates,
                                                   input logic [ENTRIES*ENTRIES-1:0] age);
    oldest_of = candidates;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry && candidates[other] && age[other*ENTRIES + entry]) begin
          oldest_of[entry] = 1'b0;
        end
      end
    end
  endfunction

  function automatic logic [ENTRIES-1:0] newest_of(input logic [ENTRIES-1:0]         candidates,
                                                   input logic [ENTRIES*ENTRIES-1:0] age);
    newest_of = candidates;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry && candidates[other] && age[entry*ENTRIES + other]) begin
          newest_of[entry] = 1'b0;
        end
      end
    end
  endfunction

  // ---- Free entry for the incoming write -----------------------------
  // The writer holds one credit per entry, so a write always finds a free
  // entry. Entries freed by this cycle's drain are reused from the next.
  always_comb begin
    allocate = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        allocate = '0;
        allocate[entry] = 1'b1;
      end
    end
  end

  assign load = {ENTRIES{write_valid}} & allocate;

  // ---- Drain ---------------------------------------------------------
  // One entry a cycle goes to the row that the read leaves free, or with
  // no read the oldest entry goes. The oldest entry of each row is picked
  // a cycle ahead, so that the 256-bit data select starts at a flop.
  assign read_row = read_page[2];

  assign drain_valid[0] = |drain_pick[0] && (read_valid ? read_row : !oldest_row);
  assign drain_valid[1] = |drain_pick[1] && (read_valid ? !read_row : oldest_row);

  always_comb begin
    drain_word = '0;
    drain_data = '0;
    for (int side = 0; side < 2; side++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        drain_word[side*8 +: 8] = drain_word[side*8 +: 8]
                                | ({8{drain_pick[side][entry]}} & word_of(page[entry]));
        drain_data[side*CELL_W +: CELL_W] = drain_data[side*CELL_W +: CELL_W]
                                          | ({CELL_W{drain_pick[side][entry]}} & data[entry]);
      end
    end
  end

  assign freed = ({ENTRIES{drain_valid[0]}} & drain_pick[0])
               | ({ENTRIES{drain_valid[1]}} & drain_pick[1]);

  // ---- Next state ----------------------------------------------------
  always_comb begin
    valid_next = (valid & ~freed) | load;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      row_next[entry] = load[entry] ? write_page[2] : page[entry][2];
      for (int other = 0; other < ENTRIES; other++) begin
        if (load[entry]) begin
          older_next[entry*ENTRIES + other] = 1'b0;
        end else if (load[other] && other != entry) begin
          older_next[entry*ENTRIES + other] = 1'b1;
        end else begin
          older_next[entry*ENTRIES + other] = older[entry*ENTRIES + other];
        end
      end
    end
  end

  // ---- Forwarding compare --------------------------------------------
  // A write still in the input register is the newest copy of its page and
  // is forwarded from the entry it is loaded into at this edge.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] = valid[entry] && (page[entry] == read_page);
    end
  end

  assign write_match  = write_valid && (write_page == read_page);
  assign forward_next = {ENTRIES{read_valid}} & (write_match ? allocate : newest_of(match, older));
  assign forward_hit  = read_valid && (write_match || |match);

  // ---- Entry state ---------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid          <= '0;
      older          <= '0;
      drain_pick[0]  <= '0;
      drain_pick[1]  <= '0;
      oldest_row     <= 1'b0;
      forward_select <= '0;
      forward_valid  <= 1'b0;
      credit         <= 1'b0;
    end else begin
      valid          <= valid_next;
      older          <= older_next;
      drain_pick[0]  <= oldest_of(valid_next & ~row_next, older_next);
      drain_pick[1]  <= oldest_of(valid_next & row_next, older_next);
      oldest_row     <= |(oldest_of(valid_next, older_next) & row_next);
      forward_select <= forward_next;
      forward_valid  <= forward_hit;
      credit         <= |drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (load[entry]) begin
        page[entry] <= write_page;
      end
    end
  end

  // ---- Entry data ----------------------------------------------------
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic              data_clk;
    logic [CELL_W-1:0] cell_data;

    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[entry]),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
      cell_data <= write_data;
    end

    assign data[entry] = cell_data;
  end

  // ---- Forwarded data ------------------------------------------------
  always_comb begin
    forward_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      forward_data = forward_data | ({CELL_W{forward_select[entry]}} & data[entry]);
    end
  end


endmodule
