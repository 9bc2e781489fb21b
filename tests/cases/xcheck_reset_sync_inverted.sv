// Bad input of the four-state reset check: a reset synchronizer that takes its input
// uninverted, so neither domain is reset while its reset input is low
module mbp_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic [STAGES-1:0] stage;

  // The chain has no reset of its own, so the reset is asserted as well as
  // released on clock edges, STAGES edges late. The clock must therefore run
  // while the reset input is low.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], reset_n_async};
  end

  assign reset = stage[STAGES-1];

endmodule
