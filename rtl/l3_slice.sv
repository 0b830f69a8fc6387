module l3_slice
  import l3_pkg::*;
#(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  input  logic req_valid,
  output logic req_ready,
  input  logic [FLIT_WIDTH-1:0] req_data,

  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [BEAT_WIDTH-1:0] rsp_data,
  output logic [HDR_WIDTH-1:0] rsp_hdr,

  input  logic [RING_WIDTH-1:0] ring_in,
  output logic [RING_WIDTH-1:0] ring_out,

  output logic miss_valid,
  input  logic miss_ready,
  output logic [FLIT_WIDTH-1:0] miss_data,

  input  logic fill_valid,
  output logic fill_ready,
  input  logic [BEAT_WIDTH-1:0] fill_data,
  input  logic [HDR_WIDTH-1:0] fill_hdr,

  output logic wb_valid,
  input  logic wb_ready,
  output logic [BEAT_WIDTH-1:0] wb_data,
  output logic [HDR_WIDTH-1:0] wb_hdr
);

  localparam int REQUESTERS = 2 * CORES;
  localparam int FILL_IDS = CORES * 4;
  localparam int PIPE_STAGES = 5;

  // reset and ring
  logic spine_rst_n;
  logic [BANKS-1:0] bank_rst_n;
  logic [BANKS-1:0] init_done;
  logic port_enable;

  l3_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .spine_rst_n(spine_rst_n),
    .bank_rst_n(bank_rst_n)
  );

  l3_ring u_ring (
    .clk(clk),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  // the ports open once every bank has walked its tag rows
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      port_enable <= 1'b0;
    end
    else begin
      port_enable <= &init_done;
    end
  end

  // request input
  logic queue_write;
  logic queue_class;
  logic [CORE_WIDTH-1:0] queue_core;
  logic [1:0] queue_kind;
  logic [BANK_WIDTH-1:0] queue_bank;
  logic [SET_WIDTH-1:0] queue_set;
  logic [TAG_WIDTH-1:0] queue_tag;
  logic [TXN_TAG_WIDTH-1:0] queue_txn_tag;
  logic queue_rsvd;
  logic [1:0] queue_buffer_line;
  logic [CORES-1:0] demand_full;
  logic [CORES-1:0] demand_occupied;
  logic [CORES-1:0] prefetch_full;
  logic [CORES-1:0] prefetch_drop;
  logic buffer_allocate;
  logic buffer_free_valid;
  logic [1:0] buffer_free_line;
  logic buffer_write;
  logic [1:0] buffer_write_line;
  logic [2:0] buffer_write_flit;
  logic [FLIT_WIDTH-1:0] buffer_write_data;
  logic [3:0] buffer_full;
  logic [1:0] buffer_read_line;
  logic buffer_read_beat;
  logic [BEAT_WIDTH-1:0] buffer_read_data;
  logic buffer_release;
  logic cfg_write;
  logic [CFG_INDEX_WIDTH-1:0] cfg_index;
  logic [CFG_VALUE_WIDTH-1:0] cfg_value;

  l3_req_in u_req_in (
    .clk(clk),
    .rst_n(spine_rst_n),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .queue_write(queue_write),
    .queue_class(queue_class),
    .queue_core(queue_core),
    .queue_kind(queue_kind),
    .queue_bank(queue_bank),
    .queue_set(queue_set),
    .queue_tag(queue_tag),
    .queue_txn_tag(queue_txn_tag),
    .queue_rsvd(queue_rsvd),
    .queue_buffer_line(queue_buffer_line),
    .demand_full(demand_full),
    .demand_occupied(demand_occupied),
    .prefetch_full(prefetch_full),
    .prefetch_drop(prefetch_drop),
    .buffer_allocate(buffer_allocate),
    .buffer_free_valid(buffer_free_valid),
    .buffer_free_line(buffer_free_line),
    .buffer_write(buffer_write),
    .buffer_write_line(buffer_write_line),
    .buffer_write_flit(buffer_write_flit),
    .buffer_write_data(buffer_write_data),
    .cfg_write(cfg_write),
    .cfg_index(cfg_index),
    .cfg_value(cfg_value)
  );

  // write buffer
  logic bus_second;
  logic bus_from_fill;
  logic [1:0] bus_buffer_line;

  assign buffer_release = bus_second & !bus_from_fill;

  l3_write_buffer u_write_buffer (
    .clk(clk),
    .rst_n(spine_rst_n),
    .scan_en(scan_en),
    .allocate(buffer_allocate),
    .free_valid(buffer_free_valid),
    .free_line(buffer_free_line),
    .write_valid(buffer_write),
    .write_line(buffer_write_line),
    .write_flit(buffer_write_flit),
    .write_data(buffer_write_data),
    .line_full(buffer_full),
    .read_line(buffer_read_line),
    .read_beat(buffer_read_beat),
    .read_data(buffer_read_data),
    .release_valid(buffer_release),
    .release_line(bus_buffer_line)
  );

  // configuration and weights
  logic [CORES-1:0][3:0] demand_weight;
  logic [CORES-1:0][3:0] prefetch_weight;
  logic [15:0] contention_threshold;
  logic [15:0] accuracy_threshold;
  logic [15:0] epoch_length;
  logic [RRIP_WIDTH-1:0] demand_insert;
  logic [7:0] inject_mask;
  logic inject_enable;
  logic inject_taken;
  logic [CORES-1:0][3:0] effective_demand_weight;
  logic [CORES-1:0][3:0] effective_prefetch_weight;
  logic [CORES-1:0] contention;
  logic [CORES-1:0] prefetch_useful;

  l3_cfg u_cfg (
    .clk(clk),
    .rst_n(spine_rst_n),
    .cfg_write(cfg_write),
    .cfg_index(cfg_index),
    .cfg_value(cfg_value),
    .demand_weight(demand_weight),
    .prefetch_weight(prefetch_weight),
    .contention_threshold(contention_threshold),
    .accuracy_threshold(accuracy_threshold),
    .epoch_length(epoch_length),
    .demand_insert(demand_insert),
    .inject_mask(inject_mask),
    .inject_enable(inject_enable),
    .inject_taken(inject_taken)
  );

  l3_counters u_counters (
    .clk(clk),
    .rst_n(spine_rst_n),
    .contention_threshold(contention_threshold),
    .accuracy_threshold(accuracy_threshold),
    .epoch_length(epoch_length),
    .epoch_restart(cfg_write && cfg_index == CFG_EPOCH_LENGTH),
    .demand_weight(demand_weight),
    .prefetch_weight(prefetch_weight),
    .contention(contention),
    .prefetch_drop(prefetch_drop),
    .prefetch_useful(prefetch_useful),
    .effective_demand_weight(effective_demand_weight),
    .effective_prefetch_weight(effective_prefetch_weight)
  );

  // result register, captured at E6
  logic result_valid;
  logic [QUEUE_ID_WIDTH-1:0] result_queue;
  logic result_hit;
  logic result_retry;
  logic [WAY_WIDTH-1:0] result_way;
  logic result_victim_dirty;
  logic [TAG_WIDTH-1:0] result_victim_tag;
  logic result_useful;
  logic result_lookup;
  logic [CORE_WIDTH-1:0] result_core;
  logic [INFLIGHT_WIDTH-1:0] result_entry;

  // a lookup carries {0, core, table entry} through the bank
  assign result_lookup = result_valid & !result_queue[QUEUE_ID_WIDTH-1];
  assign result_core = result_queue[INFLIGHT_WIDTH +: CORE_WIDTH];
  assign result_entry = result_queue[INFLIGHT_WIDTH-1:0];

  // install seen by retried lookups, one cycle after its grant
  logic installed_valid;
  logic [BANK_WIDTH-1:0] installed_bank;
  logic [SET_WIDTH-1:0] installed_set;

  // queues, requester r = CORES * class + core
  logic [BANKS-1:0] bank_free;
  logic read_return_free;
  logic [CORES-1:0] fill_free;
  logic [REQUESTERS-1:0] offer_valid;
  logic [REQUESTERS-1:0][1:0] offer_kind;
  logic [REQUESTERS-1:0][BANK_WIDTH-1:0] offer_bank;
  logic [REQUESTERS-1:0][SET_WIDTH-1:0] offer_set;
  logic [REQUESTERS-1:0][TAG_WIDTH-1:0] offer_tag;
  logic [REQUESTERS-1:0][TXN_TAG_WIDTH-1:0] offer_txn_tag;
  logic [REQUESTERS-1:0] offer_rsvd;
  logic [REQUESTERS-1:0][1:0] offer_buffer_line;
  logic [REQUESTERS-1:0] grant_requester;
  logic [REQUESTERS-1:0] grant_queue_entry;
  logic [REQUESTERS-1:0] queue_full;

  // in-flight table
  logic [INFLIGHT_ENTRIES-1:0] table_free_entry;
  logic [INFLIGHT_WIDTH-1:0] table_free_index;
  logic [REQUESTERS-1:0] table_room;
  logic [INFLIGHT_ENTRIES-1:0] table_write_match;
  logic [INFLIGHT_ENTRIES-1:0] table_done;
  logic [INFLIGHT_ENTRIES-1:0] table_offer;
  logic [INFLIGHT_ENTRIES-1:0][REQUESTER_WIDTH-1:0] table_requester;
  logic [INFLIGHT_ENTRIES-1:0][1:0] table_kind;
  logic [INFLIGHT_ENTRIES-1:0][BANK_WIDTH-1:0] table_bank;
  logic [INFLIGHT_ENTRIES-1:0][SET_WIDTH-1:0] table_set;
  logic [INFLIGHT_ENTRIES-1:0][TAG_WIDTH-1:0] table_tag;
  logic [INFLIGHT_ENTRIES-1:0][TXN_TAG_WIDTH-1:0] table_txn_tag;
  logic [INFLIGHT_ENTRIES-1:0] table_rsvd;
  logic [INFLIGHT_ENTRIES-1:0] grant_table_entry;
  logic [TXN_TAG_WIDTH-1:0] grant_txn_tag;
  logic table_allocate;
  logic [REQUESTER_WIDTH-1:0] allocate_requester;
  logic [1:0] allocate_buffer_line;
  logic [1:0] lookup_kind;
  logic [BANK_WIDTH-1:0] lookup_bank;
  logic [SET_WIDTH-1:0] lookup_set;
  logic [TAG_WIDTH-1:0] lookup_tag;
  logic [TXN_TAG_WIDTH-1:0] lookup_txn_tag;
  logic [1:0] lookup_buffer_line;

  for (genvar r = 0; r < REQUESTERS; r++) begin : queue
    logic occupied;

    // only a demand queue can hold back the request port
    if (r < CORES) begin : demand
      assign demand_occupied[r] = occupied;
    end

    l3_queue #(
      .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(spine_rst_n),
      .scan_en(scan_en),
      .write_valid(queue_write && queue_class == 1'(r / CORES) && queue_core == CORE_WIDTH'(r % CORES)),
      .write_kind(queue_kind),
      .write_bank(queue_bank),
      .write_set(queue_set),
      .write_tag(queue_tag),
      .write_txn_tag(queue_txn_tag),
      .write_rsvd(queue_rsvd),
      .write_buffer_line(queue_buffer_line),
      .write_table_match(table_write_match),
      .full(queue_full[r]),
      .occupied(occupied),
      .bank_free(bank_free),
      .read_return_free(read_return_free),
      .table_room(table_room[r]),
      .offer_valid(offer_valid[r]),
      .offer_kind(offer_kind[r]),
      .offer_bank(offer_bank[r]),
      .offer_set(offer_set[r]),
      .offer_tag(offer_tag[r]),
      .offer_txn_tag(offer_txn_tag[r]),
      .offer_rsvd(offer_rsvd[r]),
      .offer_buffer_line(offer_buffer_line[r]),
      .grant(grant_queue_entry[r]),
      .grant_table_entry(table_free_entry),
      .table_done(table_done)
    );
  end

  assign demand_full = queue_full[CORES-1:0];
  assign prefetch_full = queue_full[REQUESTERS-1:CORES];

  // credits that a read lookup did not use come back with its result
  logic response_refund;

  assign response_refund = result_lookup
                         && lookup_kind == OP_RD
                         && (result_retry || !result_hit);

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      prefetch_useful[c] = result_lookup & result_useful & (result_core == CORE_WIDTH'(c));
    end
  end

  // fill queues, entries listed by fill id
  logic [CORES-1:0] reserve;
  logic [CORES-1:0][ENTRY_WIDTH:0] reserve_owner;
  logic [QUEUE_ID_WIDTH-1:0] grant_queue;
  logic [CORES-1:0] push_writeback;
  logic [CORES-1:0] push_fetch;
  logic [CORES-1:0][ENTRY_WIDTH-1:0] push_entry;
  logic writeback_sent;
  logic [FILL_ID_WIDTH-1:0] writeback_id;
  logic evict_grant;
  logic [FILL_ID_WIDTH-1:0] evict_grant_id;
  logic writeback_done;
  logic [FILL_ID_WIDTH-1:0] writeback_done_id;
  logic install_grant;
  logic [FILL_ID_WIDTH-1:0] install_id;
  logic install_queue;
  logic [FILL_ID_WIDTH-1:0] install_queue_id;
  logic [FILL_IDS-1:0] write_waiting;
  logic [FILL_IDS-1:0] evict_done;
  logic [FILL_IDS-1:0][1:0] entry_kind;
  logic [FILL_IDS-1:0][BANK_WIDTH-1:0] entry_bank;
  logic [FILL_IDS-1:0][SET_WIDTH-1:0] entry_set;
  logic [FILL_IDS-1:0][TAG_WIDTH-1:0] entry_tag;
  logic [FILL_IDS-1:0][WAY_WIDTH-1:0] entry_way;
  logic [FILL_IDS-1:0][TAG_WIDTH-1:0] entry_victim_tag;
  logic [FILL_IDS-1:0][TXN_TAG_WIDTH-1:0] entry_txn_tag;
  logic [FILL_IDS-1:0][1:0] entry_buffer_line;

  for (genvar c = 0; c < CORES; c++) begin : fill
    logic [QUEUE_DEPTH-1:0] core_write_waiting;
    logic [QUEUE_DEPTH-1:0] core_evict_done;
    logic [QUEUE_DEPTH-1:0][1:0] core_kind;
    logic [QUEUE_DEPTH-1:0][BANK_WIDTH-1:0] core_bank;
    logic [QUEUE_DEPTH-1:0][SET_WIDTH-1:0] core_set;
    logic [QUEUE_DEPTH-1:0][TAG_WIDTH-1:0] core_tag;
    logic [QUEUE_DEPTH-1:0][WAY_WIDTH-1:0] core_way;
    logic [QUEUE_DEPTH-1:0][TAG_WIDTH-1:0] core_victim_tag;
    logic [QUEUE_DEPTH-1:0][TXN_TAG_WIDTH-1:0] core_txn_tag;
    logic [QUEUE_DEPTH-1:0][1:0] core_buffer_line;

    l3_fill_queue #(
      .QUEUE_DEPTH(QUEUE_DEPTH),
      .CORE(CORE_WIDTH'(c))
    ) u_fill_queue (
      .clk(clk),
      .rst_n(spine_rst_n),
      .scan_en(scan_en),
      .free(fill_free[c]),
      .reserve(reserve[c]),
      .reserve_owner(reserve_owner[c]),
      .result_valid(result_lookup),
      .result_core(result_core),
      .result_owner(result_entry),
      .result_hit(result_hit),
      .result_retry(result_retry),
      .result_way(result_way),
      .result_victim_dirty(result_victim_dirty),
      .result_victim_tag(result_victim_tag),
      .result_kind(lookup_kind),
      .result_bank(lookup_bank),
      .result_set(lookup_set),
      .result_tag(lookup_tag),
      .result_txn_tag(lookup_txn_tag),
      .result_buffer_line(lookup_buffer_line),
      .push_writeback(push_writeback[c]),
      .push_fetch(push_fetch[c]),
      .push_entry(push_entry[c]),
      .writeback_sent(writeback_sent),
      .writeback_id(writeback_id),
      .evict_grant(evict_grant),
      .evict_id(evict_grant_id),
      .writeback_done(writeback_done),
      .writeback_done_id(writeback_done_id),
      .install_grant(install_grant),
      .install_id(install_id),
      .buffer_full(buffer_full),
      .install_queue(install_queue),
      .install_queue_id(install_queue_id),
      .write_waiting(core_write_waiting),
      .evict_done(core_evict_done),
      .entry_kind(core_kind),
      .entry_bank(core_bank),
      .entry_set(core_set),
      .entry_tag(core_tag),
      .entry_way(core_way),
      .entry_victim_tag(core_victim_tag),
      .entry_txn_tag(core_txn_tag),
      .entry_buffer_line(core_buffer_line)
    );

    for (genvar e = 0; e < 4; e++) begin : entry
      if (e < QUEUE_DEPTH) begin : used
        assign write_waiting[4*c + e] = core_write_waiting[e];
        assign evict_done[4*c + e] = core_evict_done[e];
        assign entry_kind[4*c + e] = core_kind[e];
        assign entry_bank[4*c + e] = core_bank[e];
        assign entry_set[4*c + e] = core_set[e];
        assign entry_tag[4*c + e] = core_tag[e];
        assign entry_way[4*c + e] = core_way[e];
        assign entry_victim_tag[4*c + e] = core_victim_tag[e];
        assign entry_txn_tag[4*c + e] = core_txn_tag[e];
        assign entry_buffer_line[4*c + e] = core_buffer_line[e];
      end
      else begin : unused
        assign write_waiting[4*c + e] = 1'b0;
        assign evict_done[4*c + e] = 1'b0;
        assign entry_kind[4*c + e] = '0;
        assign entry_bank[4*c + e] = '0;
        assign entry_set[4*c + e] = '0;
        assign entry_tag[4*c + e] = '0;
        assign entry_way[4*c + e] = '0;
        assign entry_victim_tag[4*c + e] = '0;
        assign entry_txn_tag[4*c + e] = '0;
        assign entry_buffer_line[4*c + e] = '0;
      end
    end
  end

  // miss port
  logic miss_push_writeback;
  logic miss_push_fetch;
  logic [FILL_ID_WIDTH-1:0] miss_push_id;
  logic evict_valid;
  logic [FILL_ID_WIDTH-1:0] evict_id;
  logic evict_take;

  assign miss_push_writeback = |push_writeback;
  assign miss_push_fetch = |push_fetch;
  assign miss_push_id = {result_core, push_entry[result_core]};

  l3_miss_out #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_miss_out (
    .clk(clk),
    .rst_n(spine_rst_n),
    .scan_en(scan_en),
    .push_writeback(miss_push_writeback),
    .push_fetch(miss_push_fetch),
    .push_id(miss_push_id),
    .entry_bank(entry_bank),
    .entry_set(entry_set),
    .entry_tag(entry_tag),
    .entry_victim_tag(entry_victim_tag),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_data(miss_data),
    .writeback_sent(writeback_sent),
    .writeback_id(writeback_id),
    .evict_valid(evict_valid),
    .evict_id(evict_id),
    .evict_take(evict_take)
  );

  // fill staging
  logic line_valid;
  logic [FILL_ID_WIDTH-1:0] line_id;
  logic [1:0][BEAT_WIDTH-1:0] line_data;
  logic [1:0][1:0] line_status;
  logic line_poison;
  logic line_take;
  logic fill_rst_n;

  // Fill staging stays in reset until the banks are ready. The spine reset is
  // included so that fill_ready falls with the other ready outputs.
  assign fill_rst_n = spine_rst_n & port_enable;

  l3_fill_in u_fill_in (
    .clk(clk),
    .rst_n(fill_rst_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_hdr(fill_hdr),
    .line_valid(line_valid),
    .line_id(line_id),
    .line_data(line_data),
    .line_status(line_status),
    .line_poison(line_poison),
    .line_take(line_take)
  );

  // arbiter
  logic response_pop;
  logic writeback_pop;
  logic grant_valid;
  logic [1:0] grant_op;
  logic [1:0] grant_kind;
  logic [BANK_WIDTH-1:0] grant_bank;
  logic [SET_WIDTH-1:0] grant_set;
  logic [TAG_WIDTH-1:0] grant_tag;
  logic [WAY_WIDTH-1:0] grant_way;
  logic grant_install_state;
  logic grant_lk_alloc;
  logic grant_rsvd;
  logic install_from_fill;
  logic [1:0] install_buffer_line;
  logic [1:0] install_kind;
  logic [TXN_TAG_WIDTH-1:0] install_txn_tag;
  logic return_grant;
  logic return_writeback;
  logic [CORE_WIDTH-1:0] return_core;
  logic [TXN_TAG_WIDTH-1:0] return_tag;

  l3_arbiter u_arbiter (
    .clk(clk),
    .rst_n(spine_rst_n),
    .offer_valid(offer_valid),
    .offer_kind(offer_kind),
    .offer_bank(offer_bank),
    .offer_set(offer_set),
    .offer_tag(offer_tag),
    .offer_txn_tag(offer_txn_tag),
    .offer_rsvd(offer_rsvd),
    .table_offer(table_offer),
    .table_requester(table_requester),
    .table_kind(table_kind),
    .table_bank(table_bank),
    .table_set(table_set),
    .table_tag(table_tag),
    .table_txn_tag(table_txn_tag),
    .table_rsvd(table_rsvd),
    .table_free_index(table_free_index),
    .fill_free(fill_free),
    .demand_weight(effective_demand_weight),
    .prefetch_weight(effective_prefetch_weight),
    .bank_free(bank_free),
    .read_return_free(read_return_free),
    .grant_requester(grant_requester),
    .grant_queue_entry(grant_queue_entry),
    .grant_table_entry(grant_table_entry),
    .grant_txn_tag(grant_txn_tag),
    .contention(contention),
    .write_waiting(write_waiting),
    .evict_done(evict_done),
    .entry_kind(entry_kind),
    .entry_bank(entry_bank),
    .entry_set(entry_set),
    .entry_way(entry_way),
    .entry_txn_tag(entry_txn_tag),
    .entry_buffer_line(entry_buffer_line),
    .install_queue(install_queue),
    .install_queue_id(install_queue_id),
    .fill_line_valid(line_valid),
    .fill_line_id(line_id),
    .line_take(line_take),
    .evict_valid(evict_valid),
    .evict_id(evict_id),
    .evict_take(evict_take),
    .response_pop(response_pop),
    .response_refund(response_refund),
    .writeback_pop(writeback_pop),
    .grant_valid(grant_valid),
    .grant_op(grant_op),
    .grant_kind(grant_kind),
    .grant_bank(grant_bank),
    .grant_queue(grant_queue),
    .grant_set(grant_set),
    .grant_tag(grant_tag),
    .grant_way(grant_way),
    .grant_install_state(grant_install_state),
    .grant_alloc(grant_lk_alloc),
    .grant_rsvd(grant_rsvd),
    .install_grant(install_grant),
    .install_from_fill(install_from_fill),
    .install_buffer_line(install_buffer_line),
    .install_id(install_id),
    .install_kind(install_kind),
    .install_txn_tag(install_txn_tag),
    .evict_grant(evict_grant),
    .evict_grant_id(evict_grant_id),
    .return_grant(return_grant),
    .return_writeback(return_writeback),
    .return_core(return_core),
    .return_tag(return_tag)
  );

  // A granted lookup holds a fill-queue entry of its core when one is free. The
  // owner is the lookup's table entry, which its result names.
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      reserve[c] = (grant_requester[c] | grant_requester[CORES + c]) & fill_free[c];
      reserve_owner[c] = grant_queue[INFLIGHT_WIDTH-1:0];
    end
  end

  // A lookup granted from a queue takes the table entry on offer. Only demand
  // queues hold writes, so only they give a write-buffer line.
  always_comb begin
    table_allocate = |grant_queue_entry;
    allocate_requester = '0;
    allocate_buffer_line = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      allocate_requester = allocate_requester | (REQUESTER_WIDTH'(r) & {REQUESTER_WIDTH{grant_queue_entry[r]}});
    end
    for (int r = 0; r < CORES; r++) begin
      allocate_buffer_line = allocate_buffer_line | (offer_buffer_line[r] & {2{grant_queue_entry[r]}});
    end
  end

  l3_inflight u_inflight (
    .clk(clk),
    .rst_n(spine_rst_n),
    .scan_en(scan_en),
    .allocate(table_allocate),
    .allocate_requester(allocate_requester),
    .allocate_kind(grant_kind),
    .allocate_bank(grant_bank),
    .allocate_set(grant_set),
    .allocate_tag(grant_tag),
    .allocate_txn_tag(grant_txn_tag),
    .allocate_rsvd(grant_rsvd),
    .allocate_buffer_line(allocate_buffer_line),
    .grant_alloc(grant_lk_alloc),
    .free_entry(table_free_entry),
    .free_index(table_free_index),
    .room(table_room),
    .write_requester({queue_class, queue_core}),
    .write_bank(queue_bank),
    .write_set(queue_set),
    .write_tag(queue_tag),
    .write_match(table_write_match),
    .done(table_done),
    .bank_free(bank_free),
    .read_return_free(read_return_free),
    .fill_free(fill_free),
    .offer(table_offer),
    .offer_requester(table_requester),
    .offer_kind(table_kind),
    .offer_bank(table_bank),
    .offer_set(table_set),
    .offer_tag(table_tag),
    .offer_txn_tag(table_txn_tag),
    .offer_rsvd(table_rsvd),
    .regrant(grant_table_entry),
    .install_valid(installed_valid),
    .install_bank(installed_bank),
    .install_set(installed_set),
    .result_valid(result_lookup),
    .result_entry(result_entry),
    .result_retry(result_retry),
    .result_kind(lookup_kind),
    .result_bank(lookup_bank),
    .result_set(lookup_set),
    .result_tag(lookup_tag),
    .result_txn_tag(lookup_txn_tag),
    .result_buffer_line(lookup_buffer_line)
  );

  // bank request registers, loaded at E2
  logic [BANKS-1:0] lk_valid;
  logic [BANKS-1:0][1:0] lk_op;
  logic [BANKS-1:0][1:0] lk_kind;
  logic [BANKS-1:0][QUEUE_ID_WIDTH-1:0] lk_queue;
  logic [BANKS-1:0][SET_WIDTH-1:0] lk_set;
  logic [BANKS-1:0][TAG_WIDTH-1:0] lk_tag;
  logic [BANKS-1:0][WAY_WIDTH-1:0] lk_way;
  logic [BANKS-1:0] lk_install_state;
  logic [BANKS-1:0] lk_alloc;
  logic [BANKS-1:0] lk_rsvd;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!spine_rst_n) begin
        lk_valid[b] <= 1'b0;
      end
      else begin
        lk_valid[b] <= grant_valid & (grant_bank == BANK_WIDTH'(b));
      end
    end
  end

  // The bank request registers load on the free-running clock. Behind a clock
  // gate their enable, which waits for the arbiter's winner, was checked
  // against a gate clock that led the registers by some 150 ps.
  localparam int REQUEST_BITS = 2 + 2 + QUEUE_ID_WIDTH + SET_WIDTH + TAG_WIDTH + WAY_WIDTH + 3;

  logic [REQUEST_BITS-1:0] request_next;

  assign request_next = {grant_op, grant_kind, grant_queue, grant_set, grant_tag, grant_way, grant_install_state,
                         grant_lk_alloc & (grant_op == BANK_LOOKUP), grant_rsvd};

  for (genvar b = 0; b < BANKS; b++) begin : request
    logic [REQUEST_BITS-1:0] held;

    always_ff @(posedge clk) begin
      if (grant_valid && grant_bank == BANK_WIDTH'(b)) begin
        held <= request_next;
      end
    end

    assign {lk_op[b], lk_kind[b], lk_queue[b], lk_set[b], lk_tag[b], lk_way[b], lk_install_state[b], lk_alloc[b],
            lk_rsvd[b]} = held;
  end

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      installed_valid <= 1'b0;
    end
    else begin
      installed_valid <= install_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (install_grant) begin
      installed_bank <= grant_bank;
      installed_set <= grant_set;
    end
  end

  // write bus, beat 0 from the E2 register and beat 1 from the E3 register
  logic [1:0] bus_kind;
  logic bus_poison;
  logic bus_inject;
  logic bus_source_fill;
  logic bus_beat_poison;
  logic bus_beat_inject;
  logic [BEAT_WIDTH-1:0] bus_beat;
  logic [CHECK_WIDTH-1:0] bus_beat_check;
  logic [BEAT_WIDTH-1:0] wr_data;
  logic [CHECK_WIDTH-1:0] wr_check;
  logic bus_clock;

  assign bus_source_fill = bus_second ? bus_from_fill : install_from_fill;
  assign buffer_read_line = bus_second ? bus_buffer_line : install_buffer_line;
  assign buffer_read_beat = bus_second;
  assign bus_beat = bus_source_fill ? line_data[bus_second] : buffer_read_data;
  assign bus_beat_poison = bus_second ? bus_poison : (install_from_fill & line_poison);
  assign bus_beat_inject = bus_second ? bus_inject : inject_enable;
  assign inject_taken = install_grant & inject_enable;

  l3_ecc_encode u_ecc_encode (
    .data(bus_beat),
    .poison(bus_beat_poison),
    .inject(bus_beat_inject),
    .inject_mask(inject_mask),
    .check(bus_beat_check)
  );

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      bus_second <= 1'b0;
    end
    else begin
      bus_second <= install_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (install_grant) begin
      bus_from_fill <= install_from_fill;
      bus_buffer_line <= install_buffer_line;
      bus_kind <= install_kind;
      bus_poison <= install_from_fill & line_poison;
      bus_inject <= inject_enable;
    end
  end

  l3_clock_gate bus_gate (
    .clk(clk),
    .enable(install_grant | bus_second),
    .test_enable(scan_en),
    .gated_clk(bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    wr_data <= bus_beat;
    wr_check <= bus_beat_check;
  end

  // response forward of an install, from the write-bus register
  logic forward_valid;
  logic forward_ack;
  logic forward_beat;
  logic [1:0] forward_status;
  logic [CORE_WIDTH-1:0] forward_core;
  logic [TXN_TAG_WIDTH-1:0] forward_tag;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      forward_valid <= 1'b0;
    end
    else begin
      forward_valid <= (install_grant && install_kind != OP_PF) || (bus_second && bus_kind == OP_RD);
    end
  end

  always_ff @(posedge clk) begin
    if (install_grant) begin
      forward_ack <= install_kind == OP_WR;
      forward_beat <= 1'b0;
      forward_status <= (install_kind == OP_WR) ? STATUS_OK : line_status[0];
      forward_core <= install_id[FILL_ID_WIDTH-1 -: CORE_WIDTH];
      forward_tag <= install_txn_tag;
    end
    else if (bus_second) begin
      forward_beat <= 1'b1;
      forward_status <= line_status[1];
    end
  end

  // read-return register at E7, with the grant's destination piped alongside
  logic [PIPE_STAGES-1:0] pipe_valid;
  logic [PIPE_STAGES-1:0] pipe_writeback;
  logic [PIPE_STAGES-1:0][CORE_WIDTH-1:0] pipe_core;
  logic [PIPE_STAGES-1:0][TXN_TAG_WIDTH-1:0] pipe_tag;
  logic return_valid;
  logic [BEAT_WIDTH-1:0] return_data;
  logic [1:0] return_status;
  logic return_beat;
  logic return_to_writeback;
  logic [CORE_WIDTH-1:0] return_to_core;
  logic [TXN_TAG_WIDTH-1:0] return_to_tag;
  logic [BANKS-1:0] rd_valid;
  logic [BANKS-1:0][BEAT_WIDTH-1:0] rd_data;
  logic [BANKS-1:0][1:0] rd_status;
  logic [BANKS-1:0] rd_beat;
  logic [BEAT_WIDTH-1:0] return_next_data;
  logic [1:0] return_next_status;
  logic return_next_beat;
  logic return_clock;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      pipe_valid <= '0;
    end
    else begin
      pipe_valid <= {pipe_valid[PIPE_STAGES-2:0], return_grant};
    end
  end

  always_ff @(posedge clk) begin
    pipe_writeback <= {pipe_writeback[PIPE_STAGES-2:0], return_writeback};
    pipe_core <= {pipe_core[PIPE_STAGES-2:0], return_core};
    pipe_tag <= {pipe_tag[PIPE_STAGES-2:0], return_tag};
  end

  always_ff @(posedge clk) begin
    if (pipe_valid[PIPE_STAGES-1]) begin
      return_to_writeback <= pipe_writeback[PIPE_STAGES-1];
      return_to_core <= pipe_core[PIPE_STAGES-1];
      return_to_tag <= pipe_tag[PIPE_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      return_valid <= 1'b0;
    end
    else begin
      return_valid <= |rd_valid;
    end
  end

  // at most one bank drives the read-return path in a cycle
  always_comb begin
    return_next_data = '0;
    return_next_status = '0;
    return_next_beat = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      return_next_data = return_next_data | (rd_data[b] & {BEAT_WIDTH{rd_valid[b]}});
      return_next_status = return_next_status | (rd_status[b] & {2{rd_valid[b]}});
      return_next_beat = return_next_beat | (rd_beat[b] & rd_valid[b]);
    end
  end

  l3_clock_gate return_gate (
    .clk(clk),
    .enable(|rd_valid),
    .test_enable(scan_en),
    .gated_clk(return_clock)
  );

  always_ff @(posedge return_clock) begin
    return_data <= return_next_data;
    return_status <= return_next_status;
    return_beat <= return_next_beat;
  end

  // response FIFO
  logic response_push;
  logic response_from_return;
  logic [BEAT_WIDTH-1:0] response_data;
  logic [HDR_WIDTH-1:0] response_hdr;

  assign response_from_return = return_valid & !return_to_writeback;
  assign response_push = response_from_return | forward_valid;

  always_comb begin
    response_hdr = '0;
    if (response_from_return) begin
      response_data = return_data;
      response_hdr[HDR_CORE_LSB +: CORE_WIDTH] = return_to_core;
      response_hdr[HDR_TAG_LSB +: TXN_TAG_WIDTH] = return_to_tag;
      response_hdr[HDR_BEAT_BIT] = return_beat;
      response_hdr[HDR_STATUS_LSB +: 2] = return_status;
    end
    else begin
      response_data = forward_ack ? '0 : wr_data;
      response_hdr[HDR_CORE_LSB +: CORE_WIDTH] = forward_core;
      response_hdr[HDR_TAG_LSB +: TXN_TAG_WIDTH] = forward_tag;
      response_hdr[HDR_BEAT_BIT] = forward_beat;
      response_hdr[HDR_STATUS_LSB +: 2] = forward_status;
      response_hdr[HDR_KIND_BIT] = forward_ack;
    end
  end

  l3_rsp_out u_rsp_out (
    .clk(clk),
    .rst_n(spine_rst_n),
    .scan_en(scan_en),
    .push(response_push),
    .push_data(response_data),
    .push_hdr(response_hdr),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_hdr(rsp_hdr),
    .pop(response_pop)
  );

  // writeback FIFO
  logic writeback_push;
  logic [HDR_WIDTH-1:0] writeback_hdr;

  assign writeback_push = return_valid & return_to_writeback;

  always_comb begin
    writeback_hdr = '0;
    writeback_hdr[HDR_CORE_LSB +: CORE_WIDTH] = return_to_core;
    writeback_hdr[HDR_ENTRY_LSB +: ENTRY_WIDTH] = return_to_tag[ENTRY_WIDTH-1:0];
    writeback_hdr[HDR_BEAT_BIT] = return_beat;
    writeback_hdr[HDR_STATUS_LSB +: 2] = return_status;
  end

  l3_wb_out u_wb_out (
    .clk(clk),
    .rst_n(spine_rst_n),
    .scan_en(scan_en),
    .push(writeback_push),
    .push_data(return_data),
    .push_hdr(writeback_hdr),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_data(wb_data),
    .wb_hdr(wb_hdr),
    .pop(writeback_pop)
  );

  // last writeback beat of an id has left
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      writeback_done <= 1'b0;
    end
    else begin
      writeback_done <= wb_valid & wb_ready & wb_hdr[HDR_BEAT_BIT];
    end
  end

  always_ff @(posedge clk) begin
    writeback_done_id <= {wb_hdr[HDR_CORE_LSB +: CORE_WIDTH], wb_hdr[HDR_ENTRY_LSB +: ENTRY_WIDTH]};
  end

  // banks, in address order nw, ne, sw, se
  logic [BANKS-1:0] res_valid;
  logic [BANKS-1:0][QUEUE_ID_WIDTH-1:0] res_queue;
  logic [BANKS-1:0] res_hit;
  logic [BANKS-1:0] res_retry;
  logic [BANKS-1:0][WAY_WIDTH-1:0] res_way;
  logic [BANKS-1:0] res_victim_dirty;
  logic [BANKS-1:0][TAG_WIDTH-1:0] res_victim_tag;
  logic [BANKS-1:0] res_prefetch_useful;
  logic [BANKS-1:0][BANK_SCAN_CHAINS-1:0] bank_scan_out;
  logic [QUEUE_ID_WIDTH-1:0] result_next_queue;
  logic result_next_hit;
  logic result_next_retry;
  logic [WAY_WIDTH-1:0] result_next_way;
  logic result_next_victim_dirty;
  logic [TAG_WIDTH-1:0] result_next_victim_tag;
  logic result_next_useful;
  logic result_clock;

  l3_bank u_bank_nw (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[SPINE_SCAN_CHAINS + BANK_SCAN_CHAINS*0 +: BANK_SCAN_CHAINS]),
    .scan_out(bank_scan_out[0]),
    .init_done(init_done[0]),
    .lk_valid(lk_valid[0]),
    .lk_op(lk_op[0]),
    .lk_kind(lk_kind[0]),
    .lk_queue(lk_queue[0]),
    .lk_set(lk_set[0]),
    .lk_tag(lk_tag[0]),
    .lk_way(lk_way[0]),
    .lk_install_state(lk_install_state[0]),
    .lk_alloc(lk_alloc[0]),
    .lk_rsvd(lk_rsvd[0]),
    .res_valid(res_valid[0]),
    .res_queue(res_queue[0]),
    .res_hit(res_hit[0]),
    .res_retry(res_retry[0]),
    .res_way(res_way[0]),
    .res_victim_dirty(res_victim_dirty[0]),
    .res_victim_tag(res_victim_tag[0]),
    .res_prefetch_useful(res_prefetch_useful[0]),
    .wr_data(wr_data),
    .wr_check(wr_check),
    .rd_valid(rd_valid[0]),
    .rd_data(rd_data[0]),
    .rd_status(rd_status[0]),
    .rd_beat(rd_beat[0]),
    .cfg_demand_insert(demand_insert)
  );

  l3_bank u_bank_ne (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[SPINE_SCAN_CHAINS + BANK_SCAN_CHAINS*1 +: BANK_SCAN_CHAINS]),
    .scan_out(bank_scan_out[1]),
    .init_done(init_done[1]),
    .lk_valid(lk_valid[1]),
    .lk_op(lk_op[1]),
    .lk_kind(lk_kind[1]),
    .lk_queue(lk_queue[1]),
    .lk_set(lk_set[1]),
    .lk_tag(lk_tag[1]),
    .lk_way(lk_way[1]),
    .lk_install_state(lk_install_state[1]),
    .lk_alloc(lk_alloc[1]),
    .lk_rsvd(lk_rsvd[1]),
    .res_valid(res_valid[1]),
    .res_queue(res_queue[1]),
    .res_hit(res_hit[1]),
    .res_retry(res_retry[1]),
    .res_way(res_way[1]),
    .res_victim_dirty(res_victim_dirty[1]),
    .res_victim_tag(res_victim_tag[1]),
    .res_prefetch_useful(res_prefetch_useful[1]),
    .wr_data(wr_data),
    .wr_check(wr_check),
    .rd_valid(rd_valid[1]),
    .rd_data(rd_data[1]),
    .rd_status(rd_status[1]),
    .rd_beat(rd_beat[1]),
    .cfg_demand_insert(demand_insert)
  );

  l3_bank u_bank_sw (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[SPINE_SCAN_CHAINS + BANK_SCAN_CHAINS*2 +: BANK_SCAN_CHAINS]),
    .scan_out(bank_scan_out[2]),
    .init_done(init_done[2]),
    .lk_valid(lk_valid[2]),
    .lk_op(lk_op[2]),
    .lk_kind(lk_kind[2]),
    .lk_queue(lk_queue[2]),
    .lk_set(lk_set[2]),
    .lk_tag(lk_tag[2]),
    .lk_way(lk_way[2]),
    .lk_install_state(lk_install_state[2]),
    .lk_alloc(lk_alloc[2]),
    .lk_rsvd(lk_rsvd[2]),
    .res_valid(res_valid[2]),
    .res_queue(res_queue[2]),
    .res_hit(res_hit[2]),
    .res_retry(res_retry[2]),
    .res_way(res_way[2]),
    .res_victim_dirty(res_victim_dirty[2]),
    .res_victim_tag(res_victim_tag[2]),
    .res_prefetch_useful(res_prefetch_useful[2]),
    .wr_data(wr_data),
    .wr_check(wr_check),
    .rd_valid(rd_valid[2]),
    .rd_data(rd_data[2]),
    .rd_status(rd_status[2]),
    .rd_beat(rd_beat[2]),
    .cfg_demand_insert(demand_insert)
  );

  l3_bank u_bank_se (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[SPINE_SCAN_CHAINS + BANK_SCAN_CHAINS*3 +: BANK_SCAN_CHAINS]),
    .scan_out(bank_scan_out[3]),
    .init_done(init_done[3]),
    .lk_valid(lk_valid[3]),
    .lk_op(lk_op[3]),
    .lk_kind(lk_kind[3]),
    .lk_queue(lk_queue[3]),
    .lk_set(lk_set[3]),
    .lk_tag(lk_tag[3]),
    .lk_way(lk_way[3]),
    .lk_install_state(lk_install_state[3]),
    .lk_alloc(lk_alloc[3]),
    .lk_rsvd(lk_rsvd[3]),
    .res_valid(res_valid[3]),
    .res_queue(res_queue[3]),
    .res_hit(res_hit[3]),
    .res_retry(res_retry[3]),
    .res_way(res_way[3]),
    .res_victim_dirty(res_victim_dirty[3]),
    .res_victim_tag(res_victim_tag[3]),
    .res_prefetch_useful(res_prefetch_useful[3]),
    .wr_data(wr_data),
    .wr_check(wr_check),
    .rd_valid(rd_valid[3]),
    .rd_data(rd_data[3]),
    .rd_status(rd_status[3]),
    .rd_beat(rd_beat[3]),
    .cfg_demand_insert(demand_insert)
  );

  // result capture at E6, one lookup result a cycle over all banks
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      result_valid <= 1'b0;
    end
    else begin
      result_valid <= |res_valid;
    end
  end

  always_comb begin
    result_next_queue = '0;
    result_next_hit = 1'b0;
    result_next_retry = 1'b0;
    result_next_way = '0;
    result_next_victim_dirty = 1'b0;
    result_next_victim_tag = '0;
    result_next_useful = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      result_next_queue = result_next_queue | (res_queue[b] & {QUEUE_ID_WIDTH{res_valid[b]}});
      result_next_hit = result_next_hit | (res_hit[b] & res_valid[b]);
      result_next_retry = result_next_retry | (res_retry[b] & res_valid[b]);
      result_next_way = result_next_way | (res_way[b] & {WAY_WIDTH{res_valid[b]}});
      result_next_victim_dirty = result_next_victim_dirty | (res_victim_dirty[b] & res_valid[b]);
      result_next_victim_tag = result_next_victim_tag | (res_victim_tag[b] & {TAG_WIDTH{res_valid[b]}});
      result_next_useful = result_next_useful | (res_prefetch_useful[b] & res_valid[b]);
    end
  end

  l3_clock_gate result_gate (
    .clk(clk),
    .enable(|res_valid),
    .test_enable(scan_en),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_queue <= result_next_queue;
    result_hit <= result_next_hit;
    result_retry <= result_next_retry;
    result_way <= result_next_way;
    result_victim_dirty <= result_next_victim_dirty;
    result_victim_tag <= result_next_victim_tag;
    result_useful <= result_next_useful;
  end

  // spine chains are stitched after placement
  assign scan_out = {bank_scan_out, {SPINE_SCAN_CHAINS{1'b0}}};

endmodule
