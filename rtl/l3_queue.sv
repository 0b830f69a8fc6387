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
  input  logic [INFLIGHT_ENTRIES-1:0] write_table_match,
  output logic full,
  output logic occupied,

  input  logic [BANKS-1:0] bank_free,
  input  logic read_return_free,
  input  logic table_room,
  output logic offer_valid,
  output logic [1:0] offer_kind,
  output logic [BANK_WIDTH-1:0] offer_bank,
  output logic [SET_WIDTH-1:0] offer_set,
  output logic [TAG_WIDTH-1:0] offer_tag,
  output logic [TXN_TAG_WIDTH-1:0] offer_txn_tag,
  output logic offer_rsvd,
  output logic [1:0] offer_buffer_line,
  input  logic grant,
  input  logic [INFLIGHT_ENTRIES-1:0] grant_table_entry,
  input  logic [INFLIGHT_ENTRIES-1:0] table_done
);

  logic [QUEUE_DEPTH-1:0] valid;
  logic [QUEUE_DEPTH-1:0] valid_next;
  logic [QUEUE_DEPTH-1:0] write_slot;
  logic [QUEUE_DEPTH-1:0] leaving;
  logic [QUEUE_DEPTH-1:0] staying;

  // older[i][j]: entry j was written before entry i
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older;
  // same_line[i][j]: entry j held the line of entry i when i was written
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] same_line;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] same_line_next;
  logic [QUEUE_DEPTH-1:0] line_match;

  // table_wait[i][t]: table entry t holds an older lookup of this queue to the
  // line of entry i, in flight or retried
  logic [QUEUE_DEPTH-1:0][INFLIGHT_ENTRIES-1:0] table_wait;
  logic [QUEUE_DEPTH-1:0][INFLIGHT_ENTRIES-1:0] table_wait_next;
  logic leaving_match;

  // Whether an entry may be offered is kept in flops, so that only the
  // resource checks remain in the arbitration cycle.
  logic [QUEUE_DEPTH-1:0] waiting;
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
      line_match[i] = bank[i] == write_bank && set[i] == write_set && tag[i] == write_tag;
      leaving[i] = grant & pick[i];
      staying[i] = valid[i] & !leaving[i];
    end
  end

  assign leaving_match = |(leaving & line_match);

  // An entry granted in this cycle is written again from the next edge on, so
  // that the grant does not reach the request port in the same cycle.
  assign full = &valid;
  assign occupied = &valid;

  // first free slot
  always_comb begin
    write_slot = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        write_slot = '0;
        write_slot[i] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      valid_next[i] = staying[i] | (write_valid & write_slot[i]);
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

  // An older entry of the line that is granted hands its wait over to the
  // table entry that takes its lookup.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (write_valid && write_slot[i]) begin
        table_wait_next[i] = write_table_match | (grant_table_entry & {INFLIGHT_ENTRIES{leaving_match}});
      end
      else begin
        table_wait_next[i] = (table_wait[i] & ~table_done)
                           | (grant_table_entry & {INFLIGHT_ENTRIES{|(leaving & same_line[i])}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      waiting <= '0;
      same_line <= '0;
      table_wait <= '0;
    end
    else begin
      valid <= valid_next;
      same_line <= same_line_next;
      table_wait <= table_wait_next;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        waiting[i] <= valid_next[i] && !(|(same_line_next[i] & valid_next)) && !(|table_wait_next[i]);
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
      eligible[i] = waiting[i]
                  & table_room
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
    offer_kind = '0;
    offer_bank = '0;
    offer_set = '0;
    offer_tag = '0;
    offer_txn_tag = '0;
    offer_rsvd = 1'b0;
    offer_buffer_line = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      offer_kind = offer_kind | (kind[i] & {2{pick[i]}});
      offer_bank = offer_bank | (bank[i] & {BANK_WIDTH{pick[i]}});
      offer_set = offer_set | (set[i] & {SET_WIDTH{pick[i]}});
      offer_tag = offer_tag | (tag[i] & {TAG_WIDTH{pick[i]}});
      offer_txn_tag = offer_txn_tag | (txn_tag[i] & {TXN_TAG_WIDTH{pick[i]}});
      offer_rsvd = offer_rsvd | (rsvd[i] & pick[i]);
      offer_buffer_line = offer_buffer_line | (buffer_line[i] & {2{pick[i]}});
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

endmodule
