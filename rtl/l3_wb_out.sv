module l3_wb_out
  import l3_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [BEAT_WIDTH-1:0] push_data,
  input  logic [HDR_WIDTH-1:0] push_hdr,
  output logic wb_valid,
  input  logic wb_ready,
  output logic [BEAT_WIDTH-1:0] wb_data,
  output logic [HDR_WIDTH-1:0] wb_hdr,
  output logic pop
);

  // The output register is the head of the FIFO and holds one of the four beats.
  // The rest wait in a ring of slots read through a one-hot pointer, so the slot
  // mux settles from flops and only the final load enable follows wb_ready.
  localparam int DEPTH = 4;
  localparam int SLOTS = DEPTH - 1;
  localparam int COUNT_WIDTH = 2;
  localparam int SLOT_WIDTH = HDR_WIDTH + BEAT_WIDTH;

  logic [SLOTS-1:0][SLOT_WIDTH-1:0] slot;
  logic [SLOTS-1:0] write_select;
  logic [SLOTS-1:0] read_select;
  logic [COUNT_WIDTH-1:0] stored;
  logic slots_empty;
  logic head_free;
  logic head_load;
  logic bypass;
  logic slot_keep;
  logic slot_read;
  logic [SLOT_WIDTH-1:0] slot_head;
  logic [SLOT_WIDTH-1:0] head_next;
  logic head_clock;

  assign pop = wb_valid & wb_ready;
  assign slots_empty = stored == '0;
  assign head_free = !wb_valid | wb_ready;

  // an empty FIFO passes a pushed beat straight to the head
  assign bypass = push & head_free & slots_empty;
  assign slot_keep = push & !bypass;
  assign slot_read = head_free & !slots_empty;
  assign head_load = head_free & (push | !slots_empty);

  // Every push writes the slot under the write pointer, also when the beat goes
  // straight to the head, so that the wide slot enables do not wait for
  // wb_ready. The pointer moves only when the beat stays in the slot.
  for (genvar i = 0; i < SLOTS; i++) begin : slot_store
    logic slot_clock;
    logic [SLOT_WIDTH-1:0] slot_beat;

    l3_clock_gate gate (
      .clk(clk),
      .enable(push & write_select[i]),
      .test_enable(scan_en),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_beat <= {push_hdr, push_data};
    end

    assign slot[i] = slot_beat;
  end

  // slot read
  always_comb begin
    slot_head = '0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_head = slot_head | (slot[i] & {SLOT_WIDTH{read_select[i]}});
    end
  end

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= SLOTS'(1);
      read_select <= SLOTS'(1);
      stored <= '0;
    end
    else begin
      if (slot_keep) begin
        write_select <= {write_select[SLOTS-2:0], write_select[SLOTS-1]};
      end
      if (slot_read) begin
        read_select <= {read_select[SLOTS-2:0], read_select[SLOTS-1]};
      end
      if (slot_keep && !slot_read) begin
        stored <= stored + 1'b1;
      end
      if (slot_read && !slot_keep) begin
        stored <= stored - 1'b1;
      end
    end
  end

  // output register
  assign head_next = slots_empty ? {push_hdr, push_data} : slot_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end
    else if (head_free) begin
      wb_valid <= push | !slots_empty;
    end
  end

  l3_clock_gate head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    {wb_hdr, wb_data} <= head_next;
  end

  // The check waits until a reset has acted, so that a random start state is
  // never judged. The flag has an initial value and no reset on purpose, and
  // drives nothing but the check.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // every evict reserves its two beats at grant, so a push always finds room
  push_room: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(push && wb_valid && stored == COUNT_WIDTH'(SLOTS)));

endmodule
