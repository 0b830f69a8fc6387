module l3_ecc_decode
  import l3_pkg::*;
(
  input  logic [BEAT_WIDTH-1:0] data,
  input  logic [CHECK_WIDTH-1:0] check,
  output logic [BEAT_WIDTH-1:0] corrected,
  output logic [1:0] status
);

  localparam int WORD_WIDTH = 64;
  localparam int WORD_CHECK_WIDTH = 8;
  localparam int WORDS = BEAT_WIDTH / WORD_WIDTH;

  logic [WORDS-1:0] single_error;
  logic [WORDS-1:0] failed;

  for (genvar word = 0; word < WORDS; word++) begin : word_decode
    logic [WORD_WIDTH-1:0] word_data;
    logic [WORD_CHECK_WIDTH-1:0] syndrome;
    logic [WORD_WIDTH-1:0] data_flip;
    logic [WORD_CHECK_WIDTH-1:0] check_flip;

    assign word_data = data[WORD_WIDTH*word +: WORD_WIDTH];
    assign syndrome = ecc_check(word_data) ^ check[WORD_CHECK_WIDTH*word +: WORD_CHECK_WIDTH];

    // one comparator a data column
    for (genvar position = 0; position < WORD_WIDTH; position++) begin : data_column
      assign data_flip[position] = syndrome == HSIAO_COLUMN[position];
    end

    // a check-bit error leaves the data as read
    for (genvar position = 0; position < WORD_CHECK_WIDTH; position++) begin : check_column
      assign check_flip[position] = syndrome == WORD_CHECK_WIDTH'(1 << position);
    end

    assign corrected[WORD_WIDTH*word +: WORD_WIDTH] = word_data ^ data_flip;
    assign single_error[word] = |{data_flip, check_flip};
    assign failed[word] = |syndrome & ~single_error[word];
  end

  // worst of the four words
  always_comb begin
    if (|failed) begin
      status = STATUS_UNCORRECTABLE;
    end else if (|single_error) begin
      status = STATUS_CORRECTED;
    end else begin
      status = STATUS_OK;
    end
  end

endmodule
