`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int EXTRA_BITS = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Only the clock, reset and scan ports are driven. In shift mode every flop takes SI, so the
  // functional inputs may float.
  `DESIGN dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clock of 100 MHz
  always #5 clk = ~clk;

  int longest;
  int shifts;
  bit history [CHAINS][$];
  int compared [CHAINS];
  int errors [CHAINS];

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    shifts = longest + EXTRA_BITS;

    // The pattern changes at the falling edge, and the output of the previous rising edge is
    // read there too. Bit k leaves chain c after CHAIN_LENGTH[c] rising edges.
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = history[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5) begin
              $display("chain %0d, shift %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        history[chain].push_back(1'($urandom));
        scan_in[chain] = history[chain][cycle];
      end
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, CHAIN_LENGTH[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < EXTRA_BITS) begin
        $error("scan chain %0d lost or changed bits", chain);
      end
    end
    $display("scan shift: %0d chains, %0d shifts", CHAINS, shifts);
    $finish;
  end

endmodule
