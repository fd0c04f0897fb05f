// ----------------------------------------------------------------------
// pbuf_xbar_return.sv
// Return multiplexer and east output register
// ----------------------------------------------------------------------

module pbuf_xbar_return
  import pbuf_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // ---- Grants issued four cycles earlier -----------------------------
  input  logic [BANKS-1:0]        grant_valid,
  input  logic [BANKS*2-1:0]      grant_group,

  // ---- Bank returns --------------------------------------------------
  input  logic [BANKS-1:0]        bk_rd_valid,
  input  logic [BANKS*2-1:0]      bk_rd_group,
  input  logic [BANKS*TAG_W-1:0]  bk_rd_tag,
  input  logic [BANKS*CELL_W-1:0] bk_rd_data,

  // ---- East edge -----------------------------------------------------
  output logic                    rd_valid,
  output logic [CELL_W-1:0]       rd_data,
  output logic [TAG_W-1:0]        rd_tag
);

  logic [BANKS-1:0]  select;
  logic [BANKS-1:0]  data_select;
  logic              any;
  logic              any_data;
  logic [TAG_W-1:0]  tag;
  logic [CELL_W-1:0] data;
  logic              data_clk;

  // ---- Bank select ---------------------------------------------------
  // The scheduler grants one bank per group per cycle, so at most one
  // select is set and a plain AND-OR serves as the multiplexer. The 256-bit
  // data select is decoded from the grant pipeline instead of rd_group,
  // because the bank outputs arrive too late in the cycle to fan out to
  // 256 gates. Both name the same bank, since the bank latency is fixed.
  always_comb begin
    tag  = '0;
    data = '0;
    for (int b = 0; b < BANKS; b++) begin
      select[b]      = bk_rd_valid[b] && (bk_rd_group[b*2 +: 2] == 2'(GROUP));
      data_select[b] = grant_valid[b] && (grant_group[b*2 +: 2] == 2'(GROUP));
      tag            = tag | ({TAG_W{select[b]}} & bk_rd_tag[b*TAG_W +: TAG_W]);
      data           = data | ({CELL_W{data_select[b]}} & bk_rd_data[b*CELL_W +: CELL_W]);
    end
  end

  assign any      = |select;
  assign any_data = |data_select;

  // ---- Output registers ----------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_tag   <= '0;
    end else begin
      rd_valid <= any;
      if (any) begin
        rd_tag <= tag;
      end
    end
  end

  pbuf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (any_data),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= data;
  end

endmodule
