// ----------------------------------------------------------------------
// pbuf_xbar_request.sv
// East-edge request register of one egress group
// ----------------------------------------------------------------------

// The head register is the east input register of the read pipeline. The
// second entry catches the request accepted in the cycle that req_ready
// falls, so that req_ready can come straight from a flop. The target bank
// is stored instead of the cell, to take the add out of the scheduler.
module pbuf_xbar_request
  import pbuf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // ---- East edge -----------------------------------------------------
  input  logic              req_valid,
  output logic              req_ready,
  input  logic [PAGE_W-1:0] req_page,
  input  logic [1:0]        req_cell,
  input  logic [TAG_W-1:0]  req_tag,

  input  logic              close,

  // ---- Head request to the scheduler ---------------------------------
  output logic              head_valid,
  output logic [PAGE_W-1:0] head_page,
  output logic [1:0]        head_bank,
  output logic [TAG_W-1:0]  head_tag,
  input  logic              head_taken,

  output logic              held
);

  logic              skid_valid;
  logic [PAGE_W-1:0] skid_page;
  logic [1:0]        skid_bank;
  logic [TAG_W-1:0]  skid_tag;

  logic              accept;
  logic [1:0]        req_bank;
  logic              head_free;
  logic              head_valid_next;
  logic              skid_valid_next;

  assign accept    = req_valid && req_ready;
  assign req_bank  = bank_of(req_page, req_cell);
  assign head_free = !head_valid || head_taken;

  // ---- Occupancy -----------------------------------------------------
  assign head_valid_next = head_free ? (skid_valid || accept) : 1'b1;
  assign skid_valid_next = head_free ? (skid_valid && accept) : (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready  <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      req_ready  <= !close && !skid_valid_next;
    end
  end

  // ---- Entries -------------------------------------------------------
  always_ff @(posedge clk) begin
    if (head_free && skid_valid) begin
      head_page <= skid_page;
      head_bank <= skid_bank;
      head_tag  <= skid_tag;
    end else if (head_free && accept) begin
      head_page <= req_page;
      head_bank <= req_bank;
      head_tag  <= req_tag;
    end

    if (accept && !(head_free && !skid_valid)) begin
      skid_page <= req_page;
      skid_bank <= req_bank;
      skid_tag  <= req_tag;
    end
  end

  assign held = head_valid || skid_valid;

endmodule
