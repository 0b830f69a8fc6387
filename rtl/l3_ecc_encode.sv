module l3_ecc_encode
  import l3_pkg::*;
(
  input  logic [BEAT_WIDTH-1:0] data,
  input  logic poison,
  input  logic inject,
  input  logic [7:0] inject_mask,
  output logic [CHECK_WIDTH-1:0] check
);

  localparam int WORD_WIDTH = 64;
  localparam int WORD_CHECK_WIDTH = 8;
  localparam int WORDS = BEAT_WIDTH / WORD_WIDTH;

  // Two flipped check bits give an even syndrome, which the decoder reports as
  // uncorrectable for every later read of the line.
  localparam logic [WORD_CHECK_WIDTH-1:0] POISON_MASK = 8'h03;

  logic [CHECK_WIDTH-1:0] code_check;
  logic [CHECK_WIDTH-1:0] poison_bits;
  logic [CHECK_WIDTH-1:0] inject_bits;

  // one encoder per word
  for (genvar k = 0; k < WORDS; k++) begin : word
    assign code_check[WORD_CHECK_WIDTH*k +: WORD_CHECK_WIDTH] = ecc_check(data[WORD_WIDTH*k +: WORD_WIDTH]);
  end

  // poison every word, inject into word 0
  assign poison_bits = poison ? {WORDS{POISON_MASK}} : '0;
  assign inject_bits = inject ? CHECK_WIDTH'(inject_mask) : '0;

  assign check = code_check ^ poison_bits ^ inject_bits;

endmodule
