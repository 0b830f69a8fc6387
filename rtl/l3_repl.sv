module l3_repl
  import l3_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  input  logic [SETS-1:0] set_select,
  input  logic [SET_WIDTH-1:0] read_set,
  input  logic initialize,
  input  logic allocate,
  input  logic promote,
  input  logic [RRIP_WIDTH-1:0] insert_rrip,
  input  logic insert_prefetched,

  input  logic [WAYS-1:0] hit,
  input  logic [WAYS-1:0] pending,
  input  logic [WAYS-1:0] invalid,
  output logic [WAYS-1:0] victim,
  output logic [WAYS-1:0] prefetched
);

  localparam logic [RRIP_WIDTH-1:0] DISTANT = '1;
  localparam logic [RRIP_WIDTH-1:0] NEAR = '0;

  // victim classes in order of preference
  localparam int INVALID_CLASS = 0;
  localparam int CLASSES = 5;

  logic [SETS-1:0] set_clock;
  logic [WAYS-1:0][RRIP_WIDTH-1:0] rrip_state [SETS];
  logic [WAYS-1:0] prefetched_state [SETS];

  logic [WAYS-1:0][RRIP_WIDTH-1:0] rrip;
  logic [WAYS-1:0] eligible;
  logic [CLASSES-1:0][WAYS-1:0] member;
  logic [CLASSES-1:0][WAYS-1:0] earlier_member;
  logic [CLASSES-1:0][WAYS-1:0] first_member;
  logic [CLASSES-1:0] any_member;
  logic [CLASSES-1:0] class_chosen;
  logic [RRIP_WIDTH-1:0] age;
  logic [WAYS-1:0][RRIP_WIDTH-1:0] allocation_rrip;
  logic [WAYS-1:0] allocation_prefetched;
  logic [WAYS-1:0][RRIP_WIDTH-1:0] other_rrip;
  logic [WAYS-1:0] other_prefetched;
  logic [WAYS-1:0][RRIP_WIDTH-1:0] next_rrip;
  logic [WAYS-1:0] next_prefetched;

  // one clock gate a set
  for (genvar index = 0; index < SETS; index++) begin : set_state
    l3_clock_gate gate (
      .clk(clk),
      .enable(set_select[index]),
      .test_enable(scan_en),
      .gated_clk(set_clock[index])
    );

    logic [WAYS-1:0][RRIP_WIDTH-1:0] rrip_stored;
    logic [WAYS-1:0] prefetched_stored;

    always_ff @(posedge set_clock[index]) begin
      rrip_stored <= next_rrip;
      prefetched_stored <= next_prefetched;
    end

    assign rrip_state[index] = rrip_stored;
    assign prefetched_state[index] = prefetched_stored;
  end

  // read the selected set
  // The state is read in the E3 to E4 cycle and held in flops, which takes the
  // 64-way read out of the one-cycle loop. An operation two cycles earlier in
  // the bank writes at this operation's E3 edge, so the read sees its update.
  always_ff @(posedge clk) begin
    rrip <= rrip_state[read_set];
    prefetched <= prefetched_state[read_set];
  end

  // classes of the ways that are not pending, invalid first, then by RRIP value
  assign eligible = ~pending;
  assign member[INVALID_CLASS] = invalid;

  for (genvar level = 0; level < 4; level++) begin : rrip_class
    for (genvar way = 0; way < WAYS; way++) begin : way_class
      assign member[CLASSES-1-level][way] = eligible[way] & (rrip[way] == RRIP_WIDTH'(level));
    end
  end

  // The first way of every class is found in parallel with the class that is
  // chosen, which keeps victim selection shallow in the replacement loop.
  for (genvar index = 0; index < CLASSES; index++) begin : first_way
    assign earlier_member[index][0] = 1'b0;

    for (genvar way = 1; way < WAYS; way++) begin : prefix
      assign earlier_member[index][way] = |member[index][way-1:0];
    end

    assign first_member[index] = member[index] & ~earlier_member[index];
    assign any_member[index] = |member[index];
  end

  assign class_chosen[0] = any_member[0];

  for (genvar index = 1; index < CLASSES; index++) begin : chosen
    assign class_chosen[index] = any_member[index] & ~(|any_member[index-1:0]);
  end

  always_comb begin
    victim = '0;
    for (int index = 0; index < CLASSES; index++) begin
      victim = victim | ({WAYS{class_chosen[index]}} & first_member[index]);
    end
  end

  // Ageing adds the distance of the highest value from distant. Invalid ways stay
  // at distant, so the age is zero whenever one is left.
  always_comb begin
    if (any_member[1]) begin
      age = 2'd0;
    end else if (any_member[2]) begin
      age = 2'd1;
    end else if (any_member[3]) begin
      age = 2'd2;
    end else begin
      age = 2'd3;
    end
  end

  // next state if the lookup allocates, and if it does not
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (victim[way]) begin
        allocation_rrip[way] = insert_rrip;
        allocation_prefetched[way] = insert_prefetched;
      end else if (eligible[way]) begin
        allocation_rrip[way] = rrip[way] + age;
        allocation_prefetched[way] = prefetched[way];
      end else begin
        allocation_rrip[way] = rrip[way];
        allocation_prefetched[way] = prefetched[way];
      end

      if (promote & hit[way]) begin
        other_rrip[way] = NEAR;
        other_prefetched[way] = 1'b0;
      end else begin
        other_rrip[way] = rrip[way];
        other_prefetched[way] = prefetched[way];
      end
    end
  end

  // allocate comes from the tag compare, so it selects last
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (initialize) begin
        next_rrip[way] = DISTANT;
        next_prefetched[way] = 1'b0;
      end else if (allocate) begin
        next_rrip[way] = allocation_rrip[way];
        next_prefetched[way] = allocation_prefetched[way];
      end else begin
        next_rrip[way] = other_rrip[way];
        next_prefetched[way] = other_prefetched[way];
      end
    end
  end

endmodule
