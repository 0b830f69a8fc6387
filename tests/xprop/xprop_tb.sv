`timescale 1ns / 1ps

module xprop_tb;

  import l3_pkg::*;

  localparam int RESET_EDGES = 16;
  localparam int READY_BOUND = 80;
  localparam int WATCHED_EDGES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_ready;
  logic rsp_valid;
  logic [BEAT_WIDTH-1:0] rsp_data;
  logic [HDR_WIDTH-1:0] rsp_hdr;
  logic [RING_WIDTH-1:0] ring_out;
  logic miss_valid;
  logic [FLIT_WIDTH-1:0] miss_data;
  logic fill_ready;
  logic wb_valid;
  logic [BEAT_WIDTH-1:0] wb_data;
  logic [HDR_WIDTH-1:0] wb_hdr;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  // Every input is known and idle. Every flop starts unknown, so reset alone must clear the
  // state behind the control outputs.
  l3_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_data('0),
    .rsp_valid(rsp_valid),
    .rsp_ready(1'b1),
    .rsp_data(rsp_data),
    .rsp_hdr(rsp_hdr),
    .ring_in('0),
    .ring_out(ring_out),
    .miss_valid(miss_valid),
    .miss_ready(1'b1),
    .miss_data(miss_data),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_data('0),
    .fill_hdr('0),
    .wb_valid(wb_valid),
    .wb_ready(1'b1),
    .wb_data(wb_data),
    .wb_hdr(wb_hdr)
  );

  always #0.625 clk = ~clk;

  int unknown_edges = 0;
  int ready_edge = -1;

  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // control outputs from the first edge at which reset is sampled high
    for (int edge_number = 1; edge_number <= WATCHED_EDGES; edge_number++) begin
      @(posedge clk);
      #0.1;
      if ($isunknown({req_ready, rsp_valid, miss_valid, fill_ready, wb_valid})) begin
        if (unknown_edges < 5) begin
          $display("h+%0d: req_ready %b rsp_valid %b miss_valid %b fill_ready %b wb_valid %b", edge_number,
                   req_ready, rsp_valid, miss_valid, fill_ready, wb_valid);
        end
        unknown_edges++;
      end
      if (req_ready === 1'b1 && fill_ready === 1'b1 && ready_edge < 0) begin
        ready_edge = edge_number;
      end
    end

    // results
    $display("xprop: %0d of %0d edges after reset with an unknown control output, ready at h+%0d",
             unknown_edges, WATCHED_EDGES, ready_edge);
    if (unknown_edges != 0) begin
      $error("a control output is unknown after reset");
    end
    if (ready_edge < 0 || ready_edge > READY_BOUND) begin
      $error("req_ready and fill_ready are not high by h+%0d", READY_BOUND);
    end
    $finish;
  end

endmodule
