// ----------------------------------------------------------------------
// pbuf_bank_tb.sv
// Self-checking testbench of the pbuf_bank partition
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module pbuf_bank_tb;

  import pbuf_tb_pkg::*;

  // ==== Constants =====================================================

  localparam int PAGES       = 512;
  localparam int GROUPS      = 4;
  localparam int TAGS        = 64;
  localparam int CREDITS     = 4;
  localparam int QUEUE_DEPTH = pbuf_pkg::REQ_QUEUE_DEPTH;
  localparam int FIFO_SLOTS  = 64;
  localparam int SLOTS       = 8;

  // ---- Timing rules --------------------------------------------------
  // A grant sampled at edge E reaches the read data register at E + 2, so
  // rd_valid is seen three cycles after the cycle that drives the grant.
  // mbist_done follows the input register, the 2,564-cycle engine and the
  // output register. Outputs already registered may still show for two
  // cycles after rst_n falls. With no read, one held write drains a cycle.
  localparam int READ_LATENCY  = 3;
  localparam int MBIST_LATENCY = 1 + 2564 + 1;
  localparam int RESET_HOLD    = 10;
  localparam int RESET_IGNORE  = 2;
  localparam int DRAIN_LIMIT   = 12;

  // ---- Page choices --------------------------------------------------
  localparam int PICK_ANY     = 0;
  localparam int PICK_ROW     = 1;
  localparam int PICK_HOT     = 2;
  localparam int PICK_HOT_ROW = 3;

  localparam string RUN_NAMES [4] = '{"traffic", "hold", "mbist", "reset"};

  // ==== Clock, reset and ports ========================================

  logic clk   = 0;
  logic rst_n = 0;
  real  clk_period_ns = 1.0;
  event control_tick;

  logic                 wr_valid;
  logic [8:0]           wr_page;
  logic [255:0]         wr_data;
  logic                 wr_credit;
  logic [3:0]           rq_valid;
  logic [35:0]          rq_page;
  logic [23:0]          rq_tag;
  logic                 gnt_valid;
  logic [1:0]           gnt_group;
  logic                 rd_valid;
  logic [1:0]           rd_group;
  logic [5:0]           rd_tag;
  logic [255:0]         rd_data;
  logic                 mbist_run = 0;
  logic                 mbist_done;
  logic [7:0]           mbist_fail;
  logic [7:0]           scan_in   = '0;
  logic [7:0]           scan_out;
  logic                 scan_en   = 0;
  logic                 test_mode = 0;

  pbuf_bank dut (
    .wr_valid   (wr_valid),
    .wr_page    (wr_page),
    .wr_data    (wr_data),
    .wr_credit  (wr_credit),
    .rq_valid   (rq_valid),
    .rq_page    (rq_page),
    .rq_tag     (rq_tag),
    .gnt_valid  (gnt_valid),
    .gnt_group  (gnt_group),
    .rd_valid   (rd_valid),
    .rd_group   (rd_group),
    .rd_tag     (rd_tag),
    .rd_data    (rd_data),
    .mbist_run  (mbist_run),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .clk        (clk),
    .rst_n      (rst_n)
  );

  // ==== Bench state ===================================================

  // ---- Cell model ----------------------------------------------------
  logic [255:0] stored [PAGES];
  bit           known [PAGES];

  // ---- Writer --------------------------------------------------------
  int credits;
  int credit_back;
  int held_writes;
  int last_write;
  int writes_sent;
  int credits_seen;

  // ---- Request queues, as the top counts them ------------------------
  int fifo_page [GROUPS][FIFO_SLOTS];
  int fifo_tag  [GROUPS][FIFO_SLOTS];
  int fifo_head [GROUPS];
  int fifo_tail [GROUPS];
  int next_tag  [GROUPS];
  int grant_turn;
  int last_grant;
  int reads_granted;
  int reads_checked;

  // ---- Expected returns, by the cycle that sees them -----------------
  bit           expect_valid [SLOTS];
  int           expect_group [SLOTS];
  int           expect_tag   [SLOTS];
  int           expect_page  [SLOTS];
  bit           expect_known [SLOTS];
  logic [255:0] expect_data  [SLOTS];

  // ---- Reset and MBIST -----------------------------------------------
  bit in_reset     = 1;
  int reset_edge   = 0;
  bit run_sent     = 0;
  int run_edge     = 0;
  int done_edge    = -1;
  int watchdog     = 20000;
  bit reported [8];

  // ---- Traffic profile -----------------------------------------------
  int       write_percent   = 0;
  int       write_pick      = PICK_ANY;
  int       request_percent = 0;
  int       read_pick       = PICK_ANY;
  int       grant_percent   = 100;
  bit [3:0] starve          = '0;
  int       busy_row        = 0;
  int       hot_pages [4];
  int       hot_count       = 1;
  int       fill_next       = -1;
  int       scan_next       = -1;

  function automatic void fail_once(int check, string what);
    if (!reported[check]) begin
      reported[check] = 1;
      fail(what);
    end
  endfunction

  // ==== Clock =========================================================
  // Inputs change and outputs are checked on the falling edge, and the
  // test sequence moves a quarter period after each rising edge.
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0;
    random_seed(seed);
    forever begin
      #(clk_period_ns / 2.0);
      clk = 1;
      clk_edges++;
      if (clk_edges > watchdog) begin
        $display("BENCH FAIL %s: watchdog after %0d clk cycles", test_name, watchdog);
        $finish;
      end
      #(clk_period_ns / 4.0);
      -> control_tick;
      #(clk_period_ns / 4.0);
      clk = 0;
    end
  end

  // ==== Page choice ===================================================

  function automatic int pick_page(int how);
    int page;
    case (how)
      PICK_ROW:     page = (random_range(0, 63) << 3) | (busy_row << 2) | random_range(0, 3);
      PICK_HOT:     page = hot_pages[random_range(0, hot_count - 1)];
      PICK_HOT_ROW: page = random_range(0, 1) == 0 ? hot_pages[random_range(0, hot_count - 1)]
                                                   : (random_range(0, 63) << 3) | (busy_row << 2) | random_range(0, 3);
      default:      page = random_range(0, PAGES - 1);
    endcase
    return page;
  endfunction

  function automatic int queued(int group);
    return fifo_tail[group] - fifo_head[group];
  endfunction

  // ==== Per-cycle engine ==============================================

  always @(negedge clk) begin
    int cycle;
    int slot;

    cycle = clk_edges;
    slot  = cycle % SLOTS;

    // Read returns
    if (!in_reset || cycle > reset_edge + RESET_IGNORE) begin
      if (rd_valid !== expect_valid[slot]) begin
        fail($sformatf("rd_valid %b, expected %b (group %0d tag %0d page %0d)", rd_valid, expect_valid[slot],
                       expect_group[slot], expect_tag[slot], expect_page[slot]));
      end else if (expect_valid[slot]) begin
        reads_checked++;
        if (rd_group !== 2'(expect_group[slot]) || rd_tag !== 6'(expect_tag[slot]))
          fail($sformatf("return of group %0d tag %0d, expected group %0d tag %0d (page %0d)", rd_group, rd_tag,
                         expect_group[slot], expect_tag[slot], expect_page[slot]));
        if (expect_known[slot] && rd_data !== expect_data[slot])
          fail($sformatf("page %0d read by group %0d tag %0d: data %h, expected %h", expect_page[slot],
                         expect_group[slot], expect_tag[slot], rd_data, expect_data[slot]));
      end
    end
    expect_valid[slot] = 0;

    // Credits, registered before use as the writer does
    credits += credit_back;
    credit_back = 0;
    if (!in_reset || cycle > reset_edge + RESET_IGNORE) begin
      if (wr_credit === 1'b1) begin
        credits_seen++;
        if (in_reset)
          fail_once(0, "wr_credit pulse during the core reset");
        else if (held_writes == 0)
          fail_once(1, "wr_credit pulse with no write held");
        else begin
          held_writes--;
          credit_back = 1;
        end
      end else if (wr_credit !== 1'b0) begin
        fail_once(2, "wr_credit is unknown");
      end
    end

    // Held writes drain when no read is issued
    if (!in_reset && cycle - last_write > DRAIN_LIMIT && cycle - last_grant > DRAIN_LIMIT && held_writes != 0)
      fail_once(3, $sformatf("%0d writes still held after %0d cycles without a read", held_writes, DRAIN_LIMIT));

    // MBIST done and fail
    if (!in_reset || cycle > reset_edge + RESET_IGNORE) begin
      if (!run_sent || in_reset || cycle < run_edge + MBIST_LATENCY) begin
        if (mbist_done !== 1'b0)
          fail_once(4, run_sent && !in_reset ? $sformatf("mbist_done after %0d cycles, expected %0d",
                                                         cycle - run_edge, MBIST_LATENCY)
                                             : "mbist_done is not 0 with no run since the core reset");
      end else begin
        if (mbist_done !== 1'b1)
          fail_once(5, $sformatf("mbist_done is not 1 %0d cycles after mbist_run rose", cycle - run_edge));
        else if (done_edge < 0)
          done_edge = cycle;
        if (mbist_fail !== 8'h00)
          fail_once(6, $sformatf("mbist_fail 0x%02h on the behavioural macros", mbist_fail));
      end
    end

    drive(cycle);
  end

  // ---- Inputs for the next edge --------------------------------------
  function automatic void drive(int cycle);
    int           page;
    int           chosen;
    int           slot;
    logic [255:0] data;

    wr_valid  = 0;
    wr_page   = 9'(random32());
    wr_data   = junk256();
    rq_valid  = '0;
    rq_page   = 36'(junk256());
    rq_tag    = 24'(random32());
    gnt_valid = 0;
    gnt_group = 2'(random32());
    if (in_reset || run_sent)
      return;

    // Write
    if (credits > 0 && (fill_next >= 0 || (write_percent != 0 && random_range(0, 99) < write_percent))) begin
      if (fill_next >= 0) begin
        page      = fill_next;
        fill_next = fill_next == PAGES - 1 ? -1 : fill_next + 1;
      end else begin
        page = pick_page(write_pick);
      end
      data        = junk256();
      wr_valid    = 1;
      wr_page     = 9'(page);
      wr_data     = data;
      stored[page]  = data;
      known[page] = 1;
      credits--;
      held_writes++;
      writes_sent++;
      last_write = cycle;
    end

    // Requests, at most a queue's depth per group
    for (int group = 0; group < GROUPS; group++) begin
      if (queued(group) >= QUEUE_DEPTH)
        continue;
      page = -1;
      if (scan_next >= 0) begin
        if (group == scan_next % GROUPS)
          page = scan_next;
      end else if (request_percent != 0 && random_range(0, 99) < request_percent) begin
        page = pick_page(read_pick);
      end
      if (page < 0)
        continue;
      rq_valid[group]       = 1;
      rq_page[9*group +: 9] = 9'(page);
      rq_tag[6*group +: 6]  = 6'(next_tag[group]);
      fifo_page[group][fifo_tail[group] % FIFO_SLOTS] = page;
      fifo_tag[group][fifo_tail[group] % FIFO_SLOTS]  = next_tag[group];
      fifo_tail[group]++;
      next_tag[group] = (next_tag[group] + 1) % TAGS;
      if (scan_next >= 0)
        scan_next = scan_next == PAGES - 1 ? -1 : scan_next + 1;
    end

    // Grant, one group a cycle, never to an empty queue
    if (grant_percent == 0 || random_range(0, 99) >= grant_percent)
      return;
    chosen = -1;
    for (int step = 0; step < GROUPS; step++) begin
      if (chosen < 0 && queued((grant_turn + step) % GROUPS) != 0 && !starve[(grant_turn + step) % GROUPS])
        chosen = (grant_turn + step) % GROUPS;
    end
    if (chosen < 0)
      return;
    page = fifo_page[chosen][fifo_head[chosen] % FIFO_SLOTS];
    slot = (cycle + READ_LATENCY) % SLOTS;
    gnt_valid          = 1;
    gnt_group          = 2'(chosen);
    expect_valid[slot] = 1;
    expect_group[slot] = chosen;
    expect_tag[slot]   = fifo_tag[chosen][fifo_head[chosen] % FIFO_SLOTS];
    expect_page[slot]  = page;
    expect_known[slot] = known[page];
    expect_data[slot]  = stored[page];
    fifo_head[chosen]++;
    grant_turn = random_range(0, 1) == 0 ? chosen + 1 : grant_turn + 1;
    last_grant = cycle;
    reads_granted++;
  endfunction

  // ==== Sequence tasks ================================================

  task automatic cycles(int count);
    repeat (count) @(control_tick);
  endtask

  task automatic finish_run();
    $display("%s: %0d writes, %0d credits, %0d reads granted, %0d returns checked", test_name, writes_sent,
             credits_seen, reads_granted, reads_checked);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, error_count);
    $finish;
  endtask

  task automatic give_up(string what);
    fail(what);
    finish_run();
  endtask

  task automatic quiet();
    write_percent   = 0;
    request_percent = 0;
    grant_percent   = 100;
    starve          = '0;
  endtask

  function automatic bit idle();
    for (int group = 0; group < GROUPS; group++)
      if (queued(group) != 0)
        return 0;
    return fill_next < 0 && scan_next < 0 && held_writes == 0 && credits + credit_back == CREDITS;
  endfunction

  task automatic settle(int limit);
    int start;
    quiet();
    start = clk_edges;
    while (!idle()) begin
      cycles(1);
      if (clk_edges - start > limit)
        give_up($sformatf("partition did not drain within %0d cycles: %0d writes held, queues %0d/%0d/%0d/%0d",
                          limit, held_writes, queued(0), queued(1), queued(2), queued(3)));
    end
    cycles(READ_LATENCY + 2);
  endtask

  // ---- Resets --------------------------------------------------------
  task automatic reset_begin();
    quiet();
    rst_n      = 0;
    mbist_run  = 0;
    in_reset   = 1;
    reset_edge = clk_edges;
    fill_next  = -1;
    scan_next  = -1;
    for (int group = 0; group < GROUPS; group++) begin
      fifo_head[group] = 0;
      fifo_tail[group] = 0;
    end
    for (int page = 0; page < PAGES; page++)
      known[page] = 0;
    cycles(RESET_HOLD);
  endtask

  // The first transfer can be driven in the cycle after rst_n is first
  // sampled high, as the top's own registers leave reset one cycle ahead.
  task automatic reset_end();
    rst_n       = 1;
    cycles(1);
    in_reset    = 0;
    run_sent    = 0;
    done_edge   = -1;
    credits     = CREDITS;
    credit_back = 0;
    held_writes = 0;
    last_write  = clk_edges;
    last_grant  = clk_edges;
    for (int slot = 0; slot < SLOTS; slot++)
      expect_valid[slot] = 0;
  endtask

  task automatic start_partition();
    for (int group = 0; group < GROUPS; group++) begin
      next_tag[group]  = 0;
      fifo_head[group] = 0;
      fifo_tail[group] = 0;
    end
    for (int check = 0; check < 8; check++)
      reported[check] = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      expect_valid[slot] = 0;
    reset_begin();
    reset_end();
  endtask

  // ---- Traffic -------------------------------------------------------
  task automatic fill_all(int limit);
    fill_next = 0;
    settle(limit);
  endtask

  task automatic read_back(int limit);
    scan_next = 0;
    settle(limit);
  endtask

  task automatic set_hot(int first, int second, int third, int fourth, int count);
    hot_pages = '{first, second, third, fourth};
    hot_count = count;
  endtask

  // Row r is read in every cycle by queued requests, so writes to it stay
  // held while hot pages of that row are written and read again.
  task automatic busy_row_phase(int row, int length);
    busy_row        = row;
    write_percent   = 70;
    write_pick      = PICK_HOT;
    request_percent = 60;
    read_pick       = PICK_HOT_ROW;
    grant_percent   = 100;
    cycles(length);
  endtask

  // ==== Runs ==========================================================

  // ---- traffic -------------------------------------------------------
  task automatic run_traffic();
    watchdog = 30000;
    start_partition();
    fill_all(2000);

    // Mixed reads and writes over all pages
    write_percent   = 60;
    write_pick      = PICK_ANY;
    request_percent = 40;
    read_pick       = PICK_ANY;
    grant_percent   = 90;
    cycles(3000);
    settle(1000);

    // Queues filled to their depth, one group starved at a time
    request_percent = 90;
    grant_percent   = 100;
    write_percent   = 30;
    for (int round = 0; round < 8; round++) begin
      starve = 4'b0001 << (round % GROUPS);
      cycles(200);
      starve = '0;
      cycles(100);
    end
    settle(1000);

    // Grants slower than requests, so every queue stays near full
    request_percent = 70;
    grant_percent   = 60;
    write_percent   = 50;
    cycles(2000);
    settle(1000);

    // Hot pages while both rows take turns being read
    for (int round = 0; round < 6; round++) begin
      set_hot(random_range(0, PAGES - 1), random_range(0, PAGES - 1), random_range(0, PAGES - 1),
              random_range(0, PAGES - 1), 4);
      write_percent   = 80;
      write_pick      = PICK_HOT;
      request_percent = 50;
      read_pick       = PICK_HOT;
      grant_percent   = 80;
      cycles(300);
    end
    settle(1000);
    read_back(3000);
  endtask

  // ---- hold ----------------------------------------------------------
  task automatic run_hold();
    int page;
    watchdog = 30000;
    start_partition();
    fill_all(2000);

    // One page written again and again while its row is read
    for (int round = 0; round < 16; round++) begin
      page = (random_range(0, 63) << 3) | ((round % 2) << 2) | random_range(0, 3);
      set_hot(page, page, page, page, 1);
      busy_row_phase(round % 2, 150);
      settle(500);
    end

    // Two to four pages of one row
    for (int round = 0; round < 24; round++) begin
      busy_row = round % 2;
      set_hot(pick_page(PICK_ROW), pick_page(PICK_ROW), pick_page(PICK_ROW), pick_page(PICK_ROW),
              2 + round % 3);
      busy_row_phase(round % 2, 150);
      settle(500);
    end

    // Hot pages in both rows while one row is kept busy
    for (int round = 0; round < 8; round++) begin
      busy_row = round % 2;
      set_hot(pick_page(PICK_ANY), pick_page(PICK_ANY), pick_page(PICK_ROW), pick_page(PICK_ROW), 4);
      busy_row_phase(round % 2, 200);
      settle(500);
    end
    read_back(3000);
  endtask

  // ---- mbist ---------------------------------------------------------
  task automatic run_mbist();
    int start;
    watchdog = 20000;
    start_partition();
    cycles(200);
    fill_all(2000);
    write_percent   = 50;
    request_percent = 40;
    cycles(500);
    settle(1000);

    // March on a drained partition
    mbist_run = 1;
    run_sent  = 1;
    run_edge  = clk_edges;
    start     = clk_edges;
    while (done_edge < 0) begin
      cycles(1);
      if (clk_edges - start > MBIST_LATENCY + 200)
        give_up($sformatf("mbist_done not seen %0d cycles after mbist_run rose", clk_edges - start));
    end
    note($sformatf("mbist_done seen %0d cycles after mbist_run rose", done_edge - run_edge));
    cycles(300);

    // Functional again after a core reset, from its first cycle
    reset_begin();
    reset_end();
    fill_all(2000);
    write_percent   = 50;
    request_percent = 50;
    read_pick       = PICK_ANY;
    cycles(1000);
    settle(1000);
    read_back(3000);
  endtask

  // ---- reset ---------------------------------------------------------
  task automatic run_reset();
    watchdog = 20000;
    start_partition();

    // Write and bypass read of one page in the first cycle after reset
    set_hot(5, 5, 5, 5, 1);
    write_percent   = 100;
    write_pick      = PICK_HOT;
    request_percent = 100;
    read_pick       = PICK_HOT;
    cycles(40);
    settle(500);
    fill_all(2000);

    for (int round = 0; round < 4; round++) begin
      // Core reset in mid-traffic, with writes held and queues full
      busy_row        = round % 2;
      write_percent   = 80;
      write_pick      = PICK_ROW;
      request_percent = 80;
      read_pick       = PICK_ROW;
      grant_percent   = 70;
      cycles(300 + 37 * round);
      reset_begin();
      reset_end();

      // Traffic from the first cycle after it
      write_percent   = 100;
      write_pick      = PICK_ANY;
      request_percent = 50;
      read_pick       = PICK_ANY;
      grant_percent   = 100;
      cycles(200);
      settle(1000);
      fill_all(2000);
      read_back(3000);
    end
  endtask

  // ==== Main ==========================================================
  bit known_run;

  initial begin
    @(control_tick);
    note($sformatf("seed %0d, clk period %0.3f ns, queue depth %0d", seed, clk_period_ns, QUEUE_DEPTH));
    known_run = 0;
    foreach (RUN_NAMES[index])
      if (test_name == RUN_NAMES[index])
        known_run = 1;
    if (!known_run)
      give_up($sformatf("unknown run name %s", test_name));
    case (test_name)
      "traffic": run_traffic();
      "hold":    run_hold();
      "mbist":   run_mbist();
      "reset":   run_reset();
      default:   ;
    endcase
    finish_run();
  end

endmodule
