`timescale 1ns/1ps

module l3_slice_waits_tb;

  // The sign-off builds the slice as it stands, without parameters, and only make check-waits
  // defines BENCH_QUEUE_DEPTH.
`ifdef BENCH_QUEUE_DEPTH
  localparam int QUEUE_DEPTH = `BENCH_QUEUE_DEPTH;
  `define WAITS_DUT_PARAMETERS #(.QUEUE_DEPTH(`BENCH_QUEUE_DEPTH))
`else
  localparam int QUEUE_DEPTH = 2;
  `define WAITS_DUT_PARAMETERS
`endif

  localparam int CORES = 8;
  localparam int TAGS = 16;
  localparam int SLOTS = CORES * TAGS;
  localparam int SCAN_CHAINS = 50;
  localparam int RESET_EDGES = 16;
  localparam int READY_LIMIT = 80;
  localparam int DRAIN_LIMIT = 40000;
  localparam int MESSAGE_LIMIT = 20;

  // request header
  localparam logic [1:0] RD = 2'd0;
  localparam logic [1:0] PF = 2'd1;
  localparam logic [1:0] WR = 2'd2;
  localparam logic [1:0] CFG = 2'd3;
  localparam int OPCODE_LSB = 62;
  localparam int CORE_LSB = 59;
  localparam int TAG_LSB = 55;

  // response, fill and writeback header
  localparam int HEADER_CORE_LSB = 13;
  localparam int HEADER_TAG_LSB = 9;
  localparam int HEADER_ENTRY_LSB = 7;
  localparam int HEADER_BEAT = 6;
  localparam int HEADER_STATUS_LSB = 4;
  localparam int HEADER_KIND = 3;

  // miss command
  localparam int COMMAND_BIT = 63;
  localparam int ID_LSB = 58;

  // starved_read
  localparam int STARVED_CORES = 7;
  localparam int STARVED_LINES = 4;
  localparam int STARVED_EDGES = 20000;
  localparam int STARVED_FETCH_LATENCY = 5;
  localparam int RESET_DEMAND_WEIGHT = 4;
  localparam int CONTENDED_DEMAND_WEIGHT = 2 * RESET_DEMAND_WEIGHT;

  // Each other requester passes a waiting one at most its effective weight plus one times (the
  // Slice interface, section Arbitration). Here that is each of six other cores' demand
  // requesters at the reset weight, which contention may double. The count also takes reads
  // granted while the waiting read was not eligible, or behind an older request of its core,
  // which the rule leaves out, so it is the stricter reading.
  localparam int OTHER_CORES_BOUND = (STARVED_CORES - 1) * (CONTENDED_DEMAND_WEIGHT + 1);

  // zero_weight_read
  localparam int ZERO_CORES = 8;
  localparam int ZERO_EDGES = 40000;
  localparam int ZERO_WEIGHT_CORE = 7;

  // retried_read
  localparam int RETRIED_CORE = 2;
  localparam int RETRIED_OUTSTANDING = 8;
  localparam int RETRIED_EDGES = 10000;
  localparam int RETRIED_FETCH_LATENCY = 40;

  // A read retried for want of a fill-queue entry is granted again before the core's later
  // retried lookups, so it is answered within a few fills.
  localparam int OWN_CORE_BOUND = 8;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [63:0] req_data = '0;
  logic rsp_valid;
  logic rsp_ready = 1'b0;
  logic [255:0] rsp_data;
  logic [15:0] rsp_hdr;
  logic [303:0] ring_in = '0;
  logic [303:0] ring_out;
  logic miss_valid;
  logic miss_ready = 1'b0;
  logic [63:0] miss_data;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [255:0] fill_data = '0;
  logic [15:0] fill_hdr = '0;
  logic wb_valid;
  logic wb_ready = 1'b0;
  logic [255:0] wb_data;
  logic [15:0] wb_hdr;

  l3_slice `WAITS_DUT_PARAMETERS dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_hdr(rsp_hdr),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_data(miss_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_hdr(fill_hdr),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_data(wb_data),
    .wb_hdr(wb_hdr)
  );

  // run control
  typedef enum {IDLE, STARVED, ZERO_WEIGHT, RETRIED} traffic_t;
  string run_name = "";
  longint seed = 1;
  longint edge_count = 0;
  int error_count = 0;
  bit finished = 1'b0;
  traffic_t traffic = IDLE;
  traffic_t bound = IDLE;
  bit check_data = 1'b0;
  bit ready_seen = 1'b0;

  // xorshift, so that a run depends only on its seed
  logic [63:0] random_state = 64'h2545f4914f6cdd1d;

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return (limit <= 1) ? 0 : int'(next_random() % 64'(limit));
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MESSAGE_LIMIT) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end else if (error_count == MESSAGE_LIMIT + 1) begin
      $display("ERROR edge %0d: further errors are counted but not shown", edge_count);
    end
  endfunction

  // clock
  initial begin
    real period_ns;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // addresses
  function automatic logic [43:0] line_address(input int bank, input int set, input int tag);
    return {27'(tag), 6'(set), 2'(bank), 9'd0};
  endfunction

  function automatic logic [255:0] memory_beat(input logic [43:0] line, input int beat);
    logic [255:0] data;
    for (int word = 0; word < 4; word++) begin
      data[64*word +: 64] = {line, 20'(16 * beat + word)};
    end
    return data;
  endfunction

  // requests by core and transaction tag
  bit slot_busy [SLOTS];
  logic [1:0] slot_opcode [SLOTS];
  logic [43:0] slot_line [SLOTS];
  longint slot_accept [SLOTS];
  longint slot_answer [SLOTS];
  int slot_passed_other [SLOTS];
  int slot_passed_own [SLOTS];
  int demand_outstanding [CORES];
  int next_tag [CORES];

  // figures
  int offered [4];
  int accepted [4];
  int reads_per_core [CORES];
  int writes_done = 0;
  int fetches = 0;
  int writebacks = 0;
  int highest_entry = -1;
  int worst_other = 0;
  int worst_other_slot = -1;
  int worst_own = 0;
  int worst_own_slot = -1;
  longint worst_wait = 0;
  int worst_wait_slot = -1;
  longint worst_wait_accept = 0;

  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = 1'b0;
    end
    for (int c = 0; c < CORES; c++) begin
      demand_outstanding[c] = 0;
      next_tag[c] = 0;
      reads_per_core[c] = 0;
    end
    for (int op = 0; op < 4; op++) begin
      offered[op] = 0;
      accepted[op] = 0;
    end
  end

  // flits offered and not yet accepted
  typedef struct {
    logic [63:0] data;
    bit header;
    logic [1:0] opcode;
    int slot;
  } flit_t;

  flit_t flits [$];

  function automatic void offer(input logic [1:0] opcode, input int core, input logic [43:0] line);
    flit_t flit;
    int slot;
    int tag;
    slot = -1;
    tag = 0;

    // a free transaction tag for a request that is answered
    if (opcode != PF) begin
      for (int i = 0; i < TAGS && slot < 0; i++) begin
        tag = (next_tag[core] + i) % TAGS;
        if (!slot_busy[core * TAGS + tag]) begin
          slot = core * TAGS + tag;
        end
      end
      if (slot < 0) begin
        fail($sformatf("bench: core %0d has no free transaction tag", core));
        return;
      end
      next_tag[core] = (tag + 1) % TAGS;
      slot_busy[slot] = 1'b1;
      slot_opcode[slot] = opcode;
      slot_line[slot] = line;
      slot_accept[slot] = -1;
      slot_answer[slot] = -1;
      slot_passed_other[slot] = 0;
      slot_passed_own[slot] = 0;
      demand_outstanding[core]++;
    end

    flit.data = '0;
    flit.data[OPCODE_LSB +: 2] = opcode;
    flit.data[CORE_LSB +: 3] = 3'(core);
    flit.data[TAG_LSB +: 4] = 4'(tag);
    flit.data[43:0] = line;
    flit.header = 1'b1;
    flit.opcode = opcode;
    flit.slot = slot;
    flits.push_back(flit);
    offered[opcode]++;

    if (opcode == WR) begin
      for (int k = 0; k < 8; k++) begin
        flit.data = next_random();
        flit.header = 1'b0;
        flit.slot = -1;
        flits.push_back(flit);
      end
    end
  endfunction

  // traffic of the runs
  logic [43:0] starved_lines [STARVED_LINES];
  int retried_next_line = 0;

  function automatic void offer_config(input logic [7:0] index, input logic [31:0] value);
    flit_t flit;
    flit.data = '0;
    flit.data[OPCODE_LSB +: 2] = CFG;
    flit.data[39:32] = index;
    flit.data[31:0] = value;
    flit.header = 1'b1;
    flit.opcode = CFG;
    flit.slot = -1;
    flits.push_back(flit);
    offered[CFG]++;
  endfunction

  function automatic void offer_starved(input int cores);
    int core;
    logic [43:0] line;
    if (flits.size() >= 2) begin
      return;
    end
    core = random_below(cores);
    line = starved_lines[random_below(STARVED_LINES)];
    if (chance(8)) begin
      offer(PF, core, line);
    end else if (demand_outstanding[core] < 2) begin
      offer(chance(38) ? WR : RD, core, line);
    end
  endfunction

  function automatic void offer_retried();
    int line;
    if (demand_outstanding[RETRIED_CORE] >= RETRIED_OUTSTANDING) begin
      return;
    end
    line = retried_next_line++;
    offer(RD, RETRIED_CORE, line_address(line % 4, (line / 4) % 64, 27'h2a000 + line / 256));
  endfunction

  // bursts of the response port
  bit rsp_bursts = 1'b0;
  int rsp_edges_left = 0;
  bit rsp_high = 1'b0;

  function automatic void drive_rsp_ready();
    if (!rsp_bursts) begin
      rsp_ready = 1'b1;
      return;
    end
    if (rsp_edges_left == 0) begin
      rsp_high = !rsp_high;
      rsp_edges_left = rsp_high ? random_between(1, 5) : random_between(50, 900);
    end
    rsp_edges_left--;
    rsp_ready = rsp_high;
  endfunction

  // memory side
  typedef struct {
    int id;
    logic [43:0] line;
    longint ready_edge;
  } fetch_t;

  fetch_t fetch_list [$];
  fetch_t fill_current;
  bit fill_active = 1'b0;
  int fill_beat = 0;
  int fetch_latency = STARVED_FETCH_LATENCY;
  int writeback_ids [$];
  logic [43:0] writeback_lines [$];
  int writeback_beat = 0;

  function automatic bit line_written_back(input logic [43:0] line);
    foreach (writeback_lines[i]) begin
      if (writeback_lines[i] == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void drive_fill();
    if (!fill_active && fetch_list.size() > 0 && fetch_list[0].ready_edge <= edge_count
        && !line_written_back(fetch_list[0].line)) begin
      fill_current = fetch_list.pop_front();
      fill_active = 1'b1;
      fill_beat = 0;
    end
    fill_valid = fill_active;
    fill_data = fill_active ? memory_beat(fill_current.line, fill_beat) : '0;
    fill_hdr = '0;
    fill_hdr[HEADER_CORE_LSB +: 3] = 3'(fill_current.id >> 2);
    fill_hdr[HEADER_ENTRY_LSB +: 2] = 2'(fill_current.id);
    fill_hdr[HEADER_BEAT] = fill_beat[0];
  endfunction

  function automatic void take_fill();
    if (fill_beat == 0) begin
      fill_beat = 1;
    end else begin
      fill_active = 1'b0;
    end
  endfunction

  function automatic void take_command();
    int id;
    logic [43:0] line;
    id = int'(miss_data[ID_LSB +: 5]);
    line = miss_data[43:0];
    if (miss_data[ID_LSB-1:44] != '0 || line[8:0] != '0) begin
      fail($sformatf("miss command %016h has nonzero fields", miss_data));
    end
    if (int'(id[1:0]) >= QUEUE_DEPTH) begin
      fail($sformatf("miss command %016h names fill-queue entry %0d at queue depth %0d", miss_data, id[1:0],
                     QUEUE_DEPTH));
    end
    if (miss_data[COMMAND_BIT]) begin
      writeback_ids.push_back(id);
      writeback_lines.push_back(line);
      writebacks++;
    end else begin
      fetch_list.push_back('{id, line, edge_count + fetch_latency});
      fetches++;
      highest_entry = (int'(id[1:0]) > highest_entry) ? int'(id[1:0]) : highest_entry;
    end
  endfunction

  function automatic void take_writeback();
    int id;
    id = int'({wb_hdr[HEADER_CORE_LSB +: 3], wb_hdr[HEADER_ENTRY_LSB +: 2]});
    if (writeback_ids.size() == 0) begin
      fail($sformatf("writeback beat with header %04h before its WRITEBACK command", wb_hdr));
      return;
    end
    if (id != writeback_ids[0] || int'(wb_hdr[HEADER_BEAT]) != writeback_beat) begin
      fail($sformatf("writeback beat id %0d beat %0d, expected id %0d beat %0d", id, wb_hdr[HEADER_BEAT],
                     writeback_ids[0], writeback_beat));
    end
    if (writeback_beat == 0) begin
      writeback_beat = 1;
    end else begin
      writeback_beat = 0;
      void'(writeback_ids.pop_front());
      void'(writeback_lines.pop_front());
    end
  endfunction

  // request port
  function automatic void take_flit();
    flit_t flit;
    flit = flits.pop_front();
    if (flit.header) begin
      accepted[flit.opcode]++;
      if (flit.slot >= 0) begin
        slot_accept[flit.slot] = edge_count;
      end
    end
  endfunction

  // waits of a read at its answer, or at the end of the run
  function automatic void judge_read(input int slot, input string outcome);
    int core;
    int tag;
    longint waited;
    core = slot / TAGS;
    tag = slot % TAGS;
    waited = edge_count - slot_accept[slot];
    if (bound == ZERO_WEIGHT && core == ZERO_WEIGHT_CORE) begin
      return;
    end
    if (slot_passed_other[slot] > worst_other) begin
      worst_other = slot_passed_other[slot];
      worst_other_slot = slot;
    end
    if (slot_passed_own[slot] > worst_own) begin
      worst_own = slot_passed_own[slot];
      worst_own_slot = slot;
    end
    if (waited > worst_wait) begin
      worst_wait = waited;
      worst_wait_slot = slot;
      worst_wait_accept = slot_accept[slot];
    end
    if ((bound == STARVED && slot_passed_other[slot] > OTHER_CORES_BOUND)
        || (bound == ZERO_WEIGHT && slot_passed_other[slot] > OTHER_CORES_BOUND)) begin
      fail($sformatf("read of core %0d tag %0d waited %0d edges while %0d younger reads of other cores were answered%s",
                     core, tag, waited, slot_passed_other[slot], outcome));
    end
    if (bound == RETRIED && slot_passed_own[slot] > OWN_CORE_BOUND) begin
      fail($sformatf("read tag %0d of core %0d waited %0d edges while %0d younger reads of its core were answered%s",
                     tag, core, waited, slot_passed_own[slot], outcome));
    end
  endfunction

  function automatic void read_answered(input int slot);
    int core;
    core = slot / TAGS;
    slot_answer[slot] = edge_count;
    reads_per_core[core]++;

    // every older read still waiting has been passed by this one
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_busy[s] && slot_opcode[s] == RD && slot_accept[s] >= 0 && slot_answer[s] < 0
          && slot_accept[s] < slot_accept[slot]) begin
        if (s / TAGS == core) begin
          slot_passed_own[s]++;
        end else begin
          slot_passed_other[s]++;
        end
      end
    end
    judge_read(slot, "");
  endfunction

  function automatic void release_slot(input int slot);
    slot_busy[slot] = 1'b0;
    demand_outstanding[slot / TAGS]--;
  endfunction

  // response port
  int rsp_partial = -1;

  function automatic void take_response();
    int core;
    int tag;
    int slot;
    int beat;
    logic [1:0] status;
    core = int'(rsp_hdr[HEADER_CORE_LSB +: 3]);
    tag = int'(rsp_hdr[HEADER_TAG_LSB +: 4]);
    slot = core * TAGS + tag;
    beat = int'(rsp_hdr[HEADER_BEAT]);
    status = rsp_hdr[HEADER_STATUS_LSB +: 2];

    if (rsp_hdr[HEADER_ENTRY_LSB +: 2] != '0 || rsp_hdr[2:0] != '0) begin
      fail($sformatf("response header %04h has entry or low bits set", rsp_hdr));
    end
    if (rsp_partial >= 0 && slot != rsp_partial) begin
      fail($sformatf("response of core %0d tag %0d comes between the beats of core %0d tag %0d", core, tag,
                     rsp_partial / TAGS, rsp_partial % TAGS));
      rsp_partial = -1;
    end
    if (!slot_busy[slot] || slot_accept[slot] < 0) begin
      fail($sformatf("response for core %0d tag %0d, which has no request waiting", core, tag));
      return;
    end

    // write acknowledge
    if (rsp_hdr[HEADER_KIND]) begin
      if (slot_opcode[slot] != WR || beat != 0 || status != 2'd0 || rsp_data != '0) begin
        fail($sformatf("write acknowledge %04h for core %0d tag %0d is wrong or answers a read", rsp_hdr, core, tag));
      end
      writes_done++;
      release_slot(slot);
      return;
    end

    // read data
    if (slot_opcode[slot] != RD) begin
      fail($sformatf("read data for core %0d tag %0d, a write", core, tag));
      release_slot(slot);
      return;
    end
    if (beat != ((rsp_partial == slot) ? 1 : 0)) begin
      fail($sformatf("core %0d tag %0d: beat %0d out of order", core, tag, beat));
    end
    if (check_data && (rsp_data !== memory_beat(slot_line[slot], beat) || status != 2'd0)) begin
      fail($sformatf("core %0d tag %0d line %011h beat %0d: status %0d, data differs %0b", core, tag, slot_line[slot],
                     beat, status, rsp_data !== memory_beat(slot_line[slot], beat)));
    end
    if (beat == 0) begin
      rsp_partial = slot;
      read_answered(slot);
    end else begin
      rsp_partial = -1;
      release_slot(slot);
    end
  endfunction

  // handshake rule on the slice's outputs
  bit previous_rsp_stall = 1'b0;
  bit previous_miss_stall = 1'b0;
  bit previous_wb_stall = 1'b0;
  logic [271:0] previous_rsp = '0;
  logic [63:0] previous_miss = '0;
  logic [271:0] previous_wb = '0;

  function automatic void check_holds();
    if (previous_rsp_stall && (rsp_valid !== 1'b1 || {rsp_data, rsp_hdr} !== previous_rsp)) begin
      fail("rsp_valid fell or the beat changed before rsp_ready");
    end
    if (previous_miss_stall && (miss_valid !== 1'b1 || miss_data !== previous_miss)) begin
      fail("miss_valid fell or the command changed before miss_ready");
    end
    if (previous_wb_stall && (wb_valid !== 1'b1 || {wb_data, wb_hdr} !== previous_wb)) begin
      fail("wb_valid fell or the beat changed before wb_ready");
    end
  endfunction

  function automatic void remember_edge();
    previous_rsp_stall = rst_n && rsp_valid === 1'b1 && !rsp_ready;
    previous_miss_stall = rst_n && miss_valid === 1'b1 && !miss_ready;
    previous_wb_stall = rst_n && wb_valid === 1'b1 && !wb_ready;
    previous_rsp = {rsp_data, rsp_hdr};
    previous_miss = miss_data;
    previous_wb = {wb_data, wb_hdr};
  endfunction

  // One edge of the mesh stop and the memory side, worked out half a period ahead. The slice's
  // outputs come from flops, so the transfers of the coming edge are known here.
  always @(negedge clk) begin
    if (!finished) begin
      edge_count++;
      rst_n = edge_count > RESET_EDGES;
      if (rst_n) begin
        check_holds();
        ready_seen = ready_seen || (req_ready === 1'b1 && fill_ready === 1'b1);
        case (traffic)
          STARVED: offer_starved(STARVED_CORES);
          ZERO_WEIGHT: offer_starved(ZERO_CORES);
          RETRIED: offer_retried();
          default: ;
        endcase
        req_valid = flits.size() > 0;
        req_data = req_valid ? flits[0].data : '0;
        drive_fill();
        drive_rsp_ready();
        miss_ready = 1'b1;
        wb_ready = 1'b1;

        // transfers at the coming edge, beats before commands
        if (wb_valid === 1'b1 && wb_ready) begin
          take_writeback();
        end
        if (miss_valid === 1'b1 && miss_ready) begin
          take_command();
        end
        if (rsp_valid === 1'b1 && rsp_ready) begin
          take_response();
        end
        if (fill_valid && fill_ready === 1'b1) begin
          take_fill();
        end
        if (req_valid && req_ready === 1'b1) begin
          take_flit();
        end
      end
      remember_edge();
    end
  end

  // waiting
  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit idle();
    bit busy;
    busy = flits.size() > 0 || fetch_list.size() > 0 || fill_active || writeback_ids.size() > 0;
    for (int s = 0; s < SLOTS; s++) begin
      busy = busy || slot_busy[s];
    end
    return !busy;
  endfunction

  // Every accepted request must be answered, and a read still waiting is judged as it stands.
  task automatic drain(input string what);
    longint start;
    start = edge_count;
    while (!idle() && edge_count < start + DRAIN_LIMIT) begin
      @(posedge clk);
    end
    if (idle()) begin
      $display("%s: drained in %0d edges", what, edge_count - start);
      return;
    end
    fail($sformatf("%s: not drained within %0d edges, %0d flits unsent, %0d fills to send", what, DRAIN_LIMIT,
                   flits.size(), fetch_list.size() + fill_active));
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_busy[s] && slot_accept[s] < 0) begin
        fail($sformatf("%s of core %0d tag %0d was never accepted", (slot_opcode[s] == RD) ? "read" : "write",
                       s / TAGS, s % TAGS));
      end else if (slot_busy[s] && slot_opcode[s] == RD && slot_answer[s] < 0) begin
        judge_read(s, ", and it is still unanswered");
        fail($sformatf("read of core %0d tag %0d accepted at edge %0d is unanswered", s / TAGS, s % TAGS,
                       slot_accept[s]));
      end else if (slot_busy[s]) begin
        fail($sformatf("%s of core %0d tag %0d accepted at edge %0d is unanswered",
                       (slot_opcode[s] == RD) ? "read" : "write", s / TAGS, s % TAGS, slot_accept[s]));
      end
    end
  endtask

  function automatic void clear_figures();
    for (int c = 0; c < CORES; c++) begin
      reads_per_core[c] = 0;
    end
    for (int op = 0; op < 4; op++) begin
      offered[op] = 0;
      accepted[op] = 0;
    end
    writes_done = 0;
    worst_other = 0;
    worst_other_slot = -1;
    worst_own = 0;
    worst_own_slot = -1;
    worst_wait = 0;
    worst_wait_slot = -1;
  endfunction

  task automatic run_starved();
    for (int i = 0; i < STARVED_LINES; i++) begin
      starved_lines[i] = line_address(1, 9, 27'h100 + i);
    end

    // fill the four lines, so that every later lookup hits
    fetch_latency = STARVED_FETCH_LATENCY;
    for (int i = 0; i < STARVED_LINES; i++) begin
      offer(RD, i, starved_lines[i]);
    end
    drain("starved_read setup");
    if (fetches != STARVED_LINES) begin
      fail($sformatf("the setup reads of four lines sent %0d FETCH", fetches));
    end
    clear_figures();

    rsp_bursts = 1'b1;
    bound = STARVED;
    traffic = STARVED;
    wait_edges(STARVED_EDGES);
    traffic = IDLE;
    drain("starved_read");
    if (fetches != STARVED_LINES || writebacks != 0) begin
      fail($sformatf("hits only were expected, but the slice sent %0d FETCH and %0d WRITEBACK", fetches, writebacks));
    end
  endtask

  // Core 7 at demand weight 0 sends as the others do. Its reads may wait, and it is never
  // granted over a read of another core, so the bound of the other cores stands.
  task automatic run_zero_weight();
    for (int i = 0; i < STARVED_LINES; i++) begin
      starved_lines[i] = line_address(1, 9, 27'h100 + i);
    end
    offer_config(8'(ZERO_WEIGHT_CORE), 0);

    // fill the four lines, so that every later lookup hits
    fetch_latency = STARVED_FETCH_LATENCY;
    for (int i = 0; i < STARVED_LINES; i++) begin
      offer(RD, i, starved_lines[i]);
    end
    drain("zero_weight_read setup");
    if (fetches != STARVED_LINES) begin
      fail($sformatf("the setup reads of four lines sent %0d FETCH", fetches));
    end
    clear_figures();

    rsp_bursts = 1'b1;
    bound = ZERO_WEIGHT;
    traffic = ZERO_WEIGHT;
    wait_edges(ZERO_EDGES);
    traffic = IDLE;
    drain("zero_weight_read");
    if (fetches != STARVED_LINES || writebacks != 0) begin
      fail($sformatf("hits only were expected, but the slice sent %0d FETCH and %0d WRITEBACK", fetches, writebacks));
    end
  endtask

  task automatic run_retried();
    fetch_latency = RETRIED_FETCH_LATENCY;
    check_data = 1'b1;
    bound = RETRIED;
    traffic = RETRIED;
    wait_edges(RETRIED_EDGES);
    traffic = IDLE;
    drain("retried_read");
    if (fetches != offered[RD]) begin
      fail($sformatf("every read misses, but %0d reads sent %0d FETCH", offered[RD], fetches));
    end

    // every entry in use shows the built depth
    if (highest_entry != QUEUE_DEPTH - 1) begin
      fail($sformatf("the highest fill-queue entry in a FETCH was %0d at queue depth %0d", highest_entry, QUEUE_DEPTH));
    end
  endtask

  function automatic string slot_name(input int slot);
    return (slot < 0) ? "none" : $sformatf("core %0d tag %0d", slot / TAGS, slot % TAGS);
  endfunction

  function automatic void report();
    string counts;
    counts = "";
    for (int c = 0; c < CORES; c++) begin
      counts = {counts, $sformatf(" %0d", reads_per_core[c])};
    end
    $display("figures %s depth %0d: %0d RD, %0d WR, %0d PF offered, %0d RD, %0d WR, %0d PF accepted", run_name,
             QUEUE_DEPTH, offered[RD], offered[WR], offered[PF], accepted[RD], accepted[WR], accepted[PF]);
    $display("figures %s depth %0d: %0d FETCH, %0d WRITEBACK, %0d write acknowledges", run_name, QUEUE_DEPTH,
             fetches, writebacks, writes_done);
    $display("figures %s depth %0d: reads answered per core, 0 to 7,%s", run_name, QUEUE_DEPTH, counts);
    $display("figures %s depth %0d: worst %0d younger reads of other cores passed a waiting read (%s)", run_name,
             QUEUE_DEPTH, worst_other, slot_name(worst_other_slot));
    $display("figures %s depth %0d: worst %0d younger reads of its own core passed a waiting read (%s)", run_name,
             QUEUE_DEPTH, worst_own, slot_name(worst_own_slot));
    $display("figures %s depth %0d: worst wait %0d edges (%s, accepted at edge %0d)", run_name, QUEUE_DEPTH,
             worst_wait, slot_name(worst_wait_slot), worst_wait_accept);
  endfunction

  // run selection
  initial begin
    longint seed_value;
    void'($value$plusargs("run=%s", run_name));
    if ($value$plusargs("seed=%d", seed_value)) begin
      seed = seed_value;
    end
    random_state = random_state ^ (64'(seed) * 64'h9e3779b97f4a7c15);
    if (random_state == '0) begin
      random_state = 64'h1;
    end
    $display("run %s depth %0d seed %0d", run_name, QUEUE_DEPTH, seed);

    // reset, then both ready signals
    wait_edges(RESET_EDGES + READY_LIMIT);
    if (!ready_seen) begin
      fail($sformatf("req_ready and fill_ready not high within %0d edges of reset", READY_LIMIT));
    end else begin
      case (run_name)
        "starved_read": run_starved();
        "zero_weight_read": run_zero_weight();
        "retried_read": run_retried();
        default: fail($sformatf("unknown run '%s'", run_name));
      endcase
    end

    report();
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
