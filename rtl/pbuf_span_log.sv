// ----------------------------------------------------------------------
// pbuf_span_log.sv
// Span record FIFO of one egress group
// ----------------------------------------------------------------------

module pbuf_span_log
  import pbuf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // ---- Egress group --------------------------------------------------
  input  logic              span_valid,
  input  logic [PAGE_W-1:0] span_head,
  input  logic [PAGE_W-1:0] span_pages,
  output logic              span_ready,
  input  logic              mbist_close,

  // ---- Reclaim -------------------------------------------------------
  output logic              log_valid,
  output logic [PAGE_W-1:0] log_head,
  output logic [PAGE_W-1:0] log_pages,
  input  logic              log_pop,
  output logic              empty,

  // ---- MBIST collar --------------------------------------------------
  input  logic              bist_sel,
  input  logic              bist_we,
  input  logic              bist_re,
  input  logic [4:0]        bist_addr,
  input  logic              bist_data,
  input  logic              bist_cmp,
  input  logic              bist_expect,
  input  logic              bist_clear,
  output logic              bist_fail
);

  localparam int RECORD_W  = 2 * PAGE_W;
  localparam int WORD_W    = 46;
  localparam int OUT_SLOTS = 3;

  logic       accept;
  logic       taken;
  logic [5:0] count;
  logic [5:0] count_next;

  logic                input_valid;
  logic [RECORD_W-1:0] input_record;

  logic [4:0]          write_pointer;
  logic [4:0]          read_pointer;
  logic [5:0]          stored;
  logic                read_issue;
  logic                read_pending;
  logic [RECORD_W-1:0] read_record;

  // The macro word is wider than a record, so its upper bits are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_W-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0]                         out_count;
  logic [1:0]                         out_kept;
  logic [OUT_SLOTS-1:0][RECORD_W-1:0] out_record;

  // ---- Input register and ready --------------------------------------
  // The count covers a record from acceptance until reclaim takes it, which
  // bounds the input register, the macro and the output slots together.
  assign accept     = span_valid && span_ready;
  assign taken      = log_pop && log_valid;
  assign count_next = count + 6'(accept) - 6'(taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= '0;
      span_ready  <= 1'b0;
      input_valid <= 1'b0;
    end else begin
      count       <= count_next;
      span_ready  <= !mbist_close && (count_next < 6'(SPAN_LOG_DEPTH));
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_record <= {span_head, span_pages};
    end
  end

  // ---- Macro pointers ------------------------------------------------
  // Reads follow the word count and the output occupancy alone, which keeps
  // log_pop off the macro pins. Three output slots sustain one record per
  // cycle.
  assign read_issue = (stored != '0) && (32'(out_count) + 32'(read_pending) < OUT_SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      read_pending  <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 5'(input_valid);
      read_pointer  <= read_pointer + 5'(read_issue);
      stored        <= stored + 6'(input_valid) - 6'(read_issue);
      read_pending  <= read_issue;
    end
  end

  pbuf_mem_32x46 u_mem (
    .clk         (clk),
    .wen         (input_valid),
    .waddr       (write_pointer),
    .wdata       (WORD_W'(input_record)),
    .ren         (read_issue),
    .raddr       (read_pointer),
    .rdata       (read_word),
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

  assign read_record = read_word[RECORD_W-1:0];

  // ---- Output slots --------------------------------------------------
  assign out_kept = out_count - 2'(taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
    end else begin
      out_count <= out_kept + 2'(read_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending && out_kept == 2'd0) begin
      out_record[0] <= read_record;
    end else if (taken) begin
      out_record[0] <= out_record[1];
    end

    if (read_pending && out_kept == 2'd1) begin
      out_record[1] <= read_record;
    end else if (taken) begin
      out_record[1] <= out_record[2];
    end

    if (read_pending && out_kept == 2'd2) begin
      out_record[2] <= read_record;
    end
  end

  assign log_valid = (out_count != 2'd0);
  assign log_head  = out_record[0][RECORD_W-1:PAGE_W];
  assign log_pages = out_record[0][PAGE_W-1:0];
  assign empty     = (count == '0);

endmodule
