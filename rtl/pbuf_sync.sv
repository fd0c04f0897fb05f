// ----------------------------------------------------------------------
// pbuf_sync.sv
// Two-flop synchronizer for independent level signals
// ----------------------------------------------------------------------

// The stages carry no reset, because nothing but the foreign signal may
// reach the first flop of a crossing.
module pbuf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= d;
    q     <= stage;
  end

endmodule
