// ----------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v
// Behavioural model of the kit clock-gate cell
// ----------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  // Enable latch, open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
