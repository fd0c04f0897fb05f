// ----------------------------------------------------------------------
// pbuf_bank_queue.sv
// Read request queue of one egress group
// ----------------------------------------------------------------------

// The oldest entry is kept in its own head register and the rest in a
// circular store of REQ_QUEUE_DEPTH - 1 entries, so that the macro address
// path starts at a flop rather than at the store's read mux.
module pbuf_bank_queue
  import pbuf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              push,
  input  logic [PAGE_W-1:0] push_page,
  input  logic [TAG_W-1:0]  push_tag,
  input  logic              pop,

  output logic              empty,
  output logic [PAGE_W-1:0] head_page,
  output logic [TAG_W-1:0]  head_tag
);

  localparam int STORE_DEPTH = REQ_QUEUE_DEPTH - 1;
  localparam int POINTER_W   = (STORE_DEPTH > 1) ? $clog2(STORE_DEPTH) : 1;
  localparam int COUNT_W     = $clog2(STORE_DEPTH + 1);
  localparam int ENTRY_W     = PAGE_W + TAG_W;

  localparam logic [POINTER_W-1:0] LAST_POINTER = POINTER_W'(STORE_DEPTH - 1);

  logic [ENTRY_W-1:0]   store [STORE_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   stored;

  logic                 store_empty;
  logic                 head_from_push;
  logic                 head_from_store;
  logic                 store_write;
  logic [ENTRY_W-1:0]   store_head;

  // ---- Steering ------------------------------------------------------
  assign store_empty     = stored == '0;
  assign head_from_push  = push && (empty || (pop && store_empty));
  assign head_from_store = pop && !store_empty;
  assign store_write     = push && !head_from_push;
  assign store_head      = store[read_pointer];

  // ---- Head register -------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= (empty || (pop && store_empty)) && !push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_push) begin
      head_page <= push_page;
      head_tag  <= push_tag;
    end else if (head_from_store) begin
      head_page <= store_head[PAGE_W-1:0];
      head_tag  <= store_head[ENTRY_W-1:PAGE_W];
    end
  end

  // ---- Circular store ------------------------------------------------
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      if (store_write && write_pointer == POINTER_W'(entry)) begin
        store[entry] <= {push_tag, push_page};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == LAST_POINTER) ? '0 : write_pointer + 1'b1;
      end

      if (head_from_store) begin
        read_pointer <= (read_pointer == LAST_POINTER) ? '0 : read_pointer + 1'b1;
      end

      if (store_write && !head_from_store) begin
        stored <= stored + 1'b1;
      end else if (head_from_store && !store_write) begin
        stored <= stored - 1'b1;
      end
    end
  end

endmodule
