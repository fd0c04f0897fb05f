// ----------------------------------------------------------------------
// pbuf_xcheck_tb.sv
// Four-state reset check of the pbuf_top control outputs
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module pbuf_xcheck_tb;

  // ==== Settings ======================================================

  localparam real CLK_HALF_NS    = 0.5;
  localparam real PCLK_HALF_NS   = 5.0;
  localparam real PCLK_OFFSET_NS = 3.3;
  localparam int  RESET_EDGES    = 3;
  localparam int  CORE_HOLD      = 16;
  localparam int  APB_HOLD       = 6;
  localparam int  FILL_LIMIT     = 400;
  localparam int  WAIT_LIMIT     = 100;
  localparam int  REPORT_LIMIT   = 10;

  // ==== Ports =========================================================

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  // ---- West edge -----------------------------------------------------
  logic          in_valid;
  wire           in_ready;
  logic [255:0]  in_data;
  logic          in_sop;
  logic          in_eop;
  logic [4:0]    in_copies;

  // ---- East edge -----------------------------------------------------
  logic [3:0]    req_valid;
  wire  [3:0]    req_ready;
  logic [35:0]   req_page;
  logic [7:0]    req_cell;
  logic [23:0]   req_tag;
  wire  [3:0]    rd_valid;
  wire  [1023:0] rd_data;
  wire  [23:0]   rd_tag;
  logic [3:0]    span_valid;
  wire  [3:0]    span_ready;
  logic [35:0]   span_head;
  logic [35:0]   span_pages;

  // ---- North edge ----------------------------------------------------
  wire           qm_valid;
  wire  [8:0]    qm_page;
  wire  [1:0]    qm_cells;
  wire           qm_sop;
  wire           qm_eop;
  wire  [4:0]    qm_copies;
  logic [11:0]   paddr;
  logic          psel;
  logic          penable;
  logic          pwrite;
  logic [31:0]   pwdata;
  wire  [31:0]   prdata;
  wire           pready;
  wire           pslverr;

  // ---- South edge ----------------------------------------------------
  logic          scan_en   = 1'b0;
  logic          test_mode = 1'b0;
  logic [39:0]   scan_in   = 'x;
  wire  [39:0]   scan_out;

  pbuf_top u_dut (
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_sop     (in_sop),
    .in_eop     (in_eop),
    .in_copies  (in_copies),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_page   (req_page),
    .req_cell   (req_cell),
    .req_tag    (req_tag),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .rd_tag     (rd_tag),
    .span_valid (span_valid),
    .span_ready (span_ready),
    .span_head  (span_head),
    .span_pages (span_pages),
    .qm_valid   (qm_valid),
    .qm_page    (qm_page),
    .qm_cells   (qm_cells),
    .qm_sop     (qm_sop),
    .qm_eop     (qm_eop),
    .qm_copies  (qm_copies),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==== Clocks ========================================================

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // ==== Monitors ======================================================

  // Outputs are sampled on the falling edge of their clock. Payload
  // inputs are X whenever their valid is 0, as the interface allows, so
  // a control output that follows a payload shows up here too.
  int  errors     = 0;
  int  clk_count  = 0;
  int  clk_low    = 0;
  int  pclk_low   = 0;
  bit  clk_known  = 1'b0;
  bit  pclk_known = 1'b0;
  bit  finished   = 1'b0;

  // Edges with the reset low before the ports read closed, in the runs
  // of each reset alone.
  bit  core_alone  = 1'b0;
  bit  apb_alone   = 1'b0;
  int  core_closed = -1;
  int  apb_closed  = -1;

  // Icarus returns 1 from $isunknown on a known concatenation wider than
  // 32 bits, so the reduction is used in its place.
  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= REPORT_LIMIT) $display("xcheck: %0t ns: %s", $realtime / 1000.0, text);
  endfunction

  always @(posedge clk) begin
    clk_count++;
    clk_low = rst_n ? 0 : clk_low + 1;
    if (clk_low >= RESET_EDGES) clk_known = 1'b1;
  end

  always @(posedge pclk) begin
    pclk_low = presetn ? 0 : pclk_low + 1;
    if (pclk_low >= RESET_EDGES) pclk_known = 1'b1;
  end

  always @(negedge clk) begin
    if (clk_known && !finished) begin
      if (unknown({in_ready, req_ready, span_ready, rd_valid, qm_valid, scan_out}))
        error($sformatf("clk output unknown: in_ready %b req_ready %b span_ready %b rd_valid %b qm_valid %b scan_out %h",
                        in_ready, req_ready, span_ready, rd_valid, qm_valid, scan_out));
      if (core_alone && core_closed < 0 && clk_low > 0 && {in_ready, req_ready, span_ready} === '0)
        core_closed = clk_low;
      if (clk_low >= RESET_EDGES && {in_ready, req_ready, span_ready, rd_valid, qm_valid} !== '0)
        error($sformatf("rst_n low for %0d edges: in_ready %b req_ready %b span_ready %b rd_valid %b qm_valid %b",
                        clk_low, in_ready, req_ready, span_ready, rd_valid, qm_valid));
    end
  end

  always @(negedge pclk) begin
    if (pclk_known && !finished) begin
      if (unknown({pready, pslverr}))
        error($sformatf("pclk output unknown: pready %b pslverr %b", pready, pslverr));
      if (apb_alone && apb_closed < 0 && pclk_low > 0 && pready === 1'b0)
        apb_closed = pclk_low;
      if (pclk_low >= RESET_EDGES && pready !== 1'b0)
        error($sformatf("presetn low for %0d edges: pready %b", pclk_low, pready));
    end
  end

  // ==== Drivers =======================================================

  task automatic idle_traffic();
    in_valid   = 1'b0;
    in_data    = 'x;
    in_sop     = 1'bx;
    in_eop     = 1'bx;
    in_copies  = 'x;
    req_valid  = '0;
    req_page   = 'x;
    req_cell   = 'x;
    req_tag    = 'x;
    span_valid = '0;
    span_head  = 'x;
    span_pages = 'x;
  endtask

  task automatic idle_apb();
    psel    = 1'b0;
    penable = 1'b0;
    paddr   = 'x;
    pwrite  = 1'bx;
    pwdata  = 'x;
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  // Holds the offered transfer until the edge at which its ready is 1.
  task automatic wait_ready(input string name, input int port);
    logic ready;
    int   cycle;
    ready = 1'b0;
    cycle = 0;
    while (ready !== 1'b1 && cycle < WAIT_LIMIT) begin
      @(posedge clk);
      case (port)
        0:       ready = in_ready;
        1:       ready = req_ready[0];
        default: ready = span_ready[0];
      endcase
      cycle++;
    end
    if (ready !== 1'b1) error($sformatf("%s not accepted in %0d cycles", name, WAIT_LIMIT));
    #0.1;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    #0.5;
    psel   = 1'b1;
    paddr  = address;
    pwrite = 1'b0;
    @(posedge pclk);
    #0.5;
    penable = 1'b1;
    @(posedge pclk);
    for (int cycle = 1; cycle < WAIT_LIMIT && pready !== 1'b1; cycle++) @(posedge pclk);
    if (pready !== 1'b1) error($sformatf("APB read of %h not completed in %0d cycles", address, WAIT_LIMIT));
    data = prdata;
    #0.5;
    idle_apb();
  endtask

  // ==== Sequence ======================================================

  logic [8:0]  page;
  logic [31:0] data;
  int          release_edge;

  initial begin
    idle_traffic();
    idle_apb();

    // ---- Both resets, then one cell through the slice ----
    fork
      begin
        clk_cycles(CORE_HOLD);
        rst_n = 1'b1;
        release_edge = clk_count;
      end
      begin
        repeat (APB_HOLD) @(posedge pclk);
        #0.5 presetn = 1'b1;
      end
    join

    while (clk_count - release_edge < FILL_LIMIT && in_ready !== 1'b1) clk_cycles(1);
    if (in_ready !== 1'b1) error($sformatf("in_ready still %b %0d cycles after rst_n rose", in_ready, FILL_LIMIT));
    $display("xcheck: in_ready rose %0d cycles after rst_n", clk_count - release_edge);

    apb_read(12'h000, data);
    if (data !== 32'h5042_5546) error($sformatf("ID reads %h", data));

    in_valid  = 1'b1;
    in_data   = {8{32'h0123_4567}};
    in_sop    = 1'b1;
    in_eop    = 1'b1;
    in_copies = 5'd1;
    wait_ready("cell", 0);
    idle_traffic();

    for (int cycle = 0; cycle < WAIT_LIMIT && qm_valid !== 1'b1; cycle++) clk_cycles(1);
    if (qm_valid !== 1'b1) error("no page record for the cell");
    page = qm_page;
    $display("xcheck: cell stored in page %0d", page);
    clk_cycles(2);

    req_valid[0]    = 1'b1;
    req_page[8:0]   = page;
    req_cell[1:0]   = 2'd0;
    req_tag[5:0]    = 6'd1;
    wait_ready("read request", 1);
    idle_traffic();

    for (int cycle = 0; cycle < WAIT_LIMIT && rd_valid[0] !== 1'b1; cycle++) clk_cycles(1);
    if (rd_valid[0] !== 1'b1) error("no read data for the request");
    else if (rd_data[255:0] !== {8{32'h0123_4567}}) error("read data differs from the cell written");
    clk_cycles(2);

    span_valid[0]      = 1'b1;
    span_head[8:0]     = page;
    span_pages[8:0]    = 9'd1;
    wait_ready("span record", 2);
    idle_traffic();
    clk_cycles(300);

    // ---- rst_n alone ----
    if ({in_ready, req_ready, span_ready} !== '1) error("a ready output is low before rst_n alone");
    core_alone = 1'b1;
    rst_n = 1'b0;
    clk_cycles(CORE_HOLD);
    rst_n = 1'b1;
    core_alone = 1'b0;
    $display("xcheck: rst_n alone, in_ready, req_ready and span_ready read 0 after %0d clk edges", core_closed);
    clk_cycles(FILL_LIMIT);
    apb_read(12'h014, data);
    if (data !== 32'd64) error($sformatf("CONFIG reads %h after rst_n alone", data));

    // ---- presetn alone ----
    @(posedge pclk);
    apb_alone = 1'b1;
    #0.5 presetn = 1'b0;
    repeat (APB_HOLD) @(posedge pclk);
    #0.5 presetn = 1'b1;
    apb_alone = 1'b0;
    $display("xcheck: presetn alone, pready read 0 after %0d pclk edges", apb_closed);
    apb_read(12'h000, data);
    if (data !== 32'h5042_5546) error($sformatf("ID reads %h after presetn alone", data));
    clk_cycles(50);

    finished = 1'b1;
    if (errors == 0) begin
      $display("PASS xcheck: control outputs known and closed through both resets, each reset alone and one cell");
      $finish;
    end
    $display("FAIL xcheck: %0d errors", errors);
    $fatal(1);
  end

endmodule
