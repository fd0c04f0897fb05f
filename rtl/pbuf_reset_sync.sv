// ----------------------------------------------------------------------
// pbuf_reset_sync.sv
// Two-flop synchronizer for an active-low reset
// ----------------------------------------------------------------------

// Assertion and release are both synchronous, because no ASAP7 scan flop
// has an asynchronous reset. The clock must run while the reset is held.
module pbuf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage;

  always_ff @(posedge clk) begin
    stage     <= rst_n_in;
    rst_n_out <= stage;
  end

endmodule
