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

endmodule
