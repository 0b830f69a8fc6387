module l3_counters
  import l3_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [15:0] contention_threshold,
  input  logic [15:0] accuracy_threshold,
  input  logic [15:0] epoch_length,
  input  logic epoch_restart,
  input  logic [CORES-1:0][3:0] demand_weight,
  input  logic [CORES-1:0][3:0] prefetch_weight,

  input  logic [CORES-1:0] contention,
  input  logic [CORES-1:0] prefetch_drop,
  input  logic [CORES-1:0] prefetch_useful,

  output logic [CORES-1:0][3:0] effective_demand_weight,
  output logic [CORES-1:0][3:0] effective_prefetch_weight
);

  logic [15:0] epoch_count;
  logic epoch_end;
  logic counting;
  logic [CORES-1:0][15:0] contention_count;
  logic [CORES-1:0][15:0] useful_count;
  logic [CORES-1:0] contended;
  logic [CORES-1:0] accurate;

  // epoch
  assign counting = epoch_length != '0;
  assign epoch_end = counting & (epoch_count >= epoch_length - 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || epoch_restart || epoch_end || !counting) begin
      epoch_count <= '0;
    end
    else begin
      epoch_count <= epoch_count + 16'd1;
    end
  end

  // per-core counters
  always_ff @(posedge clk) begin
    for (int i = 0; i < CORES; i++) begin
      if (!rst_n || epoch_restart || epoch_end) begin
        contention_count[i] <= '0;
        useful_count[i] <= '0;
      end
      else if (counting) begin
        contention_count[i] <= saturate(contention_count[i], 2'(contention[i]) + 2'(prefetch_drop[i]));
        useful_count[i] <= saturate(useful_count[i], 2'(prefetch_useful[i]));
      end
    end
  end

  // epoch flags
  always_ff @(posedge clk) begin
    for (int i = 0; i < CORES; i++) begin
      if (!rst_n) begin
        contended[i] <= 1'b0;
        accurate[i] <= 1'b1;
      end
      else if (epoch_end) begin
        contended[i] <= contention_count[i] >= contention_threshold;
        accurate[i] <= useful_count[i] >= accuracy_threshold;
      end
    end
  end

  // effective weights
  always_comb begin
    for (int i = 0; i < CORES; i++) begin
      if (!contended[i]) begin
        effective_demand_weight[i] = demand_weight[i];
      end
      else if (demand_weight[i][3]) begin
        effective_demand_weight[i] = 4'd15;
      end
      else begin
        effective_demand_weight[i] = {demand_weight[i][2:0], 1'b0};
      end
      effective_prefetch_weight[i] = accurate[i] ? prefetch_weight[i] : 4'd0;
    end
  end

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(increment);
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

endmodule
