module l3_req_in
  import l3_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_enable,

  input  logic req_valid,
  output logic req_ready,
  input  logic [FLIT_WIDTH-1:0] req_data,

  output logic queue_write,
  output logic queue_class,
  output logic [CORE_WIDTH-1:0] queue_core,
  output logic [1:0] queue_kind,
  output logic [BANK_WIDTH-1:0] queue_bank,
  output logic [SET_WIDTH-1:0] queue_set,
  output logic [TAG_WIDTH-1:0] queue_tag,
  output logic [TXN_TAG_WIDTH-1:0] queue_txn_tag,
  output logic queue_rsvd,
  output logic [1:0] queue_buffer_line,
  input  logic [CORES-1:0] demand_full,
  input  logic [CORES-1:0] demand_occupied,
  input  logic [CORES-1:0] prefetch_full,
  output logic [CORES-1:0] prefetch_drop,

  output logic buffer_allocate,
  input  logic buffer_free_valid,
  input  logic [1:0] buffer_free_line,
  output logic buffer_write,
  output logic [1:0] buffer_write_line,
  output logic [2:0] buffer_write_flit,
  output logic [FLIT_WIDTH-1:0] buffer_write_data,

  output logic cfg_write,
  output logic [CFG_INDEX_WIDTH-1:0] cfg_index,
  output logic [CFG_VALUE_WIDTH-1:0] cfg_value
);

  logic head_valid;
  logic [FLIT_WIDTH-1:0] head_flit;
  logic spare_valid;
  logic [FLIT_WIDTH-1:0] spare_flit;
  logic accept;
  logic take;
  logic spare_valid_next;
  logic head_load;
  logic spare_load;
  logic head_clock;
  logic spare_clock;

  logic data_phase;
  logic [2:0] data_flit;
  logic [1:0] data_line;

  logic [1:0] head_opcode;
  logic [CORE_WIDTH-1:0] head_core;
  logic head_blocked;
  logic [1:0] spare_opcode;
  logic [CORE_WIDTH-1:0] spare_core;
  logic bypass;
  logic [FLIT_WIDTH-1:0] flit;
  logic [1:0] opcode;
  logic [CORE_WIDTH-1:0] core;
  logic header;
  logic is_read;
  logic is_prefetch;
  logic is_write;
  logic is_config;
  logic header_take;

  // A read held by its full demand queue lets the next flit pass if that flit
  // is a read of another core, a prefetch or a configuration write. Order is
  // kept only within a core and class, and one full queue no longer stops the
  // port for every core.
  assign head_opcode = head_flit[REQ_OPCODE_LSB +: 2];
  assign head_core = head_flit[REQ_CORE_LSB +: CORE_WIDTH];
  assign spare_opcode = spare_flit[REQ_OPCODE_LSB +: 2];
  assign spare_core = spare_flit[REQ_CORE_LSB +: CORE_WIDTH];
  // Whether the head is held uses queue occupancy from flops only, so that
  // part of the flit select settles early. The spare read counts an entry
  // that frees in this cycle as room: judged by occupancy alone it waits
  // behind the held head, and under sustained hits the port then stalls
  // often enough to leave the response port idle.
  assign head_blocked = head_valid & !data_phase & (head_opcode == OP_RD) & demand_occupied[head_core];
  assign bypass = head_blocked
                & spare_valid
                & ((spare_opcode == OP_RD & !demand_full[spare_core])
                   | spare_opcode == OP_PF
                   | spare_opcode == OP_CFG);

  // header fields
  assign flit = bypass ? spare_flit : head_flit;
  assign opcode = flit[REQ_OPCODE_LSB +: 2];
  assign core = flit[REQ_CORE_LSB +: CORE_WIDTH];
  assign header = (head_valid & !data_phase) | bypass;
  assign is_read = header & (opcode == OP_RD);
  assign is_prefetch = header & (opcode == OP_PF);
  assign is_write = header & (opcode == OP_WR);
  assign is_config = header & (opcode == OP_CFG);

  // flit acceptance
  assign header_take = is_prefetch
                     | is_config
                     | (is_read & !demand_full[core])
                     | (is_write & !demand_full[core] & buffer_free_valid);
  assign take = !bypass & (header_take | (head_valid & data_phase));
  assign accept = req_valid & req_ready;

  // skid buffer
  assign spare_valid_next = spare_valid ? !(take | bypass) : (head_valid & !take & accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      req_ready <= 1'b0;
    end
    else begin
      head_valid <= spare_valid | (head_valid & !take) | accept;
      spare_valid <= spare_valid_next;
      req_ready <= port_enable & !spare_valid_next;
    end
  end

  assign head_load = spare_valid ? take : (accept & (!head_valid | take));
  assign spare_load = !spare_valid & accept & head_valid & !take;

  l3_clock_gate head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_flit <= spare_valid ? spare_flit : req_data;
  end

  l3_clock_gate spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_flit <= req_data;
  end

  // write packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_phase <= 1'b0;
      data_flit <= '0;
      data_line <= '0;
    end
    else if (is_write && header_take) begin
      data_phase <= 1'b1;
      data_flit <= '0;
      data_line <= buffer_free_line;
    end
    else if (head_valid && data_phase) begin
      data_phase <= data_flit != 3'd7;
      data_flit <= data_flit + 3'd1;
    end
  end

  // queue entry
  assign queue_write = (is_read | is_write) & header_take
                     | is_prefetch & !prefetch_full[core];
  assign queue_class = is_prefetch;
  assign queue_core = core;
  assign queue_kind = opcode;
  assign queue_bank = flit[ADDR_BANK_LSB +: BANK_WIDTH];
  assign queue_set = flit[ADDR_SET_LSB +: SET_WIDTH];
  assign queue_tag = flit[ADDR_TAG_LSB +: TAG_WIDTH];
  assign queue_txn_tag = flit[REQ_TAG_LSB +: TXN_TAG_WIDTH];
  assign queue_rsvd = flit[REQ_RSVD_BIT];
  assign queue_buffer_line = buffer_free_line;

  // dropped prefetches
  always_comb begin
    prefetch_drop = '0;
    prefetch_drop[core] = is_prefetch & prefetch_full[core];
  end

  // write buffer
  assign buffer_allocate = is_write & header_take;
  assign buffer_write = head_valid & data_phase;
  assign buffer_write_line = data_line;
  assign buffer_write_flit = data_flit;
  assign buffer_write_data = head_flit;

  // configuration
  assign cfg_write = is_config;
  assign cfg_index = flit[CFG_INDEX_LSB +: CFG_INDEX_WIDTH];
  assign cfg_value = flit[CFG_VALUE_WIDTH-1:0];

endmodule
