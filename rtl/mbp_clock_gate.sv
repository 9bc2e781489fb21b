// Clock gate, one cell of the kit
module mbp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // LVT like the clock buffers. x2 drives twice the load of x1 for 6% more
  // area, enough for a 32-bit register or the first buffer of a tree below.
  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
