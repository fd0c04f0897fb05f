// ----------------------------------------------------------------------
// pbuf_page_reclaim_tb.sv
// Unit testbench of reclaim engine and page table
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module pbuf_page_reclaim_tb;
  import pbuf_pkg::*;

  // ---- Limits --------------------------------------------------------
  localparam int LOG_SLOTS     = 4096;
  localparam int MAX_PACKETS   = 4096;
  localparam int TIMEOUT       = 400000;
  localparam int RATE_LIMIT    = 1000;

  logic clk;
  logic rst_n;

  // ---- DUT ports -----------------------------------------------------
  logic [3:0]              log_valid;
  logic [35:0]             log_head;
  logic [35:0]             log_pages;
  logic [3:0]              log_pop;
  logic [1:0]              rc_req;
  logic [1:0]              rc_we;
  logic [17:0]             rc_page;
  logic [2*PT_ENTRY_W-1:0] rc_wentry;
  logic [1:0]              rc_gnt;
  logic [2*PT_ENTRY_W-1:0] rc_rentry;
  logic [1:0]              push_valid;
  logic [17:0]             push_page;
  logic                    alloc_valid;
  logic [8:0]              alloc_page;
  logic [7:0]              batch_window;
  logic [9:0]              occupancy;
  logic [15:0]             dropped;
  logic                    idle;
  logic                    ptw_valid;
  logic [8:0]              ptw_page;
  logic [PT_ENTRY_W-1:0]   ptw_entry;
  logic [1:0]              bist_fail;

  pbuf_reclaim dut (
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
    .idle         (idle)
  );

  pbuf_page_table table_dut (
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
    .bist_fail   (bist_fail)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // ---- Model state ---------------------------------------------------
  bit           page_allocated [PAGES];
  int           page_packet    [PAGES];
  int           packet_copies  [MAX_PACKETS];
  int           packet_sent    [MAX_PACKETS];
  int           packet_pages   [MAX_PACKETS];
  int           packet_left    [MAX_PACKETS];
  int           packet_count;
  int           free_pool      [$];
  int           errors;
  int           cycle;
  int           pushes;
  int           expected_dropped;
  int           first_push;
  int           last_push;
  bit           conflicts_on;
  int           hold_until;
  int           merged_batches;

  // Writer stand-in: page-table writes and allocations, one each per cycle
  typedef struct packed {
    logic [8:0]            page;
    logic [PT_ENTRY_W-1:0] entry;
    logic [15:0]           packet;
  } table_write_t;

  table_write_t table_writes [$];
  int           alloc_list   [$];

  // Span records per group, released at a cycle
  // A record is released its delay after the last entry of its packet has
  // been written, as egress would see it.
  typedef struct {
    int packet;
    int delay;
    int group;
    int head;
    int pages;
  } record_t;

  int           packet_written [MAX_PACKETS];

  record_t      waiting     [$];
  int           log_head_q  [4][LOG_SLOTS];
  int           log_pages_q [4][LOG_SLOTS];
  int           log_read    [4];
  int           log_write   [4];

  // ---- Log outputs ---------------------------------------------------
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      log_valid[g]          = (log_read[g] != log_write[g]);
      log_head[9*g +: 9]    = 9'(log_head_q[g][log_read[g] % LOG_SLOTS]);
      log_pages[9*g +: 9]   = 9'(log_pages_q[g][log_read[g] % LOG_SLOTS]);
    end
  end

  // ---- Stimulus drivers ----------------------------------------------
  always @(posedge clk) begin
    cycle <= cycle + 1;

    for (int g = 0; g < 4; g++) begin
      if (log_pop[g] && log_valid[g]) begin
        log_read[g] <= log_read[g] + 1;
      end
    end

    for (int i = waiting.size() - 1; i >= 0; i--) begin
      if (packet_written[waiting[i].packet] >= 0 && cycle >= hold_until &&
          packet_written[waiting[i].packet] + waiting[i].delay <= cycle) begin
        int g;
        g = waiting[i].group;
        log_head_q[g][log_write[g] % LOG_SLOTS]  = waiting[i].head;
        log_pages_q[g][log_write[g] % LOG_SLOTS] = waiting[i].pages;
        log_write[g] = log_write[g] + 1;
        packet_sent[page_packet[waiting[i].head]]++;
        waiting.delete(i);
      end
    end

    if (table_writes.size() != 0 && (!conflicts_on || $urandom_range(0, 3) != 0)) begin
      ptw_valid <= 1'b1;
      ptw_page  <= table_writes[0].page;
      ptw_entry <= table_writes[0].entry;
      if (table_writes[0].entry[PT_ENTRY_W-1]) begin
        packet_written[table_writes[0].packet] = cycle + 1;
      end
      void'(table_writes.pop_front());
    end else if (conflicts_on && $urandom_range(0, 1) == 0) begin
      // Rewrite of a page that reclaim never visits, to take macro cycles.
      ptw_valid <= 1'b1;
      ptw_page  <= 9'($urandom_range(0, 1) ? 9'd511 : 9'd507);
      ptw_entry <= '0;
    end else begin
      ptw_valid <= 1'b0;
    end

    if (alloc_list.size() != 0) begin
      alloc_valid <= 1'b1;
      alloc_page  <= 9'(alloc_list.pop_front());
    end else begin
      alloc_valid <= 1'b0;
    end
  end

  // ---- Checks on reclaim results -------------------------------------
  // Equal records must share one span of a batch
  always @(posedge clk) begin
    if (dut.swap) begin
      for (int a = 0; a < BATCH_SPANS; a++) begin
        for (int b = a + 1; b < BATCH_SPANS; b++) begin
          if (dut.span_valid[a] && dut.span_valid[b] && dut.span_head[a] == dut.span_head[b] &&
              dut.span_pages[a] == dut.span_pages[b]) begin
            $display("ERROR: spans %0d and %0d of one batch hold the same record", a, b);
            errors++;
          end
        end
      end
      merged_batches++;
    end
  end

  always @(posedge clk) begin
    if (dut.u_walk.g_lane[0].u_lane.held_count > 2 || dut.u_walk.g_lane[1].u_lane.held_count > 2) begin
      $display("ERROR: write queue of a lane overflowed");
      errors++;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int m = 0; m < 2; m++) begin
        if (rc_req[m] && rc_gnt[m]) begin
          int p;
          p = int'(rc_page[9*m +: 9]);
          if (p[2] != m[0]) begin
            $display("ERROR: lane %0d accessed page %0d of the other macro", m, p);
            errors++;
          end
          if (rc_we[m] && !page_allocated[p]) begin
            $display("ERROR: reclaim wrote free page %0d", p);
            errors++;
          end
        end
        if (push_valid[m]) begin
          int p;
          int k;
          p = int'(push_page[9*m +: 9]);
          k = page_packet[p];
          if (!page_allocated[p]) begin
            $display("ERROR: page %0d pushed while free", p);
            errors++;
          end else if (packet_sent[k] != packet_copies[k]) begin
            $display("ERROR: page %0d pushed after %0d of %0d records", p, packet_sent[k], packet_copies[k]);
            errors++;
          end
          page_allocated[p] = 1'b0;
          packet_left[k]    = packet_left[k] - 1;
          free_pool.push_back(p);
          pushes = pushes + 1;
          if (first_push < 0) begin
            first_push = cycle;
          end
          last_push = cycle;
        end
      end
    end
  end

  // ---- Packet building -----------------------------------------------
  // Pages 507 and 511 stay out of the pool, so that the conflict writes
  // land on entries no walk reads.
  task automatic make_packet(input int pages, input int copies, input int skew, input int delay,
                             output int packet);
    int list [$];
    int skip;
    for (int i = 0; i < pages; i++) begin
      int pick;
      pick = $urandom_range(0, free_pool.size() - 1);
      list.push_back(free_pool[pick]);
      free_pool.delete(pick);
    end
    packet = packet_count;
    packet_count++;
    packet_copies[packet] = copies;
    packet_sent[packet]   = 0;
    packet_pages[packet]  = pages;
    packet_left[packet]   = pages;
    packet_written[packet] = -1;
    for (int i = 0; i < pages; i++) begin
      pt_entry_t entry;
      entry.link  = (i + 1 < pages) ? 9'(list[i+1]) : 9'($urandom_range(0, 511));
      entry.count = 5'(copies);
      entry.sum   = '0;
      entry.last  = (i + 1 == pages);
      page_allocated[list[i]] = 1'b1;
      page_packet[list[i]]    = packet;
      alloc_list.push_back(list[i]);
      table_writes.push_back('{page: 9'(list[i]), entry: entry, packet: 16'(packet)});
    end
    skip = $urandom_range(0, 3);
    for (int c = 0; c < copies; c++) begin
      record_t record;
      record.packet        = packet;
      record.delay         = delay + $urandom_range(0, skew);
      record.group         = (copies <= 3) ? (skip + 1 + c) % 4 : $urandom_range(0, 3);
      record.head          = list[0];
      record.pages         = pages;
      waiting.push_back(record);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input string phase);
    int start;
    start = cycle;
    while (!(waiting.size() == 0 && table_writes.size() == 0 && alloc_list.size() == 0 &&
             idle && log_valid == '0)) begin
      @(posedge clk);
      if (cycle - start > TIMEOUT) begin
        $fatal(1, "%s: drain timed out", phase);
      end
    end
    wait_cycles(4);
  endtask

  task automatic check_empty(input string phase);
    if (occupancy != 10'd0) begin
      $display("ERROR: %s: occupancy %0d after drain", phase, occupancy);
      errors++;
    end
    for (int p = 0; p < PAGES; p++) begin
      if (page_allocated[p]) begin
        $display("ERROR: %s: page %0d never freed", phase, p);
        errors++;
      end
    end
  endtask

  task automatic burst(input string phase, input int low, input int high, input int limit);
    int packet;
    int rate;
    batch_window = 8'd64;
    first_push   = -1;
    pushes       = 0;
    hold_until   = cycle + 1000;
    while (free_pool.size() >= high) begin
      make_packet($urandom_range(low, high), 3, 0, 0, packet);
    end
    drain(phase);
    check_empty(phase);
    rate = (pushes * 1000) / (last_push - first_push + 1);
    $display("%s: %0d pages freed in %0d cycles, %0d pages per 1000 cycles",
             phase, pushes, last_push - first_push + 1, rate);
    if (rate < limit) begin
      $display("ERROR: %s rate %0d below %0d", phase, rate, limit);
      errors++;
    end
  endtask

  // ---- Test sequence -------------------------------------------------
  initial begin
    int packet;
    rst_n            = 1'b0;
    cycle            = 0;
    errors           = 0;
    pushes           = 0;
    packet_count     = 0;
    expected_dropped = 0;
    first_push       = -1;
    last_push        = -1;
    conflicts_on     = 1'b0;
    hold_until       = 0;
    merged_batches   = 0;
    batch_window     = 8'd64;
    ptw_valid        = 1'b0;
    alloc_valid      = 1'b0;
    for (int g = 0; g < 4; g++) begin
      log_read[g]  = 0;
      log_write[g] = 0;
    end
    for (int p = 0; p < PAGES; p++) begin
      page_allocated[p] = 1'b0;
      if (p != 507 && p != 511) begin
        free_pool.push_back(p);
      end
    end
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(2);

    // ---- Steady traffic with writer conflicts ------------------------
    conflicts_on = 1'b1;
    for (int n = 0; n < 1500; n++) begin
      while (free_pool.size() < 16) begin
        @(posedge clk);
      end
      make_packet($urandom_range(1, 4), $urandom_range(1, 5), 40, 8, packet);
      wait_cycles($urandom_range(1, 3));
    end
    drain("steady");
    check_empty("steady");
    $display("steady: %0d packets, %0d pages freed, dropped %0d", packet_count, pushes, dropped);

    // ---- Short window and heavy skew ---------------------------------
    batch_window = 8'd1;
    for (int n = 0; n < 600; n++) begin
      while (free_pool.size() < 16) begin
        @(posedge clk);
      end
      make_packet($urandom_range(1, 8), $urandom_range(1, 31), 200, 8, packet);
      wait_cycles($urandom_range(0, 2));
    end
    drain("window 1");
    check_empty("window 1");
    batch_window = 8'd0;
    for (int n = 0; n < 200; n++) begin
      while (free_pool.size() < 16) begin
        @(posedge clk);
      end
      make_packet(1, 3, 4, 8, packet);
    end
    drain("window 0");
    check_empty("window 0");
    conflicts_on = 1'b0;

    // ---- Error records -----------------------------------------------
    batch_window = 8'd16;
    begin
      record_t record;
      int      base;
      base = dropped;
      // Record for a free page, and one with a page count of zero
      make_packet(2, 1, 0, 4, packet);
      record.packet        = packet;
      record.delay         = 2;
      record.group         = 1;
      record.head          = free_pool[0];
      record.pages         = 1;
      waiting.push_back(record);
      record.group         = 2;
      record.head          = 507;
      record.pages         = 0;
      waiting.push_back(record);
      drain("free head");
      if (int'(dropped) - base != 2) begin
        $display("ERROR: free head: dropped rose by %0d, expected 2", int'(dropped) - base);
        errors++;
      end

      // Walk past the last page: three copies, one of them claims 5 pages
      base = dropped;
      make_packet(3, 3, 0, 100, packet);
      waiting[waiting.size()-1].pages = 5;
      drain("past last");
      if (int'(dropped) - base != 1) begin
        $display("ERROR: past last: dropped rose by %0d, expected 1", int'(dropped) - base);
        errors++;
      end
      check_empty("errors");
    end

    // ---- Reclaim bursts with ingress idle ----------------------------
    // Every record is held back until the page table is written, then all
    // four groups offer one record per cycle in packet order. Whole-page
    // packets of four pages set the figure, mixed sizes are shown only.
    burst("burst 4-page", 4, 4, RATE_LIMIT);
    burst("burst 1-4 pages", 1, 4, 0);
    burst("burst 1-page", 1, 1, 0);

    if (errors != 0) begin
      $fatal(1, "reclaim unit test: %0d errors", errors);
    end
    $display("reclaim unit test: PASS (%0d batches)", merged_batches);
    $finish;
  end

  initial begin
    #(TIMEOUT * 8);
    $fatal(1, "reclaim unit test: global time-out");
  end

endmodule
