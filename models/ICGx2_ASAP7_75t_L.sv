// Simulation model of the kit's integrated clock gate, for our own runs. The
// sign-off command brings its own model of kit cells, so this file stays out
// of the design's file list.
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
