module l3_miss_out
  import l3_pkg::*;
#(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push_writeback,
  input  logic push_fetch,
  input  logic [FILL_ID_WIDTH-1:0] push_id,

  input  logic [CORES*4-1:0][BANK_WIDTH-1:0] entry_bank,
  input  logic [CORES*4-1:0][SET_WIDTH-1:0] entry_set,
  input  logic [CORES*4-1:0][TAG_WIDTH-1:0] entry_tag,
  input  logic [CORES*4-1:0][TAG_WIDTH-1:0] entry_victim_tag,

  output logic miss_valid,
  input  logic miss_ready,
  output logic [FLIT_WIDTH-1:0] miss_data,

  output logic writeback_sent,
  output logic [FILL_ID_WIDTH-1:0] writeback_id,

  output logic evict_valid,
  output logic [FILL_ID_WIDTH-1:0] evict_id,
  input  logic evict_take
);

  // Every fill-queue entry has at most one WRITEBACK and one FETCH waiting and
  // at most one evict, so neither FIFO can overflow.
  localparam int ORDER_DEPTH = 2 * CORES * QUEUE_DEPTH;
  localparam int ORDER_WIDTH = $clog2(ORDER_DEPTH);
  localparam int EVICT_DEPTH = CORES * QUEUE_DEPTH;
  localparam int EVICT_WIDTH = $clog2(EVICT_DEPTH);

  logic [ORDER_DEPTH-1:0][FILL_ID_WIDTH:0] order;
  logic [ORDER_WIDTH-1:0] order_write;
  logic [ORDER_WIDTH-1:0] order_write_next;
  logic [ORDER_WIDTH-1:0] order_read;
  logic [ORDER_WIDTH:0] order_count;
  logic [FILL_ID_WIDTH:0] order_head;
  logic order_pop;
  logic [1:0] order_pushes;

  logic [EVICT_DEPTH-1:0][FILL_ID_WIDTH-1:0] evict_order;
  logic [EVICT_WIDTH-1:0] evict_write;
  logic [EVICT_WIDTH-1:0] evict_read;
  logic [EVICT_WIDTH:0] evict_count;

  logic command_valid;
  logic command_take;
  logic command_writeback;
  logic [FILL_ID_WIDTH-1:0] command_id;
  logic [ADDR_WIDTH-1:0] command_address;
  logic output_free;
  logic command_clock;

  function automatic logic [ORDER_WIDTH-1:0] order_next(input logic [ORDER_WIDTH-1:0] pointer);
    return (pointer == ORDER_WIDTH'(ORDER_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [EVICT_WIDTH-1:0] evict_next(input logic [EVICT_WIDTH-1:0] pointer);
    return (pointer == EVICT_WIDTH'(EVICT_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // order FIFO, a writeback ahead of the fetch of one result
  assign order_write_next = order_next(order_write);
  assign order_pushes = 2'(push_writeback) + 2'(push_fetch);

  always_ff @(posedge clk) begin
    if (push_writeback) begin
      order[order_write] <= {MISS_WRITEBACK, push_id};
    end
    if (push_fetch) begin
      order[push_writeback ? order_write_next : order_write] <= {MISS_FETCH, push_id};
    end
  end

  // The head command is staged in a register before its address is read from
  // the fill queue, so the two wide selects fall in different cycles.
  assign order_head = order[order_read];
  assign output_free = !miss_valid | miss_ready;
  assign command_take = output_free & command_valid;
  assign order_pop = (!command_valid | command_take) & (order_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end
    else if (order_pop) begin
      command_valid <= 1'b1;
    end
    else if (command_take) begin
      command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      command_writeback <= order_head[FILL_ID_WIDTH];
      command_id <= order_head[FILL_ID_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end
    else begin
      if (order_pushes == 2'd1) begin
        order_write <= order_write_next;
      end
      if (order_pushes == 2'd2) begin
        order_write <= order_next(order_write_next);
      end
      if (order_pop) begin
        order_read <= order_next(order_read);
      end
      order_count <= order_count + (ORDER_WIDTH+1)'(order_pushes) - (ORDER_WIDTH+1)'(order_pop);
    end
  end

  // command address
  assign command_address = {command_writeback ? entry_victim_tag[command_id] : entry_tag[command_id],
                            entry_set[command_id],
                            entry_bank[command_id],
                            9'd0};

  // miss port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end
    else if (output_free) begin
      miss_valid <= command_valid;
    end
  end

  l3_clock_gate command_gate (
    .clk(clk),
    .enable(command_take),
    .test_enable(scan_en),
    .gated_clk(command_clock)
  );

  always_ff @(posedge command_clock) begin
    miss_data <= {command_writeback, command_id, 14'd0, command_address};
  end

  // The accepted WRITEBACK is registered before it releases its evict, which
  // keeps miss_ready off the arbiter's paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_sent <= 1'b0;
    end
    else begin
      writeback_sent <= miss_valid & miss_ready & miss_data[MISS_COMMAND_BIT];
    end
  end

  always_ff @(posedge clk) begin
    writeback_id <= miss_data[MISS_ID_LSB +: FILL_ID_WIDTH];
  end

  // evict order
  always_ff @(posedge clk) begin
    if (writeback_sent) begin
      evict_order[evict_write] <= writeback_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_write <= '0;
      evict_read <= '0;
      evict_count <= '0;
    end
    else begin
      if (writeback_sent) begin
        evict_write <= evict_next(evict_write);
      end
      if (evict_take) begin
        evict_read <= evict_next(evict_read);
      end
      evict_count <= evict_count + (EVICT_WIDTH+1)'(writeback_sent) - (EVICT_WIDTH+1)'(evict_take);
    end
  end

  assign evict_valid = evict_count != '0;
  assign evict_id = evict_order[evict_read];

endmodule
