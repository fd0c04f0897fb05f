// ----------------------------------------------------------------------
// pbuf_mbist.sv
// Top MBIST controller and run state
// ----------------------------------------------------------------------

module pbuf_mbist (
  input  logic        clk,
  input  logic        rst_n,

  // ---- Run control ---------------------------------------------------
  input  logic        start,
  input  logic        drain_idle,
  output logic        close,
  output logic        run,
  output logic        busy,
  output logic        done,
  output logic [38:0] fail,

  // ---- Partition controllers -----------------------------------------
  input  logic [3:0]  bank_done,
  input  logic [31:0] bank_fail,

  // ---- Page-table collars --------------------------------------------
  output logic        page_table_bist_we,
  output logic        page_table_bist_re,
  output logic [7:0]  page_table_bist_addr,
  output logic        page_table_bist_data,
  output logic        page_table_bist_cmp,
  output logic        page_table_bist_expect,
  output logic        page_table_bist_clear,
  input  logic [1:0]  page_table_bist_fail,

  // ---- Free-list collar ----------------------------------------------
  output logic        free_list_bist_we,
  output logic        free_list_bist_re,
  output logic [6:0]  free_list_bist_addr,
  output logic        free_list_bist_data,
  output logic        free_list_bist_cmp,
  output logic        free_list_bist_expect,
  output logic        free_list_bist_clear,
  input  logic        free_list_bist_fail,

  // ---- Span-log collars ----------------------------------------------
  output logic        span_log_bist_we,
  output logic        span_log_bist_re,
  output logic [4:0]  span_log_bist_addr,
  output logic        span_log_bist_data,
  output logic        span_log_bist_cmp,
  output logic        span_log_bist_expect,
  output logic        span_log_bist_clear,
  input  logic [3:0]  span_log_bist_fail
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_RUN,
    STATE_DONE
  } state_t;

  // The slice must read idle for this many cycles in a row before the
  // collars switch, because a transfer accepted in the cycle the ports
  // close takes a few register stages to show in the unit idles.
  localparam int DRAIN_CYCLES = 16;

  state_t     state;
  logic [4:0] idle_count;
  logic       march_start;
  logic       page_table_done;
  logic       free_list_done;
  logic       span_log_done;
  logic       all_done;

  assign all_done = page_table_done && free_list_done && span_log_done && (&bank_done);

  // ---- Run state -----------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      idle_count  <= '0;
      close       <= 1'b0;
      run         <= 1'b0;
      busy        <= 1'b0;
      done        <= 1'b0;
      march_start <= 1'b0;
    end else begin
      march_start <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (start) begin
            state      <= STATE_DRAIN;
            idle_count <= '0;
            close      <= 1'b1;
            busy       <= 1'b1;
          end
        end

        STATE_DRAIN: begin
          if (!drain_idle) begin
            idle_count <= '0;
          end else if (idle_count == 5'(DRAIN_CYCLES - 1)) begin
            state       <= STATE_RUN;
            run         <= 1'b1;
            march_start <= 1'b1;
          end else begin
            idle_count <= idle_count + 5'd1;
          end
        end

        STATE_RUN: begin
          if (all_done && !march_start) begin
            state <= STATE_DONE;
            done  <= 1'b1;
          end
        end

        // Busy falls one cycle after done rises, so that the APB side never
        // sees both low at the end of a run.
        default: begin
          busy <= 1'b0;
        end
      endcase
    end
  end

  // ---- Result --------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (state == STATE_RUN && all_done && !march_start) begin
      fail <= {span_log_bist_fail, free_list_bist_fail, page_table_bist_fail, bank_fail};
    end
  end

  // ---- Engines, one per macro size -----------------------------------
  pbuf_march #(
    .ADDR_W (8),
    .WORDS  (256)
  ) u_page_table_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (march_start),
    .done        (page_table_done),
    .bist_we     (page_table_bist_we),
    .bist_re     (page_table_bist_re),
    .bist_addr   (page_table_bist_addr),
    .bist_data   (page_table_bist_data),
    .bist_cmp    (page_table_bist_cmp),
    .bist_expect (page_table_bist_expect),
    .bist_clear  (page_table_bist_clear)
  );

  pbuf_march #(
    .ADDR_W (7),
    .WORDS  (128)
  ) u_free_list_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (march_start),
    .done        (free_list_done),
    .bist_we     (free_list_bist_we),
    .bist_re     (free_list_bist_re),
    .bist_addr   (free_list_bist_addr),
    .bist_data   (free_list_bist_data),
    .bist_cmp    (free_list_bist_cmp),
    .bist_expect (free_list_bist_expect),
    .bist_clear  (free_list_bist_clear)
  );

  pbuf_march #(
    .ADDR_W (5),
    .WORDS  (32)
  ) u_span_log_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (march_start),
    .done        (span_log_done),
    .bist_we     (span_log_bist_we),
    .bist_re     (span_log_bist_re),
    .bist_addr   (span_log_bist_addr),
    .bist_data   (span_log_bist_data),
    .bist_cmp    (span_log_bist_cmp),
    .bist_expect (span_log_bist_expect),
    .bist_clear  (span_log_bist_clear)
  );

endmodule
