module l3_queue
  import l3_pkg::*;
#(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic write_valid,
  input  logic [1:0] write_kind,
  input  logic [BANK_WIDTH-1:0] write_bank,
  input  logic [SET_WIDTH-1:0] write_set,
  input  logic [TAG_WIDTH-1:0] write_tag,
  input  logic [TXN_TAG_WIDTH-1:0] write_txn_tag,
  input  logic write_rsvd,
  input  logic [1:0] write_buffer_line,
  output logic full,
  output logic occupied,

  input  logic [BANKS-1:0] bank_free,
  input  logic read_return_free,
  input  logic fill_free,
  output logic offer_valid,
  output logic [ENTRY_WIDTH-1:0] offer_entry,
  output logic [1:0] offer_kind,
  output logic [BANK_WIDTH-1:0] offer_bank,
  output logic [SET_WIDTH-1:0] offer_set,
  output logic [TAG_WIDTH-1:0] offer_tag,
  output logic [TXN_TAG_WIDTH-1:0] offer_txn_tag,
  output logic offer_rsvd,
  input  logic grant,
  input  logic grant_alloc,

  input  logic install_valid,
  input  logic [BANK_WIDTH-1:0] install_bank,
  input  logic [SET_WIDTH-1:0] install_set,

  input  logic result_valid,
  input  logic [ENTRY_WIDTH-1:0] result_entry,
  input  logic result_retry,
  output logic [1:0] result_kind,
  output logic [BANK_WIDTH-1:0] result_bank,
  output logic [SET_WIDTH-1:0] result_set,
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic [TXN_TAG_WIDTH-1:0] result_txn_tag,
  output logic [1:0] result_buffer_line
);

  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_WAIT = 3'd1;
  localparam logic [2:0] ENTRY_FLIGHT = 3'd2;
  localparam logic [2:0] ENTRY_RETRY_ALLOC = 3'd3;
  localparam logic [2:0] ENTRY_RETRY_INSTALL = 3'd4;

  logic [QUEUE_DEPTH-1:0][2:0] state;
  logic [QUEUE_DEPTH-1:0][2:0] state_next;
  logic [QUEUE_DEPTH-1:0] alloc;
  logic [QUEUE_DEPTH-1:0] install_seen;
  logic [QUEUE_DEPTH-1:0] install_match;
  logic [QUEUE_DEPTH-1:0] valid;
  logic [QUEUE_DEPTH-1:0] valid_next;
  logic [QUEUE_DEPTH-1:0] write_slot;
  logic [QUEUE_DEPTH-1:0] result_here;
  logic [QUEUE_DEPTH-1:0] leaving;
  logic [QUEUE_DEPTH-1:0] staying;

  // older[i][j]: entry j was written before entry i
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older;
  // same_line[i][j]: entry j held the line of entry i when i was written
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] same_line;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] same_line_next;
  logic [QUEUE_DEPTH-1:0] line_match;

  // Whether an entry may be offered is kept in flops, so that only the
  // resource checks remain in the arbitration cycle.
  logic [QUEUE_DEPTH-1:0] waiting;
  logic [QUEUE_DEPTH-1:0] alloc_waiting;
  logic [QUEUE_DEPTH-1:0] eligible;
  logic [QUEUE_DEPTH-1:0] pick;

  logic [QUEUE_DEPTH-1:0][1:0] kind;
  logic [QUEUE_DEPTH-1:0] read;
  logic [QUEUE_DEPTH-1:0][BANK_WIDTH-1:0] bank;
  logic [QUEUE_DEPTH-1:0][BANKS-1:0] bank_select;
  logic [QUEUE_DEPTH-1:0][SET_WIDTH-1:0] set;
  logic [QUEUE_DEPTH-1:0][TAG_WIDTH-1:0] tag;
  logic [QUEUE_DEPTH-1:0][TXN_TAG_WIDTH-1:0] txn_tag;
  logic [QUEUE_DEPTH-1:0] rsvd;
  logic [QUEUE_DEPTH-1:0][1:0] buffer_line;

  // entry status
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      valid[i] = state[i] != ENTRY_FREE;
      install_match[i] = install_valid & (bank[i] == install_bank) & (set[i] == install_set);
      result_here[i] = result_valid & (result_entry == ENTRY_WIDTH'(i));
      line_match[i] = bank[i] == write_bank && set[i] == write_set && tag[i] == write_tag;
      leaving[i] = result_here[i] & !result_retry & (state[i] == ENTRY_FLIGHT);
      staying[i] = valid[i] & !leaving[i];
    end
  end

  // An entry whose result frees it in this cycle can take the next request at
  // the same edge, which saves a cycle of occupancy on every lookup.
  assign full = &staying;
  assign occupied = &valid;

  // first free slot
  always_comb begin
    write_slot = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (!staying[i]) begin
        write_slot = '0;
        write_slot[i] = 1'b1;
      end
    end
  end

  // next entry state
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      state_next[i] = state[i];
      case (state[i])
        ENTRY_FREE: begin
          if (write_valid && write_slot[i]) begin
            state_next[i] = ENTRY_WAIT;
          end
        end
        ENTRY_WAIT,
        ENTRY_RETRY_ALLOC: begin
          if (grant && pick[i]) begin
            state_next[i] = ENTRY_FLIGHT;
          end
        end
        ENTRY_FLIGHT: begin
          if (result_here[i]) begin
            if (!result_retry) begin
              state_next[i] = ENTRY_FREE;
            end
            else if (!alloc[i]) begin
              state_next[i] = ENTRY_RETRY_ALLOC;
            end
            else if (install_seen[i] || install_match[i]) begin
              state_next[i] = ENTRY_WAIT;
            end
            else begin
              state_next[i] = ENTRY_RETRY_INSTALL;
            end
          end
        end
        ENTRY_RETRY_INSTALL: begin
          if (install_match[i]) begin
            state_next[i] = ENTRY_WAIT;
          end
        end
        default: begin
          state_next[i] = ENTRY_FREE;
        end
      endcase
      if (write_valid && write_slot[i]) begin
        state_next[i] = ENTRY_WAIT;
      end
      valid_next[i] = state_next[i] != ENTRY_FREE;
    end
  end

  // line order within the queue
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (write_valid && write_slot[i]) begin
          same_line_next[i][j] = staying[j] & line_match[j];
        end
        else if (write_valid && write_slot[j]) begin
          same_line_next[i][j] = 1'b0;
        end
        else begin
          same_line_next[i][j] = same_line[i][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      waiting <= '0;
      alloc_waiting <= '0;
      same_line <= '0;
    end
    else begin
      state <= state_next;
      same_line <= same_line_next;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        waiting[i] <= state_next[i] == ENTRY_WAIT && !(|(same_line_next[i] & valid_next));
        alloc_waiting[i] <= state_next[i] == ENTRY_RETRY_ALLOC && !(|(same_line_next[i] & valid_next));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (grant && pick[i]) begin
        alloc[i] <= grant_alloc;
      end
      if (grant && pick[i]) begin
        install_seen[i] <= 1'b0;
      end
      else if (install_match[i]) begin
        install_seen[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (write_valid && write_slot[i]) begin
          older[i][j] <= staying[j];
        end
        else if (write_valid && write_slot[j]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // Resources are part of eligibility, so a lookup to a busy bank does not hold
  // back a younger entry of the queue whose bank is free.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      eligible[i] = (waiting[i] | (alloc_waiting[i] & fill_free))
                  & (|(bank_select[i] & bank_free))
                  & (!read[i] | read_return_free);
    end
  end

  // oldest eligible entry
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      pick[i] = eligible[i] & !(|(eligible & older[i]));
    end
  end

  always_comb begin
    offer_valid = |eligible;
    offer_entry = '0;
    offer_kind = '0;
    offer_bank = '0;
    offer_set = '0;
    offer_tag = '0;
    offer_txn_tag = '0;
    offer_rsvd = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      offer_entry = offer_entry | (ENTRY_WIDTH'(i) & {ENTRY_WIDTH{pick[i]}});
      offer_kind = offer_kind | (kind[i] & {2{pick[i]}});
      offer_bank = offer_bank | (bank[i] & {BANK_WIDTH{pick[i]}});
      offer_set = offer_set | (set[i] & {SET_WIDTH{pick[i]}});
      offer_tag = offer_tag | (tag[i] & {TAG_WIDTH{pick[i]}});
      offer_txn_tag = offer_txn_tag | (txn_tag[i] & {TXN_TAG_WIDTH{pick[i]}});
      offer_rsvd = offer_rsvd | (rsvd[i] & pick[i]);
    end
  end

  // entry fields
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : entry
    logic entry_clock;
    logic [1:0] entry_kind;
    logic entry_read;
    logic [BANK_WIDTH-1:0] entry_bank;
    logic [BANKS-1:0] entry_bank_select;
    logic [SET_WIDTH-1:0] entry_set;
    logic [TAG_WIDTH-1:0] entry_tag;
    logic [TXN_TAG_WIDTH-1:0] entry_txn_tag;
    logic entry_rsvd;
    logic [1:0] entry_buffer_line;

    l3_clock_gate gate (
      .clk(clk),
      .enable(write_valid & write_slot[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_kind <= write_kind;
      entry_read <= write_kind == OP_RD;
      entry_bank <= write_bank;
      entry_bank_select <= BANKS'(1) << write_bank;
      entry_set <= write_set;
      entry_tag <= write_tag;
      entry_txn_tag <= write_txn_tag;
      entry_rsvd <= write_rsvd;
      entry_buffer_line <= write_buffer_line;
    end

    assign kind[i] = entry_kind;
    assign read[i] = entry_read;
    assign bank[i] = entry_bank;
    assign bank_select[i] = entry_bank_select;
    assign set[i] = entry_set;
    assign tag[i] = entry_tag;
    assign txn_tag[i] = entry_txn_tag;
    assign rsvd[i] = entry_rsvd;
    assign buffer_line[i] = entry_buffer_line;
  end

  // entry at the result
  always_comb begin
    result_kind = '0;
    result_bank = '0;
    result_set = '0;
    result_tag = '0;
    result_txn_tag = '0;
    result_buffer_line = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (result_entry == ENTRY_WIDTH'(i)) begin
        result_kind = kind[i];
        result_bank = bank[i];
        result_set = set[i];
        result_tag = tag[i];
        result_txn_tag = txn_tag[i];
        result_buffer_line = buffer_line[i];
      end
    end
  end

endmodule
