module l3_fill_queue
  import l3_pkg::*;
#(
  parameter int QUEUE_DEPTH = 2,
  parameter logic [CORE_WIDTH-1:0] CORE = '0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic free,

  input  logic reserve,
  input  logic [ENTRY_WIDTH:0] reserve_owner,

  input  logic result_valid,
  input  logic [CORE_WIDTH-1:0] result_core,
  input  logic [ENTRY_WIDTH:0] result_owner,
  input  logic result_hit,
  input  logic result_retry,
  input  logic [WAY_WIDTH-1:0] result_way,
  input  logic result_victim_dirty,
  input  logic [TAG_WIDTH-1:0] result_victim_tag,
  input  logic [1:0] result_kind,
  input  logic [BANK_WIDTH-1:0] result_bank,
  input  logic [SET_WIDTH-1:0] result_set,
  input  logic [TAG_WIDTH-1:0] result_tag,
  input  logic [TXN_TAG_WIDTH-1:0] result_txn_tag,
  input  logic [1:0] result_buffer_line,
  output logic push_writeback,
  output logic push_fetch,
  output logic [ENTRY_WIDTH-1:0] push_entry,

  input  logic writeback_sent,
  input  logic [FILL_ID_WIDTH-1:0] writeback_id,
  input  logic evict_grant,
  input  logic [FILL_ID_WIDTH-1:0] evict_id,
  input  logic writeback_done,
  input  logic [FILL_ID_WIDTH-1:0] writeback_done_id,
  input  logic install_grant,
  input  logic [FILL_ID_WIDTH-1:0] install_id,
  input  logic [3:0] buffer_full,
  input  logic install_queue,
  input  logic [FILL_ID_WIDTH-1:0] install_queue_id,

  output logic [QUEUE_DEPTH-1:0] write_waiting,
  output logic [QUEUE_DEPTH-1:0] evict_done,
  output logic [QUEUE_DEPTH-1:0][1:0] entry_kind,
  output logic [QUEUE_DEPTH-1:0][BANK_WIDTH-1:0] entry_bank,
  output logic [QUEUE_DEPTH-1:0][SET_WIDTH-1:0] entry_set,
  output logic [QUEUE_DEPTH-1:0][TAG_WIDTH-1:0] entry_tag,
  output logic [QUEUE_DEPTH-1:0][WAY_WIDTH-1:0] entry_way,
  output logic [QUEUE_DEPTH-1:0][TAG_WIDTH-1:0] entry_victim_tag,
  output logic [QUEUE_DEPTH-1:0][TXN_TAG_WIDTH-1:0] entry_txn_tag,
  output logic [QUEUE_DEPTH-1:0][1:0] entry_buffer_line
);

  localparam logic [1:0] FILL_FREE = 2'd0;
  localparam logic [1:0] FILL_RESERVED = 2'd1;
  localparam logic [1:0] FILL_ACTIVE = 2'd2;

  logic [QUEUE_DEPTH-1:0][1:0] state;
  logic [QUEUE_DEPTH-1:0][ENTRY_WIDTH:0] owner;
  logic [QUEUE_DEPTH-1:0] need_writeback;
  logic [QUEUE_DEPTH-1:0] need_evict;
  logic [QUEUE_DEPTH-1:0] writeback_pending;
  logic [QUEUE_DEPTH-1:0] installed;
  logic [QUEUE_DEPTH-1:0] queued;

  logic [QUEUE_DEPTH-1:0] free_entry;
  logic [QUEUE_DEPTH-1:0] reserve_slot;
  logic [QUEUE_DEPTH-1:0] result_match;
  logic [QUEUE_DEPTH-1:0] release_entry;
  logic result_here;
  logic result_keep;

  // free entries
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      free_entry[i] = state[i] == FILL_FREE;
    end
  end

  assign free = |free_entry;

  always_comb begin
    reserve_slot = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (free_entry[i]) begin
        reserve_slot = '0;
        reserve_slot[i] = 1'b1;
      end
    end
  end

  // entry kept by a miss or a write
  assign result_here = result_valid & (result_core == CORE);
  assign result_keep = !result_retry & (!result_hit | result_kind == OP_WR);

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      result_match[i] = result_here & (state[i] == FILL_RESERVED) & (owner[i] == result_owner);
    end
  end

  // commands of the result
  always_comb begin
    push_writeback = 1'b0;
    push_fetch = 1'b0;
    push_entry = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (result_match[i] && result_keep) begin
        push_writeback = !result_hit & result_victim_dirty;
        push_fetch = !result_hit & (result_kind != OP_WR);
        push_entry = ENTRY_WIDTH'(i);
      end
    end
  end

  // release after install, writeback command and last writeback beat
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      release_entry[i] = state[i] == FILL_ACTIVE
                       && installed[i]
                       && !need_writeback[i]
                       && !need_evict[i]
                       && !writeback_pending[i];
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      need_writeback <= '0;
      need_evict <= '0;
      writeback_pending <= '0;
      installed <= '0;
      queued <= '0;
    end
    else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (release_entry[i]) begin
          state[i] <= FILL_FREE;
        end
        if (reserve && reserve_slot[i]) begin
          state[i] <= FILL_RESERVED;
        end
        if (result_match[i]) begin
          state[i] <= result_keep ? FILL_ACTIVE : FILL_FREE;
          need_writeback[i] <= !result_hit & result_victim_dirty;
          need_evict[i] <= !result_hit & result_victim_dirty;
          writeback_pending[i] <= 1'b0;
          installed[i] <= 1'b0;
          queued[i] <= 1'b0;
        end
        if (writeback_sent && writeback_id == {CORE, ENTRY_WIDTH'(i)}) begin
          need_writeback[i] <= 1'b0;
        end
        if (evict_grant && evict_id == {CORE, ENTRY_WIDTH'(i)}) begin
          need_evict[i] <= 1'b0;
          writeback_pending[i] <= 1'b1;
        end
        if (writeback_done && writeback_done_id == {CORE, ENTRY_WIDTH'(i)}) begin
          writeback_pending[i] <= 1'b0;
        end
        if (install_grant && install_id == {CORE, ENTRY_WIDTH'(i)}) begin
          installed[i] <= 1'b1;
        end
        if (install_queue && install_queue_id == {CORE, ENTRY_WIDTH'(i)}) begin
          queued[i] <= 1'b1;
        end
      end
    end
  end

  // entry fields
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (reserve && reserve_slot[i]) begin
        owner[i] <= reserve_owner;
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : entry
    logic entry_clock;
    logic [1:0] kind;
    logic [BANK_WIDTH-1:0] bank;
    logic [SET_WIDTH-1:0] set;
    logic [TAG_WIDTH-1:0] tag;
    logic [WAY_WIDTH-1:0] way;
    logic [TAG_WIDTH-1:0] victim_tag;
    logic [TXN_TAG_WIDTH-1:0] txn_tag;
    logic [1:0] buffer_line;

    l3_clock_gate gate (
      .clk(clk),
      .enable(result_match[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      kind <= result_kind;
      bank <= result_bank;
      set <= result_set;
      tag <= result_tag;
      way <= result_way;
      victim_tag <= result_victim_tag;
      txn_tag <= result_txn_tag;
      buffer_line <= result_buffer_line;
    end

    assign entry_kind[i] = kind;
    assign entry_bank[i] = bank;
    assign entry_set[i] = set;
    assign entry_tag[i] = tag;
    assign entry_way[i] = way;
    assign entry_victim_tag[i] = victim_tag;
    assign entry_txn_tag[i] = txn_tag;
    assign entry_buffer_line[i] = buffer_line;
  end

  // install readiness
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      write_waiting[i] = state[i] == FILL_ACTIVE
                       && entry_kind[i] == OP_WR
                       && buffer_full[entry_buffer_line[i]]
                       && !queued[i];
      evict_done[i] = !need_evict[i];
    end
  end

endmodule
