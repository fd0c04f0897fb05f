// ----------------------------------------------------------------------
// pbuf_reclaim_lane.sv
// Reclaim access pipeline for one page-table macro
// ----------------------------------------------------------------------

module pbuf_reclaim_lane
  import pbuf_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // ---- Walk table ----------------------------------------------------
  input  logic [BATCH_SPANS-1:0]                   span_ready,
  input  logic [BATCH_SPANS-1:0][PAGE_W-1:0]       span_page,
  input  logic [BATCH_SPANS-1:0][PAGE_W-1:0]       span_remaining,
  input  logic [BATCH_SPANS-1:0][COPIES_W-1:0]     span_inc,
  output logic                                     issue_valid,
  output logic [$clog2(BATCH_SPANS)-1:0]           issue_span,
  output logic                                     issue_last,
  output logic                                     result_valid,
  output logic [$clog2(BATCH_SPANS)-1:0]           result_span,
  output logic                                     result_end,
  output logic [PAGE_W-1:0]                        result_page,
  output logic [PAGE_W-1:0]                        result_remaining,

  // ---- Page table ----------------------------------------------------
  output logic                                     rc_req,
  output logic                                     rc_we,
  output logic [PAGE_W-1:0]                        rc_page,
  output pt_entry_t                                rc_wentry,
  input  logic                                     rc_gnt,
  input  pt_entry_t                                rc_rentry,

  // ---- Allocated map -------------------------------------------------
  input  logic                                     page_allocated,

  // ---- Results -------------------------------------------------------
  output logic                                     push_valid,
  output logic [PAGE_W-1:0]                        push_page,
  output logic [COPIES_W-1:0]                      drop_count,
  output logic                                     busy
);

  localparam int INDEX_W = $clog2(BATCH_SPANS);
  localparam int NODES   = 2 * BATCH_SPANS - 1;
  localparam int FIRST   = BATCH_SPANS - 1;

  logic                request_valid;
  logic                request_write;
  logic [PAGE_W-1:0]   request_page;
  pt_entry_t           request_entry;
  logic [INDEX_W-1:0]  request_span;
  logic [COPIES_W-1:0] request_inc;
  logic [PAGE_W-1:0]   request_remaining;

  logic                read_valid;
  logic [PAGE_W-1:0]   read_page;
  logic [INDEX_W-1:0]  read_span;
  logic [COPIES_W-1:0] read_inc;
  logic [PAGE_W-1:0]   read_remaining;
  logic                read_last;
  logic                read_allocated;

  logic [1:0]             held_count;
  logic [1:0][PAGE_W-1:0] held_page;
  pt_entry_t [1:0]        held_entry;

  logic              granted;
  logic              refused;
  logic [COPIES_W:0] sum_total;
  logic              reaches_count;
  logic              free_page;
  logic              write_back;
  logic              span_done;
  logic              span_drop;
  pt_entry_t         write_entry;

  logic [NODES-1:0]               node_valid;
  logic [NODES-1:0][1:0]          node_key;
  logic [NODES-1:0]               take_left;
  logic [NODES-1:0][INDEX_W-1:0]  node_span;
  logic [NODES-1:0][PAGE_W-1:0]   node_page;
  logic [NODES-1:0][PAGE_W-1:0]   node_remaining;
  logic [NODES-1:0][COPIES_W-1:0] node_inc;
  logic [BATCH_SPANS-1:0]         candidate;
  logic                           pick_valid;
  logic [INDEX_W-1:0]             pick_span;
  logic [PAGE_W-1:0]              pick_page;
  logic [PAGE_W-1:0]              pick_remaining;
  logic [COPIES_W-1:0]            pick_inc;
  logic                           hazard;
  logic                           held_empty;
  logic                           write_direct;
  logic                           held_push;
  logic                           held_pop;
  logic [1:0]                     held_tail;

  assign granted = request_valid && rc_gnt;
  assign refused = request_valid && !rc_gnt;

  // ---- Read result ---------------------------------------------------
  assign sum_total     = {1'b0, rc_rentry.sum} + {1'b0, read_inc};
  assign reaches_count = sum_total >= {1'b0, rc_rentry.count};
  assign free_page     = read_valid && read_allocated && reaches_count;
  assign write_back    = read_valid && read_allocated && !reaches_count;

  assign result_remaining = read_remaining - PAGE_W'(1);
  assign span_done        = (result_remaining == '0);
  assign span_drop        = !read_allocated || (rc_rentry.last && !span_done);

  assign result_valid = read_valid && !read_last;
  assign result_span  = read_span;
  assign result_end   = !read_allocated || span_done || rc_rentry.last;
  assign result_page  = rc_rentry.link;

  always_comb begin
    write_entry       = rc_rentry;
    write_entry.sum   = sum_total[COPIES_W-1:0];
  end

  // ---- Span pick, longest walk first ---------------------------------
  // Spans with more pages left go first, to shorten the end of a batch
  // walk. The pick is registered a cycle ahead of the request, and the tree
  // leaves out the span already in the pick register.
  always_comb begin
    candidate = span_ready;
    if (pick_valid) begin
      candidate[pick_span] = 1'b0;
    end
  end

  always_comb begin
    for (int leaf = 0; leaf < BATCH_SPANS; leaf++) begin
      node_valid[FIRST+leaf]     = candidate[leaf];
      node_key[FIRST+leaf]       = (span_remaining[leaf] > PAGE_W'(3)) ? 2'd3 :
                                   2'(span_remaining[leaf] - PAGE_W'(1));
      node_span[FIRST+leaf]      = INDEX_W'(leaf);
      node_page[FIRST+leaf]      = span_page[leaf];
      node_remaining[FIRST+leaf] = span_remaining[leaf];
      node_inc[FIRST+leaf]       = span_inc[leaf];
    end

    for (int node = FIRST - 1; node >= 0; node--) begin
      take_left[node]  = node_valid[2*node+1] &&
                         (!node_valid[2*node+2] || node_key[2*node+1] >= node_key[2*node+2]);
      node_valid[node] = node_valid[2*node+1] || node_valid[2*node+2];
      if (take_left[node]) begin
        node_key[node]       = node_key[2*node+1];
        node_span[node]      = node_span[2*node+1];
        node_page[node]      = node_page[2*node+1];
        node_remaining[node] = node_remaining[2*node+1];
        node_inc[node]       = node_inc[2*node+1];
      end else begin
        node_key[node]       = node_key[2*node+2];
        node_span[node]      = node_span[2*node+2];
        node_page[node]      = node_page[2*node+2];
        node_remaining[node] = node_remaining[2*node+2];
        node_inc[node]       = node_inc[2*node+2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (!pick_valid || issue_valid) begin
      pick_valid <= node_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!pick_valid || issue_valid) begin
      pick_span      <= node_span[0];
      pick_page      <= node_page[0];
      pick_remaining <= node_remaining[0];
      pick_inc       <= node_inc[0];
    end
  end

  // A read must not pass an access to the same page that is still in the
  // pipe, or it would miss that access's increment or read a freed entry.
  assign hazard = (request_valid && pick_page == request_page) ||
                  (read_valid && pick_page == read_page);

  // A read goes ahead of a write computed in the same cycle, to keep the
  // macro data off the request mux select. The write then waits in a
  // two-entry queue, which a refused request can fill.
  assign held_empty  = (held_count == 2'd0);
  assign issue_valid = !refused && held_empty && pick_valid && !hazard;
  assign issue_span  = pick_span;
  assign issue_last  = (pick_remaining == PAGE_W'(1));
  assign write_direct = !refused && held_empty && !issue_valid && write_back;
  assign held_push    = write_back && !write_direct;
  assign held_pop     = !refused && !held_empty;

  // ---- Request register ----------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
    end else if (!refused) begin
      request_valid <= !held_empty || issue_valid || write_back;
      request_write <= !issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!refused) begin
      if (!held_empty) begin
        request_page  <= held_page[0];
        request_entry <= held_entry[0];
      end else if (issue_valid) begin
        request_page      <= pick_page;
        request_span      <= pick_span;
        request_inc       <= pick_inc;
        request_remaining <= pick_remaining;
      end else begin
        request_page  <= read_page;
        request_entry <= write_entry;
      end
    end
  end

  // ---- Write queue ---------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
    end else begin
      held_count <= held_count + 2'(held_push) - 2'(held_pop);
    end
  end

  // The free slot always takes the computed write, and only the count
  // depends on the macro data.
  assign held_tail = held_count - 2'(held_pop);

  always_ff @(posedge clk) begin
    if (held_pop && held_tail != 2'd0) begin
      held_page[0]  <= held_page[1];
      held_entry[0] <= held_entry[1];
    end else if (held_tail == 2'd0) begin
      held_page[0]  <= read_page;
      held_entry[0] <= write_entry;
    end
    if (held_tail == 2'd1) begin
      held_page[1]  <= read_page;
      held_entry[1] <= write_entry;
    end
  end

  assign rc_req    = request_valid;
  assign rc_we     = request_write;
  assign rc_page   = request_page;
  assign rc_wentry = request_entry;

  // ---- Read in flight ------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= granted && !request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (granted && !request_write) begin
      read_page      <= request_page;
      read_span      <= request_span;
      read_inc       <= request_inc;
      read_remaining <= request_remaining;
      read_last      <= (request_remaining == PAGE_W'(1));
      read_allocated <= page_allocated;
    end
  end

  // ---- Free-list push and drop count ---------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      drop_count <= '0;
    end else begin
      push_valid <= free_page;
      drop_count <= (read_valid && span_drop) ? read_inc : '0;
    end
  end

  always_ff @(posedge clk) begin
    push_page <= read_page;
  end

  assign busy = request_valid || read_valid || !held_empty || push_valid || (drop_count != '0);

endmodule
