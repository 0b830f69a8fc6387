module l3_bank_control
  import l3_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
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
  input  logic [RRIP_WIDTH-1:0] cfg_demand_insert,

  output logic read_e3,
  output logic install_e3,
  output logic [SET_WIDTH-1:0] set_e3,
  output logic [SET_WIDTH-1:0] read_set,

  output logic init_e4,
  output logic lookup_e4,
  output logic read_lookup_e4,
  output logic evict_e4,
  output logic install_e4,
  output logic install_state_e4,
  output logic [SET_WIDTH-1:0] set_e4,
  output logic [SETS-1:0] set_select_e4,
  output logic [TAG_WIDTH-1:0] tag_e4,
  output logic [WAY_WIDTH-1:0] way_e4,
  output logic [RRIP_WIDTH-1:0] insert_rrip_e4,
  output logic insert_prefetched_e4,

  input  logic [WAYS-1:0] hit,
  input  logic [WAYS-1:0] pending,
  input  logic pending_match,
  input  logic miss,
  input  logic [WAYS-1:0] victim,
  input  logic victim_dirty,
  input  logic [TAG_WIDTH-1:0] victim_tag,
  input  logic [WAYS-1:0] prefetched,
  output logic allocate,
  output logic promote,
  output logic mark_pending,

  output logic res_valid,
  output logic [QUEUE_ID_WIDTH-1:0] res_queue,
  output logic res_hit,
  output logic res_retry,
  output logic [WAY_WIDTH-1:0] res_way,
  output logic res_victim_dirty,
  output logic [TAG_WIDTH-1:0] res_victim_tag,
  output logic res_prefetch_useful
);

  logic valid_e3;
  logic [1:0] op_e3;
  logic [1:0] kind_e3;
  logic [QUEUE_ID_WIDTH-1:0] queue_e3;
  logic [TAG_WIDTH-1:0] tag_e3;
  logic [WAY_WIDTH-1:0] way_e3;
  logic install_state_e3;
  logic alloc_e3;
  logic [RRIP_WIDTH-1:0] demand_insert;

  logic walking;
  logic [SET_WIDTH-1:0] walk_set;
  logic lookup_e3;
  logic select_enable;
  logic [SET_WIDTH-1:0] select_set;

  logic [1:0] kind_e4;
  logic [QUEUE_ID_WIDTH-1:0] queue_e4;
  logic alloc_e4;
  logic busy_e4;

  logic hit_any;
  logic available;
  logic write_kind;
  logic retry;
  logic [WAYS-1:0] result_way_select;
  logic [WAY_WIDTH-1:0] result_way;

  // The reserved bit is carried to the replacement stage and kept through synthesis,
  // so that the late change to the promotion rule needs no new flops in that loop.
  (* keep *) logic rsvd_e3;
  // verilator lint_off UNUSEDSIGNAL
  (* keep *) logic rsvd_e4;
  // verilator lint_on UNUSEDSIGNAL

  // input register at E3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e3 <= 1'b0;
    end else begin
      valid_e3 <= lk_valid & init_done;
    end
  end

  always_ff @(posedge clk) begin
    op_e3 <= lk_op;
    kind_e3 <= lk_kind;
    queue_e3 <= lk_queue;
    set_e3 <= lk_set;
    tag_e3 <= lk_tag;
    way_e3 <= lk_way;
    install_state_e3 <= lk_install_state;
    alloc_e3 <= lk_alloc;
    rsvd_e3 <= lk_rsvd;
    demand_insert <= cfg_demand_insert;
  end

  assign lookup_e3 = valid_e3 & (op_e3 == BANK_LOOKUP);
  assign install_e3 = valid_e3 & (op_e3 == BANK_INSTALL);
  assign read_e3 = lookup_e3 | install_e3;

  // init walk, one tag row and one replacement set a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b1;
      walk_set <= '0;
      init_e4 <= 1'b0;
      init_done <= 1'b0;
    end else begin
      init_e4 <= walking;
      if (walking) begin
        walk_set <= walk_set + 1'b1;
      end
      if (walking & (walk_set == SET_WIDTH'(SETS - 1))) begin
        walking <= 1'b0;
      end
      if (init_e4 & ~walking) begin
        init_done <= 1'b1;
      end
    end
  end

  // set select for the replacement state, also its clock enable
  assign select_enable = walking | lookup_e3;
  assign select_set = walking ? walk_set : set_e3;
  assign read_set = select_set;

  always_ff @(posedge clk) begin
    for (int index = 0; index < SETS; index++) begin
      set_select_e4[index] <= rst_n & select_enable & (select_set == SET_WIDTH'(index));
    end
  end

  // operation register at E4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_e4 <= 1'b0;
      read_lookup_e4 <= 1'b0;
      evict_e4 <= 1'b0;
      install_e4 <= 1'b0;
    end else begin
      lookup_e4 <= lookup_e3;
      read_lookup_e4 <= lookup_e3 & (kind_e3 == OP_RD);
      evict_e4 <= valid_e3 & (op_e3 == BANK_EVICT);
      install_e4 <= install_e3;
    end
  end

  always_ff @(posedge clk) begin
    kind_e4 <= kind_e3;
    queue_e4 <= queue_e3;
    set_e4 <= select_set;
    tag_e4 <= tag_e3;
    way_e4 <= way_e3;
    install_state_e4 <= install_state_e3;
    alloc_e4 <= alloc_e3;
    rsvd_e4 <= rsvd_e3;
    insert_rrip_e4 <= (kind_e3 == OP_PF) ? RRIP_WIDTH'(3) : demand_insert;
    insert_prefetched_e4 <= kind_e3 == OP_PF;
  end

  // lookup outcome, with promote and mark_pending applying to the hit way
  assign hit_any = |hit;
  assign available = ~(&pending);
  assign write_kind = kind_e4 == OP_WR;
  assign retry = lookup_e4 & (pending_match | (miss & ~available) | ((miss | write_kind) & ~alloc_e4));
  assign allocate = lookup_e4 & miss & available & alloc_e4;
  assign promote = lookup_e4 & ((kind_e4 == OP_RD) | (write_kind & alloc_e4));
  assign mark_pending = lookup_e4 & write_kind & alloc_e4;

  assign result_way_select = (hit & {WAYS{lookup_e4 & ~retry}}) | (victim & {WAYS{allocate}});

  always_comb begin
    result_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      result_way = result_way | ({WAY_WIDTH{result_way_select[way]}} & WAY_WIDTH'(way));
    end
  end

  // result register at E5, all zero while res_valid is low
  always_ff @(posedge clk) begin
    res_valid <= rst_n & lookup_e4;
    res_queue <= {QUEUE_ID_WIDTH{rst_n & lookup_e4}} & queue_e4;
    res_hit <= rst_n & lookup_e4 & hit_any & ~retry;
    res_retry <= rst_n & retry;
    res_way <= {WAY_WIDTH{rst_n}} & result_way;
    res_victim_dirty <= rst_n & allocate & victim_dirty;
    res_victim_tag <= {TAG_WIDTH{rst_n & allocate}} & victim_tag;
    res_prefetch_useful <= rst_n & read_lookup_e4 & |(hit & prefetched);
  end

  // the spine leaves a cycle between operations
  assign busy_e4 = init_e4 | lookup_e4 | evict_e4 | install_e4;

  // The check waits until a reset has acted, so that a random start state is
  // never judged. The flag has an initial value and no reset on purpose, and
  // drives nothing but the check.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1) begin
      assert (!(valid_e3 & busy_e4));
    end
  end

endmodule
