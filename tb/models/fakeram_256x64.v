// ----------------------------------------------------------------------
// fakeram_256x64.v
// Behavioural model of the fakeram_256x64 kit macro
// ----------------------------------------------------------------------

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];

  // A write replaces the word and leaves the read data as it was.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
