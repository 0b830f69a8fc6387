module l3_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated, not a latch and a gate, so that synthesis keeps
  // one integrated gate and simulation orders its latch as the cell does.
  ICGx1_ASAP7_75t_R gate (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
