// ----------------------------------------------------------------------
// fakeram7_256x32.v
// Behavioural model of the fakeram7_256x32 kit macro
// ----------------------------------------------------------------------

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] mem [0:255];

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
