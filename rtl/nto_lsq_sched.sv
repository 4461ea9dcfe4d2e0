// Local submission queue occupancy and the round-robin choice of the next queue with room.
module nto_lsq_sched
  import nto_pkg::*;
#(
  parameter int NUM_LSQ = 64              // 32 to 128
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // CONFIGURATION
  input  logic [NUM_LSQ*11-1:0]  lsq_depth,
  input  logic [NUM_LSQ-1:0]     lsq_enable,
  output logic [NUM_LSQ*11-1:0]  lsq_occupancy,

  // CHOICE
  output logic                   choice_valid,
  output logic [LSQ_W-1:0]       choice,
  input  logic                   choice_take,

  // COMPLETIONS
  input  logic                   cqe_sq_valid,
  input  logic [15:0]            cqe_sq
);

  logic [10:0]        occupancy [NUM_LSQ];
  logic [NUM_LSQ-1:0] room;
  logic [NUM_LSQ-1:0] after_last;
  logic               order_clk;

  logic [NUM_LSQ-1:0] upper;
  logic [NUM_LSQ-1:0] pick;
  logic [NUM_LSQ-1:0] choice_onehot;

  logic               completion_valid;
  logic [15:0]        completion_sq;
  logic               completion_in_range;

  // Lowest set bit as one-hot
  function automatic logic [NUM_LSQ-1:0] first_onehot(input logic [NUM_LSQ-1:0] bits);
    logic [NUM_LSQ-1:0] below;
    below = bits << 1;
    for (int span = 1; span < NUM_LSQ; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  // Queues above a one-hot bit
  function automatic logic [NUM_LSQ-1:0] above_bit(input logic [NUM_LSQ-1:0] onehot);
    logic [NUM_LSQ-1:0] above;
    above = onehot << 1;
    for (int span = 1; span < NUM_LSQ; span = span * 2) begin
      above = above | (above << span);
    end
    return above;
  endfunction

  // Each toggle bit is the AND of all bits below it, which leaves synthesis free to build a tree.
  function automatic logic [10:0] step_up(input logic [10:0] value);
    logic [10:0] toggle;
    for (int k = 0; k < 11; k++) begin
      toggle[k] = &(value | ~((11'd1 << k) - 11'd1));
    end
    return value ^ toggle;
  endfunction

  function automatic logic [10:0] step_down(input logic [10:0] value);
    logic [10:0] toggle;
    for (int k = 0; k < 11; k++) begin
      toggle[k] = ~|(value & ((11'd1 << k) - 11'd1));
    end
    return value ^ toggle;
  endfunction

  function automatic logic [LSQ_W-1:0] encode(input logic [NUM_LSQ-1:0] onehot);
    logic [LSQ_W-1:0] index;
    index = '0;
    for (int i = 0; i < NUM_LSQ; i++) begin
      if (onehot[i]) begin
        index = index | LSQ_W'(i);
      end
    end
    return index;
  endfunction

  // ROOM
  // Registered, which splits the 11-bit compares from the arbiter. A queue taken in this cycle loses
  // its room bit for the next one, because the compare does not yet count that entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      room <= '0;
    end else begin
      for (int i = 0; i < NUM_LSQ; i++) begin
        room[i] <= lsq_enable[i] & (occupancy[i] < lsq_depth[11*i +: 11]) & ~(choice_take & choice_onehot[i]);
      end
    end
  end

  // ROTATING PRIORITY
  // The choice is registered and recomputed every cycle. The one made in the cycle of a take
  // still sees the old last queue, so it is dropped, and the next choice follows one cycle later.
  assign upper = room & after_last;
  assign pick  = (upper != '0) ? first_onehot(upper) : first_onehot(room);

  always_ff @(posedge clk) begin
    if (rst) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= (room != '0) & ~choice_take;
    end
  end

  always_ff @(posedge clk) begin
    choice_onehot <= pick;
    choice        <= encode(pick);
  end

  // LAST CHOSEN
  // After a reset the last queue counts as NUM_LSQ - 1, so no queue lies after it.
  nto_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (choice_take),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (rst) begin
      after_last <= '0;
    end else begin
      after_last <= above_bit(choice_onehot);
    end
  end

  // COMPLETIONS
  always_ff @(posedge clk) begin
    if (rst) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= cqe_sq_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cqe_sq_valid) begin
      completion_sq <= cqe_sq;
    end
  end

  assign completion_in_range = completion_sq < 16'(NUM_LSQ);

  // OCCUPANCY
  // A take and a completion on one queue cancel, and a completion never takes a count below zero.
  // Both neighbours of the count are formed from the flops, so the late take only selects. They are
  // written as toggle masks because synthesis merged a +1 and a -1 into one adder behind the select.
  for (genvar i = 0; i < NUM_LSQ; i++) begin : g_queue
    logic        increment;
    logic        decrement;
    logic [10:0] count_up;
    logic [10:0] count_down;

    assign increment  = choice_take & choice_onehot[i];
    assign decrement  = completion_valid & completion_in_range & (completion_sq[LSQ_W-1:0] == LSQ_W'(i));
    assign count_up   = step_up(occupancy[i]);
    assign count_down = step_down(occupancy[i]);

    always_ff @(posedge clk) begin
      if (rst) begin
        occupancy[i] <= '0;
      end else if (increment && !decrement) begin
        occupancy[i] <= count_up;
      end else if (decrement && !increment && occupancy[i] != '0) begin
        occupancy[i] <= count_down;
      end
    end

    assign lsq_occupancy[11*i +: 11] = occupancy[i];
  end

endmodule
