// ----------------------------------------------------------------------
// pbuf_reclaim.sv
// Reclaim engine from span logs to free list
// ----------------------------------------------------------------------

module pbuf_reclaim
  import pbuf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // ---- Span logs -----------------------------------------------------
  input  logic [GROUPS-1:0]           log_valid,
  input  logic [GROUPS*PAGE_W-1:0]    log_head,
  input  logic [GROUPS*PAGE_W-1:0]    log_pages,
  output logic [GROUPS-1:0]           log_pop,

  // ---- Page table ----------------------------------------------------
  output logic [1:0]                  rc_req,
  output logic [1:0]                  rc_we,
  output logic [2*PAGE_W-1:0]         rc_page,
  output logic [2*PT_ENTRY_W-1:0]     rc_wentry,
  input  logic [1:0]                  rc_gnt,
  input  logic [2*PT_ENTRY_W-1:0]     rc_rentry,

  // ---- Free list -----------------------------------------------------
  output logic [1:0]                  push_valid,
  output logic [2*PAGE_W-1:0]         push_page,

  // ---- Writer --------------------------------------------------------
  input  logic                        alloc_valid,
  input  logic [PAGE_W-1:0]           alloc_page,

  // ---- Configuration and status --------------------------------------
  input  logic [7:0]                  batch_window,
  output logic [9:0]                  occupancy,
  output logic [15:0]                 dropped,
  output logic                        idle
);

  logic [GROUPS-1:0]             transfer;
  logic [GROUPS-1:0][1:0]        slot_count;
  logic [GROUPS-1:0][1:0]        slot_count_next;
  logic [GROUPS-1:0]             slot_write;
  logic [GROUPS-1:0]             slot_read;
  logic [GROUPS-1:0][PAGE_W-1:0] first_slot_head;
  logic [GROUPS-1:0][PAGE_W-1:0] first_slot_pages;
  logic [GROUPS-1:0][PAGE_W-1:0] second_slot_head;
  logic [GROUPS-1:0][PAGE_W-1:0] second_slot_pages;
  logic [GROUPS-1:0][PAGE_W-1:0] front_head;
  logic [GROUPS-1:0][PAGE_W-1:0] front_pages;
  logic [GROUPS-1:0]             slot_ready;
  logic [GROUPS-1:0]             picked;

  logic [1:0]        pointer;
  logic [GROUPS-1:0] known_now;
  logic [GROUPS-1:0] head_known;
  logic [GROUPS-1:0] rotated;
  logic [GROUPS-1:0] rotated_known;
  logic              first_valid;
  logic [1:0]        first_offset;
  logic              second_valid;
  logic [1:0]        second_offset;
  logic [1:0]        first_group;
  logic [1:0]        second_group;
  logic              take_first;
  logic              take_second;
  logic [1:0]        pop_limit;

  logic [1:0]             check_valid;
  logic [1:0][PAGE_W-1:0] check_head;
  logic [1:0][PAGE_W-1:0] check_pages;
  logic [1:0]             head_allocated;
  logic [1:0]             good;
  logic [1:0]             bad_count;

  logic [1:0]             merge_valid;
  logic [1:0][PAGE_W-1:0] merge_head;
  logic [1:0][PAGE_W-1:0] merge_pages;
  logic [1:0]             take_count;
  logic [1:0]             check_count;
  logic [1:0]             merge_count;

  logic                                 batch_closed;
  logic                                 batch_empty;
  logic                                 swap;
  logic [BATCH_SPANS-1:0]               span_valid;
  logic [BATCH_SPANS-1:0][PAGE_W-1:0]   span_head;
  logic [BATCH_SPANS-1:0][PAGE_W-1:0]   span_pages;
  logic [BATCH_SPANS-1:0][COPIES_W-1:0] span_inc;
  logic                                 walk_done;
  logic                                 walk_busy;
  logic [1:0]                           walk_allocated;
  logic [1:0][COPIES_W-1:0]             drop_count;

  logic [1:0]  bad_total;
  logic [6:0]  drop_total;
  logic [16:0] dropped_sum;

  // ---- Log input slots -----------------------------------------------
  // log_pop is a registered request. A record moves in a cycle with log_pop
  // and log_valid high, and two slots per log keep one record per cycle
  // moving without a path from log_valid back to the log.
  assign transfer = log_pop & log_valid;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      slot_ready[g]      = (slot_count[g] != 2'd0);
      slot_count_next[g] = slot_count[g] - 2'(picked[g]) + 2'(transfer[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      slot_write <= '0;
      slot_read  <= '0;
      log_pop    <= '0;
    end else begin
      slot_count <= slot_count_next;
      slot_write <= slot_write ^ transfer;
      slot_read  <= slot_read ^ picked;
      for (int g = 0; g < GROUPS; g++) begin
        log_pop[g] <= (slot_count_next[g] < 2'd2);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (transfer[g] && !slot_write[g]) begin
        first_slot_head[g]  <= log_head[g*PAGE_W +: PAGE_W];
        first_slot_pages[g] <= log_pages[g*PAGE_W +: PAGE_W];
      end
      if (transfer[g] && slot_write[g]) begin
        second_slot_head[g]  <= log_head[g*PAGE_W +: PAGE_W];
        second_slot_pages[g] <= log_pages[g*PAGE_W +: PAGE_W];
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      front_head[g]  = slot_read[g] ? second_slot_head[g] : first_slot_head[g];
      front_pages[g] = slot_read[g] ? second_slot_pages[g] : first_slot_pages[g];
    end
  end

  // ---- Logs whose head is already in the batch -----------------------
  // Such a record merges, and taking it first keeps the copies of a packet
  // in one batch when the groups drift apart. The flag is a cycle old and
  // is cleared for a log picked in that cycle.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      known_now[g] = 1'b0;
      for (int e = 0; e < BATCH_SPANS; e++) begin
        if (span_valid[e] && span_head[e] == front_head[g]) begin
          known_now[g] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || swap) begin
      head_known <= '0;
    end else begin
      head_known <= known_now & slot_ready & ~picked;
    end
  end

  // ---- Pick of up to two logs ----------------------------------------
  // Known heads come first, and each class is taken in round-robin order.
  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      rotated[i]       = slot_ready[2'(pointer + 2'(i))];
      rotated_known[i] = head_known[2'(pointer + 2'(i))];
    end

    first_valid   = 1'b0;
    first_offset  = 2'd0;
    second_valid  = 1'b0;
    second_offset = 2'd0;
    for (int i = GROUPS - 1; i >= 0; i--) begin
      if (rotated[i] && !rotated_known[i]) begin
        second_valid  = first_valid;
        second_offset = first_offset;
        first_valid   = 1'b1;
        first_offset  = 2'(i);
      end
    end
    for (int i = GROUPS - 1; i >= 0; i--) begin
      if (rotated[i] && rotated_known[i]) begin
        second_valid  = first_valid;
        second_offset = first_offset;
        first_valid   = 1'b1;
        first_offset  = 2'(i);
      end
    end
  end

  // The cycle of a swap already pops for the emptied fill table.
  assign take_first   = first_valid && (pop_limit != 2'd0 || swap);
  assign take_second  = second_valid && (pop_limit == 2'd2 || swap);
  assign first_group  = pointer + first_offset;
  assign second_group = pointer + second_offset;

  always_comb begin
    picked = '0;
    if (take_first) begin
      picked[first_group] = 1'b1;
    end
    if (take_second) begin
      picked[second_group] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (take_second) begin
      pointer <= second_group + 2'd1;
    end else if (take_first) begin
      pointer <= first_group + 2'd1;
    end
  end

  // ---- Head check ----------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= {take_second, take_first};
    end
  end

  always_ff @(posedge clk) begin
    check_head[0]  <= front_head[first_group];
    check_pages[0] <= front_pages[first_group];
    check_head[1]  <= front_head[second_group];
    check_pages[1] <= front_pages[second_group];
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      good[i] = check_valid[i] && (check_pages[i] != '0) && head_allocated[i];
    end
  end

  assign bad_count = 2'(check_valid[0] && !good[0]) + 2'(check_valid[1] && !good[1]);

  // ---- Merge stage ---------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= '0;
      bad_total   <= '0;
    end else begin
      merge_valid <= good;
      bad_total   <= bad_count;
    end
  end

  always_ff @(posedge clk) begin
    merge_head  <= check_head;
    merge_pages <= check_pages;
  end

  assign take_count  = 2'(take_first) + 2'(take_second);
  assign check_count = 2'(check_valid[0]) + 2'(check_valid[1]);
  assign merge_count = 2'(merge_valid[0]) + 2'(merge_valid[1]);

  // ---- Fill batch ----------------------------------------------------
  pbuf_reclaim_batch u_batch (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .probe_head   (check_head),
    .probe_pages  (check_pages),
    .record_valid (merge_valid),
    .record_head  (merge_head),
    .record_pages (merge_pages),
    .take_count   (take_count),
    .check_count  (check_count),
    .merge_count  (merge_count),
    .window       (batch_window),
    .pop_limit    (pop_limit),
    .closed       (batch_closed),
    .swap         (swap),
    .empty        (batch_empty),
    .span_valid   (span_valid),
    .span_head    (span_head),
    .span_pages   (span_pages),
    .span_inc     (span_inc)
  );

  assign swap = batch_closed && walk_done;

  // ---- Walked batch --------------------------------------------------
  pbuf_reclaim_walk u_walk (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (swap),
    .load_valid     (span_valid),
    .load_head      (span_head),
    .load_pages     (span_pages),
    .load_inc       (span_inc),
    .done           (walk_done),
    .rc_req         (rc_req),
    .rc_we          (rc_we),
    .rc_page        (rc_page),
    .rc_wentry      (rc_wentry),
    .rc_gnt         (rc_gnt),
    .rc_rentry      (rc_rentry),
    .page_allocated (walk_allocated),
    .push_valid     (push_valid),
    .push_page      (push_page),
    .drop_count     (drop_count),
    .busy           (walk_busy)
  );

  // ---- Allocated map -------------------------------------------------
  pbuf_reclaim_map u_map (
    .clk            (clk),
    .rst_n          (rst_n),
    .alloc_valid    (alloc_valid),
    .alloc_page     (alloc_page),
    .free_valid     (push_valid),
    .free_page      (push_page),
    .head_page      (check_head),
    .head_allocated (head_allocated),
    .walk_page      (rc_page),
    .walk_allocated (walk_allocated),
    .occupancy      (occupancy)
  );

  // ---- Dropped records -----------------------------------------------
  assign drop_total  = 7'(bad_total) + 7'(drop_count[0]) + 7'(drop_count[1]);
  assign dropped_sum = {1'b0, dropped} + 17'(drop_total);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else begin
      dropped <= dropped_sum[16] ? '1 : dropped_sum[15:0];
    end
  end

  assign idle = batch_empty && (slot_count == '0) && (check_valid == '0) && (merge_valid == '0) &&
                !walk_busy && (bad_total == 2'd0);

endmodule
