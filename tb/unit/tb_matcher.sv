// Smoke test of the completion path: completion FIFO, matcher and work-request FIFO.
module tb_matcher;
  import nto_pkg::*;

  localparam logic [GEN_W-1:0] GENERATION_A = 6'd5;
  localparam logic [GEN_W-1:0] GENERATION_B = 6'd6;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic core_ready = 1'b0;
  logic [GEN_W-1:0] generation = GENERATION_A;
  logic [63:27] slot_base;
  int cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic         nq_cqe_valid;
  logic         nq_cqe_ready;
  logic [127:0] nq_cqe_data;
  logic         cqe_valid;
  logic         cqe_ready;
  logic [127:0] cqe_data;
  logic         xfer_error_valid;
  logic         xfer_error_ready;
  logic [9:0]   xfer_error_lid;
  logic         ctx_rd_valid;
  logic         ctx_rd_ready;
  logic [9:0]   ctx_rd_lid;
  logic         ctx_rd_rsp_valid;
  logic [191:0] ctx_rd_rsp_data;
  logic         cpl_req_valid;
  logic         cpl_req_ready;
  logic [7:0]   cpl_req_qp;
  logic         cpl_rsp_valid;
  logic [63:0]  cpl_rsp_word;
  logic         cqe_sq_valid;
  logic [15:0]  cqe_sq;
  logic         resp_room;
  logic         resp_valid;
  logic         resp_write;
  logic [7:0]   resp_qp;
  logic [15:0]  resp_tag;
  logic [11:0]  resp_rbuf;
  logic [31:0]  resp_dword0;
  logic [15:0]  resp_cid;
  logic [15:0]  resp_head;
  logic [15:0]  resp_sqid;
  logic [14:0]  resp_status;
  logic [63:0]  resp_addr;
  logic [31:0]  resp_key;
  logic [23:0]  resp_length;
  logic         adm_wr_valid;
  logic         adm_wr_ready;
  logic [255:0] adm_wr_data;
  logic         tp_wr_valid;
  logic         tp_wr_ready;
  logic [255:0] tp_wr_data;
  logic         ev_completion;
  logic         ev_stale_cqe;
  logic         ev_response;

  nto_cqe_fifo u_cqe_fifo (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .nq_cqe_valid (nq_cqe_valid),
    .nq_cqe_ready (nq_cqe_ready),
    .nq_cqe_data  (nq_cqe_data),
    .cqe_valid    (cqe_valid),
    .cqe_ready    (cqe_ready),
    .cqe_data     (cqe_data)
  );

  nto_matcher u_matcher (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .generation       (generation),
    .cqe_valid        (cqe_valid),
    .cqe_ready        (cqe_ready),
    .cqe_data         (cqe_data),
    .xfer_error_valid (xfer_error_valid),
    .xfer_error_ready (xfer_error_ready),
    .xfer_error_lid   (xfer_error_lid),
    .ctx_rd_valid     (ctx_rd_valid),
    .ctx_rd_ready     (ctx_rd_ready),
    .ctx_rd_lid       (ctx_rd_lid),
    .ctx_rd_rsp_valid (ctx_rd_rsp_valid),
    .ctx_rd_rsp_data  (ctx_rd_rsp_data),
    .cpl_req_valid    (cpl_req_valid),
    .cpl_req_ready    (cpl_req_ready),
    .cpl_req_qp       (cpl_req_qp),
    .cpl_rsp_valid    (cpl_rsp_valid),
    .cpl_rsp_word     (cpl_rsp_word),
    .cqe_sq_valid     (cqe_sq_valid),
    .cqe_sq           (cqe_sq),
    .resp_room        (resp_room),
    .resp_valid       (resp_valid),
    .resp_write       (resp_write),
    .resp_qp          (resp_qp),
    .resp_tag         (resp_tag),
    .resp_rbuf        (resp_rbuf),
    .resp_dword0      (resp_dword0),
    .resp_cid         (resp_cid),
    .resp_head        (resp_head),
    .resp_sqid        (resp_sqid),
    .resp_status      (resp_status),
    .resp_addr        (resp_addr),
    .resp_key         (resp_key),
    .resp_length      (resp_length),
    .ev_completion    (ev_completion),
    .ev_stale_cqe     (ev_stale_cqe)
  );

  nto_wr_fifo u_wr_fifo (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .slot_base    (slot_base),
    .adm_wr_valid (adm_wr_valid),
    .adm_wr_ready (adm_wr_ready),
    .adm_wr_data  (adm_wr_data),
    .resp_room    (resp_room),
    .resp_valid   (resp_valid),
    .resp_write   (resp_write),
    .resp_qp      (resp_qp),
    .resp_tag     (resp_tag),
    .resp_rbuf    (resp_rbuf),
    .resp_dword0  (resp_dword0),
    .resp_cid     (resp_cid),
    .resp_head    (resp_head),
    .resp_sqid    (resp_sqid),
    .resp_status  (resp_status),
    .resp_addr    (resp_addr),
    .resp_key     (resp_key),
    .resp_length  (resp_length),
    .tp_wr_valid  (tp_wr_valid),
    .tp_wr_ready  (tp_wr_ready),
    .tp_wr_data   (tp_wr_data),
    .ev_response  (ev_response)
  );

  // TRAFFIC SETTINGS
  int cqe_percent = 0;                   // chance of a new completion entry per free cycle
  int cqe_gap = 0;                       // least cycles between completion entries
  int stale_percent = 0;
  int xfer_percent = 0;
  int adm_percent = 0;
  int ctx_ready_percent = 100;
  int cpl_ready_percent = 100;
  int tp_ready_percent = 100;

  function automatic bit chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  // CONTEXT AND QUEUE-PAIR CONTENTS
  logic [191:0] ctx_mem [1024];
  logic [63:0]  qp_mem [256];

  initial begin
    slot_base = {$urandom, 5'($urandom)};
    for (int i = 0; i < 1024; i++) begin
      ctx_mem[i] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      ctx_mem[i][CTX_DIR_LSB +: 2] = 2'($urandom_range(3));
    end
    for (int i = 0; i < 256; i++) begin
      qp_mem[i] = {$urandom, $urandom};
    end
  end

  // EXPECTED WORK REQUESTS
  typedef logic [255:0] beat_t;
  beat_t cqe_expect [$];                 // in completion order, a WRITE directly ahead of its SEND
  beat_t xfer_expect [$];
  beat_t adm_expect [$];
  logic [15:0] queue_expect [$];
  int errors = 0;
  int stale_sent = 0;
  int stale_seen = 0;
  int completions_seen = 0;
  int sends_expected = 0;
  int responses_seen = 0;
  int writes_seen = 0;
  int responses_counted = 0;
  bit must_accept = 1'b0;
  int xfer_passed_over = 0;

  function automatic beat_t send_beat(logic [14:0] status, logic [31:0] dword0, logic [9:0] lid,
                                      logic [GEN_W-1:0] gen);
    logic [191:0] ctx;
    logic [63:0]  qp_word;
    ctx = ctx_mem[lid];
    qp_word = qp_mem[ctx[CTX_QP_LSB +: 8]];
    return {status, 1'b0, ctx[CTX_CID_LSB +: 16], qp_word[47:32], qp_word[15:0], 32'd0, dword0,
            84'd0, ctx[CTX_RBUF_LSB +: 12], gen, lid, ctx[CTX_QP_LSB +: 8], 6'd0, WR_SEND};
  endfunction

  function automatic beat_t write_beat(logic [9:0] lid, logic [GEN_W-1:0] gen);
    logic [191:0] ctx;
    ctx = ctx_mem[lid];
    return {40'd0, ctx[CTX_LEN_LSB +: 24], ctx[CTX_KEY_LSB +: 32], ctx[CTX_ADDR_LSB +: 64],
            slot_base, lid, 17'd0, gen, lid, ctx[CTX_QP_LSB +: 8], 6'd0, WR_RDMA_WRITE};
  endfunction

  // COMPLETION ENTRY SOURCE
  int last_cqe_cycle = -1000;

  always @(posedge clk) begin
    if (rst) begin
      nq_cqe_valid <= 1'b0;
    end else begin
      if (nq_cqe_valid & nq_cqe_ready) begin
        logic [9:0]  lid;
        logic [14:0] status;
        lid = nq_cqe_data[105:96];
        status = nq_cqe_data[127:113];
        if (nq_cqe_data[111:106] != generation) begin
          stale_sent++;
        end else begin
          queue_expect.push_back(nq_cqe_data[95:80]);
          if (ctx_mem[lid][CTX_DIR_LSB +: 2] == 2'b10 && status == 15'd0) begin
            cqe_expect.push_back(write_beat(lid, generation));
          end
          cqe_expect.push_back(send_beat(status, nq_cqe_data[31:0], lid, generation));
          sends_expected++;
        end
      end
      if (~nq_cqe_valid | nq_cqe_ready) begin
        if (chance(cqe_percent) && cycle - last_cqe_cycle >= cqe_gap) begin
          logic [GEN_W-1:0] gen;
          gen = chance(stale_percent) ? generation + 6'd1 + 6'($urandom_range(62)) : generation;
          nq_cqe_valid <= 1'b1;
          nq_cqe_data  <= {chance(50) ? 15'd0 : 15'($urandom), 1'($urandom), gen, 10'($urandom),
                           $urandom, $urandom, $urandom};
          last_cqe_cycle = cycle;
        end else begin
          nq_cqe_valid <= 1'b0;
        end
      end
    end
  end

  // FAILED READ SOURCE
  always @(posedge clk) begin
    if (rst) begin
      xfer_error_valid <= 1'b0;
    end else begin
      if (xfer_error_valid & xfer_error_ready) begin
        xfer_expect.push_back(send_beat(STATUS_XFER_ERROR, 32'd0, xfer_error_lid, generation));
        sends_expected++;
      end
      if (~xfer_error_valid | xfer_error_ready) begin
        xfer_error_valid <= chance(xfer_percent);
        xfer_error_lid   <= 10'($urandom);
      end
    end
  end

  // ADMISSION SOURCE
  always @(posedge clk) begin
    if (rst) begin
      adm_wr_valid <= 1'b0;
    end else begin
      if (adm_wr_valid & adm_wr_ready) begin
        adm_expect.push_back(adm_wr_data);
        if (adm_wr_data[1:0] == WR_SEND) begin
          sends_expected++;
        end
      end
      if (~adm_wr_valid | adm_wr_ready) begin
        adm_wr_valid <= chance(adm_percent);
        adm_wr_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                         24'($urandom), 6'd0, chance(70) ? WR_RDMA_READ : WR_SEND};
      end
    end
  end

  // CONTEXT STORE MODEL
  logic       ctx_stage1;
  logic       ctx_stage2;
  logic [9:0] ctx_lid1;
  logic [9:0] ctx_lid2;
  logic       ctx_waiting;
  logic [9:0] ctx_waiting_lid;

  always @(posedge clk) begin
    if (rst) begin
      ctx_stage1   <= 1'b0;
      ctx_stage2   <= 1'b0;
      ctx_rd_ready <= 1'b0;
      ctx_waiting  <= 1'b0;
    end else begin
      if (ctx_waiting && !(ctx_rd_valid && ctx_rd_lid == ctx_waiting_lid)) begin
        $error("context request withdrawn or changed at cycle %0d", cycle);
        errors++;
      end
      ctx_stage1      <= ctx_rd_valid & ctx_rd_ready;
      ctx_lid1        <= ctx_rd_lid;
      ctx_stage2      <= ctx_stage1;
      ctx_lid2        <= ctx_lid1;
      ctx_rd_ready    <= chance(ctx_ready_percent);
      ctx_waiting     <= ctx_rd_valid & ~ctx_rd_ready;
      ctx_waiting_lid <= ctx_rd_lid;
    end
  end

  assign ctx_rd_rsp_valid = ctx_stage2;
  assign ctx_rd_rsp_data  = ctx_stage2 ? ctx_mem[ctx_lid2] : 'x;

  // QUEUE-PAIR STATE MODEL
  logic       cpl_stage1;
  logic       cpl_stage2;
  logic [7:0] cpl_qp1;
  logic [7:0] cpl_qp2;
  logic       cpl_waiting;
  logic [7:0] cpl_waiting_qp;

  always @(posedge clk) begin
    if (rst) begin
      cpl_stage1    <= 1'b0;
      cpl_stage2    <= 1'b0;
      cpl_req_ready <= 1'b0;
      cpl_waiting   <= 1'b0;
    end else begin
      if (cpl_waiting && !(cpl_req_valid && cpl_req_qp == cpl_waiting_qp)) begin
        $error("queue-pair request withdrawn or changed at cycle %0d", cycle);
        errors++;
      end
      cpl_stage1     <= cpl_req_valid & cpl_req_ready;
      cpl_qp1        <= cpl_req_qp;
      cpl_stage2     <= cpl_stage1;
      cpl_qp2        <= cpl_qp1;
      cpl_req_ready  <= chance(cpl_ready_percent);
      cpl_waiting    <= cpl_req_valid & ~cpl_req_ready;
      cpl_waiting_qp <= cpl_req_qp;
    end
  end

  assign cpl_rsp_valid = cpl_stage2;
  assign cpl_rsp_word  = cpl_stage2 ? qp_mem[cpl_qp2] : 'x;

  // TRANSPORT SINK
  int    first_wr_cycle = -1;
  logic  send_owed;                      // a WRITE left, so its SEND is the next beat
  beat_t send_owed_beat;
  logic  tp_waiting;
  beat_t tp_waiting_beat;

  always @(posedge clk) begin
    if (rst) begin
      tp_wr_ready <= 1'b0;
      send_owed   <= 1'b0;
      tp_waiting  <= 1'b0;
    end else begin
      if (tp_waiting && !(tp_wr_valid && tp_wr_data == tp_waiting_beat)) begin
        $error("work request withdrawn or changed at cycle %0d", cycle);
        errors++;
      end
      tp_waiting      <= tp_wr_valid & ~tp_wr_ready;
      tp_waiting_beat <= tp_wr_data;
      if (tp_wr_valid && first_wr_cycle < 0) begin
        first_wr_cycle = cycle;
      end
      if (tp_wr_valid & tp_wr_ready) begin
        if (tp_wr_data[1:0] == WR_SEND) begin
          responses_seen++;
        end
        if (send_owed) begin
          if (tp_wr_data !== send_owed_beat) begin
            $error("SEND after WRITE differs at cycle %0d: %h", cycle, tp_wr_data);
            errors++;
          end
          send_owed <= 1'b0;
        end else if (tp_wr_data[1:0] == WR_RDMA_WRITE) begin
          writes_seen++;
          if (cqe_expect.size() < 2 || tp_wr_data !== cqe_expect[0]) begin
            $error("unexpected RDMA WRITE at cycle %0d: %h", cycle, tp_wr_data);
            errors++;
          end else begin
            void'(cqe_expect.pop_front());
            send_owed      <= 1'b1;
            send_owed_beat <= cqe_expect.pop_front();
          end
        end else if (cqe_expect.size() > 0 && tp_wr_data === cqe_expect[0]) begin
          void'(cqe_expect.pop_front());
        end else if (xfer_expect.size() > 0 && tp_wr_data === xfer_expect[0]) begin
          void'(xfer_expect.pop_front());
        end else if (adm_expect.size() > 0 && tp_wr_data === adm_expect[0]) begin
          void'(adm_expect.pop_front());
        end else begin
          $error("work request out of order or wrong at cycle %0d: %h", cycle, tp_wr_data);
          errors++;
        end
      end
      tp_wr_ready <= chance(tp_ready_percent);
    end
  end

  // EVENTS AND INTERNAL LIMITS
  always @(posedge clk) begin
    if (!rst) begin
      if ($isunknown({nq_cqe_ready, tp_wr_valid, adm_wr_ready, xfer_error_ready, ctx_rd_valid,
                      cpl_req_valid, cqe_sq_valid, resp_room, ev_completion, ev_stale_cqe,
                      ev_response})) begin
        $error("control output unknown at cycle %0d", cycle);
        errors++;
      end
      if (ev_stale_cqe) begin
        stale_seen++;
      end
      if (ev_completion) begin
        completions_seen++;
      end
      if (cqe_sq_valid) begin
        if (queue_expect.size() == 0 || cqe_sq !== queue_expect[0]) begin
          $error("wrong queue number %h at cycle %0d", cqe_sq, cycle);
          errors++;
        end else begin
          void'(queue_expect.pop_front());
        end
      end
      if (ctx_rd_valid && ctx_rd_ready) begin
        if (u_matcher.choose_xfer) begin
          xfer_passed_over = 0;
        end else if (u_matcher.want_xfer) begin
          xfer_passed_over++;
          if (xfer_passed_over > 1) begin
            $error("failed read passed over by %0d completions at cycle %0d", xfer_passed_over, cycle);
            errors++;
          end
        end
      end
      if (nq_cqe_ready && !u_cqe_fifo.head_valid && !u_cqe_fifo.read_pending && u_cqe_fifo.stored != 0) begin
        $error("completion FIFO head empty with entries in the macro and no refill at cycle %0d", cycle);
        errors++;
      end
      if (u_wr_fifo.stored > 7'd64) begin
        $error("work-request FIFO overflow at cycle %0d", cycle);
        errors++;
      end
      if (u_wr_fifo.next_load && u_wr_fifo.next_valid && !u_wr_fifo.head_done) begin
        $error("work-request output queue overrun at cycle %0d", cycle);
        errors++;
      end
      if (ctx_rd_rsp_valid && u_matcher.work_valid) begin
        $error("context response while the work item is busy at cycle %0d", cycle);
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    if (ev_response) begin
      responses_counted++;
    end
    if (must_accept && nq_cqe_valid && !nq_cqe_ready) begin
      $error("completion entry held back at the sustained rate, cycle %0d", cycle);
      errors++;
    end
  end

  // PHASES
  task automatic run_until_idle(int limit);
    int waited = 0;
    while ((cqe_expect.size() + xfer_expect.size() + adm_expect.size() != 0 || nq_cqe_valid ||
            xfer_error_valid || adm_wr_valid || send_owed) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (10) @(posedge clk);
  endtask

  task automatic quiet();
    cqe_percent = 0;
    xfer_percent = 0;
    adm_percent = 0;
    ctx_ready_percent = 100;
    cpl_ready_percent = 100;
    tp_ready_percent = 100;
    cqe_gap = 0;
    stale_percent = 0;
  endtask

  initial begin
    int latency;
    int start_cycle;
    int start_sends;
    int cqe_count;

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    core_ready <= 1'b1;
    repeat (4) @(posedge clk);

    // Latency: one entry into an idle path.
    first_wr_cycle = -1;
    cqe_percent = 100;
    @(posedge clk);
    while (!(nq_cqe_valid && nq_cqe_ready)) @(posedge clk);
    cqe_percent = 0;
    start_cycle = cycle;
    while (first_wr_cycle < 0) @(posedge clk);
    latency = first_wr_cycle - start_cycle;
    $display("completion latency: handshake to first work request %0d cycles", latency);
    if (latency > 6) begin
      $error("completion latency %0d above 6 cycles", latency);
      errors++;
    end
    run_until_idle(100);

    // Throughput: entries offered back to back, everything else ready.
    start_cycle = cycle;
    start_sends = responses_seen;
    cqe_percent = 100;
    repeat (600) @(posedge clk);
    cqe_percent = 0;
    cqe_count = responses_seen - start_sends;
    $display("completion throughput: %0d responses in 600 cycles, %0.2f cycles each",
             cqe_count, 600.0 / cqe_count);
    if (cqe_count < 100) begin
      $error("completion throughput below one entry in six cycles");
      errors++;
    end
    run_until_idle(2000);

    // Sustained rate: one entry every sixth cycle must never see ready low.
    cqe_gap = 6;
    cqe_percent = 100;
    must_accept = 1'b1;
    repeat (1200) @(posedge clk);
    must_accept = 1'b0;
    cqe_percent = 0;
    run_until_idle(2000);
    cqe_gap = 0;

    // Mixed random traffic with stalls on every port.
    cqe_percent = 40;
    stale_percent = 10;
    xfer_percent = 10;
    adm_percent = 30;
    ctx_ready_percent = 70;
    cpl_ready_percent = 60;
    tp_ready_percent = 50;
    repeat (20000) @(posedge clk);
    quiet();
    run_until_idle(5000);

    // Back pressure until every buffer fills, then drain.
    cqe_percent = 80;
    adm_percent = 80;
    xfer_percent = 20;
    tp_ready_percent = 0;
    repeat (3000) @(posedge clk);
    tp_ready_percent = 30;
    repeat (3000) @(posedge clk);
    quiet();
    run_until_idle(5000);

    // Core reset in mid-traffic, then entries of the old generation.
    cqe_percent = 50;
    adm_percent = 30;
    xfer_percent = 10;
    tp_ready_percent = 50;
    repeat (500) @(posedge clk);
    rst <= 1'b1;
    core_ready <= 1'b0;
    @(posedge clk);
    cqe_expect.delete();
    xfer_expect.delete();
    adm_expect.delete();
    queue_expect.delete();
    repeat (3) @(posedge clk);
    if (tp_wr_valid || nq_cqe_ready) begin
      $error("valid or ready high during reset");
      errors++;
    end
    generation <= GENERATION_B;
    rst <= 1'b0;
    @(posedge clk);
    if (nq_cqe_ready) begin
      $error("completion ready high before the core is ready");
      errors++;
    end
    repeat (4) @(posedge clk);
    core_ready <= 1'b1;
    stale_sent = 0;
    stale_seen = 0;
    stale_percent = 50;
    repeat (3000) @(posedge clk);
    quiet();
    run_until_idle(5000);

    // RESULTS
    if (cqe_expect.size() + xfer_expect.size() + adm_expect.size() != 0) begin
      $error("work requests missing: %0d completion, %0d failed read, %0d admission",
             cqe_expect.size(), xfer_expect.size(), adm_expect.size());
      errors++;
    end
    if (stale_seen != stale_sent) begin
      $error("stale entries: %0d sent, %0d counted", stale_sent, stale_seen);
      errors++;
    end
    if (responses_counted != responses_seen) begin
      $error("SEND events: %0d counted, %0d seen", responses_counted, responses_seen);
      errors++;
    end
    $display("completions %0d, RDMA WRITEs %0d, SENDs %0d, stale after reset %0d",
             completions_seen, writes_seen, responses_seen, stale_seen);
    if (errors != 0) begin
      $fatal(1, "tb_matcher: %0d errors", errors);
    end
    $display("tb_matcher: PASS");
    $finish;
  end

endmodule
