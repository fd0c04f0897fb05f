// ----------------------------------------------------------------------
// pbuf_bank_request.sv
// Group request queues and granted read select
// ----------------------------------------------------------------------

module pbuf_bank_request
  import pbuf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // ---- Registered requests and grant ---------------------------------
  input  logic [GROUPS-1:0]        rq_valid,
  input  logic [GROUPS*PAGE_W-1:0] rq_page,
  input  logic [GROUPS*TAG_W-1:0]  rq_tag,
  input  logic                     gnt_valid,
  input  logic [1:0]               gnt_group,

  // ---- Read issued this cycle ----------------------------------------
  output logic                     read_valid,
  output logic [1:0]               read_group,
  output logic [PAGE_W-1:0]        read_page,
  output logic [TAG_W-1:0]         read_tag
);

  logic [GROUPS-1:0]        granted;
  logic [GROUPS-1:0]        bypass;
  logic [GROUPS-1:0]        push;
  logic [GROUPS-1:0]        pop;
  logic [GROUPS-1:0]        empty;
  logic [GROUPS*PAGE_W-1:0] head_page;
  logic [GROUPS*TAG_W-1:0]  head_tag;

  // ---- Queues --------------------------------------------------------
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign granted[group] = gnt_valid && (gnt_group == 2'(group));
    assign bypass[group]  = granted[group] && empty[group];
    assign pop[group]     = granted[group] && !empty[group];
    assign push[group]    = rq_valid[group] && !bypass[group];

    pbuf_bank_queue u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (push[group]),
      .push_page (rq_page[group*PAGE_W +: PAGE_W]),
      .push_tag  (rq_tag[group*TAG_W +: TAG_W]),
      .pop       (pop[group]),
      .empty     (empty[group]),
      .head_page (head_page[group*PAGE_W +: PAGE_W]),
      .head_tag  (head_tag[group*TAG_W +: TAG_W])
    );
  end

  // ---- Read select ---------------------------------------------------
  // Heads and bypassed requests are merged in one AND-OR, to keep the
  // address path to the collar mux short.
  always_comb begin
    read_page = '0;
    read_tag  = '0;
    for (int group = 0; group < GROUPS; group++) begin
      read_page = read_page | ({PAGE_W{pop[group]}} & head_page[group*PAGE_W +: PAGE_W]);
      read_page = read_page | ({PAGE_W{bypass[group]}} & rq_page[group*PAGE_W +: PAGE_W]);
      read_tag  = read_tag | ({TAG_W{pop[group]}} & head_tag[group*TAG_W +: TAG_W]);
      read_tag  = read_tag | ({TAG_W{bypass[group]}} & rq_tag[group*TAG_W +: TAG_W]);
    end
  end

  assign read_valid = gnt_valid;
  assign read_group = gnt_group;

endmodule
