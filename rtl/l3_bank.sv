module l3_bank
  import l3_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,
  output logic init_done,

  input  logic lk_valid,
  input  logic [1:0] lk_op,
  input  logic [1:0] lk_kind,
  input  logic [QUEUE_ID_WIDTH-1:0] lk_queue,
  input  logic [SET_WIDTH-1:0] lk_set,
  input  logic [TAG_WIDTH-1:0] lk_tag,
  input  logic [WAY_WIDTH-1:0] lk_way,
  input  logic lk_install_state,
  input  logic lk_alloc,
  input  logic lk_rsvd,

  output logic res_valid,
  output logic [QUEUE_ID_WIDTH-1:0] res_queue,
  output logic res_hit,
  output logic res_retry,
  output logic [WAY_WIDTH-1:0] res_way,
  output logic res_victim_dirty,
  output logic [TAG_WIDTH-1:0] res_victim_tag,
  output logic res_prefetch_useful,

  input  logic [BEAT_WIDTH-1:0] wr_data,
  input  logic [CHECK_WIDTH-1:0] wr_check,

  output logic rd_valid,
  output logic [BEAT_WIDTH-1:0] rd_data,
  output logic [1:0] rd_status,
  output logic rd_beat,

  input  logic [RRIP_WIDTH-1:0] cfg_demand_insert
);

  logic read_e3;
  logic install_e3;
  logic [SET_WIDTH-1:0] set_e3;
  logic init_e4;
  logic lookup_e4;
  logic read_lookup_e4;
  logic evict_e4;
  logic install_e4;
  logic install_state_e4;
  logic [SET_WIDTH-1:0] set_e4;
  logic [SETS-1:0] set_select_e4;
  logic [SET_WIDTH-1:0] read_set;
  logic [TAG_WIDTH-1:0] tag_e4;
  logic [WAY_WIDTH-1:0] way_e4;
  logic [RRIP_WIDTH-1:0] insert_rrip_e4;
  logic insert_prefetched_e4;

  logic [WAYS-1:0] hit;
  logic [WAYS-1:0] pending;
  logic [WAYS-1:0] invalid;
  logic pending_match;
  logic miss;
  logic [WAYS-1:0] victim;
  logic victim_dirty;
  logic [TAG_WIDTH-1:0] victim_tag;
  logic [WAYS-1:0] prefetched;
  logic allocate;
  logic promote;
  logic mark_pending;

  l3_bank_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .init_done(init_done),
    .lk_valid(lk_valid),
    .lk_op(lk_op),
    .lk_kind(lk_kind),
    .lk_queue(lk_queue),
    .lk_set(lk_set),
    .lk_tag(lk_tag),
    .lk_way(lk_way),
    .lk_install_state(lk_install_state),
    .lk_alloc(lk_alloc),
    .lk_rsvd(lk_rsvd),
    .cfg_demand_insert(cfg_demand_insert),
    .read_e3(read_e3),
    .install_e3(install_e3),
    .set_e3(set_e3),
    .read_set(read_set),
    .init_e4(init_e4),
    .lookup_e4(lookup_e4),
    .read_lookup_e4(read_lookup_e4),
    .evict_e4(evict_e4),
    .install_e4(install_e4),
    .install_state_e4(install_state_e4),
    .set_e4(set_e4),
    .set_select_e4(set_select_e4),
    .tag_e4(tag_e4),
    .way_e4(way_e4),
    .insert_rrip_e4(insert_rrip_e4),
    .insert_prefetched_e4(insert_prefetched_e4),
    .hit(hit),
    .pending(pending),
    .pending_match(pending_match),
    .miss(miss),
    .victim(victim),
    .victim_dirty(victim_dirty),
    .victim_tag(victim_tag),
    .prefetched(prefetched),
    .allocate(allocate),
    .promote(promote),
    .mark_pending(mark_pending),
    .res_valid(res_valid),
    .res_queue(res_queue),
    .res_hit(res_hit),
    .res_retry(res_retry),
    .res_way(res_way),
    .res_victim_dirty(res_victim_dirty),
    .res_victim_tag(res_victim_tag),
    .res_prefetch_useful(res_prefetch_useful)
  );

  l3_tag_array u_tag (
    .clk(clk),
    .read_e3(read_e3),
    .set_e3(set_e3),
    .init_e4(init_e4),
    .lookup_e4(lookup_e4),
    .install_e4(install_e4),
    .install_state_e4(install_state_e4),
    .set_e4(set_e4),
    .tag_e4(tag_e4),
    .way_e4(way_e4),
    .allocate(allocate),
    .mark_pending(mark_pending),
    .victim(victim),
    .hit(hit),
    .pending(pending),
    .invalid(invalid),
    .pending_match(pending_match),
    .miss(miss),
    .victim_dirty(victim_dirty),
    .victim_tag(victim_tag)
  );

  l3_repl u_repl (
    .clk(clk),
    .scan_en(scan_en),
    .set_select(set_select_e4),
    .read_set(read_set),
    .initialize(init_e4),
    .allocate(allocate),
    .promote(promote),
    .insert_rrip(insert_rrip_e4),
    .insert_prefetched(insert_prefetched_e4),
    .hit(hit),
    .pending(pending),
    .invalid(invalid),
    .victim(victim),
    .prefetched(prefetched)
  );

  l3_data_array u_data (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .wr_data(wr_data),
    .wr_check(wr_check),
    .install_e3(install_e3),
    .read_lookup_e4(read_lookup_e4),
    .evict_e4(evict_e4),
    .install_e4(install_e4),
    .set_e4(set_e4),
    .way_e4(way_e4),
    .hit(hit),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_status(rd_status),
    .rd_beat(rd_beat)
  );

  // scan chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  logic [BANK_SCAN_CHAINS-1:0] scan_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_unused = scan_in;
  assign scan_out = '0;

endmodule
