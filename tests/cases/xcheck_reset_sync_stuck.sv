// ----------------------------------------------------------------------
// xcheck_reset_sync_stuck.sv
// Reset synchronizer whose output never asserts
// ----------------------------------------------------------------------

// The output flop loads only while the reset is released, so it stays
// unknown from power-up and its domain never resets.
module pbuf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= rst_n_in;
    if (stage) begin
      rst_n_out <= stage;
    end
  end

endmodule
