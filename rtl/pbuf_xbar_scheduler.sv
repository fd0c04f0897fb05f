// ----------------------------------------------------------------------
// pbuf_xbar_scheduler.sv
// Bank routing, queue counts and read grants
// ----------------------------------------------------------------------

module pbuf_xbar_scheduler
  import pbuf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // ---- Head requests of the four groups ------------------------------
  input  logic [GROUPS-1:0]              head_valid,
  input  logic [GROUPS*PAGE_W-1:0]       head_page,
  input  logic [GROUPS*2-1:0]            head_bank,
  input  logic [GROUPS*TAG_W-1:0]        head_tag,
  output logic [GROUPS-1:0]              head_taken,

  // ---- To the banks --------------------------------------------------
  output logic [BANKS*GROUPS-1:0]        bk_rq_valid,
  output logic [BANKS*GROUPS*PAGE_W-1:0] bk_rq_page,
  output logic [BANKS*GROUPS*TAG_W-1:0]  bk_rq_tag,
  output logic [BANKS-1:0]               bk_gnt_valid,
  output logic [BANKS*2-1:0]             bk_gnt_group,

  // ---- Returns seen by the crossbar ----------------------------------
  input  logic [BANKS-1:0]               returned,

  output logic                           quiet
);

  localparam int COUNT_W = $clog2(REQ_QUEUE_DEPTH + 1);
  localparam int PAIRS   = BANKS * GROUPS;

  localparam logic [COUNT_W-1:0] FULL_COUNT = COUNT_W'(REQ_QUEUE_DEPTH);

  // Pair p = b*GROUPS + g stands for the queue of group g in bank b.
  logic [COUNT_W-1:0] count [PAIRS];
  logic [PAIRS-1:0]   occupied;
  logic [PAIRS-1:0]   full;
  logic [3:0]         priority_diagonal;
  logic [2:0]         in_flight [BANKS];

  logic [PAIRS-1:0]   route;
  logic [PAIRS-1:0]   request;
  logic [PAIRS-1:0]   candidate [4];
  logic [PAIRS-1:0]   grant;
  logic [BANKS-1:0]   bank_granted;
  logic [PAIRS-1:0]   increment;
  logic [PAIRS-1:0]   decrement;
  logic [BANKS-1:0]   none_in_flight;

  // ---- Routing -------------------------------------------------------
  // A head request moves to its bank's queue whenever that queue has room.
  // The count includes requests still on their way to the partition, so
  // it equals the partition queue's occupancy two cycles later.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        route[b*GROUPS + g]   = head_valid[g] && (head_bank[g*2 +: 2] == 2'(b)) && !full[b*GROUPS + g];
        request[b*GROUPS + g] = route[b*GROUPS + g] || occupied[b*GROUPS + g];
      end
    end

    for (int g = 0; g < GROUPS; g++) begin
      head_taken[g] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        head_taken[g] = head_taken[g] || route[b*GROUPS + g];
      end
    end
  end

  // ---- Wavefront grant -----------------------------------------------
  // The wrapped diagonals of the bank-by-group matrix are served in turn
  // from the one that priority_diagonal names. It advances every cycle, and
  // every waiting pair is served first once in four cycles. All four orders
  // are built in parallel and the register picks one, to keep the rotation
  // out of the wavefront.
  always_comb begin
    for (int start = 0; start < 4; start++) begin
      logic [BANKS-1:0]  bank_free;
      logic [GROUPS-1:0] group_free;
      bank_free        = '1;
      group_free       = '1;
      candidate[start] = '0;
      for (int step = 0; step < 4; step++) begin
        for (int b = 0; b < BANKS; b++) begin
          int g;
          g = (b + start + step) % GROUPS;
          if (request[b*GROUPS + g] && bank_free[b] && group_free[g]) begin
            candidate[start][b*GROUPS + g] = 1'b1;
            bank_free[b]  = 1'b0;
            group_free[g] = 1'b0;
          end
        end
      end
    end

    grant = '0;
    for (int start = 0; start < 4; start++) begin
      grant = grant | ({PAIRS{priority_diagonal[start]}} & candidate[start]);
    end

    for (int b = 0; b < BANKS; b++) begin
      bank_granted[b] = |grant[b*GROUPS +: GROUPS];
    end
  end

  // ---- Queue counts --------------------------------------------------
  // The flags are kept next to the counts, so that routing and grants
  // start from flops rather than from a compare.
  assign increment = route & ~grant;
  assign decrement = grant & ~route;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_diagonal <= 4'b0001;
      occupied          <= '0;
      full              <= '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        count[pair] <= '0;
      end
    end else begin
      priority_diagonal <= {priority_diagonal[2:0], priority_diagonal[3]};
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (increment[pair]) begin
          count[pair]    <= count[pair] + 1'b1;
          occupied[pair] <= 1'b1;
          full[pair]     <= count[pair] == FULL_COUNT - 1'b1;
        end else if (decrement[pair]) begin
          count[pair]    <= count[pair] - 1'b1;
          occupied[pair] <= count[pair] != COUNT_W'(1);
          full[pair]     <= 1'b0;
        end
      end
    end
  end

  // ---- Bank outputs --------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bk_rq_valid  <= '0;
      bk_gnt_valid <= '0;
      bk_gnt_group <= '0;
    end else begin
      bk_rq_valid  <= route;
      bk_gnt_valid <= bank_granted;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_granted[b]) begin
          bk_gnt_group[b*2 +: 2] <= {grant[b*GROUPS + 3] || grant[b*GROUPS + 2],
                                     grant[b*GROUPS + 3] || grant[b*GROUPS + 1]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (route[b*GROUPS + g]) begin
          bk_rq_page[(b*GROUPS + g)*PAGE_W +: PAGE_W] <= head_page[g*PAGE_W +: PAGE_W];
          bk_rq_tag[(b*GROUPS + g)*TAG_W +: TAG_W]    <= head_tag[g*TAG_W +: TAG_W];
        end
      end
    end
  end

  // ---- Reads in flight -----------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        in_flight[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_granted[b] && !returned[b]) begin
          in_flight[b] <= in_flight[b] + 1'b1;
        end else if (returned[b] && !bank_granted[b]) begin
          in_flight[b] <= in_flight[b] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      none_in_flight[b] = in_flight[b] == '0;
    end
  end

  assign quiet = !(|occupied) && &none_in_flight;

endmodule
