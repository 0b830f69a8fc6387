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

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
