// ----------------------------------------------------------------------
// pbuf_read_tb.sv
// Read path unit testbench: crossbar and four banks
// ----------------------------------------------------------------------

module pbuf_read_tb;
  import pbuf_pkg::*;

  localparam int MAX_LATENCY = 400;

  // ---- Clock and reset -----------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bank_rst_n;

  always #1 clk = ~clk;

  // The top registers the core reset once before the partitions.
  always @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  int unsigned edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // ---- Crossbar and banks --------------------------------------------
  logic [GROUPS-1:0]               req_valid = '0;
  logic [GROUPS-1:0]               req_ready;
  logic [GROUPS*PAGE_W-1:0]        req_page = '0;
  logic [GROUPS*2-1:0]             req_cell = '0;
  logic [GROUPS*TAG_W-1:0]         req_tag = '0;
  logic                            mbist_close = 1'b0;

  logic [BANKS*GROUPS-1:0]         bk_rq_valid;
  logic [BANKS*GROUPS*PAGE_W-1:0]  bk_rq_page;
  logic [BANKS*GROUPS*TAG_W-1:0]   bk_rq_tag;
  logic [BANKS-1:0]                bk_gnt_valid;
  logic [BANKS*2-1:0]              bk_gnt_group;
  logic [BANKS-1:0]                bk_rd_valid;
  logic [BANKS*2-1:0]              bk_rd_group;
  logic [BANKS*TAG_W-1:0]          bk_rd_tag;
  logic [BANKS*CELL_W-1:0]         bk_rd_data;

  logic [GROUPS-1:0]               rd_valid;
  logic [GROUPS*CELL_W-1:0]        rd_data;
  logic [GROUPS*TAG_W-1:0]         rd_tag;
  logic                            idle;

  logic [BANKS-1:0]                wr_valid = '0;
  logic [PAGE_W-1:0]               wr_page [BANKS];
  logic [CELL_W-1:0]               wr_data [BANKS];
  logic [BANKS-1:0]                wr_credit;
  logic [BANKS-1:0]                mbist_done;
  logic [7:0]                      mbist_fail [BANKS];
  logic [7:0]                      scan_out [BANKS];

  pbuf_xbar u_xbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_page     (req_page),
    .req_cell     (req_cell),
    .req_tag      (req_tag),
    .mbist_close  (mbist_close),
    .bk_rq_valid  (bk_rq_valid),
    .bk_rq_page   (bk_rq_page),
    .bk_rq_tag    (bk_rq_tag),
    .bk_gnt_valid (bk_gnt_valid),
    .bk_gnt_group (bk_gnt_group),
    .bk_rd_valid  (bk_rd_valid),
    .bk_rd_group  (bk_rd_group),
    .bk_rd_tag    (bk_rd_tag),
    .bk_rd_data   (bk_rd_data),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_tag       (rd_tag),
    .idle         (idle)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    pbuf_bank u_bank (
      .wr_valid   (wr_valid[b]),
      .wr_page    (wr_page[b]),
      .wr_data    (wr_data[b]),
      .wr_credit  (wr_credit[b]),
      .rq_valid   (bk_rq_valid[b*GROUPS +: GROUPS]),
      .rq_page    (bk_rq_page[b*GROUPS*PAGE_W +: GROUPS*PAGE_W]),
      .rq_tag     (bk_rq_tag[b*GROUPS*TAG_W +: GROUPS*TAG_W]),
      .gnt_valid  (bk_gnt_valid[b]),
      .gnt_group  (bk_gnt_group[b*2 +: 2]),
      .rd_valid   (bk_rd_valid[b]),
      .rd_group   (bk_rd_group[b*2 +: 2]),
      .rd_tag     (bk_rd_tag[b*TAG_W +: TAG_W]),
      .rd_data    (bk_rd_data[b*CELL_W +: CELL_W]),
      .mbist_run  (1'b0),
      .mbist_done (mbist_done[b]),
      .mbist_fail (mbist_fail[b]),
      .scan_in    (8'h00),
      .scan_out   (scan_out[b]),
      .scan_en    (1'b0),
      .test_mode  (1'b0),
      .clk        (clk),
      .rst_n      (bank_rst_n)
    );
  end

  // ---- Reference state -----------------------------------------------
  logic [CELL_W-1:0] memory      [BANKS][PAGES];
  bit                written     [BANKS][PAGES];
  int                pending     [BANKS][PAGES];

  bit                busy        [GROUPS][64];
  int unsigned       accepted_at [GROUPS][64];
  bit                was_accepted[GROUPS][64];
  logic [CELL_W-1:0] expected    [GROUPS][64];
  bit                check_data  [GROUPS][64];
  int                tag_bank    [GROUPS][64];
  int                tag_page    [GROUPS][64];
  int                order       [GROUPS][BANKS][64];
  int                order_head  [GROUPS][BANKS];
  int                order_tail  [GROUPS][BANKS];

  int                errors = 0;
  int                returns = 0;
  int                latency_min = 1000000;
  int                latency_max = 0;
  int                latency_sum = 0;
  int                credits [BANKS];
  int                credit_ignore = 0;
  int                stale_returns = 0;
  int unsigned       last_reset_edge = 0;
  int                first_accept_gap = -1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR  edge %0d  %s", edge_count, message);
    end
  endtask

  function automatic logic [CELL_W-1:0] random_cell();
    logic [CELL_W-1:0] value;
    for (int word = 0; word < CELL_W / 32; word++) begin
      value[word*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic int cell_for(input int bank, input int page);
    return (bank - (page % 4) + 4) % 4;
  endfunction

  // ---- Monitors ------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      last_reset_edge  = edge_count;
      first_accept_gap = -1;
    end else if (|(req_valid & req_ready) && first_accept_gap < 0) begin
      first_accept_gap = int'(edge_count - last_reset_edge);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // One bank per group in a grant cycle
      for (int g = 0; g < GROUPS; g++) begin
        int grants;
        int bank_returns;
        grants = 0;
        bank_returns = 0;
        for (int b = 0; b < BANKS; b++) begin
          if (bk_gnt_valid[b] && bk_gnt_group[b*2 +: 2] == 2'(g)) begin
            grants++;
          end
          if (bk_rd_valid[b] && bk_rd_group[b*2 +: 2] == 2'(g)) begin
            bank_returns++;
          end
        end
        if (grants > 1) begin
          fail($sformatf("group %0d granted by %0d banks", g, grants));
        end
        if (bank_returns > 1) begin
          fail($sformatf("group %0d returned by %0d banks", g, bank_returns));
        end
      end

      // Acceptances
      for (int g = 0; g < GROUPS; g++) begin
        if (req_valid[g] && req_ready[g]) begin
          int tag;
          tag = int'(req_tag[g*TAG_W +: TAG_W]);
          if (!busy[g][tag]) begin
            fail($sformatf("group %0d accepted tag %0d that the driver never issued", g, tag));
          end
          accepted_at[g][tag]  = edge_count;
          was_accepted[g][tag] = 1'b1;
          order[g][tag_bank[g][tag]][order_tail[g][tag_bank[g][tag]] % 64] = tag;
          order_tail[g][tag_bank[g][tag]]++;
        end
      end

      // Returns
      for (int g = 0; g < GROUPS; g++) begin
        if (rd_valid[g]) begin
          int tag;
          int bank;
          int latency;
          tag = int'(rd_tag[g*TAG_W +: TAG_W]);
          if (!busy[g][tag] || !was_accepted[g][tag]) begin
            stale_returns++;
            fail($sformatf("group %0d returned tag %0d with no read outstanding", g, tag));
          end else begin
            bank    = tag_bank[g][tag];
            latency = int'(edge_count - accepted_at[g][tag]);
            if (order_head[g][bank] == order_tail[g][bank] || order[g][bank][order_head[g][bank] % 64] != tag) begin
              fail($sformatf("group %0d bank %0d returned tag %0d out of order", g, bank, tag));
            end else begin
              order_head[g][bank]++;
            end
            if (check_data[g][tag] && rd_data[g*CELL_W +: CELL_W] !== expected[g][tag]) begin
              fail($sformatf("group %0d tag %0d page %0d bank %0d returned wrong data", g, tag, tag_page[g][tag], bank));
            end
            if (latency < 6 || latency > MAX_LATENCY) begin
              fail($sformatf("group %0d tag %0d latency %0d", g, tag, latency));
            end
            latency_min = (latency < latency_min) ? latency : latency_min;
            latency_max = (latency > latency_max) ? latency : latency_max;
            latency_sum += latency;
            returns++;
            pending[bank][tag_page[g][tag]]--;
            busy[g][tag]         = 1'b0;
            was_accepted[g][tag] = 1'b0;
          end
        end
      end

      // Write credits
      for (int b = 0; b < BANKS; b++) begin
        if (wr_credit[b] && credit_ignore == 0) begin
          credits[b]++;
          if (credits[b] > HOLD_ENTRIES) begin
            fail($sformatf("bank %0d returned more credits than entries", b));
          end
        end
      end
    end
  end

  // A waiting (bank, group) pair must be granted within four cycles.
  int pair_wait [BANKS*GROUPS];
  int pair_wait_max = 0;

  always @(posedge clk) begin
    for (int pair = 0; pair < BANKS * GROUPS; pair++) begin
      if (!rst_n || !u_xbar.u_scheduler.request[pair] || u_xbar.u_scheduler.grant[pair]) begin
        pair_wait[pair] = 0;
      end else begin
        pair_wait[pair]++;
        pair_wait_max = (pair_wait[pair] > pair_wait_max) ? pair_wait[pair] : pair_wait_max;
        if (pair_wait[pair] >= 4) begin
          fail($sformatf("bank %0d group %0d waited %0d cycles for a grant", pair / GROUPS, pair % GROUPS, pair_wait[pair]));
        end
      end
    end
  end

  // ---- Driver helpers ------------------------------------------------
  // The driver works on the falling edge, so that the inputs are stable at
  // every rising edge, and notes which requests the rising edge takes.
  logic [GROUPS-1:0] taken = '0;

  task automatic tick();
    taken = req_valid & req_ready;
    @(negedge clk);
  endtask

  task automatic retire_accepted();
    req_valid = req_valid & ~taken;
  endtask

  function automatic int free_tag(input int group);
    int start;
    start = $urandom_range(63);
    for (int step = 0; step < 64; step++) begin
      if (!busy[group][(start + step) % 64]) begin
        return (start + step) % 64;
      end
    end
    return -1;
  endfunction

  // Presents a read from the current edge on, and gives its tag or -1.
  task automatic present(input int group, input int page, input int cell_number,
                         input logic [CELL_W-1:0] value, input bit check, output int tag);
    int bank;
    tag = free_tag(group);
    if (tag < 0) begin
      return;
    end
    bank = (cell_number + page) % 4;
    busy[group][tag]         = 1'b1;
    was_accepted[group][tag] = 1'b0;
    expected[group][tag]     = value;
    check_data[group][tag]   = check;
    tag_bank[group][tag]     = bank;
    tag_page[group][tag]     = page;
    pending[bank][page]++;
    req_valid[group]                = 1'b1;
    req_page[group*PAGE_W +: PAGE_W] = PAGE_W'(page);
    req_cell[group*2 +: 2]           = 2'(cell_number);
    req_tag[group*TAG_W +: TAG_W]    = TAG_W'(tag);
  endtask

  task automatic offer(input int group, input int page, input int cell_number,
                       input logic [CELL_W-1:0] value, input bit check);
    int tag;
    present(group, page, cell_number, value, check, tag);
  endtask

  // Drives a write at the current edge when the bank has a credit.
  task automatic write_cell(input int bank, input int page, input logic [CELL_W-1:0] value,
                            output bit sent);
    sent = 1'b0;
    if (credits[bank] == 0 || pending[bank][page] != 0) begin
      return;
    end
    sent = 1'b1;
    credits[bank]--;
    memory[bank][page]  = value;
    written[bank][page] = 1'b1;
    wr_valid[bank] = 1'b1;
    wr_page[bank]  = PAGE_W'(page);
    wr_data[bank]  = value;
  endtask

  task automatic clear_writes();
    wr_valid = '0;
  endtask

  function automatic bit outstanding();
    for (int g = 0; g < GROUPS; g++) begin
      for (int tag = 0; tag < 64; tag++) begin
        if (busy[g][tag]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while ((outstanding() || |req_valid) && waited < limit) begin
      tick();
      retire_accepted();
      clear_writes();
      waited++;
    end
    if (outstanding() || |req_valid) begin
      fail("reads still outstanding after the wait limit");
    end
  endtask

  task automatic forget_state();
    for (int g = 0; g < GROUPS; g++) begin
      for (int tag = 0; tag < 64; tag++) begin
        busy[g][tag]         = 1'b0;
        was_accepted[g][tag] = 1'b0;
      end
      for (int b = 0; b < BANKS; b++) begin
        order_head[g][b] = 0;
        order_tail[g][b] = 0;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      credits[b] = HOLD_ENTRIES;
      for (int page = 0; page < PAGES; page++) begin
        written[b][page] = 1'b0;
        pending[b][page] = 0;
      end
    end
  endtask

  // One cycle of random reads and writes over a page pool.
  task automatic random_cycle(input int pool, input int read_percent, input int write_percent);
    bit sent;
    tick();
    retire_accepted();
    clear_writes();
    for (int b = 0; b < BANKS; b++) begin
      if ($urandom_range(99) < write_percent) begin
        int page;
        page = $urandom_range(pool - 1);
        write_cell(b, page, random_cell(), sent);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (!req_valid[g] && $urandom_range(99) < read_percent) begin
        int page;
        int cell_number;
        int bank;
        page = $urandom_range(pool - 1);
        cell_number = $urandom_range(3);
        bank = (cell_number + page) % 4;
        if (written[bank][page]) begin
          offer(g, page, cell_number, memory[bank][page], 1'b1);
        end
      end
    end
  endtask

  // ---- Directed and random phases ------------------------------------
  task automatic fill_pages(input int first, input int count);
    for (int page = first; page < first + count; page++) begin
      for (int b = 0; b < BANKS; b++) begin
        bit sent;
        write_cell(b, page, random_cell(), sent);
        while (!sent) begin
          tick();
          clear_writes();
          write_cell(b, page, random_cell(), sent);
        end
      end
      tick();
      clear_writes();
    end
    repeat (20) begin
      tick();
      clear_writes();
    end
  endtask

  task automatic phase_latency();
    int tag;
    int first_returns;
    first_returns = returns;

    // One read at a time over every group and bank
    for (int g = 0; g < GROUPS; g++) begin
      for (int cell_number = 0; cell_number < 4; cell_number++) begin
        int page;
        int bank;
        page = 8 + cell_number;
        bank = (cell_number + page) % 4;
        present(g, page, cell_number, memory[bank][page], 1'b1, tag);
        tick();
        retire_accepted();
        repeat (8) begin
          tick();
        end
        if (was_accepted[g][tag] || busy[g][tag]) begin
          fail("isolated read did not return within eight cycles");
        end
      end
    end

    // Four groups at once, each to its own bank
    for (int g = 0; g < GROUPS; g++) begin
      offer(g, 16, (g + 1) % 4, memory[(g + 1) % 4][16], 1'b1);
    end
    tick();
    retire_accepted();
    repeat (8) begin
      tick();
    end

    if (latency_max != 6 || latency_min != 6) begin
      fail($sformatf("uncontended latency %0d to %0d, expected 6", latency_min, latency_max));
    end
    $display("RESULT latency      reads %0d  min %0d  max %0d", returns - first_returns, latency_min, latency_max);
  endtask

  // A write that leaves the writer register at edge Tw, against a read
  // accepted into the east input register at edge Tw + offset.
  task automatic forward_case(input int offset, input int page, output bit got_new);
    logic [CELL_W-1:0] old_value;
    logic [CELL_W-1:0] new_value;
    int bank;
    int tag;
    int group;
    group     = $urandom_range(3);
    bank      = 2;
    old_value = memory[bank][page];
    new_value = random_cell();

    // Request presented at Tw + offset - 1 so that it is accepted at Tw + offset
    for (int step = -3; step <= ((offset > 0) ? offset : 0); step++) begin
      if (step == offset - 1) begin
        present(group, page, cell_for(bank, page), new_value, 1'b0, tag);
      end
      if (step == 0) begin
        if (credits[bank] == 0) begin
          fail("no credit for the forwarding case");
        end
        credits[bank]--;
        memory[bank][page]  = new_value;
        written[bank][page] = 1'b1;
        wr_valid[bank] = 1'b1;
        wr_page[bank]  = PAGE_W'(page);
        wr_data[bank]  = new_value;
      end
      tick();
      retire_accepted();
      clear_writes();
    end
    for (int step = 0; step < 12; step++) begin
      if (rd_valid[group] && int'(rd_tag[group*TAG_W +: TAG_W]) == tag) begin
        got_new = rd_data[group*CELL_W +: CELL_W] === new_value;
        if (!got_new && rd_data[group*CELL_W +: CELL_W] !== old_value) begin
          fail($sformatf("forwarding case %0d returned neither the old nor the new cell", offset));
        end
      end
      tick();
      retire_accepted();
      clear_writes();
    end
  endtask

  task automatic phase_forwarding();
    bit got_new;

    // The margin is one cycle: a read accepted one edge before the write
    // leaves the writer still sees the new cell_number, two edges before does not.
    for (int offset = 2; offset >= -2; offset--) begin
      forward_case(offset, 40 + offset, got_new);
      if (offset >= -1 && !got_new) begin
        fail($sformatf("read at offset %0d from the write missed it", offset));
      end
      if (offset == -2 && got_new) begin
        fail("read at Tw-2 already saw the write, margin differs from one cycle");
      end
      $display("RESULT forwarding  read accepted at Tw %s %0d  returns the %s cell",
               (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset, got_new ? "new" : "old");
    end
  endtask

  // Reads hammer one row of bank 0 while writes to that row wait. Page 64
  // is written twice, so two entries hold it, and a read of it must get the
  // newer cell both from the buffer and later from the macro.
  task automatic phase_row_conflict();
    bit sent;
    int held_cycles;
    int tag;
    held_cycles = 0;
    for (int step = 0; step < 60; step++) begin
      tick();
      retire_accepted();
      clear_writes();
      if (step == 10 || step == 11) begin
        write_cell(0, 64, random_cell(), sent);
      end
      if (step == 12 || step == 13) begin
        write_cell(0, 72 + (step - 12) * 8, random_cell(), sent);
      end
      if (step == 20) begin
        present(3, 64, cell_for(0, 64), memory[0][64], 1'b1, tag);
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (step < 40 && !req_valid[g] && !(g == 3 && step >= 18)) begin
          int page;
          page = 8 * ((step + g) % 4);
          offer(g, page, cell_for(0, page), memory[0][page], 1'b1);
        end
      end
      if (step >= 14 && step < 40 && credits[0] == 0) begin
        held_cycles++;
      end
    end
    wait_quiet(200);
    repeat (10) begin
      tick();
    end
    if (credits[0] != HOLD_ENTRIES) begin
      fail("bank 0 holding buffer did not drain after the reads stopped");
    end
    present(3, 64, cell_for(0, 64), memory[0][64], 1'b1, tag);
    wait_quiet(20);
    $display("RESULT row conflict  cycles with bank 0 buffer full while its row was read  %0d", held_cycles);
  endtask

  task automatic phase_random(input string name, input int cycles, input int pool,
                              input int read_percent, input int write_percent);
    int first_returns;
    first_returns = returns;
    latency_min   = 1000000;
    latency_max   = 0;
    latency_sum   = 0;
    repeat (cycles) begin
      random_cycle(pool, read_percent, write_percent);
    end
    wait_quiet(2000);
    $display("RESULT %-12s reads %0d  per kcycle %0d  latency min %0d  mean %0d  max %0d", name,
             returns - first_returns, 1000 * (returns - first_returns) / cycles, latency_min,
             (returns > first_returns) ? latency_sum / (returns - first_returns) : 0, latency_max);
  endtask

  // Three groups read whole pages cell by cell, as the egress does when
  // three copies of a packet drain at once, and the fourth group is idle.
  task automatic phase_streams(input int cycles);
    int next_cell [GROUPS];
    int page [GROUPS];
    int first_returns;
    first_returns = returns;
    latency_max   = 0;
    for (int g = 0; g < GROUPS; g++) begin
      next_cell[g] = 0;
      page[g]      = $urandom_range(63);
    end
    repeat (cycles) begin
      tick();
      retire_accepted();
      clear_writes();
      for (int g = 0; g < 3; g++) begin
        if (!req_valid[g]) begin
          int bank;
          int tag;
          bank = (next_cell[g] + page[g]) % 4;
          present(g, page[g], next_cell[g], memory[bank][page[g]], 1'b1, tag);
          if (tag >= 0) begin
            next_cell[g]++;
            if (next_cell[g] == 4) begin
              next_cell[g] = 0;
              page[g]      = $urandom_range(63);
            end
          end
        end
      end
    end
    wait_quiet(2000);
    if (1000 * (returns - first_returns) / cycles < 2990) begin
      fail("three page streams read fewer than 2990 cells per 1000 cycles");
    end
    $display("RESULT streams      reads %0d  per kcycle %0d  latency max %0d", returns - first_returns,
             1000 * (returns - first_returns) / cycles, latency_max);
  endtask

  task automatic core_reset(input int length);
    rst_n = 1'b0;
    mbist_close = 1'b0;
    req_valid = '0;
    clear_writes();
    repeat (length) begin
      tick();
    end
    rst_n = 1'b1;
    forget_state();
  endtask

  task automatic phase_close();
    int close_edge;
    int idle_edge;
    repeat (50) begin
      random_cycle(64, 90, 40);
    end
    mbist_close = 1'b1;
    close_edge = edge_count + 1;
    idle_edge = -1;
    for (int step = 0; step < 300; step++) begin
      tick();
      retire_accepted();
      clear_writes();
      if (edge_count > close_edge && |req_ready) begin
        fail("req_ready high after mbist_close");
      end
      // Keep offering reads so that a late acceptance would show.
      for (int g = 0; g < GROUPS; g++) begin
        if (!req_valid[g] && written[g][8]) begin
          offer(g, 8, cell_for(g, 8), memory[g][8], 1'b1);
        end
      end
      if (idle && idle_edge < 0) begin
        idle_edge = edge_count;
        for (int g = 0; g < GROUPS; g++) begin
          for (int tag = 0; tag < 64; tag++) begin
            if (was_accepted[g][tag]) begin
              fail("idle reported with an accepted read still outstanding");
            end
          end
        end
      end
      if (idle_edge >= 0 && |rd_valid) begin
        fail("read data returned after idle");
      end
    end
    if (idle_edge < 0) begin
      fail("crossbar never reported idle after mbist_close");
    end
    $display("RESULT close        req_ready low from edge %0d, idle from edge %0d", close_edge + 1, idle_edge);
  endtask

  task automatic phase_reset();
    int tag;
    repeat (40) begin
      random_cycle(64, 90, 50);
    end

    // One-cycle core reset in mid-traffic, then a read offered at once
    rst_n = 1'b0;
    mbist_close = 1'b0;
    req_valid = '0;
    clear_writes();
    tick();
    rst_n = 1'b1;
    forget_state();
    credit_ignore = 3;
    present(1, 5, 0, '0, 1'b0, tag);
    for (int step = 0; step < 30; step++) begin
      tick();
      retire_accepted();
      if (credit_ignore > 0) begin
        credit_ignore--;
      end
    end
    if (first_accept_gap != 2) begin
      fail($sformatf("first request after the core reset taken %0d edges after the last reset edge", first_accept_gap));
    end
    if (busy[1][tag]) begin
      fail("first read after the core reset did not return");
    end
    $display("RESULT reset        first request taken %0d edges after the last reset edge, stale returns %0d",
             first_accept_gap, stale_returns);
  endtask

  // ---- Sequence ------------------------------------------------------
  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("pbuf_read_tb.vcd");
      $dumpvars(0, pbuf_read_tb);
    end
    for (int b = 0; b < BANKS; b++) begin
      wr_page[b] = '0;
      wr_data[b] = '0;
    end
    forget_state();

    // First-cycle access: a read is offered while reset is held
    repeat (4) begin
      tick();
    end
    rst_n = 1'b1;
    offer(0, 3, 1, '0, 1'b0);
    repeat (10) begin
      tick();
      retire_accepted();
    end
    if (outstanding()) begin
      fail("read offered across the reset did not return");
    end
    if (first_accept_gap != 2) begin
      fail($sformatf("first request taken %0d edges after the last reset edge", first_accept_gap));
    end

    fill_pages(0, 64);
    phase_latency();
    phase_forwarding();
    phase_row_conflict();
    phase_random("hot pages", 3000, 16, 80, 30);
    phase_random("all pages", 3000, 512, 95, 20);
    phase_random("saturated", 3000, 64, 100, 0);
    phase_streams(3000);
    phase_close();
    core_reset(3);
    repeat (5) begin
      tick();
    end
    fill_pages(0, 64);
    phase_reset();
    repeat (5) begin
      tick();
    end
    fill_pages(0, 64);
    phase_random("after reset", 1000, 64, 90, 30);

    $display("RESULT fairness     longest wait of a requesting pair for its grant  %0d cycles", pair_wait_max);
    if (errors == 0) begin
      $display("PASS pbuf_read_tb  depth %0d  returns %0d", REQ_QUEUE_DEPTH, returns);
      $finish;
    end else begin
      $display("FAIL pbuf_read_tb  %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #4000000;
    $display("FAIL pbuf_read_tb  time-out");
    $fatal(1);
  end

endmodule
