package l3_pkg;

  // sizes
  localparam int CORES = 8;
  localparam int CORE_WIDTH = 3;
  localparam int TXN_TAG_WIDTH = 4;
  localparam int ADDR_WIDTH = 44;
  localparam int TAG_WIDTH = 27;
  localparam int SET_WIDTH = 6;
  localparam int SETS = 64;
  localparam int WAYS = 8;
  localparam int WAY_WIDTH = 3;
  localparam int BANKS = 4;
  localparam int BANK_WIDTH = 2;
  localparam int FLIT_WIDTH = 64;
  localparam int BEAT_WIDTH = 256;
  localparam int CHECK_WIDTH = 32;
  localparam int HDR_WIDTH = 16;
  localparam int RING_WIDTH = 304;
  localparam int QUEUE_ID_WIDTH = 7;
  localparam int ENTRY_WIDTH = 2;
  localparam int REQUESTER_WIDTH = CORE_WIDTH + 1;
  localparam int FILL_ID_WIDTH = CORE_WIDTH + ENTRY_WIDTH;
  localparam int RRIP_WIDTH = 2;
  localparam int CFG_INDEX_WIDTH = 8;
  localparam int CFG_VALUE_WIDTH = 32;

  // The in-flight table holds the five lookups granted at consecutive edges
  // before their results, and three retried lookups.
  localparam int INFLIGHT_ENTRIES = 8;
  localparam int INFLIGHT_WIDTH = 3;
  localparam int INFLIGHT_PER_REQUESTER = 3;

  // scan chains, about 500 flops each
  localparam int BANK_SCAN_CHAINS = 6;
  localparam int SPINE_SCAN_CHAINS = 26;
  localparam int SLICE_SCAN_CHAINS = SPINE_SCAN_CHAINS + BANKS * BANK_SCAN_CHAINS;

  // address fields
  localparam int ADDR_SLICE_LSB = 6;
  localparam int ADDR_BANK_LSB = 9;
  localparam int ADDR_SET_LSB = 11;
  localparam int ADDR_TAG_LSB = 17;

  // request opcodes, also the lookup kind on lk_kind
  localparam logic [1:0] OP_RD = 2'd0;
  localparam logic [1:0] OP_PF = 2'd1;
  localparam logic [1:0] OP_WR = 2'd2;
  localparam logic [1:0] OP_CFG = 2'd3;

  // request header fields
  localparam int REQ_OPCODE_LSB = 62;
  localparam int REQ_CORE_LSB = 59;
  localparam int REQ_TAG_LSB = 55;
  localparam int REQ_RSVD_BIT = 54;
  localparam int CFG_INDEX_LSB = 32;

  // bank operations
  localparam logic [1:0] BANK_LOOKUP = 2'd0;
  localparam logic [1:0] BANK_EVICT = 2'd1;
  localparam logic [1:0] BANK_INSTALL = 2'd2;

  // line states in the tag row
  localparam logic [1:0] LINE_INVALID = 2'd0;
  localparam logic [1:0] LINE_PENDING = 2'd1;
  localparam logic [1:0] LINE_CLEAN = 2'd2;
  localparam logic [1:0] LINE_DIRTY = 2'd3;

  // status on response, fill and writeback beats
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] STATUS_BAD_REQUEST = 2'd3;

  // response, fill and writeback header fields
  localparam int HDR_CORE_LSB = 13;
  localparam int HDR_TAG_LSB = 9;
  localparam int HDR_ENTRY_LSB = 7;
  localparam int HDR_BEAT_BIT = 6;
  localparam int HDR_STATUS_LSB = 4;
  localparam int HDR_KIND_BIT = 3;

  // miss channel commands
  localparam logic MISS_FETCH = 1'b0;
  localparam logic MISS_WRITEBACK = 1'b1;
  localparam int MISS_COMMAND_BIT = 63;
  localparam int MISS_ID_LSB = 58;

  // configuration registers
  localparam logic [7:0] CFG_DEMAND_WEIGHT = 8'h00;
  localparam logic [7:0] CFG_PREFETCH_WEIGHT = 8'h08;
  localparam logic [7:0] CFG_CONTENTION_THRESHOLD = 8'h10;
  localparam logic [7:0] CFG_ACCURACY_THRESHOLD = 8'h11;
  localparam logic [7:0] CFG_EPOCH_LENGTH = 8'h12;
  localparam logic [7:0] CFG_DEMAND_INSERT = 8'h13;
  localparam logic [7:0] CFG_ERROR_INJECT = 8'h14;

  // Hsiao (72,64) check columns, data bit 63 first: the 56 weight-3 columns and
  // eight weight-5 columns, chosen so that every check bit covers 26 data bits.
  localparam logic [63:0][7:0] HSIAO_COLUMN = {
    8'hf8, 8'hc7, 8'h3e, 8'hf1, 8'h8f, 8'h7c, 8'he3, 8'h1f,
    8'he0, 8'hd0, 8'hb0, 8'h70, 8'hc8, 8'ha8, 8'h68, 8'h98,
    8'h58, 8'h38, 8'hc4, 8'ha4, 8'h64, 8'h94, 8'h54, 8'h34,
    8'h8c, 8'h4c, 8'h2c, 8'h1c, 8'hc2, 8'ha2, 8'h62, 8'h92,
    8'h52, 8'h32, 8'h8a, 8'h4a, 8'h2a, 8'h1a, 8'h86, 8'h46,
    8'h26, 8'h16, 8'h0e, 8'hc1, 8'ha1, 8'h61, 8'h91, 8'h51,
    8'h31, 8'h89, 8'h49, 8'h29, 8'h19, 8'h85, 8'h45, 8'h25,
    8'h15, 8'h0d, 8'h83, 8'h43, 8'h23, 8'h13, 8'h0b, 8'h07
  };

  function automatic logic [7:0] ecc_check(input logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 64; i++) begin
      if (data[i]) begin
        check = check ^ HSIAO_COLUMN[i];
      end
    end
    return check;
  endfunction

endpackage
