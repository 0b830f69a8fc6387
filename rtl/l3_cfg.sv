module l3_cfg
  import l3_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_write,
  input  logic [CFG_INDEX_WIDTH-1:0] cfg_index,
  input  logic [CFG_VALUE_WIDTH-1:0] cfg_value,
  output logic [CORES-1:0][3:0] demand_weight,
  output logic [CORES-1:0][3:0] prefetch_weight,
  output logic [15:0] contention_threshold,
  output logic [15:0] accuracy_threshold,
  output logic [15:0] epoch_length,
  output logic [RRIP_WIDTH-1:0] demand_insert,
  output logic [7:0] inject_mask,
  output logic inject_enable,
  input  logic inject_taken
);

  localparam int INJECT_ENABLE_BIT = 8;
  localparam int INJECT_ONCE_BIT = 9;

  logic inject_once;

  // weights
  always_ff @(posedge clk) begin
    for (int i = 0; i < CORES; i++) begin
      if (!rst_n) begin
        demand_weight[i] <= 4'd4;
        prefetch_weight[i] <= 4'd2;
      end
      else if (cfg_write) begin
        if (cfg_index == CFG_DEMAND_WEIGHT + CFG_INDEX_WIDTH'(i)) begin
          demand_weight[i] <= cfg_value[3:0];
        end
        if (cfg_index == CFG_PREFETCH_WEIGHT + CFG_INDEX_WIDTH'(i)) begin
          prefetch_weight[i] <= cfg_value[3:0];
        end
      end
    end
  end

  // thresholds, epoch and insertion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contention_threshold <= 16'd64;
      accuracy_threshold <= 16'd4;
      epoch_length <= 16'd1024;
      demand_insert <= 2'd2;
    end
    else if (cfg_write) begin
      if (cfg_index == CFG_CONTENTION_THRESHOLD) begin
        contention_threshold <= cfg_value[15:0];
      end
      if (cfg_index == CFG_ACCURACY_THRESHOLD) begin
        accuracy_threshold <= cfg_value[15:0];
      end
      if (cfg_index == CFG_EPOCH_LENGTH) begin
        epoch_length <= cfg_value[15:0];
      end
      if (cfg_index == CFG_DEMAND_INSERT) begin
        demand_insert <= cfg_value[RRIP_WIDTH-1:0];
      end
    end
  end

  // error injection
  // A write in the same cycle as inject_taken wins, so software that rearms the
  // injection never loses its new setting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_mask <= '0;
      inject_enable <= 1'b0;
      inject_once <= 1'b0;
    end
    else if (cfg_write && cfg_index == CFG_ERROR_INJECT) begin
      inject_mask <= cfg_value[7:0];
      inject_enable <= cfg_value[INJECT_ENABLE_BIT];
      inject_once <= cfg_value[INJECT_ONCE_BIT];
    end
    else if (inject_taken && inject_once) begin
      inject_enable <= 1'b0;
    end
  end

endmodule
