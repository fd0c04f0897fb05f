// ----------------------------------------------------------------------
// pbuf_scan_tb.sv
// Scan shift flush through a placed netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module pbuf_scan_tb;

  // ==== Settings ======================================================

`ifdef PBUF_SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif
  localparam int COMPARED   = 256;
  localparam int MAX_CYCLES = 8192;

  // ==== Ports =========================================================

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

`ifdef PBUF_SCAN_TOP
  // Both clocks come from the one tester waveform in shift.
  pbuf_top u_dut (
    .in_valid   (1'b0),
    .in_ready   (),
    .in_data    ('0),
    .in_sop     (1'b0),
    .in_eop     (1'b0),
    .in_copies  ('0),
    .req_valid  ('0),
    .req_ready  (),
    .req_page   ('0),
    .req_cell   ('0),
    .req_tag    ('0),
    .rd_valid   (),
    .rd_data    (),
    .rd_tag     (),
    .span_valid ('0),
    .span_ready (),
    .span_head  ('0),
    .span_pages ('0),
    .qm_valid   (),
    .qm_page    (),
    .qm_cells   (),
    .qm_sop     (),
    .qm_eop     (),
    .qm_copies  (),
    .pclk       (clk),
    .presetn    (1'b1),
    .paddr      ('0),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .pwdata     ('0),
    .prdata     (),
    .pready     (),
    .pslverr    (),
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  pbuf_bank u_dut (
    .wr_valid   (1'b0),
    .wr_page    ('0),
    .wr_data    ('0),
    .wr_credit  (),
    .rq_valid   ('0),
    .rq_page    ('0),
    .rq_tag     ('0),
    .gnt_valid  (1'b0),
    .gnt_group  ('0),
    .rd_valid   (),
    .rd_group   (),
    .rd_tag     (),
    .rd_data    (),
    .mbist_run  (1'b0),
    .mbist_done (),
    .mbist_fail (),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .clk        (clk),
    .rst_n      (1'b1)
  );
`endif

  // ==== Chain lengths =================================================

  // Each chain's length comes from the flow's chain list as +lengthN=L.
  int length [CHAINS];
  int cycles;

  task automatic read_lengths();
    int value;
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL scan shift: no +length%0d given", chain);
        $fatal(1);
      end
      length[chain] = value;
      if (value > longest) longest = value;
    end
    cycles = longest + COMPARED;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan shift: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
  endtask

  // ==== Pattern =======================================================

  // An own xorshift stream per chain, so that two chains swapped or
  // shorted show up as mismatches.
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  task automatic make_pattern();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[chain][cycle] = state[0];
      end
    end
  endtask

  // ==== Shift =========================================================

  // Each 10 ns cycle: clock low, new scan_in, strobe, rising edge. The
  // strobe in cycle n sees the state after n rising edges, and the chain's
  // last flop then holds the bit sent in cycle n - L.
  initial begin
    read_lengths();
    make_pattern();
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      clk = 1'b0;
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][cycle];
      end
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #1 clk = 1'b1;
      #5;
    end
    check();
  end

  // ==== Check =========================================================

  // Every flop inverts (QN), so a chain of odd length returns the
  // complement.
  task automatic check();
    int failed;
    int mismatches;
    int unknown;
    int first;
    logic invert;
    logic expected;
    logic observed;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      unknown = 0;
      first = -1;
      invert = length[chain][0];

      // The strobed bit is copied first, because Icarus misreads
      // $isunknown on a two-dimensional array word.
      for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
        expected = sent[chain][cycle - length[chain]] ^ invert;
        observed = seen[chain][cycle];
        if (observed !== expected) begin
          if (observed !== 1'b0 && observed !== 1'b1) unknown++;
          else mismatches++;
          if (first < 0) first = cycle;
        end
      end

      if (mismatches + unknown == 0) begin
        $display("scan shift: chain %2d length %4d %s, %0d bits match", chain, length[chain],
                 invert ? "inverted" : "true", cycles - length[chain] + 1);
      end else begin
        $display("scan shift: chain %2d length %4d FAIL, %0d wrong and %0d unknown bits, first in cycle %0d",
                 chain, length[chain], mismatches, unknown, first);
        failed++;
      end
    end

    if (failed == 0) begin
      $display("PASS scan shift: %0d chains flushed in %0d cycles", CHAINS, cycles);
      $finish;
    end
    $display("FAIL scan shift: %0d of %0d chains", failed, CHAINS);
    $fatal(1);
  endtask

endmodule
