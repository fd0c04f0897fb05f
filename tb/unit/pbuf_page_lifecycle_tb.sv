// ----------------------------------------------------------------------
// pbuf_page_lifecycle_tb.sv
// Page lifecycle from ingress to free list
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module pbuf_page_lifecycle_tb;
  import pbuf_pkg::*;

  localparam int MAX_PACKETS = 65536;
  localparam int TIMEOUT     = 2000000;

  logic clk;
  logic rst_n;

  // ---- Ports ---------------------------------------------------------
  logic                    in_valid;
  logic [CELL_W-1:0]       in_data;
  logic                    in_sop;
  logic                    in_eop;
  logic [COPIES_W-1:0]     in_copies;
  logic                    in_ready;
  logic                    mbist_close;
  logic [3:0]              fl_valid;
  logic [35:0]             fl_page;
  logic [1:0]              fl_longest;
  logic                    fl_ready;
  logic [3:0]              fl_pop;
  logic                    ptw_valid;
  logic [8:0]              ptw_page;
  logic [PT_ENTRY_W-1:0]   ptw_entry;
  logic                    alloc_valid;
  logic [8:0]              alloc_page;
  logic [3:0]              bw_valid;
  logic [35:0]             bw_page;
  logic [1023:0]           bw_data;
  logic [3:0]              bw_credit;
  logic                    qm_valid;
  logic [8:0]              qm_page;
  logic [1:0]              qm_cells;
  logic                    qm_sop;
  logic                    qm_eop;
  logic [4:0]              qm_copies;
  logic [15:0]             discarded;
  logic                    writer_idle;
  logic [1:0]              rc_req;
  logic [1:0]              rc_we;
  logic [17:0]             rc_page;
  logic [2*PT_ENTRY_W-1:0] rc_wentry;
  logic [1:0]              rc_gnt;
  logic [2*PT_ENTRY_W-1:0] rc_rentry;
  logic [1:0]              push_valid;
  logic [17:0]             push_page;
  logic                    free_idle;
  logic [3:0]              span_valid;
  logic [35:0]             span_head;
  logic [35:0]             span_pages;
  logic [3:0]              span_ready;
  logic [3:0]              log_valid;
  logic [35:0]             log_head;
  logic [35:0]             log_pages;
  logic [3:0]              log_pop;
  logic [3:0]              log_empty;
  logic [9:0]              occupancy;
  logic [15:0]             dropped;
  logic                    reclaim_idle;
  logic [7:0]              batch_window;
  logic [1:0]              table_fail;
  logic                    free_fail;
  logic [3:0]              log_fail;

  // ---- Units ---------------------------------------------------------
  pbuf_writer u_writer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_sop      (in_sop),
    .in_eop      (in_eop),
    .in_copies   (in_copies),
    .in_ready    (in_ready),
    .mbist_close (mbist_close),
    .fl_valid    (fl_valid),
    .fl_page     (fl_page),
    .fl_longest  (fl_longest),
    .fl_ready    (fl_ready),
    .fl_pop      (fl_pop),
    .ptw_valid   (ptw_valid),
    .ptw_page    (ptw_page),
    .ptw_entry   (ptw_entry),
    .alloc_valid (alloc_valid),
    .alloc_page  (alloc_page),
    .bw_valid    (bw_valid),
    .bw_page     (bw_page),
    .bw_data     (bw_data),
    .bw_credit   (bw_credit),
    .qm_valid    (qm_valid),
    .qm_page     (qm_page),
    .qm_cells    (qm_cells),
    .qm_sop      (qm_sop),
    .qm_eop      (qm_eop),
    .qm_copies   (qm_copies),
    .discarded   (discarded),
    .idle        (writer_idle)
  );

  pbuf_free_list u_free_list (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .fl_valid    (fl_valid),
    .fl_page     (fl_page),
    .fl_longest  (fl_longest),
    .fl_ready    (fl_ready),
    .fl_pop      (fl_pop),
    .push_valid  (push_valid),
    .push_page   (push_page),
    .idle        (free_idle),
    .bist_sel    (1'b0),
    .bist_we     (1'b0),
    .bist_re     (1'b0),
    .bist_addr   (7'd0),
    .bist_data   (1'b0),
    .bist_cmp    (1'b0),
    .bist_expect (1'b0),
    .bist_clear  (1'b1),
    .bist_fail   (free_fail)
  );

  pbuf_page_table u_page_table (
    .clk         (clk),
    .ptw_valid   (ptw_valid),
    .ptw_page    (ptw_page),
    .ptw_entry   (ptw_entry),
    .rc_req      (rc_req),
    .rc_we       (rc_we),
    .rc_page     (rc_page),
    .rc_wentry   (rc_wentry),
    .rc_gnt      (rc_gnt),
    .rc_rentry   (rc_rentry),
    .bist_sel    (1'b0),
    .bist_we     (1'b0),
    .bist_re     (1'b0),
    .bist_addr   (8'd0),
    .bist_data   (1'b0),
    .bist_cmp    (1'b0),
    .bist_expect (1'b0),
    .bist_clear  (1'b1),
    .bist_fail   (table_fail)
  );

  for (genvar g = 0; g < 4; g++) begin : g_log
    pbuf_span_log u_log (
      .clk         (clk),
      .rst_n       (rst_n),
      .span_valid  (span_valid[g]),
      .span_head   (span_head[9*g +: 9]),
      .span_pages  (span_pages[9*g +: 9]),
      .span_ready  (span_ready[g]),
      .mbist_close (mbist_close),
      .log_valid   (log_valid[g]),
      .log_head    (log_head[9*g +: 9]),
      .log_pages   (log_pages[9*g +: 9]),
      .log_pop     (log_pop[g]),
      .empty       (log_empty[g]),
      .bist_sel    (1'b0),
      .bist_we     (1'b0),
      .bist_re     (1'b0),
      .bist_addr   (5'd0),
      .bist_data   (1'b0),
      .bist_cmp    (1'b0),
      .bist_expect (1'b0),
      .bist_clear  (1'b1),
      .bist_fail   (log_fail[g])
    );
  end

  pbuf_reclaim u_reclaim (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .log_valid    (log_valid),
    .log_head     (log_head),
    .log_pages    (log_pages),
    .log_pop      (log_pop),
    .rc_req       (rc_req),
    .rc_we        (rc_we),
    .rc_page      (rc_page),
    .rc_wentry    (rc_wentry),
    .rc_gnt       (rc_gnt),
    .rc_rentry    (rc_rentry),
    .push_valid   (push_valid),
    .push_page    (push_page),
    .alloc_valid  (alloc_valid),
    .alloc_page   (alloc_page),
    .batch_window (batch_window),
    .occupancy    (occupancy),
    .dropped      (dropped),
    .idle         (reclaim_idle)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // ---- Packet model --------------------------------------------------
  int  packet_cells   [MAX_PACKETS];
  int  packet_copies  [MAX_PACKETS];
  int  packet_head    [MAX_PACKETS];
  int  packet_pages   [MAX_PACKETS];
  int  packet_seen    [MAX_PACKETS];
  int  packet_count;
  int  sent_packets;
  int  zero_packets;
  int  errors;
  int  cycle;
  int  cells_in;
  int  records;
  int  gap_percent;
  int  size_low;
  int  size_high;
  int  copies_low;
  int  copies_high;
  int  span_delay;
  bit  ingress_on;
  int  bank_cell0    [4];
  int  write_count;

  function automatic logic [CELL_W-1:0] cell_value(int packet, int index);
    return {64'(packet), 64'(index), 64'(packet * 7919 + index), 64'hC0DE_0000_0000_0000 + 64'(index)};
  endfunction

  // ---- Ingress driver ------------------------------------------------
  int drive_packet;
  int drive_cell;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        cells_in++;
        drive_cell++;
        if (drive_cell == packet_cells[drive_packet]) begin
          drive_cell = 0;
          drive_packet++;
          sent_packets++;
        end
      end
      if (drive_packet < packet_count && ingress_on && $urandom_range(0, 99) >= gap_percent) begin
        in_valid  <= 1'b1;
        in_data   <= cell_value(drive_packet, drive_cell);
        in_sop    <= (drive_cell == 0);
        in_eop    <= (drive_cell + 1 == packet_cells[drive_packet]);
        in_copies <= (drive_cell == 0) ? 5'(packet_copies[drive_packet]) : 5'($urandom_range(0, 31));
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // ---- Bank model ----------------------------------------------------
  logic [CELL_W-1:0] bank_mem     [4][PAGES];
  int                credit_due   [4][$];
  int                outstanding  [4];

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bw_credit[b] <= 1'b0;
      if (credit_due[b].size() != 0 && credit_due[b][0] <= cycle) begin
        void'(credit_due[b].pop_front());
        bw_credit[b] <= 1'b1;
        outstanding[b]--;
      end
      if (bw_valid[b]) begin
        bank_mem[b][bw_page[9*b +: 9]] = bw_data[256*b +: 256];
        outstanding[b]++;
        write_count++;
        if (outstanding[b] > HOLD_ENTRIES) begin
          $display("ERROR: bank %0d has %0d writes outstanding", b, outstanding[b]);
          errors++;
        end
        credit_due[b].push_back(cycle + 3 + $urandom_range(0, 3));
      end
    end
  end

  // ---- Queue-manager records -----------------------------------------
  typedef struct {
    int group;
    int head;
    int pages;
    int due;
  } span_t;

  span_t span_queue [4][$];
  int    page_owner [PAGES];
  int    page_index [PAGES];
  int    check_packet;
  int    check_page;

  always @(posedge clk) begin
    if (rst_n && qm_valid && !mbist_close) begin
      int packet;
      int p;
      records++;
      p = int'(qm_page);
      while (packet_copies[check_packet] == 0 || packet_cells[check_packet] == 0) begin
        check_packet++;
      end
      packet = check_packet;
      if (qm_sop != (check_page == 0)) begin
        $display("ERROR: packet %0d page %0d sop %b", packet, check_page, qm_sop);
        errors++;
      end
      if (int'(qm_copies) != packet_copies[packet]) begin
        $display("ERROR: packet %0d copies %0d, record %0d", packet, packet_copies[packet], qm_copies);
        errors++;
      end
      for (int k = 0; k <= int'(qm_cells); k++) begin
        int b;
        b = (k + p) % 4;
        if (bank_mem[b][p] !== cell_value(packet, 4 * check_page + k)) begin
          $display("ERROR: packet %0d cell %0d not in bank %0d page %0d", packet, 4 * check_page + k, b, p);
          errors++;
        end
      end
      if (check_page == 0) begin
        packet_head[packet] = p;
        bank_cell0[p % 4]++;
      end
      page_owner[p] = packet;
      page_index[p] = check_page;
      check_page++;
      if (qm_eop != (4 * check_page >= packet_cells[packet])) begin
        $display("ERROR: packet %0d page %0d eop %b", packet, check_page - 1, qm_eop);
        errors++;
      end
      if (qm_eop) begin
        int skip;
        int chain;
        packet_pages[packet] = check_page;

        // Every entry of the packet is in place before its last record.
        chain = packet_head[packet];
        for (int i = 0; i < check_page; i++) begin
          pt_entry_t entry;
          if (chain[2]) begin
            entry = pt_entry_t'(u_page_table.g_macro[1].u_mem.u_macro.mem[word_of(9'(chain))][PT_ENTRY_W-1:0]);
          end else begin
            entry = pt_entry_t'(u_page_table.g_macro[0].u_mem.u_macro.mem[word_of(9'(chain))][PT_ENTRY_W-1:0]);
          end
          if (entry.last != (i + 1 == check_page) || int'(entry.count) != packet_copies[packet] ||
              entry.sum != '0) begin
            $display("ERROR: packet %0d page %0d entry last %b count %0d sum %0d", packet, i,
                     entry.last, entry.count, entry.sum);
            errors++;
          end
          chain = int'(entry.link);
        end

        skip = $urandom_range(0, 3);
        for (int c = 0; c < packet_copies[packet]; c++) begin
          span_t record;
          record.group = (packet_copies[packet] <= 3) ? (skip + 1 + c) % 4 : $urandom_range(0, 3);
          record.head  = packet_head[packet];
          record.pages = check_page;
          record.due   = cycle + $urandom_range(span_delay / 2, span_delay);
          span_queue[record.group].push_back(record);
        end
        check_packet++;
        check_page = 0;
      end
    end
  end

  // ---- Egress span records -------------------------------------------
  always @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (span_valid[g] && span_ready[g]) begin
        void'(span_queue[g].pop_front());
      end
    end
    for (int g = 0; g < 4; g++) begin
      if (rst_n && span_queue[g].size() != 0 && span_queue[g][0].due <= cycle + 1) begin
        span_valid[g]        <= 1'b1;
        span_head[9*g +: 9]  <= 9'(span_queue[g][0].head);
        span_pages[9*g +: 9] <= 9'(span_queue[g][0].pages);
      end else begin
        span_valid[g] <= 1'b0;
      end
    end
  end

  // A popped record leaves the queue at the edge, so the next one can only
  // be offered from the following cycle.
  always @(negedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (span_valid[g] && span_queue[g].size() == 0) begin
        $display("ERROR: span record without a queue entry");
        errors++;
      end
    end
  end

  // ---- Helpers -------------------------------------------------------
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic add_packets(input int count);
    for (int n = 0; n < count; n++) begin
      packet_cells[packet_count]  = $urandom_range(size_low, size_high);
      packet_copies[packet_count] = $urandom_range(copies_low, copies_high);
      if (packet_copies[packet_count] == 0) begin
        zero_packets++;
      end
      packet_count++;
    end
  endtask

  task automatic drain(input string phase);
    int start;
    start = cycle;
    while (!(drive_packet == packet_count && writer_idle_open() && reclaim_idle && log_empty == '1 &&
             span_queue[0].size() == 0 && span_queue[1].size() == 0 &&
             span_queue[2].size() == 0 && span_queue[3].size() == 0)) begin
      @(posedge clk);
      if (cycle - start > 200000) begin
        $fatal(1, "%s: drain timed out (sent %0d of %0d packets, occupancy %0d)", phase,
               drive_packet, packet_count, occupancy);
      end
    end
    wait_cycles(20);
  endtask

  function automatic bit writer_idle_open();
    return (u_writer.skid_count == 0) && (bw_valid == '0) && !qm_valid && !ptw_valid;
  endfunction

  task automatic check_empty(input string phase);
    int listed;
    listed = 0;
    for (int q = 0; q < 4; q++) begin
      listed += int'(u_free_list.length[q]);
    end
    if (occupancy != 0 || listed != PAGES) begin
      $display("ERROR: %s: occupancy %0d, %0d pages listed", phase, occupancy, listed);
      errors++;
    end
    if (dropped != 0) begin
      $display("ERROR: %s: %0d records dropped", phase, dropped);
      errors++;
    end
    if (int'(discarded) != zero_packets) begin
      $display("ERROR: %s: discarded %0d, expected %0d", phase, discarded, zero_packets);
      errors++;
    end
  endtask

  task automatic measure(input string phase, input int length, output int rate);
    int start_cells;
    int start_cycle;
    start_cells = cells_in;
    start_cycle = cycle;
    wait_cycles(length);
    rate = (cells_in - start_cells) * 1000 / (cycle - start_cycle);
    $display("%s: %0d cells per 1000 cycles", phase, rate);
  endtask

  // ---- Test sequence -------------------------------------------------
  initial begin
    int rate;
    rst_n        = 1'b0;
    mbist_close  = 1'b0;
    batch_window = 8'd64;
    errors       = 0;
    cycle        = 0;
    cells_in     = 0;
    records      = 0;
    packet_count = 0;
    sent_packets = 0;
    zero_packets = 0;
    drive_packet = 0;
    drive_cell   = 0;
    check_packet = 0;
    check_page   = 0;
    write_count  = 0;
    gap_percent  = 0;
    ingress_on   = 1'b0;
    span_valid   = '0;
    for (int b = 0; b < 4; b++) begin
      outstanding[b] = 0;
      bank_cell0[b]  = 0;
    end
    wait_cycles(5);
    rst_n = 1'b1;
    while (!in_ready) begin
      @(posedge clk);
    end
    $display("in_ready rose %0d cycles after reset", cycle - 5);

    // ---- Workload: 4 to 16 cells, three copies -----------------------
    size_low    = 4;
    size_high   = 16;
    copies_low  = 3;
    copies_high = 3;
    span_delay  = 40;
    add_packets(3000);
    ingress_on = 1'b1;
    wait_cycles(2000);
    measure("workload", 10000, rate);
    if (rate < 990) begin
      $display("ERROR: workload wrote %0d cells per 1000 cycles", rate);
      errors++;
    end
    drain("workload");
    check_empty("workload");

    // ---- Five-cell packets, copies up to a window apart --------------
    size_low    = 5;
    size_high   = 5;
    span_delay  = 128;
    add_packets(3000);
    wait_cycles(3000);
    measure("five cells", 8000, rate);
    if (rate < 990) begin
      $display("ERROR: five-cell packets wrote %0d cells per 1000 cycles", rate);
      errors++;
    end
    drain("five");
    check_empty("five");

    // ---- Mixed sizes, counts 0 to 5, ingress gaps --------------------
    size_low    = 1;
    size_high   = 40;
    copies_low  = 0;
    copies_high = 5;
    gap_percent = 20;
    span_delay  = 300;
    add_packets(1500);
    drain("mixed");
    check_empty("mixed");

    // ---- Single-cell packets, bank rotation --------------------------
    for (int b = 0; b < 4; b++) begin
      bank_cell0[b] = 0;
    end
    size_low    = 1;
    size_high   = 1;
    copies_low  = 3;
    copies_high = 3;
    gap_percent = 0;
    span_delay  = 20;
    add_packets(3000);
    wait_cycles(1000);
    measure("single cells", 2000, rate);
    drain("single");
    check_empty("single");
    $display("single cells: cell 0 per bank %0d %0d %0d %0d",
             bank_cell0[0], bank_cell0[1], bank_cell0[2], bank_cell0[3]);
    for (int b = 0; b < 4; b++) begin
      if (bank_cell0[b] < 3000 / 4 - 50) begin
        $display("ERROR: bank %0d holds too few first cells", b);
        errors++;
      end
    end

    // ---- Close ingress in mid-traffic --------------------------------
    size_low    = 4;
    size_high   = 16;
    copies_low  = 1;
    copies_high = 3;
    span_delay  = 40;
    add_packets(200);
    wait_cycles(300);
    mbist_close = 1'b1;
    wait_cycles(2);
    if (in_ready) begin
      $display("ERROR: in_ready high two cycles after close");
      errors++;
    end
    begin
      int start;
      start = cycle;
      while (!(writer_idle && reclaim_idle && free_idle && log_empty == '1 && span_ready == '0)) begin
        @(posedge clk);
        if (cycle - start > 5000) begin
          $fatal(1, "close: units never went idle");
        end
      end
      $display("close: units idle %0d cycles after close", cycle - start);
    end

    if (errors != 0) begin
      $fatal(1, "lifecycle test: %0d errors", errors);
    end
    $display("lifecycle test: PASS (%0d packets, %0d records, %0d cell writes)", sent_packets, records, write_count);
    $finish;
  end

  initial begin
    #(TIMEOUT);
    $fatal(1, "lifecycle test: time-out");
  end

endmodule
