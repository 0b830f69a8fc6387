module l3_fill_in
  import l3_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [BEAT_WIDTH-1:0] fill_data,
  // only core, entry and status are read from the fill header
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HDR_WIDTH-1:0] fill_hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic line_valid,
  output logic [FILL_ID_WIDTH-1:0] line_id,
  output logic [1:0][BEAT_WIDTH-1:0] line_data,
  output logic [1:0][1:0] line_status,
  output logic line_poison,
  input  logic line_take
);

  // A taken line drains for one more cycle while the spine reads beat 1. Beat 0
  // is already read, so the first beat of the next line may land in that cycle.
  typedef enum logic [1:0] {
    LINE_EMPTY,
    LINE_HALF,
    LINE_FULL,
    LINE_DRAIN
  } line_state_t;

  line_state_t state;
  line_state_t state_next;
  logic accept;
  logic [1:0] beat_status;
  logic beat_zero_load;
  logic [BEAT_WIDTH-1:0] beat_zero_data;
  logic [BEAT_WIDTH-1:0] beat_one_data;
  logic [1:0] beat_zero_status;
  logic [1:0] beat_one_status;
  logic beat_one_load;
  logic beat_zero_clock;
  logic beat_one_clock;

  assign accept = fill_valid & fill_ready;
  assign beat_status = fill_hdr[HDR_STATUS_LSB +: 2];

  // line state
  always_comb begin
    state_next = state;
    case (state)
      LINE_EMPTY: begin
        if (accept) begin
          state_next = LINE_HALF;
        end
      end
      LINE_HALF: begin
        if (accept) begin
          state_next = LINE_FULL;
        end
      end
      LINE_FULL: begin
        if (line_take) begin
          state_next = LINE_DRAIN;
        end
      end
      LINE_DRAIN: begin
        if (accept) begin
          state_next = LINE_HALF;
        end
        else begin
          state_next = LINE_EMPTY;
        end
      end
    endcase
  end

  // Ready comes from a flop and is computed from the state after this edge, so
  // no beat can arrive while the line is full and no skid entry is needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LINE_EMPTY;
      fill_ready <= 1'b0;
    end
    else begin
      state <= state_next;
      fill_ready <= state_next != LINE_FULL;
    end
  end

  // beat 0 with the fill id
  assign beat_zero_load = accept & (state != LINE_HALF);
  assign beat_one_load = accept & (state == LINE_HALF);

  l3_clock_gate beat_zero_gate (
    .clk(clk),
    .enable(beat_zero_load),
    .test_enable(scan_en),
    .gated_clk(beat_zero_clock)
  );

  always_ff @(posedge beat_zero_clock) begin
    beat_zero_data <= fill_data;
    beat_zero_status <= beat_status;
    line_id <= {fill_hdr[HDR_CORE_LSB +: CORE_WIDTH], fill_hdr[HDR_ENTRY_LSB +: ENTRY_WIDTH]};
  end

  // beat 1
  l3_clock_gate beat_one_gate (
    .clk(clk),
    .enable(beat_one_load),
    .test_enable(scan_en),
    .gated_clk(beat_one_clock)
  );

  always_ff @(posedge beat_one_clock) begin
    beat_one_data <= fill_data;
    beat_one_status <= beat_status;
  end

  assign line_data = {beat_one_data, beat_zero_data};
  assign line_status = {beat_one_status, beat_zero_status};
  assign line_valid = state == LINE_FULL;

  // a corrected beat installs with normal check bits
  assign line_poison = line_status[0] == STATUS_UNCORRECTABLE
                     || line_status[0] == STATUS_BAD_REQUEST
                     || line_status[1] == STATUS_UNCORRECTABLE
                     || line_status[1] == STATUS_BAD_REQUEST;

endmodule
