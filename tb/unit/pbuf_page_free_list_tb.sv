// ----------------------------------------------------------------------
// pbuf_page_free_list_tb.sv
// Unit testbench of the free list
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module pbuf_page_free_list_tb;
  import pbuf_pkg::*;

  localparam int TIMEOUT = 200000;

  logic        clk;
  logic        rst_n;
  logic [3:0]  fl_valid;
  logic [35:0] fl_page;
  logic [1:0]  fl_longest;
  logic        fl_ready;
  logic [3:0]  fl_pop;
  logic [1:0]  push_valid;
  logic [17:0] push_page;
  logic        idle;
  logic        bist_fail;

  pbuf_free_list dut (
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
    .idle        (idle),
    .bist_sel    (1'b0),
    .bist_we     (1'b0),
    .bist_re     (1'b0),
    .bist_addr   (7'd0),
    .bist_data   (1'b0),
    .bist_cmp    (1'b0),
    .bist_expect (1'b0),
    .bist_clear  (1'b1),
    .bist_fail   (bist_fail)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // ---- Model ---------------------------------------------------------
  bit  in_list   [PAGES];
  int  queue_len [4];
  int  taken     [$];
  int  errors;
  int  cycle;
  int  pops;
  int  bubbles;
  int  pop_mode;
  int  push_mode;
  int  pop_queue;
  int  forced    [$];
  int  last_len  [4];

  function automatic int page_of(int q);
    return int'(fl_page[9*q +: 9]);
  endfunction

  // ---- Drivers, settled half a cycle after the edge ------------------
  always @(negedge clk) begin
    int candidates [$];
    candidates.delete();
    fl_pop     = '0;
    push_valid = '0;
    push_page  = '0;
    if (rst_n && fl_ready) begin
      for (int q = 0; q < 4; q++) begin
        if (fl_valid[q]) begin
          candidates.push_back(q);
        end
      end
      if (pop_mode == 1 && candidates.size() != 0 && $urandom_range(0, 2) != 0) begin
        fl_pop[candidates[$urandom_range(0, candidates.size() - 1)]] = 1'b1;
      end else if (pop_mode == 2) begin
        if (fl_valid[pop_queue]) begin
          fl_pop[pop_queue] = 1'b1;
        end
      end else if (pop_mode == 3 && candidates.size() != 0) begin
        fl_pop[fl_valid[fl_longest] ? fl_longest : candidates[0]] = 1'b1;
      end

      if (forced.size() != 0) begin
        push_valid[0] = 1'b1;
        push_page     = 18'(forced.pop_front());
      end
      for (int i = 0; i < 2; i++) begin
        if (push_mode == 1 && taken.size() != 0 && $urandom_range(0, 1) == 0) begin
          int pick;
          pick = $urandom_range(0, taken.size() - 1);
          push_valid[i]       = 1'b1;
          push_page[9*i +: 9] = 9'(taken[pick]);
          taken.delete(pick);
        end
      end
    end
  end

  // ---- Checks at the edge --------------------------------------------
  always @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      last_len[q] <= int'(dut.length[q]);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && fl_ready) begin
      if ($countones(fl_pop) > 1) begin
        $display("ERROR: more than one pop");
        errors++;
      end
      for (int q = 0; q < 4; q++) begin
        if (fl_valid[q] && page_of(q) % 4 != q) begin
          $display("ERROR: queue %0d offers page %0d", q, page_of(q));
          errors++;
        end
        if (fl_pop[q]) begin
          int p;
          p = page_of(q);
          if (!fl_valid[q]) begin
            $display("ERROR: pop of empty queue %0d at %0d valid %b pop %b mode %0d", q, cycle, fl_valid, fl_pop, pop_mode);
            errors++;
          end else if (!in_list[p]) begin
            $display("ERROR: page %0d handed out twice", p);
            errors++;
          end
          in_list[p] = 1'b0;
          queue_len[q]--;
          taken.push_back(p);
          pops++;
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (push_valid[i]) begin
          int p;
          p = int'(push_page[9*i +: 9]);
          in_list[p] = 1'b1;
          queue_len[p % 4]++;
        end
      end
      for (int q = 0; q < 4; q++) begin
        if (last_len[q] > last_len[fl_longest]) begin
          $display("ERROR: fl_longest %0d is shorter than queue %0d", fl_longest, q);
          errors++;
        end
      end
      if (dut.g_queue[0].u_queue.tail_count > 8 || dut.g_queue[1].u_queue.tail_count > 8 ||
          dut.g_queue[2].u_queue.tail_count > 8 || dut.g_queue[3].u_queue.tail_count > 8 ||
          dut.g_queue[0].u_queue.head_count > 8 || dut.g_queue[1].u_queue.head_count > 8 ||
          dut.g_queue[2].u_queue.head_count > 8 || dut.g_queue[3].u_queue.head_count > 8) begin
        $display("ERROR: a head or tail register overflowed");
        errors++;
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic check_all(input string phase);
    int total;
    total = 0;
    for (int q = 0; q < 4; q++) begin
      total += queue_len[q];
      if (int'(dut.length[q]) != queue_len[q]) begin
        $display("ERROR: %s: queue %0d length %0d, model %0d", phase, q,
                 dut.length[q], queue_len[q]);
        errors++;
      end
    end
    if (total + taken.size() != PAGES) begin
      $display("ERROR: %s: %0d pages listed and %0d taken", phase, total, taken.size());
      errors++;
    end
  endtask

  // ---- Test sequence -------------------------------------------------
  initial begin
    int start;
    errors    = 0;
    cycle     = 0;
    pops      = 0;
    pop_mode  = 0;
    push_mode = 0;
    pop_queue = 0;
    rst_n     = 1'b0;
    for (int p = 0; p < PAGES; p++) begin
      in_list[p] = 1'b1;
    end
    for (int q = 0; q < 4; q++) begin
      queue_len[q] = PAGES / 4;
    end
    wait_cycles(4);
    rst_n = 1'b1;

    // ---- Fill --------------------------------------------------------
    start = cycle;
    while (!fl_ready) begin
      @(posedge clk);
      if (cycle - start > 1000) begin
        $fatal(1, "fl_ready never rose");
      end
    end
    $display("fill: fl_ready %0d cycles after reset", cycle - start);
    for (int q = 0; q < 4; q++) begin
      if (page_of(q) != q) begin
        $display("ERROR: queue %0d starts with page %0d", q, page_of(q));
        errors++;
      end
    end

    // ---- One queue every cycle ---------------------------------------
    pop_mode  = 2;
    pop_queue = 1;
    bubbles   = 0;
    start     = cycle;
    while (fl_valid[1]) begin
      @(posedge clk);
    end
    $display("queue 1: %0d pages in %0d cycles", PAGES / 4, cycle - start);
    if (cycle - start > PAGES / 4 + 2) begin
      $display("ERROR: back-to-back pops of one queue lost cycles");
      errors++;
    end
    check_all("drain one queue");

    // ---- Random traffic ----------------------------------------------
    pop_mode  = 1;
    push_mode = 1;
    wait_cycles(20000);
    pop_mode = 3;
    wait_cycles(5000);
    pop_mode = 0;
    wait_cycles(50);
    check_all("random");

    // ---- Near empty: pushes wait in the tail only --------------------
    push_mode = 0;
    pop_mode  = 1;
    wait_cycles(3000);
    pop_mode = 0;
    wait_cycles(50);
    check_all("emptied");
    if (fl_valid != '0) begin
      $display("ERROR: pages left after emptying: %b", fl_valid);
      errors++;
    end
    for (int n = 1; n <= 3; n++) begin
      int p;
      int waited;
      for (int i = 0; i < n; i++) begin
        p = -1;
        for (int j = 0; j < taken.size(); j++) begin
          if (taken[j] % 4 == 2 && p < 0) begin
            p = taken[j];
            taken.delete(j);
          end
        end
        forced.push_back(p);
      end
      wait_cycles(1);
      waited = 0;
      while (!fl_valid[2] && waited < 20) begin
        @(posedge clk);
        waited++;
      end
      if (!fl_valid[2]) begin
        $display("ERROR: %0d freed pages in queue 2 never offered", n);
        errors++;
      end
      $display("near empty: %0d pushed, queue 2 offered after %0d cycles", n, waited);
      pop_mode  = 2;
      pop_queue = 2;
      wait_cycles(10);
      pop_mode = 0;
      wait_cycles(5);
      if (fl_valid[2]) begin
        $display("ERROR: queue 2 still offers a page");
        errors++;
      end
    end
    check_all("near empty");

    // ---- Refill and drain --------------------------------------------
    push_mode = 1;
    wait_cycles(2000);
    push_mode = 0;
    wait_cycles(50);
    check_all("refilled");
    if (taken.size() != 0) begin
      $display("ERROR: %0d pages never pushed back", taken.size());
      errors++;
    end
    if (!idle) begin
      $display("ERROR: idle low with no traffic");
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "free list unit test: %0d errors", errors);
    end
    $display("free list unit test: PASS (%0d pops)", pops);
    $finish;
  end

  initial begin
    #(TIMEOUT);
    $fatal(1, "free list unit test: time-out");
  end

endmodule
