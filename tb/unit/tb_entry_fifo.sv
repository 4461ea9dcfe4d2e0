// Smoke test of the submission entry FIFO.
module tb_entry_fifo;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  int cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic         sqe_valid;
  logic         sqe_ready;
  logic [511:0] sqe_data;
  logic [6:0]   sqe_sq;
  logic         nq_sqe_valid;
  logic         nq_sqe_ready;
  logic [511:0] nq_sqe_data;
  logic [6:0]   nq_sqe_sq;
  logic         ev_submission;

  nto_entry_fifo u_entry_fifo (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .sqe_valid     (sqe_valid),
    .sqe_ready     (sqe_ready),
    .sqe_data      (sqe_data),
    .sqe_sq        (sqe_sq),
    .nq_sqe_valid  (nq_sqe_valid),
    .nq_sqe_ready  (nq_sqe_ready),
    .nq_sqe_data   (nq_sqe_data),
    .nq_sqe_sq     (nq_sqe_sq),
    .ev_submission (ev_submission)
  );

  // TRAFFIC SETTINGS
  int  entry_percent = 0;
  int  entry_gap = 0;
  int  ready_percent = 100;
  bit  must_accept = 1'b0;
  int  errors = 0;

  function automatic bit chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  // BUILDER
  typedef logic [518:0] entry_t;         // queue number and entry
  entry_t expect_queue [$];
  int     last_entry_cycle = -1000;
  int     taken_cycle = -1;

  always @(posedge clk) begin
    if (rst) begin
      sqe_valid <= 1'b0;
    end else begin
      if (must_accept && sqe_valid && !sqe_ready) begin
        $error("entry held back at the sustained rate, cycle %0d", cycle);
        errors++;
      end
      if (sqe_valid & sqe_ready) begin
        expect_queue.push_back({sqe_sq, sqe_data});
        taken_cycle = cycle;
      end
      if (~sqe_valid | sqe_ready) begin
        if (chance(entry_percent) && cycle - last_entry_cycle >= entry_gap) begin
          logic [511:0] data;
          for (int i = 0; i < 16; i++) begin
            data[32*i +: 32] = $urandom;
          end
          data[191:128] = '0;
          sqe_valid <= 1'b1;
          sqe_data  <= data;
          sqe_sq    <= 7'($urandom);
          last_entry_cycle = cycle;
        end else begin
          sqe_valid <= 1'b0;
        end
      end
    end
  end

  // ENGINE
  int     delivered = 0;
  int     counted = 0;
  int     first_valid_cycle = -1;
  logic   waiting;
  entry_t waiting_entry;

  always @(posedge clk) begin
    if (rst) begin
      nq_sqe_ready <= 1'b0;
      waiting      <= 1'b0;
    end else begin
      if (waiting && !(nq_sqe_valid && {nq_sqe_sq, nq_sqe_data} == waiting_entry)) begin
        $error("entry withdrawn or changed at cycle %0d", cycle);
        errors++;
      end
      waiting       <= nq_sqe_valid & ~nq_sqe_ready;
      waiting_entry <= {nq_sqe_sq, nq_sqe_data};
      if (nq_sqe_valid && first_valid_cycle < 0) begin
        first_valid_cycle = cycle;
      end
      if (nq_sqe_valid & nq_sqe_ready) begin
        delivered++;
        if (expect_queue.size() == 0 || {nq_sqe_sq, nq_sqe_data} !== expect_queue[0]) begin
          $error("wrong entry at cycle %0d: queue %0d, %h", cycle, nq_sqe_sq, nq_sqe_data);
          errors++;
        end else begin
          void'(expect_queue.pop_front());
        end
      end
      nq_sqe_ready <= chance(ready_percent);
    end
  end

  always @(posedge clk) begin
    if (ev_submission) begin
      counted++;
    end
    if (!rst && $isunknown({sqe_ready, nq_sqe_valid, ev_submission})) begin
      $error("control output unknown at cycle %0d", cycle);
      errors++;
    end
  end

  // PHASES
  task automatic drain(int limit);
    int waited = 0;
    while ((expect_queue.size() != 0 || sqe_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (10) @(posedge clk);
  endtask

  initial begin
    int start_cycle;
    int start_count;
    int latency;

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // Latency: one entry into an empty FIFO.
    entry_percent = 100;
    while (taken_cycle < 0) @(posedge clk);
    entry_percent = 0;
    start_cycle = taken_cycle;
    while (first_valid_cycle < 0) @(posedge clk);
    latency = first_valid_cycle - start_cycle;
    $display("entry latency: builder handshake to nq_sqe_valid %0d cycles", latency);
    if (latency != 1) begin
      $error("bypass latency %0d, not 1 cycle", latency);
      errors++;
    end
    drain(100);

    // Throughput: entries back to back, engine always ready.
    start_count = delivered;
    entry_percent = 100;
    repeat (600) @(posedge clk);
    entry_percent = 0;
    $display("entry throughput: %0d entries in 600 cycles, %0.2f cycles each",
             delivered - start_count, 600.0 / (delivered - start_count));
    if (delivered - start_count < 100) begin
      $error("entry throughput below one in six cycles");
      errors++;
    end
    drain(1000);

    // Sustained rate: one entry every sixth cycle must never wait.
    entry_gap = 6;
    entry_percent = 100;
    must_accept = 1'b1;
    repeat (1200) @(posedge clk);
    must_accept = 1'b0;
    entry_percent = 0;
    entry_gap = 0;
    drain(1000);

    // Fill to the limit with the engine stalled, then drain.
    ready_percent = 0;
    entry_percent = 100;
    repeat (200) @(posedge clk);
    if (expect_queue.size() != 33) begin
      $error("FIFO holds %0d entries when full, not 33", expect_queue.size());
      errors++;
    end
    ready_percent = 100;
    entry_percent = 0;
    drain(1000);

    // Random traffic with stalls.
    entry_percent = 40;
    ready_percent = 40;
    repeat (20000) @(posedge clk);
    entry_percent = 0;
    ready_percent = 100;
    drain(2000);

    // Reset in mid-traffic.
    entry_percent = 60;
    ready_percent = 30;
    repeat (300) @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
    expect_queue.delete();
    repeat (3) @(posedge clk);
    if (nq_sqe_valid || sqe_ready) begin
      $error("valid or ready high during reset");
      errors++;
    end
    delivered = 0;
    counted = 0;
    rst <= 1'b0;
    repeat (2000) @(posedge clk);
    entry_percent = 0;
    ready_percent = 100;
    drain(2000);

    // RESULTS
    if (expect_queue.size() != 0) begin
      $error("%0d entries missing", expect_queue.size());
      errors++;
    end
    if (counted != delivered) begin
      $error("submission events: %0d counted, %0d delivered", counted, delivered);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "tb_entry_fifo: %0d errors", errors);
    end
    $display("tb_entry_fifo: PASS");
    $finish;
  end

endmodule
