module l3_data_array
  import l3_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [BEAT_WIDTH-1:0] wr_data,
  input  logic [CHECK_WIDTH-1:0] wr_check,

  input  logic install_e3,
  input  logic read_lookup_e4,
  input  logic evict_e4,
  input  logic install_e4,
  input  logic [SET_WIDTH-1:0] set_e4,
  input  logic [WAY_WIDTH-1:0] way_e4,
  input  logic [WAYS-1:0] hit,

  output logic rd_valid,
  output logic [BEAT_WIDTH-1:0] rd_data,
  output logic [1:0] rd_status,
  output logic rd_beat
);

  localparam int GROUPS = 2;
  localparam int GROUP_WAYS = WAYS / GROUPS;
  localparam int DATA_MACROS = 8;
  localparam int GROUP_MACROS = DATA_MACROS / GROUPS;
  localparam int DATA_WIDTH = 128;
  localparam int ROW_WIDTH = SET_WIDTH + 2;

  logic [BEAT_WIDTH-1:0] wr_data_e3;
  logic [CHECK_WIDTH-1:0] wr_check_e3;
  logic write_stage_enable;
  logic write_clock;
  logic [BEAT_WIDTH-1:0] write_beat;
  logic [CHECK_WIDTH-1:0] write_check;
  logic [CHECK_WIDTH-1:0] write_check_first;

  logic [1:0] hit_way;
  logic [ROW_WIDTH-1:0] row_e4;
  logic [GROUPS-1:0] first_read;
  logic [GROUPS-1:0] first_write;

  logic [ROW_WIDTH-1:0] row_e5;
  logic [GROUPS-1:0] first_read_e5;
  logic [GROUPS-1:0] second_write_e5;
  logic install_e5;
  logic [GROUPS-1:0] second_read_e6;
  logic [CHECK_WIDTH-1:0] second_check_e6;

  logic [DATA_MACROS-1:0] data_enable;
  logic [DATA_MACROS-1:0] data_write;
  logic [DATA_MACROS-1:0][ROW_WIDTH-1:0] data_row;
  logic [DATA_MACROS-1:0][DATA_WIDTH-1:0] data_write_data;
  logic [DATA_MACROS-1:0][DATA_WIDTH-1:0] data_read;
  logic [GROUPS-1:0] check_enable;
  logic [ROW_WIDTH-1:0] check_row;
  logic [GROUPS-1:0][2*CHECK_WIDTH-1:0] check_read;

  logic [BEAT_WIDTH-1:0] decode_data;
  logic [CHECK_WIDTH-1:0] decode_check;
  logic [BEAT_WIDTH-1:0] corrected;
  logic [1:0] status;
  logic read_load;
  logic read_clock;

  // write bus registered at the pins, beat 0 at E3 and beat 1 at E4
  always_ff @(posedge clk) begin
    wr_data_e3 <= wr_data;
    wr_check_e3 <= wr_check;
  end

  // write stage holds beat 0 in the E4 cycle and beat 1 in the E5 cycle
  assign write_stage_enable = install_e3 | install_e4;

  l3_clock_gate write_gate (
    .clk(clk),
    .enable(write_stage_enable),
    .test_enable(scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_beat <= wr_data_e3;
    write_check <= wr_check_e3;
    write_check_first <= write_check;
  end

  // beat-0 row from the hit way or the requested way
  assign hit_way[0] = hit[1] | hit[3] | hit[5] | hit[7];
  assign hit_way[1] = hit[2] | hit[3] | hit[6] | hit[7];
  assign row_e4 = {set_e4, read_lookup_e4 ? hit_way : way_e4[1:0]};

  for (genvar group = 0; group < GROUPS; group++) begin : group_access
    assign first_read[group] = (read_lookup_e4 & |hit[GROUP_WAYS*group +: GROUP_WAYS])
                             | (evict_e4 & (way_e4[2] == 1'(group)));
    assign first_write[group] = install_e4 & (way_e4[2] == 1'(group));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_read_e5 <= '0;
      second_write_e5 <= '0;
      second_read_e6 <= '0;
    end else begin
      first_read_e5 <= first_read;
      second_write_e5 <= first_write;
      second_read_e6 <= first_read_e5;
    end
  end

  always_ff @(posedge clk) begin
    row_e5 <= row_e4;
  end

  assign install_e5 = |second_write_e5;

  // beat 0 in macros 0, 1, 4, 5 at E5, beat 1 in macros 2, 3, 6, 7 at E6
  for (genvar index = 0; index < DATA_MACROS; index++) begin : data_macro
    localparam int GROUP = index / GROUP_MACROS;
    localparam int HALF = index % 2;

    if ((index % GROUP_MACROS) < 2) begin : first_beat
      assign data_enable[index] = first_read[GROUP] | first_write[GROUP];
      assign data_write[index] = install_e4;
      assign data_row[index] = row_e4;
    end else begin : second_beat
      assign data_enable[index] = first_read_e5[GROUP] | second_write_e5[GROUP];
      assign data_write[index] = install_e5;
      assign data_row[index] = row_e5;
    end

    assign data_write_data[index] = write_beat[DATA_WIDTH*HALF +: DATA_WIDTH];

    l3_sram_data sram (
      .clk(clk),
      .enable(data_enable[index]),
      .write(data_write[index]),
      .address(data_row[index]),
      .write_data(data_write_data[index]),
      .read_data(data_read[index])
    );
  end

  // check bits read at E5 with beat 0 and written at E6 with beat 1
  assign check_row = install_e5 ? row_e5 : row_e4;

  for (genvar group = 0; group < GROUPS; group++) begin : check_macro
    assign check_enable[group] = first_read[group] | second_write_e5[group];

    l3_sram_check sram (
      .clk(clk),
      .enable(check_enable[group]),
      .write(install_e5),
      .address(check_row),
      .write_data({write_check, write_check_first}),
      .read_data(check_read[group])
    );
  end

  // beat-1 check bits kept from the E5 read
  always_ff @(posedge clk) begin
    if (|first_read_e5) begin
      second_check_e6 <= first_read_e5[0] ? check_read[0][2*CHECK_WIDTH-1:CHECK_WIDTH]
                                          : check_read[1][2*CHECK_WIDTH-1:CHECK_WIDTH];
    end
  end

  // one-hot select of the macro pair in front of the decoder
  assign decode_data = ({BEAT_WIDTH{first_read_e5[0]}} & {data_read[1], data_read[0]})
                     | ({BEAT_WIDTH{first_read_e5[1]}} & {data_read[5], data_read[4]})
                     | ({BEAT_WIDTH{second_read_e6[0]}} & {data_read[3], data_read[2]})
                     | ({BEAT_WIDTH{second_read_e6[1]}} & {data_read[7], data_read[6]});
  assign decode_check = ({CHECK_WIDTH{first_read_e5[0]}} & check_read[0][CHECK_WIDTH-1:0])
                      | ({CHECK_WIDTH{first_read_e5[1]}} & check_read[1][CHECK_WIDTH-1:0])
                      | ({CHECK_WIDTH{|second_read_e6}} & second_check_e6);

  l3_ecc_decode decode (
    .data(decode_data),
    .check(decode_check),
    .corrected(corrected),
    .status(status)
  );

  // read bus, beat 0 at E6 and beat 1 at E7
  assign read_load = |first_read_e5 | |second_read_e6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_beat <= 1'b0;
      rd_status <= STATUS_OK;
    end else begin
      rd_valid <= read_load;
      rd_beat <= |second_read_e6;
      rd_status <= {2{read_load}} & status;
    end
  end

  l3_clock_gate read_gate (
    .clk(clk),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    rd_data <= corrected;
  end

endmodule
