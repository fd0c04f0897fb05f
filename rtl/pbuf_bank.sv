// ----------------------------------------------------------------------
// pbuf_bank.sv
// Hardened bank partition
// ----------------------------------------------------------------------

module pbuf_bank
  import pbuf_pkg::*;
(
  // ---- Write ---------------------------------------------------------
  input  logic                     wr_valid,
  input  logic [PAGE_W-1:0]        wr_page,
  input  logic [CELL_W-1:0]        wr_data,
  output logic                     wr_credit,

  // ---- Request -------------------------------------------------------
  input  logic [GROUPS-1:0]        rq_valid,
  input  logic [GROUPS*PAGE_W-1:0] rq_page,
  input  logic [GROUPS*TAG_W-1:0]  rq_tag,
  input  logic                     gnt_valid,
  input  logic [1:0]               gnt_group,

  // ---- Read data -----------------------------------------------------
  output logic                     rd_valid,
  output logic [1:0]               rd_group,
  output logic [TAG_W-1:0]         rd_tag,
  output logic [CELL_W-1:0]        rd_data,

  // ---- Test ----------------------------------------------------------
  input  logic                     mbist_run,
  output logic                     mbist_done,
  output logic [7:0]               mbist_fail,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out,
  input  logic                     scan_en,
  input  logic                     test_mode,

  // ---- Clock and reset -----------------------------------------------
  input  logic                     clk,
  input  logic                     rst_n
);

  logic                     bank_rst_n;

  logic                     wr_valid_q;
  logic [PAGE_W-1:0]        wr_page_q;
  logic [CELL_W-1:0]        wr_data_q;
  logic [GROUPS-1:0]        rq_valid_q;
  logic [GROUPS*PAGE_W-1:0] rq_page_q;
  logic [GROUPS*TAG_W-1:0]  rq_tag_q;
  logic                     gnt_valid_q;
  logic [1:0]               gnt_group_q;
  logic                     mbist_run_q;

  logic                     read_valid;
  logic [1:0]               read_group;
  logic [PAGE_W-1:0]        read_page;
  logic [TAG_W-1:0]         read_tag;

  logic [1:0]               drain_valid;
  logic [2*8-1:0]           drain_word;
  logic [2*CELL_W-1:0]      drain_data;
  logic                     forward_hit;
  logic                     forward_valid;
  logic [CELL_W-1:0]        forward_data;
  logic                     credit;

  logic [2*CELL_W-1:0]      row_data;
  logic                     access_valid;
  logic [1:0]               take_row;
  logic [1:0]               access_group;
  logic [TAG_W-1:0]         access_tag;
  logic [CELL_W-1:0]        read_data;
  logic                     read_data_clk;

  logic                     bist_sel;
  logic                     bist_we;
  logic                     bist_re;
  logic [7:0]               bist_addr;
  logic                     bist_data;
  logic                     bist_cmp;
  logic                     bist_expect;
  logic                     bist_clear;
  logic [7:0]               bist_fail;

  // ---- Reset register ------------------------------------------------
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // ---- Input registers -----------------------------------------------
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      wr_valid_q  <= 1'b0;
      rq_valid_q  <= '0;
      gnt_valid_q <= 1'b0;
      mbist_run_q <= 1'b0;
    end else begin
      wr_valid_q  <= wr_valid;
      rq_valid_q  <= rq_valid;
      gnt_valid_q <= gnt_valid;
      mbist_run_q <= mbist_run;
    end
  end

  always_ff @(posedge clk) begin
    wr_page_q   <= wr_page;
    wr_data_q   <= wr_data;
    rq_page_q   <= rq_page;
    rq_tag_q    <= rq_tag;
    gnt_group_q <= gnt_group;
  end

  // ---- Request queues ------------------------------------------------
  pbuf_bank_request u_request (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .rq_valid   (rq_valid_q),
    .rq_page    (rq_page_q),
    .rq_tag     (rq_tag_q),
    .gnt_valid  (gnt_valid_q),
    .gnt_group  (gnt_group_q),
    .read_valid (read_valid),
    .read_group (read_group),
    .read_page  (read_page),
    .read_tag   (read_tag)
  );

  // ---- Holding buffer ------------------------------------------------
  pbuf_hold_buffer u_hold (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .scan_en       (scan_en),
    .write_valid   (wr_valid_q),
    .write_page    (wr_page_q),
    .write_data    (wr_data_q),
    .read_valid    (read_valid),
    .read_page     (read_page),
    .drain_valid   (drain_valid),
    .drain_word    (drain_word),
    .drain_data    (drain_data),
    .forward_hit   (forward_hit),
    .forward_valid (forward_valid),
    .forward_data  (forward_data),
    .credit        (credit)
  );

  assign wr_credit = credit;

  // ---- Macro rows ----------------------------------------------------
  pbuf_bank_array u_array (
    .clk         (clk),
    .read_valid  (read_valid),
    .read_page   (read_page),
    .drain_valid (drain_valid),
    .drain_word  (drain_word),
    .drain_data  (drain_data),
    .row_data    (row_data),
    .bist_sel    (bist_sel),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // ---- Access stage --------------------------------------------------
  // The three data selects are kept as separate flops, so that each one
  // drives its 256 loads without a decode in front.
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      access_valid <= 1'b0;
      take_row     <= '0;
    end else begin
      access_valid <= read_valid;
      take_row[0]  <= read_valid && !read_page[2] && !forward_hit;
      take_row[1]  <= read_valid && read_page[2] && !forward_hit;
    end
  end

  always_ff @(posedge clk) begin
    access_group <= read_group;
    access_tag   <= read_tag;
  end

  // ---- Read data register --------------------------------------------
  // Held data and the two macro rows meet in one AND-OR level, because the
  // macro data arrives late in the cycle.
  always_comb begin
    read_data = ({CELL_W{forward_valid}} & forward_data)
              | ({CELL_W{take_row[0]}} & row_data[0 +: CELL_W])
              | ({CELL_W{take_row[1]}} & row_data[CELL_W +: CELL_W]);
  end

  pbuf_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gclk        (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    rd_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      rd_valid <= 1'b0;
      rd_group <= '0;
      rd_tag   <= '0;
    end else begin
      rd_valid <= access_valid;
      if (access_valid) begin
        rd_group <= access_group;
        rd_tag   <= access_tag;
      end
    end
  end

  // ---- MBIST ---------------------------------------------------------
  pbuf_bank_mbist u_mbist (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .mbist_run   (mbist_run_q),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .bist_sel    (bist_sel),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // ---- Scan ----------------------------------------------------------
  // Tied low here because the eight chains are stitched in the flow, which
  // also connects scan_in. test_mode has no function in the RTL.
  assign scan_out = '0;

endmodule
