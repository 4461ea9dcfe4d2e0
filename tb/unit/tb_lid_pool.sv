// Unit test of the LID pool against a queue model, with the pool drained to its last entries.
`timescale 1ns/1ps
module tb_lid_pool;

  logic        clk = 1'b0;
  logic        rst;
  logic        pool_fill_done;
  logic [10:0] pool_level;
  logic        lid_valid;
  logic [9:0]  lid;
  logic        lid_pop;
  logic        free_valid;
  logic [9:0]  free_lid;

  always #0.625 clk = ~clk;

  nto_lid_pool dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .pool_fill_done (pool_fill_done),
    .pool_level     (pool_level),
    .lid_valid      (lid_valid),
    .lid            (lid),
    .lid_pop        (lid_pop),
    .free_valid     (free_valid),
    .free_lid       (free_lid)
  );

  // MODEL
  int          expected [$];     // free LIDs in hand-out order
  int          held [$];         // LIDs handed out
  int          errors = 0;
  int          pops = 0;
  int          frees = 0;

  // Pop and free drive before the edge, and the model follows at the edge.
  always @(posedge clk) begin
    if (!rst && pool_fill_done) begin
      if (pool_level !== 11'(expected.size())) begin
        $display("FAIL %0t: level %0d, model %0d", $time, pool_level, expected.size());
        errors++;
      end
      if (lid_valid && expected.size() == 0) begin
        $display("FAIL %0t: LID %0d offered from an empty pool", $time, lid);
        errors++;
      end
      if (lid_pop) begin
        if (expected.size() == 0 || lid !== 10'(expected[0])) begin
          $display("FAIL %0t: popped %0d, model %0d", $time, lid, expected.size() ? expected[0] : -1);
          errors++;
        end
        if (expected.size() != 0) begin
          held.push_back(expected.pop_front());
        end
        pops++;
      end
      if (free_valid) begin
        expected.push_back(free_lid);
        frees++;
      end
    end
  end

  // STIMULUS
  task automatic step(input int pop_percent, input int free_percent);
    int index;
    @(negedge clk);
    lid_pop    = lid_valid && ($urandom_range(99) < pop_percent);
    free_valid = 1'b0;
    if (held.size() != 0 && $urandom_range(99) < free_percent) begin
      index = $urandom_range(held.size() - 1);
      free_lid   = 10'(held[index]);
      free_valid = 1'b1;
      held.delete(index);
    end
  endtask

  initial begin
    rst        = 1'b1;
    lid_pop    = 1'b0;
    free_valid = 1'b0;
    free_lid   = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    for (int i = 0; i < 1024; i++) begin
      expected.push_back(i);
    end
    wait (pool_fill_done);

    // DRAIN IN ORDER
    while (held.size() < 1024) begin
      step(100, 0);
    end
    @(negedge clk);
    lid_pop = 1'b0;
    repeat (4) @(posedge clk);
    if (lid_valid !== 1'b0) begin
      $display("FAIL: LID offered after all 1,024 are out");
      errors++;
    end

    // REFILL LANE BY LANE NEAR EMPTY
    // With 1,022 LIDs or more out, each fetch finds only one or two lanes below the tail.
    for (int i = 0; i < 4000; i++) begin
      step(90, 60);
    end

    // RANDOM MIX AROUND HALF FULL
    for (int i = 0; i < 4000; i++) begin
      step(50, 50);
    end

    @(negedge clk);
    lid_pop    = 1'b0;
    free_valid = 1'b0;
    repeat (4) @(posedge clk);
    $display("lid pool: %0d pops, %0d frees", pops, frees);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $error("lid pool test failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
