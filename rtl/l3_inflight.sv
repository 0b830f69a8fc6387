module l3_inflight
  import l3_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic allocate,
  input  logic [REQUESTER_WIDTH-1:0] allocate_requester,
  input  logic [1:0] allocate_kind,
  input  logic [BANK_WIDTH-1:0] allocate_bank,
  input  logic [SET_WIDTH-1:0] allocate_set,
  input  logic [TAG_WIDTH-1:0] allocate_tag,
  input  logic [TXN_TAG_WIDTH-1:0] allocate_txn_tag,
  input  logic allocate_rsvd,
  input  logic [1:0] allocate_buffer_line,
  input  logic grant_alloc,
  output logic [INFLIGHT_ENTRIES-1:0] free_entry,
  output logic [INFLIGHT_WIDTH-1:0] free_index,
  output logic [2*CORES-1:0] room,

  input  logic [REQUESTER_WIDTH-1:0] write_requester,
  input  logic [BANK_WIDTH-1:0] write_bank,
  input  logic [SET_WIDTH-1:0] write_set,
  input  logic [TAG_WIDTH-1:0] write_tag,
  output logic [INFLIGHT_ENTRIES-1:0] write_match,
  output logic [INFLIGHT_ENTRIES-1:0] done,

  input  logic [BANKS-1:0] bank_free,
  input  logic read_return_free,
  input  logic [CORES-1:0] fill_free,
  output logic [INFLIGHT_ENTRIES-1:0] offer,
  output logic [INFLIGHT_ENTRIES-1:0][REQUESTER_WIDTH-1:0] offer_requester,
  output logic [INFLIGHT_ENTRIES-1:0][1:0] offer_kind,
  output logic [INFLIGHT_ENTRIES-1:0][BANK_WIDTH-1:0] offer_bank,
  output logic [INFLIGHT_ENTRIES-1:0][SET_WIDTH-1:0] offer_set,
  output logic [INFLIGHT_ENTRIES-1:0][TAG_WIDTH-1:0] offer_tag,
  output logic [INFLIGHT_ENTRIES-1:0][TXN_TAG_WIDTH-1:0] offer_txn_tag,
  output logic [INFLIGHT_ENTRIES-1:0] offer_rsvd,
  input  logic [INFLIGHT_ENTRIES-1:0] regrant,

  input  logic install_valid,
  input  logic [BANK_WIDTH-1:0] install_bank,
  input  logic [SET_WIDTH-1:0] install_set,

  input  logic result_valid,
  input  logic [INFLIGHT_WIDTH-1:0] result_entry,
  input  logic result_retry,
  output logic [1:0] result_kind,
  output logic [BANK_WIDTH-1:0] result_bank,
  output logic [SET_WIDTH-1:0] result_set,
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic [TXN_TAG_WIDTH-1:0] result_txn_tag,
  output logic [1:0] result_buffer_line
);

  localparam int REQUESTERS = 2 * CORES;

  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_FLIGHT = 3'd1;
  localparam logic [2:0] ENTRY_WAIT = 3'd2;
  localparam logic [2:0] ENTRY_RETRY_ALLOC = 3'd3;
  localparam logic [2:0] ENTRY_RETRY_INSTALL = 3'd4;

  logic [INFLIGHT_ENTRIES-1:0][2:0] state;
  logic [INFLIGHT_ENTRIES-1:0][2:0] state_next;
  logic [INFLIGHT_ENTRIES-1:0] alloc;
  logic [INFLIGHT_ENTRIES-1:0] install_seen;
  logic [INFLIGHT_ENTRIES-1:0] install_match;
  logic [INFLIGHT_ENTRIES-1:0] result_here;
  logic [INFLIGHT_ENTRIES-1:0] held;
  logic [INFLIGHT_ENTRIES-1:0] available;
  logic [INFLIGHT_ENTRIES-1:0] take;
  logic [INFLIGHT_ENTRIES-1:0] granted;

  // retried lookups that may be granted again, kept in flops
  logic [INFLIGHT_ENTRIES-1:0] waiting;
  logic [INFLIGHT_ENTRIES-1:0] alloc_waiting;
  logic [INFLIGHT_ENTRIES-1:0] eligible;
  logic [INFLIGHT_ENTRIES-1:0][INFLIGHT_ENTRIES-1:0] older;
  logic [INFLIGHT_ENTRIES-1:0][INFLIGHT_ENTRIES-1:0] same_requester;

  // share of each requester
  logic [REQUESTERS-1:0] below;
  logic [REQUESTERS-1:0] below_next;
  logic [REQUESTERS-1:0] done_owner;
  logic [REQUESTERS-1:0][INFLIGHT_ENTRIES-1:0] kept;
  logic [INFLIGHT_ENTRIES-1:0][REQUESTERS-1:0] owner;
  logic [REQUESTER_WIDTH-1:0] result_requester;

  logic [INFLIGHT_ENTRIES-1:0][REQUESTER_WIDTH-1:0] requester;
  logic [INFLIGHT_ENTRIES-1:0][CORES-1:0] core_select;
  logic [INFLIGHT_ENTRIES-1:0][1:0] kind;
  logic [INFLIGHT_ENTRIES-1:0] read;
  logic [INFLIGHT_ENTRIES-1:0][BANK_WIDTH-1:0] bank;
  logic [INFLIGHT_ENTRIES-1:0][BANKS-1:0] bank_select;
  logic [INFLIGHT_ENTRIES-1:0][SET_WIDTH-1:0] set;
  logic [INFLIGHT_ENTRIES-1:0][TAG_WIDTH-1:0] tag;
  logic [INFLIGHT_ENTRIES-1:0][TXN_TAG_WIDTH-1:0] txn_tag;
  logic [INFLIGHT_ENTRIES-1:0] rsvd;
  logic [INFLIGHT_ENTRIES-1:0][1:0] buffer_line;

  function automatic int count(input logic [INFLIGHT_ENTRIES-1:0] bits);
    int total;
    total = 0;
    for (int t = 0; t < INFLIGHT_ENTRIES; t++) begin
      total = total + int'(bits[t]);
    end
    return total;
  endfunction

  // entry status
  always_comb begin
    for (int t = 0; t < INFLIGHT_ENTRIES; t++) begin
      held[t] = state[t] != ENTRY_FREE;
      result_here[t] = result_valid & (result_entry == INFLIGHT_WIDTH'(t));
      done[t] = result_here[t] & !result_retry;
      install_match[t] = install_valid & (bank[t] == install_bank) & (set[t] == install_set);
      for (int r = 0; r < REQUESTERS; r++) begin
        owner[t][r] = requester[t] == REQUESTER_WIDTH'(r);
      end
    end
  end

  // An entry whose lookup has its result in this cycle can be taken by the
  // grant at the next edge, so five entries carry one grant a cycle.
  assign available = ~held | done;

  always_comb begin
    free_entry = '0;
    free_index = '0;
    for (int t = INFLIGHT_ENTRIES - 1; t >= 0; t--) begin
      if (available[t]) begin
        free_entry = '0;
        free_entry[t] = 1'b1;
        free_index = INFLIGHT_WIDTH'(t);
      end
    end
  end

  assign take = free_entry & {INFLIGHT_ENTRIES{allocate}};
  assign granted = take | regrant;

  // requester share, counted after this cycle's results and allocation
  assign result_requester = requester[result_entry];

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      done_owner[r] = result_valid & !result_retry & (result_requester == REQUESTER_WIDTH'(r));
      room[r] = (|available) & (below[r] | done_owner[r]);
    end
  end

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      for (int t = 0; t < INFLIGHT_ENTRIES; t++) begin
        kept[r][t] = held[t] & !done[t] & owner[t][r];
      end
      if (allocate && allocate_requester == REQUESTER_WIDTH'(r)) begin
        below_next[r] = count(kept[r]) < INFLIGHT_PER_REQUESTER - 1;
      end
      else begin
        below_next[r] = count(kept[r]) < INFLIGHT_PER_REQUESTER;
      end
    end
  end

  // next entry state
  always_comb begin
    for (int t = 0; t < INFLIGHT_ENTRIES; t++) begin
      state_next[t] = state[t];
      case (state[t])
        ENTRY_FLIGHT: begin
          if (result_here[t]) begin
            if (!result_retry) begin
              state_next[t] = ENTRY_FREE;
            end
            else if (!alloc[t]) begin
              state_next[t] = ENTRY_RETRY_ALLOC;
            end
            else if (install_seen[t] || install_match[t]) begin
              state_next[t] = ENTRY_WAIT;
            end
            else begin
              state_next[t] = ENTRY_RETRY_INSTALL;
            end
          end
        end
        ENTRY_WAIT,
        ENTRY_RETRY_ALLOC: begin
          if (regrant[t]) begin
            state_next[t] = ENTRY_FLIGHT;
          end
        end
        ENTRY_RETRY_INSTALL: begin
          if (install_match[t]) begin
            state_next[t] = ENTRY_WAIT;
          end
        end
        default: begin
          state_next[t] = ENTRY_FREE;
        end
      endcase
      if (take[t]) begin
        state_next[t] = ENTRY_FLIGHT;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      waiting <= '0;
      alloc_waiting <= '0;
      below <= '1;
    end
    else begin
      state <= state_next;
      below <= below_next;
      for (int t = 0; t < INFLIGHT_ENTRIES; t++) begin
        waiting[t] <= state_next[t] == ENTRY_WAIT;
        alloc_waiting[t] <= state_next[t] == ENTRY_RETRY_ALLOC;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < INFLIGHT_ENTRIES; t++) begin
      if (granted[t]) begin
        alloc[t] <= grant_alloc;
      end
      if (granted[t]) begin
        install_seen[t] <= 1'b0;
      end
      else if (install_match[t]) begin
        install_seen[t] <= 1'b1;
      end
    end
  end

  // order of first grants
  // One flop for each pair of entries says which of the two was taken first.
  // Only a take moves an entry behind the others, so a retried lookup keeps
  // its place however often the entries below it are freed and taken again.
  for (genvar first = 0; first < INFLIGHT_ENTRIES; first++) begin : order
    assign older[first][first] = 1'b0;
    for (genvar second = first + 1; second < INFLIGHT_ENTRIES; second++) begin : pair
      logic first_older;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          first_older <= 1'b1;
        end
        else if (take[first] || take[second]) begin
          first_older <= take[second];
        end
      end

      assign older[second][first] = first_older;
      assign older[first][second] = !first_older;
    end
  end

  // retried lookups on offer, the oldest of each requester
  always_comb begin
    for (int t = 0; t < INFLIGHT_ENTRIES; t++) begin
      eligible[t] = (waiting[t] | (alloc_waiting[t] & (|(core_select[t] & fill_free))))
                  & (|(bank_select[t] & bank_free))
                  & (!read[t] | read_return_free);
      for (int u = 0; u < INFLIGHT_ENTRIES; u++) begin
        same_requester[t][u] = requester[u] == requester[t];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < INFLIGHT_ENTRIES; t++) begin
      offer[t] = eligible[t] & ~|(eligible & same_requester[t] & older[t]);
    end
  end

  assign offer_requester = requester;
  assign offer_kind = kind;
  assign offer_bank = bank;
  assign offer_set = set;
  assign offer_tag = tag;
  assign offer_txn_tag = txn_tag;
  assign offer_rsvd = rsvd;

  // line check of the request being written to a queue
  always_comb begin
    for (int t = 0; t < INFLIGHT_ENTRIES; t++) begin
      write_match[t] = held[t]
                     && !done[t]
                     && requester[t] == write_requester
                     && bank[t] == write_bank
                     && set[t] == write_set
                     && tag[t] == write_tag;
    end
  end

  // entry fields
  for (genvar t = 0; t < INFLIGHT_ENTRIES; t++) begin : entry
    logic entry_clock;
    logic [REQUESTER_WIDTH-1:0] entry_requester;
    logic [CORES-1:0] entry_core_select;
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
      .enable(take[t]),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_requester <= allocate_requester;
      entry_core_select <= CORES'(1) << allocate_requester[CORE_WIDTH-1:0];
      entry_kind <= allocate_kind;
      entry_read <= allocate_kind == OP_RD;
      entry_bank <= allocate_bank;
      entry_bank_select <= BANKS'(1) << allocate_bank;
      entry_set <= allocate_set;
      entry_tag <= allocate_tag;
      entry_txn_tag <= allocate_txn_tag;
      entry_rsvd <= allocate_rsvd;
      entry_buffer_line <= allocate_buffer_line;
    end

    assign requester[t] = entry_requester;
    assign core_select[t] = entry_core_select;
    assign kind[t] = entry_kind;
    assign read[t] = entry_read;
    assign bank[t] = entry_bank;
    assign bank_select[t] = entry_bank_select;
    assign set[t] = entry_set;
    assign tag[t] = entry_tag;
    assign txn_tag[t] = entry_txn_tag;
    assign rsvd[t] = entry_rsvd;
    assign buffer_line[t] = entry_buffer_line;
  end

  // entry at the result
  assign result_kind = kind[result_entry];
  assign result_bank = bank[result_entry];
  assign result_set = set[result_entry];
  assign result_tag = tag[result_entry];
  assign result_txn_tag = txn_tag[result_entry];
  assign result_buffer_line = buffer_line[result_entry];

endmodule
