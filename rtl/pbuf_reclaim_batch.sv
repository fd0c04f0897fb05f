// ----------------------------------------------------------------------
// pbuf_reclaim_batch.sv
// Reclaim fill batch with record merge
// ----------------------------------------------------------------------

module pbuf_reclaim_batch
  import pbuf_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // ---- Records in the check stage, compared one cycle ahead ----------
  input  logic [1:0][PAGE_W-1:0]                   probe_head,
  input  logic [1:0][PAGE_W-1:0]                   probe_pages,

  // ---- Checked records -----------------------------------------------
  input  logic [1:0]                               record_valid,
  input  logic [1:0][PAGE_W-1:0]                   record_head,
  input  logic [1:0][PAGE_W-1:0]                   record_pages,

  // ---- Drain control -------------------------------------------------
  input  logic [1:0]                               take_count,
  input  logic [1:0]                               check_count,
  input  logic [1:0]                               merge_count,
  input  logic [7:0]                               window,
  output logic [1:0]                               pop_limit,

  // ---- Hand-over to the walk -----------------------------------------
  output logic                                     closed,
  input  logic                                     swap,
  output logic                                     empty,
  output logic [BATCH_SPANS-1:0]                   span_valid,
  output logic [BATCH_SPANS-1:0][PAGE_W-1:0]       span_head,
  output logic [BATCH_SPANS-1:0][PAGE_W-1:0]       span_pages,
  output logic [BATCH_SPANS-1:0][COPIES_W-1:0]     span_inc
);

  localparam int INDEX_W = $clog2(BATCH_SPANS);

  logic [INDEX_W:0] count;
  logic             running;
  logic [7:0]       age;

  logic [7:0]         window_cycles;
  logic               expired;
  logic               pending;
  logic               running_next;
  logic [7:0]         age_next;
  logic               taking_next;
  logic [INDEX_W+1:0] reserved_next;

  logic [1:0][BATCH_SPANS-1:0] probe_hit;
  logic [1:0][1:0]             probe_forward;
  logic [1:0][BATCH_SPANS-1:0] early_hit;
  logic [1:0]                  early_any;
  logic [1:0][1:0]             forward;
  logic                        early_same;
  logic [1:0][BATCH_SPANS-1:0] target;
  logic [1:0][BATCH_SPANS-1:0] last_target;

  logic [BATCH_SPANS-1:0] hit0;
  logic [BATCH_SPANS-1:0] hit1;
  logic                   same;
  logic                   new0;
  logic                   new1;
  logic [BATCH_SPANS-1:0] slot0;
  logic [BATCH_SPANS-1:0] slot1;
  logic [BATCH_SPANS-1:0] slot_next;

  // ---- Closing rule --------------------------------------------------
  // A window of 0 acts as 1.
  assign window_cycles = (window == 8'd0) ? 8'd1 : window;
  assign expired       = running && (age >= window_cycles);
  assign pending       = (check_count != 2'd0) || (merge_count != 2'd0);

  assign closed = running && !pending && (count != '0) &&
                  (expired || count == (INDEX_W+1)'(BATCH_SPANS));
  assign empty  = (count == '0);

  always_comb begin
    running_next = running;
    age_next     = age;
    if (swap) begin
      running_next = (take_count != 2'd0);
      age_next     = (take_count != 2'd0) ? 8'd1 : 8'd0;
    end else if (!running) begin
      if (take_count != 2'd0) begin
        running_next = 1'b1;
        age_next     = 8'd1;
      end
    end else if (expired && !pending && count == '0) begin
      // Batch emptied by drops
      running_next = 1'b0;
      age_next     = '0;
    end else if (age != 8'hff) begin
      age_next = age + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      age     <= '0;
    end else begin
      running <= running_next;
      age     <= age_next;
    end
  end

  // ---- Pop limit for the next cycle ----------------------------------
  // Records in the check and merge stages count as new spans, to keep the
  // table from overflowing.
  assign taking_next   = !running_next || (age_next < window_cycles);
  assign reserved_next = swap ? (INDEX_W+2)'(take_count) :
                         (INDEX_W+2)'(count) + (INDEX_W+2)'(merge_count) +
                         (INDEX_W+2)'(check_count) + (INDEX_W+2)'(take_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_limit <= 2'd0;
    end else if (!taking_next || reserved_next >= (INDEX_W+2)'(BATCH_SPANS)) begin
      pop_limit <= 2'd0;
    end else if (reserved_next == (INDEX_W+2)'(BATCH_SPANS - 1)) begin
      pop_limit <= 2'd1;
    end else begin
      pop_limit <= 2'd2;
    end
  end

  // ---- Merge compare, one cycle ahead --------------------------------
  // The records in the check stage are compared with the table a cycle
  // before they are merged, to keep the compare off the entry enables. A
  // record equal to one merged in that cycle takes that record's entry.
  for (genvar i = 0; i < 2; i++) begin : g_probe
    always_comb begin
      for (int e = 0; e < BATCH_SPANS; e++) begin
        probe_hit[i][e] = span_valid[e] && (span_head[e] == probe_head[i]) &&
                          (span_pages[e] == probe_pages[i]);
      end
      for (int j = 0; j < 2; j++) begin
        probe_forward[i][j] = record_valid[j] && (record_head[j] == probe_head[i]) &&
                              (record_pages[j] == probe_pages[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    early_hit   <= probe_hit;
    early_any   <= {|probe_hit[1], |probe_hit[0]};
    forward     <= probe_forward;
    early_same  <= (probe_head[0] == probe_head[1]) && (probe_pages[0] == probe_pages[1]);
    last_target <= target;
  end

  // ---- Merge ---------------------------------------------------------
  always_comb begin
    hit0 = '0;
    hit1 = '0;
    if (record_valid[0]) begin
      hit0 = early_hit[0] | (forward[0][0] ? last_target[0] : '0) | (forward[0][1] ? last_target[1] : '0);
    end
    if (record_valid[1]) begin
      hit1 = early_hit[1] | (forward[1][0] ? last_target[0] : '0) | (forward[1][1] ? last_target[1] : '0);
    end
  end

  assign same = record_valid[0] && record_valid[1] && early_same;
  assign new0 = record_valid[0] && !(early_any[0] || (|forward[0]));
  assign new1 = record_valid[1] && !(early_any[1] || (|forward[1])) && !same;

  assign target[0] = slot0 | hit0;
  assign target[1] = slot1 | hit1 | (same ? slot0 : '0);

  // ---- Slot of the next new span -------------------------------------
  always_comb begin
    for (int e = 0; e < BATCH_SPANS; e++) begin
      slot_next[e] = (count == (INDEX_W+1)'(e));
    end
  end

  assign slot0 = new0 ? slot_next : '0;
  assign slot1 = !new1 ? '0 : new0 ? {slot_next[BATCH_SPANS-2:0], 1'b0} : slot_next;

  // ---- Span table ----------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= '0;
      span_valid <= '0;
    end else if (swap) begin
      count      <= '0;
      span_valid <= '0;
    end else begin
      count      <= count + (INDEX_W+1)'(new0) + (INDEX_W+1)'(new1);
      span_valid <= span_valid | slot0 | slot1;
    end
  end

  // A hit rewrites head and page count with the equal values of the
  // matching record, which saves a hold path behind the clock gate.
  for (genvar e = 0; e < BATCH_SPANS; e++) begin : g_entry
    logic                entry_clk;
    logic                first_record;
    logic [PAGE_W-1:0]   head;
    logic [PAGE_W-1:0]   pages;
    logic [COPIES_W-1:0] inc;

    assign first_record = slot0[e] || hit0[e];

    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot0[e] || slot1[e] || hit0[e] || hit1[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      head  <= first_record ? record_head[0] : record_head[1];
      pages <= first_record ? record_pages[0] : record_pages[1];
      if (slot0[e]) begin
        inc <= same ? COPIES_W'(2) : COPIES_W'(1);
      end else if (slot1[e]) begin
        inc <= COPIES_W'(1);
      end else begin
        inc <= saturate_inc(inc, {hit0[e] && hit1[e], hit0[e] ^ hit1[e]});
      end
    end

    assign span_head[e]  = head;
    assign span_pages[e] = pages;
    assign span_inc[e]   = inc;
  end

  // The increment saturates at 31. More merged copies only come from
  // excess records.
  function automatic logic [COPIES_W-1:0] saturate_inc(input logic [COPIES_W-1:0] value,
                                                       input logic [1:0]          add);
    logic [COPIES_W:0] total;
    total = {1'b0, value} + (COPIES_W+1)'(add);
    saturate_inc = total[COPIES_W] ? '1 : total[COPIES_W-1:0];
  endfunction

endmodule
