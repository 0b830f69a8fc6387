module l3_tag_array
  import l3_pkg::*;
(
  input  logic clk,

  input  logic read_e3,
  input  logic [SET_WIDTH-1:0] set_e3,

  input  logic init_e4,
  input  logic lookup_e4,
  input  logic install_e4,
  input  logic install_state_e4,
  input  logic [SET_WIDTH-1:0] set_e4,
  input  logic [TAG_WIDTH-1:0] tag_e4,
  input  logic [WAY_WIDTH-1:0] way_e4,
  input  logic allocate,
  input  logic mark_pending,
  input  logic [WAYS-1:0] victim,

  output logic [WAYS-1:0] hit,
  output logic [WAYS-1:0] pending,
  output logic [WAYS-1:0] invalid,
  output logic pending_match,
  output logic miss,
  output logic victim_dirty,
  output logic [TAG_WIDTH-1:0] victim_tag
);

  localparam int WAY_ENTRY_WIDTH = 32;
  localparam int STATE_LSB = TAG_WIDTH;
  localparam int SPARE_WIDTH = WAY_ENTRY_WIDTH - TAG_WIDTH - 2;

  logic enable;
  logic write;
  logic [SET_WIDTH-1:0] address;
  logic [WAYS*WAY_ENTRY_WIDTH-1:0] write_row;
  // the three spare bits of each entry are written as zero and never read
  // verilator lint_off UNUSEDSIGNAL
  logic [WAYS*WAY_ENTRY_WIDTH-1:0] read_row;
  // verilator lint_on UNUSEDSIGNAL

  logic [WAYS-1:0][TAG_WIDTH-1:0] stored_tag;
  logic [WAYS-1:0][1:0] stored_state;
  logic [WAYS-1:0] match;
  logic [WAYS-1:0] dirty;
  logic [WAYS-1:0] installed;
  logic [1:0] installed_state;
  logic [WAYS-1:0] take_tag;
  logic [WAYS-1:0] keep_tag;
  logic [WAYS-1:0] to_pending;
  logic [WAYS-1:0] keep_state;
  logic [WAYS-1:0] dirty_victim;

  // read at E4, write the changed row back at E5
  assign enable = read_e3 | init_e4 | lookup_e4 | install_e4;
  assign write = init_e4 | install_e4 | allocate | (mark_pending & |hit);
  assign address = read_e3 ? set_e3 : set_e4;

  l3_sram_tag sram (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_row),
    .read_data(read_row)
  );

  // parallel compare of the eight ways
  for (genvar way = 0; way < WAYS; way++) begin : entry
    assign stored_tag[way] = read_row[WAY_ENTRY_WIDTH*way +: TAG_WIDTH];
    assign stored_state[way] = read_row[WAY_ENTRY_WIDTH*way + STATE_LSB +: 2];
    assign match[way] = stored_tag[way] == tag_e4;
    assign invalid[way] = stored_state[way] == LINE_INVALID;
    assign pending[way] = stored_state[way] == LINE_PENDING;
    assign dirty[way] = stored_state[way] == LINE_DIRTY;
    assign hit[way] = match[way] & stored_state[way][1];
  end

  assign pending_match = |(match & pending);
  assign miss = ~(|(match & ~invalid));

  // tag of a dirty victim, zero otherwise
  assign dirty_victim = victim & dirty;
  assign victim_dirty = |dirty_victim;

  always_comb begin
    victim_tag = '0;
    for (int way = 0; way < WAYS; way++) begin
      victim_tag = victim_tag | ({TAG_WIDTH{dirty_victim[way]}} & stored_tag[way]);
    end
  end

  // row to write back, all zero during the init walk
  assign installed_state = install_state_e4 ? LINE_DIRTY : LINE_CLEAN;

  for (genvar way = 0; way < WAYS; way++) begin : update
    assign installed[way] = install_e4 & (way_e4 == WAY_WIDTH'(way));
    assign take_tag[way] = allocate & victim[way];
    assign keep_tag[way] = ~init_e4 & ~take_tag[way];
    assign to_pending[way] = take_tag[way] | (mark_pending & hit[way]);
    assign keep_state[way] = ~init_e4 & ~to_pending[way] & ~installed[way];

    assign write_row[WAY_ENTRY_WIDTH*way +: TAG_WIDTH] =
        ({TAG_WIDTH{take_tag[way]}} & tag_e4)
      | ({TAG_WIDTH{keep_tag[way]}} & stored_tag[way]);
    assign write_row[WAY_ENTRY_WIDTH*way + STATE_LSB +: 2] =
        ({2{to_pending[way]}} & LINE_PENDING)
      | ({2{installed[way]}} & installed_state)
      | ({2{keep_state[way]}} & stored_state[way]);
    assign write_row[WAY_ENTRY_WIDTH*way + STATE_LSB + 2 +: SPARE_WIDTH] = '0;
  end

endmodule
