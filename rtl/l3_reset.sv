module l3_reset
  import l3_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic spine_rst_n,
  output logic [BANKS-1:0] bank_rst_n
);

  logic port_rst_n;

  // port register
  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  // Keep one flop per destination so that each can be placed near its loads.
  // Synthesis would otherwise merge the five equal registers into one.
  (* keep *) always_ff @(posedge clk) begin
    spine_rst_n <= port_rst_n;
  end

  for (genvar b = 0; b < BANKS; b++) begin : bank
    (* keep *) always_ff @(posedge clk) begin
      bank_rst_n[b] <= port_rst_n;
    end
  end

endmodule
