module l3_arbiter
  import l3_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [2*CORES-1:0] offer_valid,
  input  logic [2*CORES-1:0][1:0] offer_kind,
  input  logic [2*CORES-1:0][BANK_WIDTH-1:0] offer_bank,
  input  logic [2*CORES-1:0][SET_WIDTH-1:0] offer_set,
  input  logic [2*CORES-1:0][TAG_WIDTH-1:0] offer_tag,
  input  logic [2*CORES-1:0][TXN_TAG_WIDTH-1:0] offer_txn_tag,
  input  logic [2*CORES-1:0] offer_rsvd,
  input  logic [INFLIGHT_ENTRIES-1:0] table_offer,
  input  logic [INFLIGHT_ENTRIES-1:0][REQUESTER_WIDTH-1:0] table_requester,
  input  logic [INFLIGHT_ENTRIES-1:0][1:0] table_kind,
  input  logic [INFLIGHT_ENTRIES-1:0][BANK_WIDTH-1:0] table_bank,
  input  logic [INFLIGHT_ENTRIES-1:0][SET_WIDTH-1:0] table_set,
  input  logic [INFLIGHT_ENTRIES-1:0][TAG_WIDTH-1:0] table_tag,
  input  logic [INFLIGHT_ENTRIES-1:0][TXN_TAG_WIDTH-1:0] table_txn_tag,
  input  logic [INFLIGHT_ENTRIES-1:0] table_rsvd,
  input  logic [INFLIGHT_WIDTH-1:0] table_free_index,
  input  logic [CORES-1:0] fill_free,
  input  logic [CORES-1:0][3:0] demand_weight,
  input  logic [CORES-1:0][3:0] prefetch_weight,
  output logic [BANKS-1:0] bank_free,
  output logic read_return_free,
  output logic [2*CORES-1:0] grant_requester,
  output logic [2*CORES-1:0] grant_queue_entry,
  output logic [INFLIGHT_ENTRIES-1:0] grant_table_entry,
  output logic [TXN_TAG_WIDTH-1:0] grant_txn_tag,
  output logic [CORES-1:0] contention,

  input  logic [CORES*4-1:0] write_waiting,
  input  logic [CORES*4-1:0] evict_done,
  input  logic [CORES*4-1:0][1:0] entry_kind,
  input  logic [CORES*4-1:0][BANK_WIDTH-1:0] entry_bank,
  input  logic [CORES*4-1:0][SET_WIDTH-1:0] entry_set,
  input  logic [CORES*4-1:0][WAY_WIDTH-1:0] entry_way,
  input  logic [CORES*4-1:0][TXN_TAG_WIDTH-1:0] entry_txn_tag,
  input  logic [CORES*4-1:0][1:0] entry_buffer_line,
  output logic install_queue,
  output logic [FILL_ID_WIDTH-1:0] install_queue_id,

  input  logic fill_line_valid,
  input  logic [FILL_ID_WIDTH-1:0] fill_line_id,
  output logic line_take,

  input  logic evict_valid,
  input  logic [FILL_ID_WIDTH-1:0] evict_id,
  output logic evict_take,

  input  logic response_pop,
  input  logic response_refund,
  input  logic writeback_pop,

  output logic grant_valid,
  output logic [1:0] grant_op,
  output logic [1:0] grant_kind,
  output logic [BANK_WIDTH-1:0] grant_bank,
  output logic [QUEUE_ID_WIDTH-1:0] grant_queue,
  output logic [SET_WIDTH-1:0] grant_set,
  output logic [TAG_WIDTH-1:0] grant_tag,
  output logic [WAY_WIDTH-1:0] grant_way,
  output logic grant_install_state,
  output logic grant_alloc,
  output logic grant_rsvd,

  output logic install_grant,
  output logic install_from_fill,
  output logic [1:0] install_buffer_line,
  output logic [FILL_ID_WIDTH-1:0] install_id,
  output logic [1:0] install_kind,
  output logic [TXN_TAG_WIDTH-1:0] install_txn_tag,
  output logic evict_grant,
  output logic [FILL_ID_WIDTH-1:0] evict_grant_id,

  output logic return_grant,
  output logic return_writeback,
  output logic [CORE_WIDTH-1:0] return_core,
  output logic [TXN_TAG_WIDTH-1:0] return_tag
);

  localparam int REQUESTERS = 2 * CORES;
  localparam int FILL_IDS = CORES * 4;
  localparam int RESPONSE_BEATS = 10;
  localparam int WRITEBACK_BEATS = 4;
  localparam int INSTALL_DEPTH = 5;
  localparam int HISTORY = 6;

  // reservation table
  logic [BANKS-1:0] bank_recent;
  logic return_recent;
  logic bus_recent;
  logic [HISTORY-1:0] read_history;
  logic [3:0] response_credit;
  logic [2:0] writeback_credit;

  // weighted round robin
  logic [REQUESTERS-1:0][3:0] credit;
  logic [REQUESTERS-1:0][3:0] weight;
  logic [REQUESTERS-1:0] after_last;
  logic [REQUESTERS-1:0] with_credit;
  logic [REQUESTERS-1:0] with_weight;
  logic [REQUESTERS-1:0] credit_left;
  logic [REQUESTERS-1:0] pick_credit;
  logic [REQUESTERS-1:0] pick_weight;
  logic [REQUESTERS-1:0] pick_any;
  logic [REQUESTERS-1:0] winner;
  logic [REQUESTERS-1:0] last_winner;
  logic [REQUESTERS-1:0] requester_alloc;
  logic use_credit;

  // waiting requesters, in the order in which they began to wait
  logic [REQUESTERS-1:0] waiting;
  logic [REQUESTERS-1:0] contender;
  logic [REQUESTERS-1:0] starts;
  logic [REQUESTERS-1:0][REQUESTERS-1:0] ahead;
  logic [REQUESTERS-1:0] front;
  logic [REQUESTERS-1:0] eldest;

  // retried lookups in the in-flight table, offered for their requesters
  logic [INFLIGHT_ENTRIES-1:0][REQUESTERS-1:0] table_owner;
  logic [REQUESTERS-1:0] retry_valid;
  logic [REQUESTERS-1:0] lookup_request;
  logic [REQUESTERS-1:0] queue_win;
  logic [INFLIGHT_ENTRIES-1:0] table_win;
  logic [INFLIGHT_WIDTH-1:0] table_win_index;
  logic [INFLIGHT_WIDTH-1:0] lookup_entry;
  logic [TXN_TAG_WIDTH-1:0] lookup_txn_tag;

  // install order and candidate
  logic [INSTALL_DEPTH-1:0][FILL_ID_WIDTH-1:0] install_order;
  logic [2:0] install_write;
  logic [2:0] install_read;
  logic [2:0] install_count;
  logic fill_queued;
  logic write_push;
  logic [FILL_ID_WIDTH-1:0] write_push_id;
  logic install_load;
  logic [FILL_ID_WIDTH-1:0] install_head;
  logic candidate_valid;
  logic candidate_ready;
  logic [FILL_ID_WIDTH-1:0] candidate_id;
  logic [1:0] candidate_kind;
  logic [BANK_WIDTH-1:0] candidate_bank;
  logic [SET_WIDTH-1:0] candidate_set;
  logic [WAY_WIDTH-1:0] candidate_way;
  logic [TXN_TAG_WIDTH-1:0] candidate_txn_tag;
  logic [1:0] candidate_buffer_line;
  logic [FILL_ID_WIDTH-1:0] candidate_id_next;
  logic response_ok;
  logic lookup_grant;
  logic install_waiting;

  // evict candidate
  logic evict_load;
  logic victim_valid;
  logic [FILL_ID_WIDTH-1:0] victim_id;
  logic [BANK_WIDTH-1:0] victim_bank;
  logic [SET_WIDTH-1:0] victim_set;
  logic [WAY_WIDTH-1:0] victim_way;

  logic [CORE_WIDTH-1:0] winner_core;
  logic winner_read;
  logic take_two;
  logic take_one;
  logic [3:0] response_base;
  logic [3:0] response_kept;
  logic [3:0] response_arrived;
  logic response_two;
  logic response_two_next;

  // every bit above the lowest set bit, as one reduction per bit so that
  // synthesis builds trees and not a ripple chain
  function automatic logic [REQUESTERS-1:0] above(input logic [REQUESTERS-1:0] request);
    logic [REQUESTERS-1:0] seen;
    for (int r = 0; r < REQUESTERS; r++) begin
      seen[r] = |(request & ((REQUESTERS'(1) << r) - REQUESTERS'(1)));
    end
    return seen;
  endfunction

  function automatic logic [REQUESTERS-1:0] first_set(input logic [REQUESTERS-1:0] request);
    return request & ~above(request);
  endfunction

  // first requester after the last winner, wrapping round
  function automatic logic [REQUESTERS-1:0] rotate_pick(input logic [REQUESTERS-1:0] request,
                                                       input logic [REQUESTERS-1:0] after);
    logic [REQUESTERS-1:0] late;
    late = request & after;
    return (|late) ? first_set(late) : first_set(request);
  endfunction

  function automatic logic [2:0] install_next(input logic [2:0] pointer);
    return (pointer == 3'(INSTALL_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // resources free in this cycle
  assign bank_free = ~bank_recent;
  // A ready install that answers on the response port holds back new read
  // lookups. Reads granted every other cycle would otherwise keep its response
  // slots taken for ever.
  assign install_waiting = candidate_valid & candidate_ready & (candidate_kind != OP_PF);
  assign read_return_free = !return_recent && response_two && !install_waiting;

  // evicts go first, in the order of their WRITEBACK commands
  assign evict_grant = victim_valid
                     && bank_free[victim_bank]
                     && !return_recent
                     && writeback_credit >= 3'd2;

  // An install forwards its beats to the response FIFO in the two cycles after
  // its grant, so it must miss the response beats of reads granted four to six
  // cycles earlier.
  always_comb begin
    case (candidate_kind)
      OP_RD: response_ok = response_credit >= 4'd2 && read_history[5:3] == '0;
      OP_WR: response_ok = response_credit >= 4'd1 && read_history[5:4] == '0;
      default: response_ok = 1'b1;
    endcase
  end

  assign install_grant = !evict_grant
                       && candidate_valid
                       && candidate_ready
                       && bank_free[candidate_bank]
                       && !bus_recent
                       && response_ok;

  // A requester offers its retried lookup, if it has one on offer, before its
  // queue entry.
  always_comb begin
    for (int t = 0; t < INFLIGHT_ENTRIES; t++) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        table_owner[t][r] = table_requester[t] == REQUESTER_WIDTH'(r);
      end
    end
    for (int r = 0; r < REQUESTERS; r++) begin
      retry_valid[r] = 1'b0;
      for (int t = 0; t < INFLIGHT_ENTRIES; t++) begin
        retry_valid[r] = retry_valid[r] | (table_offer[t] & table_owner[t][r]);
      end
    end
  end

  assign lookup_request = offer_valid | retry_valid;
  assign lookup_grant = !evict_grant & !install_grant & (|lookup_request);

  // requester weights
  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      weight[r] = (r < CORES) ? demand_weight[r % CORES] : prefetch_weight[r % CORES];
      with_credit[r] = lookup_request[r] & credit_left[r];
      with_weight[r] = lookup_request[r] & (weight[r] != '0);
      requester_alloc[r] = fill_free[r % CORES];
    end
  end

  // waiting order
  // A requester that loses while eligible with credit waits until it is
  // granted. One flop for each pair of requesters says which of the two began
  // to wait first, and requesters that begin at the same grant are ordered as
  // the pointer would pick them at that grant. Grants in cycles in which a
  // waiting requester is not eligible move only the pointer, which never
  // orders waiting requesters, so they cannot put it further back.
  assign contender = use_credit ? with_credit : with_weight;
  assign starts = contender & ~winner & ~waiting;

  for (genvar first = 0; first < REQUESTERS; first++) begin : order
    assign ahead[first][first] = 1'b0;
    for (genvar second = first + 1; second < REQUESTERS; second++) begin : pair
      logic first_ahead;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          first_ahead <= 1'b1;
        end
        else if (lookup_grant && starts[first] && starts[second]) begin
          first_ahead <= after_last[first] || !after_last[second];
        end
        else if (lookup_grant && (starts[first] || starts[second])) begin
          first_ahead <= starts[second];
        end
      end

      assign ahead[second][first] = first_ahead;
      assign ahead[first][second] = !first_ahead;
    end
  end

  // picks with credit, with weight and among all, in parallel
  // Eligible waiting requesters with credit go first, the one that began to
  // wait earliest, and the pointer picks among the others.
  assign use_credit = |with_credit;
  assign front = with_credit & waiting;

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      eldest[r] = front[r] & ~|(front & ahead[r]);
    end
  end

  assign pick_credit = (|front) ? eldest : rotate_pick(with_credit, after_last);
  assign pick_weight = rotate_pick(with_weight, after_last);
  assign pick_any = rotate_pick(lookup_request, after_last);

  always_comb begin
    if (use_credit) begin
      winner = pick_credit;
    end
    else if (|with_weight) begin
      winner = pick_weight;
    end
    else begin
      winner = pick_any;
    end
  end

  assign grant_requester = lookup_grant ? winner : '0;

  // the winner's retried lookup, or else its queue entry
  assign queue_win = winner & ~retry_valid;

  always_comb begin
    table_win_index = '0;
    for (int t = 0; t < INFLIGHT_ENTRIES; t++) begin
      table_win[t] = table_offer[t] & (|(winner & table_owner[t]));
      table_win_index = table_win_index | (INFLIGHT_WIDTH'(t) & {INFLIGHT_WIDTH{table_win[t]}});
    end
  end

  assign grant_queue_entry = lookup_grant ? queue_win : '0;
  assign grant_table_entry = lookup_grant ? table_win : '0;
  assign lookup_entry = (|table_win) ? table_win_index : table_free_index;

  // The mask of requesters after the last winner is decoded from the winner
  // flops at the start of the cycle, in parallel with the queues' offers.
  assign after_last = above(last_winner);

  // credit counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      credit_left <= '0;
      last_winner <= '0;
      waiting <= '0;
    end
    else if (lookup_grant) begin
      last_winner <= winner;
      waiting <= (waiting | contender) & ~winner;
      for (int r = 0; r < REQUESTERS; r++) begin
        if (use_credit) begin
          if (winner[r]) begin
            credit[r] <= credit[r] - 4'd1;
            credit_left[r] <= credit[r] > 4'd1;
          end
        end
        else if (winner[r] && weight[r] != '0) begin
          credit[r] <= weight[r] - 4'd1;
          credit_left[r] <= weight[r] > 4'd1;
        end
        else begin
          credit[r] <= weight[r];
          credit_left[r] <= weight[r] != '0;
        end
      end
    end
  end

  // winner fields
  always_comb begin
    winner_core = '0;
    winner_read = 1'b0;
    lookup_txn_tag = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      winner_core = winner_core | (CORE_WIDTH'(r % CORES) & {CORE_WIDTH{winner[r]}});
      winner_read = winner_read | (queue_win[r] & (offer_kind[r] == OP_RD));
      lookup_txn_tag = lookup_txn_tag | (offer_txn_tag[r] & {TXN_TAG_WIDTH{queue_win[r]}});
    end
    for (int t = 0; t < INFLIGHT_ENTRIES; t++) begin
      winner_read = winner_read | (table_win[t] & (table_kind[t] == OP_RD));
      lookup_txn_tag = lookup_txn_tag | (table_txn_tag[t] & {TXN_TAG_WIDTH{table_win[t]}});
    end
  end

  assign grant_txn_tag = lookup_txn_tag;

  assign grant_alloc = |(winner & requester_alloc);

  // contention of demand requesters that lost to another core
  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      if (!rst_n) begin
        contention[c] <= 1'b0;
      end
      else begin
        contention[c] <= lookup_request[c] & lookup_grant & (winner_core != CORE_WIDTH'(c));
      end
    end
  end

  // grant fields
  always_comb begin
    grant_valid = evict_grant | install_grant | lookup_grant;
    grant_op = BANK_LOOKUP;
    grant_kind = '0;
    grant_bank = '0;
    grant_queue = '0;
    grant_set = '0;
    grant_tag = '0;
    grant_way = '0;
    grant_install_state = 1'b0;
    grant_rsvd = 1'b0;
    if (evict_grant) begin
      grant_op = BANK_EVICT;
      grant_bank = victim_bank;
      grant_queue = {2'b10, victim_id};
      grant_set = victim_set;
      grant_way = victim_way;
    end
    else if (install_grant) begin
      grant_op = BANK_INSTALL;
      grant_bank = candidate_bank;
      grant_queue = {2'b10, candidate_id};
      grant_set = candidate_set;
      grant_way = candidate_way;
      grant_install_state = candidate_kind == OP_WR;
    end
    else begin
      grant_queue = {1'b0, winner_core, lookup_entry};
      for (int r = 0; r < REQUESTERS; r++) begin
        grant_kind = grant_kind | (offer_kind[r] & {2{queue_win[r]}});
        grant_bank = grant_bank | (offer_bank[r] & {BANK_WIDTH{queue_win[r]}});
        grant_set = grant_set | (offer_set[r] & {SET_WIDTH{queue_win[r]}});
        grant_tag = grant_tag | (offer_tag[r] & {TAG_WIDTH{queue_win[r]}});
        grant_rsvd = grant_rsvd | (offer_rsvd[r] & queue_win[r]);
      end
      for (int t = 0; t < INFLIGHT_ENTRIES; t++) begin
        grant_kind = grant_kind | (table_kind[t] & {2{table_win[t]}});
        grant_bank = grant_bank | (table_bank[t] & {BANK_WIDTH{table_win[t]}});
        grant_set = grant_set | (table_set[t] & {SET_WIDTH{table_win[t]}});
        grant_tag = grant_tag | (table_tag[t] & {TAG_WIDTH{table_win[t]}});
        grant_rsvd = grant_rsvd | (table_rsvd[t] & table_win[t]);
      end
    end
  end

  // read-return path
  assign return_tag = evict_grant ? TXN_TAG_WIDTH'(victim_id[ENTRY_WIDTH-1:0]) : lookup_txn_tag;

  assign return_grant = evict_grant | (lookup_grant & winner_read);
  assign return_writeback = evict_grant;
  assign return_core = evict_grant ? victim_id[FILL_ID_WIDTH-1 -: CORE_WIDTH] : winner_core;

  // reservation table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_recent <= '0;
      return_recent <= 1'b0;
      bus_recent <= 1'b0;
      read_history <= '0;
    end
    else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_recent[b] <= grant_valid & (grant_bank == BANK_WIDTH'(b));
      end
      return_recent <= return_grant;
      bus_recent <= install_grant;
      read_history <= {read_history[HISTORY-2:0], lookup_grant & winner_read};
    end
  end

  // Response credits are settled early for each amount a grant can take, so
  // the grant only selects among them.
  assign take_two = (lookup_grant & winner_read) | (install_grant & (candidate_kind == OP_RD));
  assign take_one = install_grant & (candidate_kind == OP_WR);
  assign response_base = response_credit + {2'b0, response_refund, 1'b0};
  assign response_arrived = response_base + 4'(response_pop);

  always_comb begin
    if (take_two) begin
      response_kept = response_base - 4'd2;
    end
    else if (take_one) begin
      response_kept = response_base - 4'd1;
    end
    else begin
      response_kept = response_base;
    end
  end

  // Whether two response beats are free is kept in a flop of its own, because
  // every queue entry reads it in the arbitration cycle.
  always_comb begin
    if (take_two) begin
      response_two_next = response_arrived >= 4'd4;
    end
    else if (take_one) begin
      response_two_next = response_arrived >= 4'd3;
    end
    else begin
      response_two_next = response_arrived >= 4'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_credit <= 4'(RESPONSE_BEATS);
      response_two <= 1'b1;
      writeback_credit <= 3'(WRITEBACK_BEATS);
    end
    else begin
      response_credit <= response_kept + 4'(response_pop);
      response_two <= response_two_next;
      writeback_credit <= writeback_credit - {evict_grant, 1'b0} + 3'(writeback_pop);
    end
  end

  // install order by the time the data is ready
  always_comb begin
    write_push = 1'b0;
    write_push_id = '0;
    for (int i = FILL_IDS - 1; i >= 0; i--) begin
      if (write_waiting[i]) begin
        write_push = 1'b1;
        write_push_id = FILL_ID_WIDTH'(i);
      end
    end
  end

  assign install_queue = !(fill_line_valid && !fill_queued) && write_push;
  assign install_queue_id = write_push_id;

  always_ff @(posedge clk) begin
    if (fill_line_valid && !fill_queued) begin
      install_order[install_write] <= fill_line_id;
    end
    else if (write_push) begin
      install_order[install_write] <= write_push_id;
    end
  end

  assign install_head = install_order[install_read];
  assign install_load = (!candidate_valid || install_grant) && install_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_write <= '0;
      install_read <= '0;
      install_count <= '0;
      fill_queued <= 1'b0;
    end
    else begin
      if ((fill_line_valid && !fill_queued) || write_push) begin
        install_write <= install_next(install_write);
      end
      if (install_load) begin
        install_read <= install_next(install_read);
      end
      install_count <= install_count + 3'((fill_line_valid && !fill_queued) || write_push) - 3'(install_load);
      if (line_take) begin
        fill_queued <= 1'b0;
      end
      else if (fill_line_valid) begin
        fill_queued <= 1'b1;
      end
    end
  end

  // install candidate
  assign candidate_id_next = install_load ? install_head : candidate_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_ready <= 1'b0;
    end
    else begin
      candidate_valid <= install_load | (candidate_valid & !install_grant);
      candidate_ready <= evict_done[candidate_id_next];
    end
  end

  always_ff @(posedge clk) begin
    if (install_load) begin
      candidate_id <= install_head;
      candidate_kind <= entry_kind[install_head];
      candidate_bank <= entry_bank[install_head];
      candidate_set <= entry_set[install_head];
      candidate_way <= entry_way[install_head];
      candidate_txn_tag <= entry_txn_tag[install_head];
      candidate_buffer_line <= entry_buffer_line[install_head];
    end
  end

  assign line_take = install_grant & (candidate_kind != OP_WR);
  assign install_from_fill = candidate_kind != OP_WR;
  assign install_buffer_line = candidate_buffer_line;
  assign install_id = candidate_id;
  assign install_kind = candidate_kind;
  assign install_txn_tag = candidate_txn_tag;

  // evict candidate
  assign evict_load = (!victim_valid || evict_grant) && evict_valid;
  assign evict_take = evict_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_valid <= 1'b0;
    end
    else begin
      victim_valid <= evict_load | (victim_valid & !evict_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (evict_load) begin
      victim_id <= evict_id;
      victim_bank <= entry_bank[evict_id];
      victim_set <= entry_set[evict_id];
      victim_way <= entry_way[evict_id];
    end
  end

  assign evict_grant_id = victim_id;

endmodule
