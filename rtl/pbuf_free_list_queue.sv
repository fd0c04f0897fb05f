// ----------------------------------------------------------------------
// pbuf_free_list_queue.sv
// One free-list queue with head and tail registers
// ----------------------------------------------------------------------

module pbuf_free_list_queue
  import pbuf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // ---- Writer side ---------------------------------------------------
  input  logic                    pop,
  output logic                    out_valid,
  output logic [PAGE_W-1:0]       out_page,
  output logic [7:0]              length,

  // ---- Reclaim side --------------------------------------------------
  input  logic [1:0]              push_count,
  input  logic [1:0][PAGE_W-1:0]  push_page,

  // ---- Region in the macro -------------------------------------------
  input  logic                    fill_write,
  output logic                    write_request,
  input  logic                    write_grant,
  output logic [63:0]             write_word,
  output logic [4:0]              write_address,
  input  logic                    read_enable,
  output logic                    read_request,
  input  logic                    read_grant,
  output logic [4:0]              read_address,
  input  logic [63:0]             read_word,
  output logic                    busy
);

  localparam int SLOTS = 8;

  logic [SLOTS-1:0][PAGE_W-1:0] head_slot;
  logic [3:0]                   head_count;
  logic [2:0]                   head_read;
  logic                         head_half;
  logic                         read_pending;

  logic [5:0] words;

  logic [SLOTS-1:0][PAGE_W-1:0] tail_slot;
  logic [3:0]                   tail_count;
  logic [2:0]                   tail_write;
  logic                         tail_half;

  logic              reload;
  logic              from_head;
  logic              bypass;
  logic              bypass_push;
  logic              bypass_tail;
  logic [1:0]        tail_in;
  logic [PAGE_W-1:0] tail_first;

  // ---- Output register -----------------------------------------------
  // With the region and the head empty, the queue is served from the tail
  // or straight from a push. One to three freed pages would otherwise wait
  // for a fourth.
  assign reload      = pop || !out_valid;
  assign from_head   = reload && (head_count != 4'd0);
  assign bypass      = reload && (head_count == 4'd0) && (words == 6'd0) && !read_pending &&
                       (tail_count < 4'd4);
  assign bypass_push = bypass && (push_count != 2'd0);
  assign bypass_tail = bypass && (push_count == 2'd0) && (tail_count != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (reload) begin
      out_valid <= from_head || bypass_push || bypass_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (from_head) begin
      out_page <= head_slot[head_read];
    end else if (bypass_push) begin
      out_page <= push_page[0];
    end else if (bypass_tail) begin
      out_page <= tail_slot[tail_write - 3'd1];
    end
  end

  // ---- Head words ----------------------------------------------------
  // A read is asked for only while a whole word still fits.
  assign read_request = read_enable && (words != 6'd0) && !read_pending && (head_count <= 4'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_count   <= '0;
      head_read    <= '0;
      head_half    <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      head_count   <= head_count - 4'(from_head) + (read_pending ? 4'd4 : 4'd0);
      head_read    <= head_read + 3'(from_head);
      head_half    <= head_half ^ read_pending;
      read_pending <= read_grant;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_head
    logic                   half_clk;
    logic [3:0][PAGE_W-1:0] half_slot;

    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_pending && head_half == 1'(half)),
      .test_enable (scan_en),
      .gclk        (half_clk)
    );

    always_ff @(posedge half_clk) begin
      for (int slot = 0; slot < 4; slot++) begin
        half_slot[slot] <= read_word[16*slot +: PAGE_W];
      end
    end

    assign head_slot[4*half +: 4] = half_slot;
  end

  // ---- Region pointers -----------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words         <= '0;
      write_address <= '0;
      read_address  <= '0;
    end else begin
      words         <= words + 6'(fill_write || write_grant) - 6'(read_grant);
      write_address <= write_address + 5'(fill_write || write_grant);
      read_address  <= read_address + 5'(read_grant);
    end
  end

  // ---- Tail combining register ---------------------------------------
  // Words leave from an aligned half. The tail bypass takes the newest ID
  // to keep the read position on a word boundary.
  assign tail_in       = push_count - 2'(bypass_push);
  assign tail_first    = bypass_push ? push_page[1] : push_page[0];
  assign tail_half     = (3'(tail_write - tail_count[2:0]) >= 3'd4);
  assign write_request = (tail_count >= 4'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_count <= '0;
      tail_write <= '0;
    end else begin
      tail_count <= tail_count + 4'(tail_in) - (write_grant ? 4'd4 : 4'd0) - 4'(bypass_tail);
      tail_write <= tail_write + 3'(tail_in) - 3'(bypass_tail);
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_tail
    logic              first_here;
    logic              second_here;
    logic              slot_clk;
    logic [PAGE_W-1:0] slot_page;

    assign first_here  = (tail_in != 2'd0) && (tail_write == 3'(slot));
    assign second_here = (tail_in == 2'd2) && (3'(tail_write + 3'd1) == 3'(slot));

    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_here || second_here),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_page <= first_here ? tail_first : push_page[1];
    end

    assign tail_slot[slot] = slot_page;
  end

  always_comb begin
    write_word = '0;
    for (int slot = 0; slot < 4; slot++) begin
      write_word[16*slot +: PAGE_W] = tail_slot[{tail_half, 2'(slot)}];
    end
  end

  // ---- Length for the longest-queue choice ---------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length <= '0;
    end else begin
      length <= length + (fill_write ? 8'd4 : 8'd0) + 8'(push_count) - 8'(pop);
    end
  end

  assign busy = read_request || read_pending || write_request;

endmodule
