// Unit test of the local queue scheduler: occupancy model, room at every take and round-robin order.
`timescale 1ns/1ps
module tb_lsq_sched #(
  parameter int NUM_LSQ = 64
);

  logic                  clk = 1'b0;
  logic                  rst;
  logic [NUM_LSQ*11-1:0] lsq_depth;
  logic [NUM_LSQ-1:0]    lsq_enable;
  logic [NUM_LSQ*11-1:0] lsq_occupancy;
  logic                  choice_valid;
  logic [6:0]            choice;
  logic                  choice_take;
  logic                  cqe_sq_valid;
  logic [15:0]           cqe_sq;

  always #0.625 clk = ~clk;

  nto_lsq_sched #(
    .NUM_LSQ (NUM_LSQ)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .lsq_depth     (lsq_depth),
    .lsq_enable    (lsq_enable),
    .lsq_occupancy (lsq_occupancy),
    .choice_valid  (choice_valid),
    .choice        (choice),
    .choice_take   (choice_take),
    .cqe_sq_valid  (cqe_sq_valid),
    .cqe_sq        (cqe_sq)
  );

  // MODEL
  // Completions take effect one cycle after their pulse, as the scheduler registers them.
  int occupancy [NUM_LSQ];
  int depth [NUM_LSQ];
  bit enable [NUM_LSQ];
  bit room_history [3][NUM_LSQ];
  int last = NUM_LSQ - 1;
  bit completion_pending = 0;
  int completion_queue;
  int errors = 0;
  int takes = 0;
  int first_take = 1;

  function automatic bit has_room(int q);
    return enable[q] && occupancy[q] < depth[q];
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      // occupancy as seen at the ports
      for (int q = 0; q < NUM_LSQ; q++) begin
        if (lsq_occupancy[11*q +: 11] !== 11'(occupancy[q])) begin
          $display("FAIL %0t: queue %0d occupancy %0d, model %0d", $time, q, lsq_occupancy[11*q +: 11], occupancy[q]);
          errors++;
        end
      end

      if (choice_take) begin
        // The queue has room now, and no queue passed over had room for the last three cycles.
        if (!has_room(choice)) begin
          $display("FAIL %0t: queue %0d taken without room", $time, choice);
          errors++;
        end
        for (int step = 1; step < NUM_LSQ; step++) begin
          int q;
          q = (last + step) % NUM_LSQ;
          if (q == choice) begin
            break;
          end
          if (room_history[0][q] && room_history[1][q] && room_history[2][q]) begin
            $display("FAIL %0t: queue %0d passed over for %0d after %0d", $time, q, choice, last);
            errors++;
          end
        end
        last = choice;
        takes++;
      end

      // next state
      for (int q = 0; q < NUM_LSQ; q++) begin
        room_history[2][q] = room_history[1][q];
        room_history[1][q] = room_history[0][q];
      end
      if (completion_pending && completion_queue < NUM_LSQ) begin
        if (!(choice_take && choice == completion_queue) && occupancy[completion_queue] > 0) begin
          occupancy[completion_queue]--;
        end
      end
      if (choice_take && !(completion_pending && completion_queue == choice)) begin
        occupancy[choice]++;
      end
      completion_pending = cqe_sq_valid;
      completion_queue   = cqe_sq;
      for (int q = 0; q < NUM_LSQ; q++) begin
        room_history[0][q] = has_room(q);
      end
    end
  end

  // STIMULUS
  task automatic configure(input int enabled_percent, input int max_depth);
    @(negedge clk);
    for (int q = 0; q < NUM_LSQ; q++) begin
      enable[q] = $urandom_range(99) < enabled_percent;
      depth[q]  = $urandom_range(max_depth);
      lsq_enable[q] = enable[q];
      lsq_depth[11*q +: 11] = 11'(depth[q]);
    end
    // Configuration reaches the choice two cycles late, so none is taken meanwhile.
    choice_take  = 1'b0;
    cqe_sq_valid = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic run(input int cycles, input int take_percent, input int completion_percent);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      choice_take  = choice_valid && ($urandom_range(99) < take_percent);
      cqe_sq_valid = $urandom_range(99) < completion_percent;
      cqe_sq       = ($urandom_range(9) == 0) ? 16'($urandom_range(16'hFFFF)) : 16'($urandom_range(NUM_LSQ - 1));
    end
    @(negedge clk);
    choice_take  = 1'b0;
    cqe_sq_valid = 1'b0;
  endtask

  initial begin
    rst          = 1'b1;
    choice_take  = 1'b0;
    cqe_sq_valid = 1'b0;
    cqe_sq       = '0;
    lsq_depth    = '0;
    lsq_enable   = '0;
    for (int q = 0; q < NUM_LSQ; q++) begin
      occupancy[q] = 0;
      depth[q]     = 0;
      enable[q]    = 0;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // FIRST CHOICE AFTER RESET
    configure(100, 0);
    for (int q = 5; q < NUM_LSQ; q += 7) begin
      depth[q] = 4;
      lsq_depth[11*q +: 11] = 11'd4;
    end
    repeat (3) @(negedge clk);
    if (choice_valid !== 1'b1 || choice !== 7'd5) begin
      $display("FAIL: first choice %0d, expected the lowest queue with room, 5", choice);
      errors++;
    end

    // SAME-CYCLE TAKE AND COMPLETION ON ONE QUEUE
    @(negedge clk);
    choice_take = 1'b1;
    @(negedge clk);
    choice_take = 1'b0;
    wait (choice_valid);
    @(negedge clk);
    cqe_sq_valid = 1'b1;
    cqe_sq       = 16'(choice);
    @(negedge clk);
    cqe_sq_valid = 1'b0;
    choice_take  = 1'b1;
    @(negedge clk);
    choice_take  = 1'b0;
    repeat (3) @(negedge clk);

    // RANDOM PHASES
    for (int phase = 0; phase < 12; phase++) begin
      configure(phase % 3 == 0 ? 10 : 70, phase % 2 == 0 ? 3 : 40);
      run(3000, 80, 40);
    end

    // COMPLETIONS BELOW ZERO AND OUT OF RANGE
    configure(0, 0);
    run(500, 0, 90);

    $display("lsq scheduler (%0d queues): %0d takes", NUM_LSQ, takes);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $error("lsq scheduler test failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
