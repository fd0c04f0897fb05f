// ----------------------------------------------------------------------
// pbuf_test_mbist.sv
// Unit testbench for MBIST, collars and APB block
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module pbuf_test_mbist;

  // ---- Clocks and resets ---------------------------------------------
  // The pclk period is slightly off ten core periods, so that the phase
  // between the domains walks through every position.
  localparam int CLK_HALF_PS  = 500;
  localparam int PCLK_HALF_PS = 5015;

  localparam logic [11:0] OFFSET_ID          = 12'h000;
  localparam logic [11:0] OFFSET_MBIST_CTRL  = 12'h004;
  localparam logic [11:0] OFFSET_MBIST_STAT  = 12'h008;
  localparam logic [11:0] OFFSET_MBIST_FAIL0 = 12'h00C;
  localparam logic [11:0] OFFSET_MBIST_FAIL1 = 12'h010;
  localparam logic [11:0] OFFSET_CONFIG      = 12'h014;
  localparam logic [11:0] OFFSET_OCCUPANCY   = 12'h018;
  localparam logic [11:0] OFFSET_DROPPED     = 12'h01C;
  localparam logic [11:0] OFFSET_DISCARDED   = 12'h020;

  localparam int MBIST_CYCLE_LIMIT = 10000;
  localparam int SNAPSHOT_AGE_LIMIT = 70;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n_raw = 1'b0;
  logic presetn_raw = 1'b0;
  logic rst_n;
  logic presetn_sync;

  always #(CLK_HALF_PS) clk = !clk;
  always #(PCLK_HALF_PS) pclk = !pclk;

  pbuf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n_raw),
    .rst_n_out (rst_n)
  );

  pbuf_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn_raw),
    .rst_n_out (presetn_sync)
  );

  // ---- Device under test ---------------------------------------------
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        mbist_start;
  logic [7:0]  batch_window;
  logic        mbist_busy;
  logic        mbist_done;
  logic [38:0] mbist_fail;
  logic [9:0]  occupancy;
  logic [15:0] dropped;
  logic [15:0] discarded;

  logic        drain_idle;
  logic        close;
  logic        run;
  logic [3:0]  bank_done_raw;
  logic [31:0] bank_fail_raw;
  logic [3:0]  bank_done;
  logic [31:0] bank_fail;
  logic        run_out;

  pbuf_apb u_apb (
    .pclk         (pclk),
    .presetn_sync (presetn_sync),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_start  (mbist_start),
    .batch_window (batch_window),
    .mbist_busy   (mbist_busy),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .occupancy    (occupancy),
    .dropped      (dropped),
    .discarded    (discarded)
  );

  logic       pt_we;
  logic       pt_re;
  logic [7:0] pt_addr;
  logic       pt_data;
  logic       pt_cmp;
  logic       pt_expect;
  logic       pt_clear;
  logic [1:0] pt_fail;
  logic       fl_we;
  logic       fl_re;
  logic [6:0] fl_addr;
  logic       fl_data;
  logic       fl_cmp;
  logic       fl_expect;
  logic       fl_clear;
  logic       fl_fail;
  logic       log_we;
  logic       log_re;
  logic [4:0] log_addr;
  logic       log_data;
  logic       log_cmp;
  logic       log_expect;
  logic       log_clear;
  logic [3:0] log_fail;

  pbuf_mbist u_mbist (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .start                  (mbist_start),
    .drain_idle             (drain_idle),
    .close                  (close),
    .run                    (run),
    .busy                   (mbist_busy),
    .done                   (mbist_done),
    .fail                   (mbist_fail),
    .bank_done              (bank_done),
    .bank_fail              (bank_fail),
    .page_table_bist_we     (pt_we),
    .page_table_bist_re     (pt_re),
    .page_table_bist_addr   (pt_addr),
    .page_table_bist_data   (pt_data),
    .page_table_bist_cmp    (pt_cmp),
    .page_table_bist_expect (pt_expect),
    .page_table_bist_clear  (pt_clear),
    .page_table_bist_fail   (pt_fail),
    .free_list_bist_we      (fl_we),
    .free_list_bist_re      (fl_re),
    .free_list_bist_addr    (fl_addr),
    .free_list_bist_data    (fl_data),
    .free_list_bist_cmp     (fl_cmp),
    .free_list_bist_expect  (fl_expect),
    .free_list_bist_clear   (fl_clear),
    .free_list_bist_fail    (fl_fail),
    .span_log_bist_we       (log_we),
    .span_log_bist_re       (log_re),
    .span_log_bist_addr     (log_addr),
    .span_log_bist_data     (log_data),
    .span_log_bist_cmp      (log_cmp),
    .span_log_bist_expect   (log_expect),
    .span_log_bist_clear    (log_clear),
    .span_log_bist_fail     (log_fail)
  );

  // ---- Partitions ----------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_out   <= 1'b0;
      bank_done <= '0;
      bank_fail <= '0;
    end else begin
      run_out   <= run;
      bank_done <= bank_done_raw;
      bank_fail <= bank_fail_raw;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    pbuf_test_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .mbist_run  (run_out),
      .mbist_done (bank_done_raw[b]),
      .mbist_fail (bank_fail_raw[8*b+7:8*b])
    );
  end

  // ---- Top macros ----------------------------------------------------
  for (genvar m = 0; m < 2; m++) begin : gen_page_table
    logic [31:0] rdata;

    pbuf_mem_256x32 u_mem (
      .clk         (clk),
      .ce          (1'b0),
      .we          (1'b0),
      .addr        (8'd0),
      .wdata       (32'd0),
      .rdata       (rdata),
      .bist_sel    (run),
      .bist_we     (pt_we),
      .bist_re     (pt_re),
      .bist_addr   (pt_addr),
      .bist_data   (pt_data),
      .bist_cmp    (pt_cmp),
      .bist_expect (pt_expect),
      .bist_clear  (pt_clear),
      .bist_fail   (pt_fail[m])
    );
  end

  logic [63:0] free_list_rdata;

  pbuf_mem_128x64 u_free_list (
    .clk         (clk),
    .wen         (1'b0),
    .waddr       (7'd0),
    .wdata       (64'd0),
    .ren         (1'b0),
    .raddr       (7'd0),
    .rdata       (free_list_rdata),
    .bist_sel    (run),
    .bist_we     (fl_we),
    .bist_re     (fl_re),
    .bist_addr   (fl_addr),
    .bist_data   (fl_data),
    .bist_cmp    (fl_cmp),
    .bist_expect (fl_expect),
    .bist_clear  (fl_clear),
    .bist_fail   (fl_fail)
  );

  for (genvar g = 0; g < 4; g++) begin : gen_span_log
    logic [45:0] rdata;

    pbuf_mem_32x46 u_mem (
      .clk         (clk),
      .wen         (1'b0),
      .waddr       (5'd0),
      .wdata       (46'd0),
      .ren         (1'b0),
      .raddr       (5'd0),
      .rdata       (rdata),
      .bist_sel    (run),
      .bist_we     (log_we),
      .bist_re     (log_re),
      .bist_addr   (log_addr),
      .bist_data   (log_data),
      .bist_cmp    (log_cmp),
      .bist_expect (log_expect),
      .bist_clear  (log_clear),
      .bist_fail   (log_fail[g])
    );
  end

  // ---- Core stand-in -------------------------------------------------
  // Status counters move every cycle so that snapshot age can be measured.
  longint unsigned cycle = 0;
  int              drain_hold = 0;
  int              drain_busy = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  assign occupancy = cycle[9:0];
  assign dropped   = cycle[15:0];
  assign discarded = ~cycle[15:0];

  // Drain stays busy for drain_hold cycles after close, with one idle blip.
  always_ff @(posedge clk) begin
    if (!close) begin
      drain_busy <= drain_hold;
    end else if (drain_busy > 0) begin
      drain_busy <= drain_busy - 1;
    end
  end

  assign drain_idle = (drain_busy == 0) || (drain_busy == drain_hold / 2) || (!close && cycle[2]);

  // ---- Monitors ------------------------------------------------------
  int              errors = 0;
  longint unsigned last_start_write = 0;
  bit              start_written = 1'b0;
  int              start_pulses = 0;
  int              idle_run = 0;
  logic            close_seen = 1'b0;
  logic            run_seen = 1'b0;
  logic            start_seen = 1'b0;

  task automatic fail_check(input string message);
    errors++;
    $error("%0t %s", $time, message);
  endtask

  always @(posedge clk) begin
    if (mbist_start) begin
      start_pulses++;
      if (!start_written || cycle - last_start_write > 8) begin
        fail_check("start pulse with no start write in the last 8 cycles");
      end
      start_written = 1'b0;
    end
    if (close && !close_seen && !start_seen) begin
      fail_check("ports closed without a start pulse");
    end
    if (start_seen && rst_n && !close) begin
      fail_check("close did not follow the start pulse at once");
    end
    if (run && !run_seen && idle_run < 16) begin
      fail_check($sformatf("collars switched after only %0d idle cycles", idle_run));
    end
    idle_run   = (close && drain_idle) ? idle_run + 1 : 0;
    close_seen <= close;
    run_seen   <= run;
    start_seen <= mbist_start && rst_n;
  end

  int pready_wait = 0;
  int pready_wait_worst = 0;

  always @(posedge pclk) begin
    if (!presetn_sync && pready) begin
      fail_check("pready high in reset");
    end
    if (!presetn_sync) begin
      pready_wait = 0;
    end else if (!pready) begin
      pready_wait++;
      if (pready_wait > pready_wait_worst) begin
        pready_wait_worst = pready_wait;
      end
    end
  end

  // Busy as the APB block would report it must never drop while the run
  // state is set and no result is there yet.
  logic busy_before = 1'b0;

  always @(posedge pclk) begin
    if (pready && busy_before && !u_apb.u_regs.mbist_busy && !u_apb.u_regs.read_done
        && close && !mbist_done && rst_n) begin
      fail_check("APB busy dropped during a run");
    end
    busy_before <= u_apb.u_regs.mbist_busy;
  end

  // ---- March sequence on the span logs -------------------------------
  // Every operation on the 32-word collar bundle is checked against March
  // C- written out here, read compares included.
  typedef struct {
    bit         write;
    logic [4:0] addr;
    bit         value;
  } march_op_t;

  march_op_t expected_ops[$];
  march_op_t pending_compare;
  bit        compare_due = 1'b0;
  int        march_ops_seen = 0;

  task automatic push_element(input bit down, input int reads, input bit read_value,
                              input int writes, input bit write_value);
    march_op_t op;
    for (int i = 0; i < 32; i++) begin
      op.addr = down ? 5'(31 - i) : 5'(i);
      if (reads > 0) begin
        op.write = 1'b0;
        op.value = read_value;
        expected_ops.push_back(op);
      end
      if (writes > 0) begin
        op.write = 1'b1;
        op.value = write_value;
        expected_ops.push_back(op);
      end
    end
  endtask

  task automatic load_march();
    expected_ops.delete();
    push_element(1'b0, 0, 1'b0, 1, 1'b0);
    push_element(1'b0, 1, 1'b0, 1, 1'b1);
    push_element(1'b0, 1, 1'b1, 1, 1'b0);
    push_element(1'b1, 1, 1'b0, 1, 1'b1);
    push_element(1'b1, 1, 1'b1, 1, 1'b0);
    push_element(1'b0, 1, 1'b0, 0, 1'b0);
  endtask

  always @(posedge clk) begin
    march_op_t op;
    if (!rst_n || mbist_start) begin
      load_march();
      compare_due = 1'b0;
    end else begin
      if (compare_due != log_cmp) begin
        fail_check("span-log compare not one cycle after its read");
      end
      if (log_cmp && log_expect !== pending_compare.value) begin
        fail_check("span-log compare with the wrong expected value");
      end
      compare_due = 1'b0;
      if (log_we || log_re) begin
        march_ops_seen++;
        if (!run || (log_we && log_re) || expected_ops.size() == 0) begin
          fail_check("span-log operation outside the march");
        end else begin
          op = expected_ops.pop_front();
          if (op.write != log_we || op.addr != log_addr || (op.write && op.value != log_data)) begin
            fail_check($sformatf("span-log op %0d: %s addr %0d, expected %s addr %0d value %0d",
                                 march_ops_seen, log_we ? "write" : "read", log_addr,
                                 op.write ? "write" : "read", op.addr, op.value));
          end
          if (!op.write) begin
            pending_compare = op;
            compare_due     = 1'b1;
          end
        end
      end
      if (mbist_done && expected_ops.size() != 0) begin
        fail_check("march finished early");
      end
    end
  end

  // ---- APB master ----------------------------------------------------
  longint unsigned last_done_cycle = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] read_value, output logic error);
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (pready) begin
        break;
      end
    end
    read_value = prdata;
    error      = pslverr;
    @(posedge pclk);
    last_done_cycle = cycle;
    if (write && addr == OFFSET_MBIST_CTRL && data[0]) begin
      last_start_write = cycle;
      start_written    = 1'b1;
    end
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_transfer(1'b1, addr, data, unused, error);
    if (error) begin
      fail_check($sformatf("write to 0x%03h gave pslverr", addr));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] value);
    logic error;
    apb_transfer(1'b0, addr, 32'd0, value, error);
    if (error) begin
      fail_check($sformatf("read of 0x%03h gave pslverr", addr));
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(addr, value);
    if (value !== expected) begin
      fail_check($sformatf("%s: read 0x%08h, expected 0x%08h", what, value, expected));
    end
  endtask

  // ---- Scenario steps ------------------------------------------------
  int expected_fail = -1;

  task automatic reset_both();
    rst_n_raw   = 1'b0;
    presetn_raw = 1'b0;
    repeat (4) @(posedge pclk);
    rst_n_raw   = 1'b1;
    presetn_raw = 1'b1;
    repeat (2) @(posedge pclk);
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #1;
    rst_n_raw = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    rst_n_raw = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    @(posedge pclk);
    #1;
    presetn_raw = 1'b0;
    repeat (cycles) @(posedge pclk);
    #1;
    presetn_raw = 1'b1;
  endtask

  task automatic wait_done(output longint unsigned cycles, output logic [31:0] status);
    longint unsigned start_cycle;
    start_cycle = last_done_cycle;
    forever begin
      apb_read(OFFSET_MBIST_STAT, status);
      if (status[1] || cycle - start_cycle > 2 * MBIST_CYCLE_LIMIT) begin
        break;
      end
    end
    cycles = last_done_cycle - start_cycle;
  endtask

  task automatic check_result(input logic [31:0] status, input string what);
    logic [31:0] fail0;
    logic [31:0] fail1;
    logic [38:0] fail_bits;
    logic [38:0] expected_bits;
    apb_read(OFFSET_MBIST_FAIL0, fail0);
    apb_read(OFFSET_MBIST_FAIL1, fail1);
    fail_bits     = {fail1[6:0], fail0};
    expected_bits = (expected_fail < 0) ? '0 : (39'd1 << expected_fail);
    if (fail_bits !== expected_bits || fail1[31:7] !== '0) begin
      fail_check($sformatf("%s: fail bits %010h, expected %010h", what, fail_bits, expected_bits));
    end
    if (status[2] !== (expected_fail >= 0)) begin
      fail_check($sformatf("%s: status fail bit %0b", what, status[2]));
    end
  endtask

  task automatic run_mbist(input string what);
    longint unsigned cycles;
    logic [31:0]     status;
    apb_write(OFFSET_MBIST_CTRL, 32'd1);
    wait_done(cycles, status);
    if (!status[1]) begin
      fail_check($sformatf("%s: done never read 1", what));
    end
    if (status[0]) begin
      fail_check($sformatf("%s: busy still 1 with done", what));
    end
    if (cycles > MBIST_CYCLE_LIMIT) begin
      fail_check($sformatf("%s: %0d cycles", what, cycles));
    end
    $display("FIGURE mbist_cycles %0d", cycles);
    check_result(status, what);
  endtask

  // ---- Tests ---------------------------------------------------------
  task automatic test_mbist();
    logic [31:0] status;
    int          pulses;
    drain_hold = 0;
    run_mbist("first run");

    // A second start before a core reset is refused and keeps the result
    pulses = start_pulses;
    apb_write(OFFSET_MBIST_CTRL, 32'd1);
    apb_read(OFFSET_MBIST_STAT, status);
    if (status[1:0] !== 2'b01) begin
      fail_check($sformatf("pending start: status %03b", status[2:0]));
    end
    repeat (20) @(posedge pclk);
    apb_read(OFFSET_MBIST_STAT, status);
    if (status[2:0] !== {expected_fail >= 0, 2'b10} || start_pulses != pulses) begin
      fail_check($sformatf("refused start: status %03b", status[2:0]));
    end
    check_result(status, "kept after refused start");

    core_reset(5);
    repeat (40) @(posedge pclk);
    apb_read(OFFSET_MBIST_STAT, status);
    if (status[2:0] !== {expected_fail >= 0, 2'b10}) begin
      fail_check($sformatf("after core reset status %03b", status[2:0]));
    end
    if (close || run) begin
      fail_check("ports still closed after core reset");
    end
    check_result(status, "kept through core reset");

    drain_hold = 40;
    run_mbist("second run");
  endtask

  task automatic test_core_reset();
    logic [31:0]     status;
    int              pulses;
    longint unsigned cycles;
    drain_hold = 30;

    // Reset while draining
    drain_hold = 60;
    apb_write(OFFSET_MBIST_CTRL, 32'd1);
    repeat (4) @(posedge pclk);
    if (!close) begin
      fail_check("ports not closed after start");
    end
    core_reset(3);
    repeat (6) @(posedge pclk);
    apb_read(OFFSET_MBIST_STAT, status);
    if (status[2:0] !== 3'b000) begin
      fail_check($sformatf("reset in drain: status %03b", status[2:0]));
    end

    // Reset in the middle of the march
    apb_write(OFFSET_MBIST_CTRL, 32'd1);
    repeat (100) @(posedge pclk);
    if (!run) begin
      fail_check("march not running");
    end
    core_reset(2);
    repeat (3) @(posedge clk);
    #1;
    if (close || run) begin
      fail_check("run state kept through core reset");
    end
    pulses = start_pulses;
    repeat (400) @(posedge pclk);
    apb_read(OFFSET_MBIST_STAT, status);
    if (status[2:0] !== 3'b000) begin
      fail_check($sformatf("reset mid-march: status %03b", status[2:0]));
    end

    // A start written while the core is in reset is dropped
    rst_n_raw = 1'b0;
    apb_write(OFFSET_MBIST_CTRL, 32'd1);
    repeat (10) @(posedge pclk);
    rst_n_raw = 1'b1;
    repeat (50) @(posedge pclk);
    if (start_pulses != pulses || close) begin
      fail_check("start taken across a core reset");
    end
    apb_read(OFFSET_MBIST_STAT, status);
    if (status[2:0] !== 3'b000) begin
      fail_check($sformatf("dropped start: status %03b", status[2:0]));
    end

    // Start in the first cycle after the reset ends
    core_reset(8);
    apb_write(OFFSET_MBIST_CTRL, 32'd1);
    wait_done(cycles, status);
    if (status[2:0] !== {expected_fail >= 0, 2'b10}) begin
      fail_check($sformatf("run after resets: status %03b", status[2:0]));
    end
    check_result(status, "run after resets");
  endtask

  task automatic test_apb_reset();
    logic [31:0]     status;
    int              pulses;
    longint unsigned cycles;
    drain_hold = 10;

    // presetn in the middle of the march
    apb_write(OFFSET_MBIST_CTRL, 32'd1);
    repeat (60) @(posedge pclk);
    apb_reset(3);
    apb_read(OFFSET_MBIST_STAT, status);
    if (status[2:0] !== 3'b001) begin
      fail_check($sformatf("first read after presetn: status %03b", status[2:0]));
    end
    if (!run) begin
      fail_check("march stopped by presetn");
    end
    wait_done(cycles, status);
    check_result(status, "run across presetn");

    // presetn after done clears the result and starts nothing
    pulses = start_pulses;
    apb_reset(2);
    apb_read(OFFSET_MBIST_STAT, status);
    if (status[2:0] !== 3'b000) begin
      fail_check($sformatf("presetn after done: status %03b", status[2:0]));
    end
    expect_read(OFFSET_MBIST_FAIL0, 32'd0, "fail0 after presetn");
    expect_read(OFFSET_MBIST_FAIL1, 32'd0, "fail1 after presetn");

    // No second run before a core reset
    apb_write(OFFSET_MBIST_CTRL, 32'd1);
    repeat (100) @(posedge pclk);
    if (start_pulses != pulses) begin
      fail_check("start taken after done without a core reset");
    end
    apb_read(OFFSET_MBIST_STAT, status);
    if (status[2:0] !== 3'b000) begin
      fail_check($sformatf("refused start: status %03b", status[2:0]));
    end

    // Both resets together, then a run
    reset_both();
    repeat (100) @(posedge pclk);
    if (start_pulses != pulses) begin
      fail_check("start after both resets");
    end
    run_mbist("run after both resets");
  endtask

  task automatic test_registers();
    logic [31:0]     value;
    logic            error;
    longint unsigned read_cycle;
    longint unsigned age;
    longint unsigned worst = 0;

    expect_read(OFFSET_ID, 32'h5042_5546, "ID");
    expect_read(OFFSET_MBIST_CTRL, 32'd0, "MBIST_CTRL");
    expect_read(OFFSET_CONFIG, 32'd64, "CONFIG reset");
    if (batch_window !== 8'd64) begin
      fail_check("batch window reset value");
    end

    apb_transfer(1'b0, 12'h024, 32'd0, value, error);
    if (!error || value !== 32'd0) begin
      fail_check("unmapped read");
    end
    apb_transfer(1'b1, 12'h0FC, 32'd0, value, error);
    if (!error) begin
      fail_check("unmapped write");
    end
    apb_transfer(1'b0, 12'h006, 32'd0, value, error);
    if (!error) begin
      fail_check("unaligned read");
    end
    apb_transfer(1'b1, OFFSET_ID, 32'd0, value, error);
    if (error) begin
      fail_check("write to a read-only register");
    end
    expect_read(OFFSET_ID, 32'h5042_5546, "ID after write");

    apb_write(OFFSET_CONFIG, 32'hFFFF_FF00);
    expect_read(OFFSET_CONFIG, 32'd1, "CONFIG zero");
    apb_write(OFFSET_CONFIG, 32'd10);
    expect_read(OFFSET_CONFIG, 32'd10, "CONFIG");
    repeat (8) @(posedge pclk);
    if (batch_window !== 8'd10) begin
      fail_check($sformatf("batch window %0d after CONFIG write", batch_window));
    end

    // CONFIG survives a core reset and returns to 64 on presetn
    core_reset(4);
    repeat (8) @(posedge pclk);
    if (batch_window !== 8'd10) begin
      fail_check("batch window lost on core reset");
    end
    apb_reset(2);
    expect_read(OFFSET_CONFIG, 32'd64, "CONFIG after presetn");
    repeat (8) @(posedge pclk);
    if (batch_window !== 8'd64) begin
      fail_check("batch window after presetn");
    end

    // Snapshot age
    for (int i = 0; i < 200; i++) begin
      apb_read(OFFSET_DROPPED, value);
      read_cycle = last_done_cycle;
      age = (read_cycle - longint'(value[15:0])) & 16'hFFFF;
      if (age > worst) begin
        worst = age;
      end
      apb_read(OFFSET_DISCARDED, value);
      age = (last_done_cycle - longint'(~value[15:0] & 16'hFFFF)) & 16'hFFFF;
      if (age > worst) begin
        worst = age;
      end
    end
    apb_read(OFFSET_OCCUPANCY, value);
    if (value[31:10] !== '0) begin
      fail_check("occupancy upper bits");
    end
    $display("snapshot age at most %0d cycles", worst);
    if (worst > SNAPSHOT_AGE_LIMIT) begin
      fail_check($sformatf("snapshot %0d cycles old", worst));
    end
  endtask

  task automatic test_start_race();
    logic [31:0] status;
    int          pulses;
    int          taken = 0;
    int          dropped = 0;
    bit          running;
    drain_hold = 20;
    for (int delay = 0; delay < 48; delay += 2) begin
      for (int which = 0; which < 2; which++) begin
        core_reset(4);
        repeat (10) @(posedge pclk);
        pulses = start_pulses;
        fork
          apb_write(OFFSET_MBIST_CTRL, 32'd1);
          begin
            repeat (delay) @(posedge clk);
            if (which == 0) begin
              core_reset(2 + delay % 3);
            end else begin
              apb_reset(1 + delay % 2);
            end
          end
        join
        repeat (30) @(posedge pclk);
        running = close;
        apb_read(OFFSET_MBIST_STAT, status);
        if (status[0] !== running || status[1] !== 1'b0) begin
          fail_check($sformatf("%s reset %0d cycles into a start: status %03b, run state %0b",
                               which == 0 ? "core" : "apb", delay, status[2:0], running));
        end
        if (start_pulses - pulses > 1) begin
          fail_check("one start write gave two starts");
        end
        if (running) begin
          taken++;
        end else begin
          dropped++;
        end
      end
    end
    $display("start race: %0d runs kept, %0d starts dropped or cancelled", taken, dropped);
  endtask

  // ---- Main ----------------------------------------------------------
  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mbist";
    end
    void'($value$plusargs("expect_fail=%d", expected_fail));

    reset_both();
    repeat (20) @(posedge pclk);

    case (test_name)
      "mbist":      test_mbist();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "registers":  test_registers();
      "start_race": test_start_race();
      default:      fail_check($sformatf("unknown test %s", test_name));
    endcase

    repeat (10) @(posedge pclk);
    $display("pready low for at most %0d cycles after presetn", pready_wait_worst);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // ---- Watchdog ------------------------------------------------------
  initial begin
    #(200_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
