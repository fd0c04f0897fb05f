// ----------------------------------------------------------------------
// pbuf_march.sv
// March C- engine for one macro address space
// ----------------------------------------------------------------------

module pbuf_march #(
  parameter int ADDR_W = 8,
  parameter int WORDS  = 256
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  output logic              done,

  // ---- Collar bundle -------------------------------------------------
  output logic              bist_we,
  output logic              bist_re,
  output logic [ADDR_W-1:0] bist_addr,
  output logic              bist_data,
  output logic              bist_cmp,
  output logic              bist_expect,
  output logic              bist_clear
);

  localparam logic [ADDR_W-1:0] LAST_ADDR = ADDR_W'(WORDS - 1);

  // Elements in order: w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0
  localparam logic [2:0] ELEMENT_W0        = 3'd0;
  localparam logic [2:0] ELEMENT_R0W1      = 3'd1;
  localparam logic [2:0] ELEMENT_R1W0      = 3'd2;
  localparam logic [2:0] ELEMENT_R0W1_DOWN = 3'd3;
  localparam logic [2:0] ELEMENT_R1W0_DOWN = 3'd4;
  localparam logic [2:0] ELEMENT_R0        = 3'd5;

  logic [2:0]        element;
  logic [ADDR_W-1:0] addr;
  logic              write_phase;
  logic              running;
  logic              finishing;
  logic              busy;

  logic              paired;
  logic              descending;
  logic              op_write;
  logic              op_read;
  logic              op_data;
  logic              op_expect;
  logic              address_done;
  logic              element_done;
  logic              expect_issued;

  // ---- Operation decode ----------------------------------------------
  assign paired     = (element != ELEMENT_W0) && (element != ELEMENT_R0);
  assign descending = (element == ELEMENT_R0W1_DOWN) || (element == ELEMENT_R1W0_DOWN);

  assign op_write  = running && (paired ? write_phase : (element == ELEMENT_W0));
  assign op_read   = running && (paired ? !write_phase : (element == ELEMENT_R0));
  assign op_data   = (element == ELEMENT_R0W1) || (element == ELEMENT_R0W1_DOWN);
  assign op_expect = (element == ELEMENT_R1W0) || (element == ELEMENT_R1W0_DOWN);

  assign address_done = !paired || write_phase;
  assign element_done = address_done && (addr == (descending ? '0 : LAST_ADDR));

  // ---- Sequencer -----------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element     <= ELEMENT_W0;
      addr        <= '0;
      write_phase <= 1'b0;
      running     <= 1'b0;
      finishing   <= 1'b0;
      busy        <= 1'b0;
      done        <= 1'b0;
    end else if (start && !busy) begin
      element     <= ELEMENT_W0;
      addr        <= '0;
      write_phase <= 1'b0;
      running     <= 1'b1;
      busy        <= 1'b1;
      done        <= 1'b0;
    end else if (running) begin
      write_phase <= paired && !write_phase;

      if (element_done) begin
        if (element == ELEMENT_R0) begin
          running   <= 1'b0;
          finishing <= 1'b1;
        end else begin
          element <= element + 3'd1;
          addr    <= (element == ELEMENT_R1W0) || (element == ELEMENT_R0W1_DOWN) ? LAST_ADDR : '0;
        end
      end else if (address_done) begin
        addr <= descending ? addr - 1'b1 : addr + 1'b1;
      end
    end else if (finishing && !bist_re && !bist_cmp) begin
      finishing <= 1'b0;
      busy      <= 1'b0;
      done      <= 1'b1;
    end
  end

  // ---- Collar drive --------------------------------------------------
  // Compare and expected value trail the read by one cycle, because the
  // macro presents read data in the cycle after the address.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_we       <= 1'b0;
      bist_re       <= 1'b0;
      bist_cmp      <= 1'b0;
      bist_clear    <= 1'b1;
      expect_issued <= 1'b0;
      bist_expect   <= 1'b0;
    end else begin
      bist_we       <= op_write;
      bist_re       <= op_read;
      bist_cmp      <= bist_re;
      bist_clear    <= start && !busy;
      expect_issued <= op_expect;
      bist_expect   <= expect_issued;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= addr;
    bist_data <= op_data;
  end

endmodule
