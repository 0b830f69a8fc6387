module l3_ring
  import l3_pkg::*;
(
  input  logic clk,
  input  logic [RING_WIDTH-1:0] ring_in,
  output logic [RING_WIDTH-1:0] ring_out
);

  logic [RING_WIDTH-1:0] stage_one;
  logic [RING_WIDTH-1:0] stage_two;

  // the ring keeps shifting through reset
  always_ff @(posedge clk) begin
    stage_one <= ring_in;
    stage_two <= stage_one;
  end

  assign ring_out = stage_two;

endmodule
