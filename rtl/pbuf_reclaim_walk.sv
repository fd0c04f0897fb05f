// ----------------------------------------------------------------------
// pbuf_reclaim_walk.sv
// Walked batch table and its two macro lanes
// ----------------------------------------------------------------------

module pbuf_reclaim_walk
  import pbuf_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // ---- Batch hand-over -----------------------------------------------
  input  logic                                     load,
  input  logic [BATCH_SPANS-1:0]                   load_valid,
  input  logic [BATCH_SPANS-1:0][PAGE_W-1:0]       load_head,
  input  logic [BATCH_SPANS-1:0][PAGE_W-1:0]       load_pages,
  input  logic [BATCH_SPANS-1:0][COPIES_W-1:0]     load_inc,
  output logic                                     done,

  // ---- Page table ----------------------------------------------------
  output logic [1:0]                               rc_req,
  output logic [1:0]                               rc_we,
  output logic [2*PAGE_W-1:0]                      rc_page,
  output logic [2*PT_ENTRY_W-1:0]                  rc_wentry,
  input  logic [1:0]                               rc_gnt,
  input  logic [2*PT_ENTRY_W-1:0]                  rc_rentry,

  // ---- Allocated map -------------------------------------------------
  input  logic [1:0]                               page_allocated,

  // ---- Results -------------------------------------------------------
  output logic [1:0]                               push_valid,
  output logic [2*PAGE_W-1:0]                      push_page,
  output logic [1:0][COPIES_W-1:0]                 drop_count,
  output logic                                     busy
);

  localparam int INDEX_W = $clog2(BATCH_SPANS);

  logic [BATCH_SPANS-1:0]               active;
  logic [BATCH_SPANS-1:0]               waiting;
  logic [BATCH_SPANS-1:0][PAGE_W-1:0]   page;
  logic [BATCH_SPANS-1:0][PAGE_W-1:0]   remaining;
  logic [BATCH_SPANS-1:0][COPIES_W-1:0] inc;

  logic [1:0][BATCH_SPANS-1:0] ready;
  logic [1:0]                  issue_valid;
  logic [1:0][INDEX_W-1:0]     issue_span;
  logic [1:0]                  issue_last;
  logic [1:0]                  result_valid;
  logic [1:0][INDEX_W-1:0]     result_span;
  logic [1:0]                  result_end;
  logic [1:0][PAGE_W-1:0]      result_page;
  logic [1:0][PAGE_W-1:0]      result_remaining;
  logic [1:0]                  lane_busy;
  logic                        inc_clk;

  // ---- Spans ready per macro -----------------------------------------
  for (genvar e = 0; e < BATCH_SPANS; e++) begin : g_ready
    assign ready[0][e] = active[e] && !waiting[e] && !page[e][2];
    assign ready[1][e] = active[e] && !waiting[e] && page[e][2];
  end

  assign done = !(|active);
  assign busy = !done || (|lane_busy);

  // ---- Span table ----------------------------------------------------
  // A span leaves the table when its last-page read is issued, which lets
  // the next batch load while that read is still in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= '0;
      waiting <= '0;
    end else if (load) begin
      active  <= load_valid;
      waiting <= '0;
    end else begin
      for (int e = 0; e < BATCH_SPANS; e++) begin
        for (int m = 0; m < 2; m++) begin
          if (issue_valid[m] && issue_span[m] == INDEX_W'(e)) begin
            waiting[e] <= 1'b1;
            if (issue_last[m]) begin
              active[e] <= 1'b0;
            end
          end
          if (result_valid[m] && result_span[m] == INDEX_W'(e)) begin
            waiting[e] <= 1'b0;
            if (result_end[m]) begin
              active[e] <= 1'b0;
            end
          end
        end
      end
    end
  end

  for (genvar e = 0; e < BATCH_SPANS; e++) begin : g_entry
    logic [1:0]        advance;
    logic              entry_clk;
    logic [PAGE_W-1:0] entry_page;
    logic [PAGE_W-1:0] entry_remaining;

    for (genvar m = 0; m < 2; m++) begin : g_advance
      assign advance[m] = result_valid[m] && result_span[m] == INDEX_W'(e) && !result_end[m];
    end

    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || (|advance)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load) begin
        entry_page      <= load_head[e];
        entry_remaining <= load_pages[e];
      end else if (advance[0]) begin
        entry_page      <= result_page[0];
        entry_remaining <= result_remaining[0];
      end else begin
        entry_page      <= result_page[1];
        entry_remaining <= result_remaining[1];
      end
    end

    assign page[e]      = entry_page;
    assign remaining[e] = entry_remaining;
  end

  pbuf_clock_gate u_inc_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (inc_clk)
  );

  always_ff @(posedge inc_clk) begin
    inc <= load_inc;
  end

  // ---- Macro lanes ---------------------------------------------------
  for (genvar m = 0; m < 2; m++) begin : g_lane
    pbuf_reclaim_lane u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .span_ready       (ready[m]),
      .span_page        (page),
      .span_remaining   (remaining),
      .span_inc         (inc),
      .issue_valid      (issue_valid[m]),
      .issue_span       (issue_span[m]),
      .issue_last       (issue_last[m]),
      .result_valid     (result_valid[m]),
      .result_span      (result_span[m]),
      .result_end       (result_end[m]),
      .result_page      (result_page[m]),
      .result_remaining (result_remaining[m]),
      .rc_req           (rc_req[m]),
      .rc_we            (rc_we[m]),
      .rc_page          (rc_page[m*PAGE_W +: PAGE_W]),
      .rc_wentry        (rc_wentry[m*PT_ENTRY_W +: PT_ENTRY_W]),
      .rc_gnt           (rc_gnt[m]),
      .rc_rentry        (rc_rentry[m*PT_ENTRY_W +: PT_ENTRY_W]),
      .page_allocated   (page_allocated[m]),
      .push_valid       (push_valid[m]),
      .push_page        (push_page[m*PAGE_W +: PAGE_W]),
      .drop_count       (drop_count[m]),
      .busy             (lane_busy[m])
    );
  end

endmodule
