// ----------------------------------------------------------------------
// pbuf_test_wrappers.sv
// Functional-port testbench for the four macro wrappers
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module pbuf_test_wrappers;

  logic clk = 1'b0;
  int   errors = 0;

  always #500 clk = !clk;

  // ---- Single-port RAMs ----------------------------------------------
  logic        ram_ce = 1'b0;
  logic        ram_we = 1'b0;
  logic [7:0]  ram_addr = '0;
  logic [63:0] ram_wdata = '0;
  logic [63:0] bank_rdata;
  logic [31:0] page_table_rdata;
  logic        bank_fail;
  logic        page_table_fail;

  // ---- Register files ------------------------------------------------
  logic        rf_wen = 1'b0;
  logic [6:0]  rf_waddr = '0;
  logic [63:0] rf_wdata = '0;
  logic        rf_ren = 1'b0;
  logic [6:0]  rf_raddr = '0;
  logic [63:0] free_list_rdata;
  logic [45:0] span_log_rdata;
  logic        free_list_fail;
  logic        span_log_fail;

  // ---- Collar test inputs --------------------------------------------
  logic        bist_sel = 1'b0;
  logic        bist_we = 1'b0;
  logic        bist_re = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_cmp = 1'b0;
  logic        bist_expect = 1'b0;
  logic        bist_clear = 1'b1;

  pbuf_mem_256x64 u_bank (
    .clk (clk), .ce (ram_ce), .we (ram_we), .addr (ram_addr), .wdata (ram_wdata), .rdata (bank_rdata),
    .bist_sel (bist_sel), .bist_we (bist_we), .bist_re (bist_re), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_cmp (bist_cmp), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (bank_fail)
  );

  pbuf_mem_256x32 u_page_table (
    .clk (clk), .ce (ram_ce), .we (ram_we), .addr (ram_addr), .wdata (ram_wdata[31:0]),
    .rdata (page_table_rdata),
    .bist_sel (bist_sel), .bist_we (bist_we), .bist_re (bist_re), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_cmp (bist_cmp), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (page_table_fail)
  );

  pbuf_mem_128x64 u_free_list (
    .clk (clk), .wen (rf_wen), .waddr (rf_waddr), .wdata (rf_wdata), .ren (rf_ren),
    .raddr (rf_raddr), .rdata (free_list_rdata),
    .bist_sel (bist_sel), .bist_we (bist_we), .bist_re (bist_re), .bist_addr (bist_addr[6:0]),
    .bist_data (bist_data), .bist_cmp (bist_cmp), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (free_list_fail)
  );

  pbuf_mem_32x46 u_span_log (
    .clk (clk), .wen (rf_wen), .waddr (rf_waddr[4:0]), .wdata (rf_wdata[45:0]), .ren (rf_ren),
    .raddr (rf_raddr[4:0]), .rdata (span_log_rdata),
    .bist_sel (bist_sel), .bist_we (bist_we), .bist_re (bist_re), .bist_addr (bist_addr[4:0]),
    .bist_data (bist_data), .bist_cmp (bist_cmp), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (span_log_fail)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("%0t %s", $time, message);
    end
  endtask

  // ---- Reference contents --------------------------------------------
  logic [63:0] ram_model [256];
  logic [63:0] rf_model [32];

  initial begin
    logic [63:0] expected_ram;
    logic [63:0] expected_rf;
    bit          ram_read;
    bit          rf_read;

    @(posedge clk);
    #1;
    bist_clear = 1'b0;

    // Fill, with the register files written only where both alias
    for (int a = 0; a < 256; a++) begin
      ram_model[a] = {$urandom, $urandom};
      ram_ce    = 1'b1;
      ram_we    = 1'b1;
      ram_addr  = 8'(a);
      ram_wdata = ram_model[a];
      if (a < 32) begin
        rf_model[a] = {$urandom, $urandom};
        rf_wen   = 1'b1;
        rf_waddr = 7'(a);
        rf_wdata = rf_model[a];
      end else begin
        rf_wen = 1'b0;
      end
      @(posedge clk);
      #1;
    end
    ram_ce = 1'b0;
    ram_we = 1'b0;
    rf_wen = 1'b0;

    // Random traffic, read data checked in the cycle after each read
    ram_read = 1'b0;
    rf_read  = 1'b0;
    for (int i = 0; i < 4000; i++) begin
      ram_ce    = ($urandom_range(0, 3) != 0);
      ram_we    = 1'($urandom_range(0, 1));
      ram_addr  = 8'($urandom_range(0, 15));
      ram_wdata = {$urandom, $urandom};
      rf_wen    = 1'($urandom_range(0, 1));
      rf_waddr  = 7'($urandom_range(0, 7));
      rf_wdata  = {$urandom, $urandom};
      rf_ren    = 1'($urandom_range(0, 1));
      rf_raddr  = 7'($urandom_range(0, 7));
      @(posedge clk);
      if (ram_ce && !ram_we) begin
        expected_ram = ram_model[ram_addr];
      end
      if (ram_ce && ram_we) begin
        ram_model[ram_addr] = ram_wdata;
      end
      if (rf_ren) begin
        expected_rf = rf_model[rf_raddr[4:0]];
      end
      if (rf_wen) begin
        rf_model[rf_waddr[4:0]] = rf_wdata;
      end
      ram_read = ram_read || (ram_ce && !ram_we);
      rf_read  = rf_read || rf_ren;
      #1;
      if (ram_read) begin
        check(bank_rdata === expected_ram, "256x64 read data");
        check(page_table_rdata === expected_ram[31:0], "256x32 read data");
      end
      if (rf_read) begin
        check(free_list_rdata === expected_rf, "128x64 read data");
        check(span_log_rdata === expected_rf[45:0], "32x46 read data");
      end
    end
    ram_ce = 1'b0;
    rf_wen = 1'b0;
    rf_ren = 1'b0;

    // Collar: test port writes ones, compare flags a zero background
    bist_sel  = 1'b1;
    bist_we   = 1'b1;
    bist_addr = 8'd3;
    bist_data = 1'b1;
    @(posedge clk);
    #1;
    bist_we = 1'b0;
    bist_re = 1'b1;
    @(posedge clk);
    #1;
    bist_re     = 1'b0;
    bist_cmp    = 1'b1;
    bist_expect = 1'b1;
    @(posedge clk);
    #1;
    check({bank_fail, page_table_fail, free_list_fail, span_log_fail} === 4'b0000, "collar flagged a good word");
    bist_expect = 1'b0;
    @(posedge clk);
    #1;
    bist_cmp = 1'b0;
    check({bank_fail, page_table_fail, free_list_fail, span_log_fail} === 4'b1111, "collar missed a bad word");
    bist_clear = 1'b1;
    @(posedge clk);
    #1;
    check({bank_fail, page_table_fail, free_list_fail, span_log_fail} === 4'b0000, "collar clear");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
