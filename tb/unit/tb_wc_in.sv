// Smoke test of the work completion input.
module tb_wc_in;

  localparam logic [5:0] GENERATION = 6'd41;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic core_ready = 1'b0;
  logic [5:0] generation = GENERATION;
  int cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic        tp_wc_valid;
  logic        tp_wc_ready;
  logic [15:0] tp_wc_tag;
  logic        tp_wc_kind;
  logic        tp_wc_error;
  logic        free_valid;
  logic [9:0]  free_lid;
  logic        read_done_valid;
  logic        read_done_ready;
  logic [9:0]  read_done_lid;
  logic        read_done_error;
  logic        ev_stale_wc;
  logic        ev_wc_error;

  nto_wc_in u_wc_in (
    .clk             (clk),
    .rst             (rst),
    .core_ready      (core_ready),
    .generation      (generation),
    .tp_wc_valid     (tp_wc_valid),
    .tp_wc_ready     (tp_wc_ready),
    .tp_wc_tag       (tp_wc_tag),
    .tp_wc_kind      (tp_wc_kind),
    .tp_wc_error     (tp_wc_error),
    .free_valid      (free_valid),
    .free_lid        (free_lid),
    .read_done_valid (read_done_valid),
    .read_done_ready (read_done_ready),
    .read_done_lid   (read_done_lid),
    .read_done_error (read_done_error),
    .ev_stale_wc     (ev_stale_wc),
    .ev_wc_error     (ev_wc_error)
  );

  int wc_percent = 0;
  int stale_percent = 0;
  int done_ready_percent = 100;
  int errors = 0;

  function automatic bit chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  // TRANSPORT
  logic [9:0]  free_expect [$];
  logic [10:0] done_expect [$];
  int          stale_sent = 0;
  int          error_sent = 0;
  int          taken = 0;

  always @(posedge clk) begin
    if (rst) begin
      tp_wc_valid <= 1'b0;
    end else begin
      if (tp_wc_valid & tp_wc_ready) begin
        taken++;
        if (tp_wc_tag[15:10] != generation) begin
          stale_sent++;
        end else begin
          if (tp_wc_error) begin
            error_sent++;
          end
          if (tp_wc_kind) begin
            free_expect.push_back(tp_wc_tag[9:0]);
          end else begin
            done_expect.push_back({tp_wc_error, tp_wc_tag[9:0]});
          end
        end
      end
      if (~tp_wc_valid | tp_wc_ready) begin
        tp_wc_valid <= chance(wc_percent);
        tp_wc_tag   <= {chance(stale_percent) ? generation ^ 6'($urandom_range(1, 63)) : generation,
                        10'($urandom)};
        tp_wc_kind  <= 1'($urandom);
        tp_wc_error <= chance(20);
      end
    end
  end

  // POOL AND ADMISSION
  int stale_seen = 0;
  int error_seen = 0;

  always @(posedge clk) begin
    if (rst) begin
      read_done_ready <= 1'b0;
    end else begin
      if (free_valid) begin
        if (free_expect.size() == 0 || free_lid !== free_expect[0]) begin
          $error("wrong free of LID %0d at cycle %0d", free_lid, cycle);
          errors++;
        end else begin
          void'(free_expect.pop_front());
        end
      end
      if (read_done_valid & read_done_ready) begin
        if (done_expect.size() == 0 || {read_done_error, read_done_lid} !== done_expect[0]) begin
          $error("wrong READ result for LID %0d at cycle %0d", read_done_lid, cycle);
          errors++;
        end else begin
          void'(done_expect.pop_front());
        end
      end
      read_done_ready <= chance(done_ready_percent);
      if ($isunknown({tp_wc_ready, free_valid, read_done_valid, ev_stale_wc, ev_wc_error})) begin
        $error("control output unknown at cycle %0d", cycle);
        errors++;
      end
      if (ev_stale_wc) begin
        stale_seen++;
      end
      if (ev_wc_error) begin
        error_seen++;
      end
    end
  end

  initial begin
    int start;

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    if (tp_wc_ready) begin
      $error("ready before the core is ready");
      errors++;
    end
    core_ready <= 1'b1;
    repeat (2) @(posedge clk);

    // Full rate.
    wc_percent = 100;
    start = taken;
    repeat (500) @(posedge clk);
    $display("work completions taken: %0d in 500 cycles", taken - start);
    if (taken - start < 495) begin
      $error("work completions below one per cycle");
      errors++;
    end

    // Frees keep flowing while READ results wait.
    done_ready_percent = 0;
    repeat (50) @(posedge clk);
    start = taken;
    wc_percent = 0;
    repeat (10) @(posedge clk);
    if (done_expect.size() < 4 || free_expect.size() != 0) begin
      $error("stalled READ results: %0d waiting, %0d frees left", done_expect.size(), free_expect.size());
      errors++;
    end
    done_ready_percent = 100;
    repeat (20) @(posedge clk);

    // Random traffic with stale completions and stalls.
    wc_percent = 70;
    stale_percent = 20;
    done_ready_percent = 30;
    repeat (20000) @(posedge clk);
    wc_percent = 0;
    done_ready_percent = 100;
    repeat (20) @(posedge clk);

    // RESULTS
    if (free_expect.size() + done_expect.size() != 0) begin
      $error("%0d frees and %0d READ results missing", free_expect.size(), done_expect.size());
      errors++;
    end
    if (stale_seen != stale_sent || error_seen != error_sent) begin
      $error("events: stale %0d of %0d, errors %0d of %0d", stale_seen, stale_sent, error_seen, error_sent);
      errors++;
    end
    $display("work completions %0d, stale %0d, with error %0d", taken, stale_sent, error_sent);
    if (errors != 0) begin
      $fatal(1, "tb_wc_in: %0d errors", errors);
    end
    $display("tb_wc_in: PASS");
    $finish;
  end

endmodule
