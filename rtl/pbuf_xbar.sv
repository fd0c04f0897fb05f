// ----------------------------------------------------------------------
// pbuf_xbar.sv
// Read crossbar between egress groups and banks
// ----------------------------------------------------------------------

module pbuf_xbar
  import pbuf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // ---- East edge requests --------------------------------------------
  input  logic [GROUPS-1:0]              req_valid,
  output logic [GROUPS-1:0]              req_ready,
  input  logic [GROUPS*PAGE_W-1:0]       req_page,
  input  logic [GROUPS*2-1:0]            req_cell,
  input  logic [GROUPS*TAG_W-1:0]        req_tag,

  input  logic                           mbist_close,

  // ---- Bank requests and grants --------------------------------------
  output logic [BANKS*GROUPS-1:0]        bk_rq_valid,
  output logic [BANKS*GROUPS*PAGE_W-1:0] bk_rq_page,
  output logic [BANKS*GROUPS*TAG_W-1:0]  bk_rq_tag,
  output logic [BANKS-1:0]               bk_gnt_valid,
  output logic [BANKS*2-1:0]             bk_gnt_group,

  // ---- Bank returns --------------------------------------------------
  input  logic [BANKS-1:0]               bk_rd_valid,
  input  logic [BANKS*2-1:0]             bk_rd_group,
  input  logic [BANKS*TAG_W-1:0]         bk_rd_tag,
  input  logic [BANKS*CELL_W-1:0]        bk_rd_data,

  // ---- East edge read data -------------------------------------------
  output logic [GROUPS-1:0]              rd_valid,
  output logic [GROUPS*CELL_W-1:0]       rd_data,
  output logic [GROUPS*TAG_W-1:0]        rd_tag,

  output logic                           idle
);

  logic [GROUPS-1:0]        head_valid;
  logic [GROUPS*PAGE_W-1:0] head_page;
  logic [GROUPS*2-1:0]      head_bank;
  logic [GROUPS*TAG_W-1:0]  head_tag;
  logic [GROUPS-1:0]        head_taken;
  logic [GROUPS-1:0]        held;
  logic [1:0]               settle;
  logic                     settled;
  logic [BANKS-1:0]         returned;
  logic                     quiet;
  logic [BANKS-1:0]         grant_valid [2:4];
  logic [BANKS*2-1:0]       grant_group [2:4];

  // ---- Return guard after reset --------------------------------------
  // A partition leaves reset two cycles after the top, because its reset
  // is registered once in the top and once inside. Bank returns are
  // ignored for three cycles after a core reset, so that a read issued
  // before the reset never reaches the egress.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 1'b1;
    end
  end

  assign settled  = &settle;
  assign returned = {BANKS{settled}} & bk_rd_valid;

  // ---- East input registers ------------------------------------------
  for (genvar group = 0; group < GROUPS; group++) begin : g_request
    pbuf_xbar_request u_request (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (req_valid[group]),
      .req_ready  (req_ready[group]),
      .req_page   (req_page[group*PAGE_W +: PAGE_W]),
      .req_cell   (req_cell[group*2 +: 2]),
      .req_tag    (req_tag[group*TAG_W +: TAG_W]),
      .close      (mbist_close),
      .head_valid (head_valid[group]),
      .head_page  (head_page[group*PAGE_W +: PAGE_W]),
      .head_bank  (head_bank[group*2 +: 2]),
      .head_tag   (head_tag[group*TAG_W +: TAG_W]),
      .head_taken (head_taken[group]),
      .held       (held[group])
    );
  end

  // ---- Scheduler -----------------------------------------------------
  pbuf_xbar_scheduler u_scheduler (
    .clk          (clk),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_page    (head_page),
    .head_bank    (head_bank),
    .head_tag     (head_tag),
    .head_taken   (head_taken),
    .bk_rq_valid  (bk_rq_valid),
    .bk_rq_page   (bk_rq_page),
    .bk_rq_tag    (bk_rq_tag),
    .bk_gnt_valid (bk_gnt_valid),
    .bk_gnt_group (bk_gnt_group),
    .returned     (returned),
    .quiet        (quiet)
  );

  // ---- Grant pipeline ------------------------------------------------
  // Follows each grant to the cycle in which its bank returns the data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 2; stage <= 4; stage++) begin
        grant_valid[stage] <= '0;
      end
    end else begin
      grant_valid[2] <= bk_gnt_valid;
      grant_valid[3] <= grant_valid[2];
      grant_valid[4] <= grant_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    grant_group[2] <= bk_gnt_group;
    grant_group[3] <= grant_group[2];
    grant_group[4] <= grant_group[3];
  end

  // ---- Return multiplexers -------------------------------------------
  for (genvar group = 0; group < GROUPS; group++) begin : g_return
    pbuf_xbar_return #(
      .GROUP (group)
    ) u_return (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .grant_valid (grant_valid[4]),
      .grant_group (grant_group[4]),
      .bk_rd_valid (returned),
      .bk_rd_group (bk_rd_group),
      .bk_rd_tag   (bk_rd_tag),
      .bk_rd_data  (bk_rd_data),
      .rd_valid    (rd_valid[group]),
      .rd_data     (rd_data[group*CELL_W +: CELL_W]),
      .rd_tag      (rd_tag[group*TAG_W +: TAG_W])
    );
  end

  // ---- Idle ----------------------------------------------------------
  // req_ready is part of idle, because a request can still be accepted in
  // the cycle that mbist_close rises.
  assign idle = !(|req_ready) && !(|held) && quiet && !(|rd_valid);

endmodule
