module l3_write_buffer
  import l3_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic allocate,
  output logic free_valid,
  output logic [1:0] free_line,

  input  logic write_valid,
  input  logic [1:0] write_line,
  input  logic [2:0] write_flit,
  input  logic [FLIT_WIDTH-1:0] write_data,
  output logic [3:0] line_full,

  input  logic [1:0] read_line,
  input  logic read_beat,
  output logic [BEAT_WIDTH-1:0] read_data,

  input  logic release_valid,
  input  logic [1:0] release_line
);

  localparam int LINES = 4;
  localparam int FLITS = 8;
  localparam int BEAT_FLITS = BEAT_WIDTH / FLIT_WIDTH;

  logic [LINES-1:0] line_busy;
  logic [LINES-1:0][FLITS-1:0][FLIT_WIDTH-1:0] line_data;

  // first free line
  always_comb begin
    free_valid = 1'b0;
    free_line = '0;
    for (int i = LINES - 1; i >= 0; i--) begin
      if (!line_busy[i]) begin
        free_valid = 1'b1;
        free_line = 2'(i);
      end
    end
  end

  // line state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_busy <= '0;
      line_full <= '0;
    end
    else begin
      for (int i = 0; i < LINES; i++) begin
        if (release_valid && release_line == 2'(i)) begin
          line_busy[i] <= 1'b0;
          line_full[i] <= 1'b0;
        end
        if (allocate && free_line == 2'(i)) begin
          line_busy[i] <= 1'b1;
        end
        if (write_valid && write_line == 2'(i) && write_flit == 3'(FLITS - 1)) begin
          line_full[i] <= 1'b1;
        end
      end
    end
  end

  // data flits, one clock gate a flit
  for (genvar i = 0; i < LINES; i++) begin : line
    for (genvar k = 0; k < FLITS; k++) begin : flit
      logic flit_clock;
      logic [FLIT_WIDTH-1:0] flit_data;

      l3_clock_gate gate (
        .clk(clk),
        .enable(write_valid && write_line == 2'(i) && write_flit == 3'(k)),
        .test_enable(scan_en),
        .gated_clk(flit_clock)
      );

      always_ff @(posedge flit_clock) begin
        flit_data <= write_data;
      end

      assign line_data[i][k] = flit_data;
    end
  end

  // beat read
  always_comb begin
    for (int k = 0; k < BEAT_FLITS; k++) begin
      read_data[FLIT_WIDTH*k +: FLIT_WIDTH] = line_data[read_line][BEAT_FLITS*read_beat + k];
    end
  end

endmodule
