`timescale 1ns/1ps

package nto_bench_pkg;
  import nto_tb_pkg::*;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int RING_TIMEOUT = 3000;     // ring cycles to wait for a response

  localparam string READY_NAMES [4] = '{"tp_cap_ready", "tp_wc_ready", "nq_cqe_ready", "nq_prp_req_ready"};

  // LID STATES
  localparam int FREE         = 0;
  localparam int READ_DUE     = 1;        // RDMA READ request expected
  localparam int READ_OUT     = 2;        // waiting for its completion
  localparam int SUBMIT_DUE   = 3;        // entry expected on nq_sqe
  localparam int SUBMITTED    = 4;        // waiting for the CQE
  localparam int RESPONSE_DUE = 5;        // CQE taken, WRITE and SEND expected
  localparam int OWN_DUE      = 6;        // the block's own response expected
  localparam int SEND_OUT     = 7;        // waiting for the SEND completion

  class nto_bench;

    // PORTS

    core_port_t  port;                    // as sampled at the last clk edge
    ring_port_t  ring_port;               // as sampled at the last ring_clk edge
    drive_t      drive;
    logic        rst_pin = 1'b0;
    logic        ring_rst_pin = 1'b0;
    event        core_tick;
    event        ring_tick;
    event        pins_changed;

    // RUN CONTROL

    string  test_name = "workload";
    int     seed = 1;
    int     checks = 0;
    int     failures = 0;
    longint cycle = 0;
    longint ring_cycle = 0;
    longint watchdog = 200000;            // clk cycles

    function void finish_run();
      $display("BENCH SUMMARY %s: %0d checks, %0d failures, %0d cycles", test_name, checks, failures, cycle);
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s", test_name);
      end
      $finish;
    endfunction

    function void fail(input string message);
      failures++;
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
      if (failures >= 100) begin
        $display("BENCH SUMMARY %s: %0d checks, %0d failures, stopped early", test_name, checks, failures);
        $display("BENCH FAIL %s", test_name);
        $finish;
      end
    endfunction

    function void check(input bit condition, input string message);
      checks++;
      if (!condition) begin
        fail(message);
      end
    endfunction

    // MODEL STATE

    // registers
    logic [5:0]  generation = '0;
    logic [63:0] slot_base = '0;
    logic [63:0] list_base = '0;
    int          lba_shift = 9;
    int          num_lsq = 64;
    logic [10:0] lsq_depth [MAX_LSQ];
    bit          lsq_enable [MAX_LSQ];
    int          lsq_occupancy [MAX_LSQ];
    int          last_lsq = 63;
    bit          lsq_changing = 1'b0;       // an LSQ_CONFIG write is in flight
    bit          rr_exact = 1'b0;           // room is known exactly, so the choice is checked in full

    // counters
    int unsigned count_capsules = 0;
    int unsigned count_submissions = 0;
    int unsigned count_completions = 0;
    int unsigned count_responses = 0;
    int unsigned count_stale = 0;
    int unsigned count_refusals = 0;
    int unsigned count_prp_errors = 0;
    int unsigned count_protocol = 0;
    int unsigned count_wc_errors = 0;
    int          stale_cqes = 0;
    int          stale_completions = 0;

    // LID pool and command records
    int          pool [$];
    int          lid_state [NUM_LID];
    logic [7:0]  lid_qp [NUM_LID];
    logic [11:0] lid_rbuf [NUM_LID];
    logic [15:0] lid_cid [NUM_LID];
    logic [1:0]  lid_dir [NUM_LID];
    longint      lid_length [NUM_LID];
    logic [63:0] lid_address [NUM_LID];
    logic [31:0] lid_key [NUM_LID];
    logic [63:0] lid_prp1 [NUM_LID];
    logic [511:0] lid_entry [NUM_LID];
    logic [14:0] lid_status [NUM_LID];
    logic [31:0] lid_dword0 [NUM_LID];
    bit          lid_write [NUM_LID];
    bit          lid_at_once [NUM_LID];     // submitted without waiting for data
    longint      lid_since [NUM_LID];       // the response became due
    longint      lid_accepted [NUM_LID];
    longint      lid_cqe_cycle [NUM_LID];
    longint      lid_first_beat [NUM_LID];  // beat 0 handshake of its capsule
    logic [15:0] lid_sent_head [NUM_LID];   // head that its SEND reported
    int          lid_sq [NUM_LID];
    bit          lid_chosen_early [NUM_LID];

    int          read_order [$];            // LIDs whose RDMA READ is due, in capsule order
    int          response_order [$];        // LIDs whose CQE response is due, in CQE order
    int          send_follows = -1;         // LID whose SEND must be the next beat
    int          waiting_writes = 0;
    int unsigned read_completions = 0;      // RDMA READ completions taken

    // capsule framing as the block sees it
    int          frame_state = 0;           // 0 beat 0, 1 beat 1, 2 discarding
    logic [255:0] frame_beat0;
    logic [7:0]  frame_qp;
    logic [11:0] frame_rbuf;
    longint      frame_beat0_cycle;

    // queue-pair words, with the candidates an unordered access leaves
    logic [63:0] qp_words [NUM_QP][$];
    longint      qp_history_time [NUM_QP][$];
    logic [63:0] qp_history_word [NUM_QP][$];
    bit          qp_access_open = 1'b0;
    int          qp_access_qp = 0;
    bit          qp_access_write = 1'b0;
    logic [3:0]  qp_access_mask = '0;
    logic [31:0] qp_access_lo = '0;
    logic [31:0] qp_access_hi = '0;
    logic [63:0] qp_before [$];
    logic [63:0] qp_after [$];
    logic [63:0] qp_readback [$];
    int          qp_capsule_count [NUM_QP];
    int          qp_access_mark = 0;        // capsules on the queue pair when the access began
    int unsigned qp_answer_capsules = 0;    // capsules accepted when the last access was answered

    // figures
    longint      read_entry_latency = 0;
    longint      completion_wr_latency = 0;
    int          read_entries_timed = 0;
    int          completions_timed = 0;

    // TRAFFIC AND PEER MODELS

    // transport capsules
    capsule_t    capsules [$];
    beat_t       beats [$];
    int          beats_sent = 0;
    int          capsule_gap = 0;
    bit          drive_cap_valid = 1'b0;
    beat_t       drive_cap_beat;

    // transport work requests and completions
    int          wr_ready_percent = 100;
    longint      wr_stall_until = 0;
    int          read_latency = 400;
    int          read_jitter = 0;
    bit          hold_reads = 1'b0;
    int          send_latency_min = 8;
    int          send_latency_max = 24;
    completion_t wc_pending [$];
    bit          wc_busy = 1'b0;
    completion_t wc_current;

    // NVMe queue engine
    int          sqe_ready_percent = 100;
    longint      sqe_stall_until = 0;
    int          cqe_latency_min = 24;
    int          cqe_latency_max = 64;
    int          cqe_error_percent = 0;
    bit          cqe_hold_all = 1'b0;
    cqe_t        cqe_pending [$];
    bit          cqe_busy = 1'b0;
    cqe_t        cqe_current;
    bit          prp_list_reads = 1'b1;
    logic [63:0] prp_requests [$];
    logic [63:0] prp_outstanding [$];
    int          prp_rsp_ready_percent = 100;
    longint      prp_stall_until = 0;
    int          prp_free_run = 0;

    // per-capsule plans, by remote CID
    bit          plan_read_error [int];
    bit          plan_send_error [int];
    bit          plan_send_hold [int];
    int          plan_cqe_status [int];
    bit          plan_cqe_hold [int];
    int          plan_cqe_queue [int];

    // random traffic
    bit          traffic_on = 1'b0;
    int          traffic_write_percent = 50;
    int          traffic_nodata_percent = 5;
    int          traffic_refuse_percent = 0;
    int          traffic_short_percent = 10;
    int          traffic_burst_percent = 10;
    int          traffic_burst_length = 8;
    int          traffic_qp_base = 0;
    int          traffic_qp_count = 256;
    int          traffic_backlog = 4;
    int          traffic_gap_percent = 0;
    int          burst_left = 0;
    int          burst_qp = 0;
    int          rbuf_next = 0;
    int          cid_next = 0;

    // output rules
    bit          wr_stalled = 1'b0;
    logic [255:0] wr_held;
    longint      wr_shown = 0;
    bit          sqe_stalled = 1'b0;
    logic [518:0] sqe_held;
    longint      sqe_shown = 0;
    bit          prp_stalled = 1'b0;
    logic [256:0] prp_held;

    // core reset tracking
    int          core_low_edges = 0;
    bit          core_armed = 1'b0;          // a reset has acted, outputs are judged
    bit          core_active = 1'b0;         // out of reset, handshakes count
    bit          core_reset_recent = 1'b0;
    bit          both_reset = 1'b0;
    longint      core_release = 0;
    longint      first_ready [4];
    longint      first_transfer [4];
    bit          first_offered [4];

    // QUEUE-PAIR MODEL

    function void qp_record(input int qp);
      for (int i = 0; i < qp_words[qp].size(); i++) begin
        qp_history_time[qp].push_back(cycle);
        qp_history_word[qp].push_back(qp_words[qp][i]);
      end
      while (qp_history_time[qp].size() > 4096 && qp_history_time[qp][1] < cycle - 40000) begin
        void'(qp_history_time[qp].pop_front());
        void'(qp_history_word[qp].pop_front());
      end
    endfunction

    function void qp_clear_all();
      for (int qp = 0; qp < NUM_QP; qp++) begin
        qp_words[qp].delete();
        qp_words[qp].push_back(64'd0);
        qp_history_time[qp].delete();
        qp_history_word[qp].delete();
        qp_record(qp);
      end
      qp_access_open = 1'b0;
    endfunction

    function void qp_add_after(input logic [63:0] word);
      for (int i = 0; i < qp_after.size(); i++) begin
        if (qp_after[i] == word) return;
      end
      qp_after.push_back(word);
    endfunction

    function void qp_add_readback(input logic [63:0] word);
      for (int i = 0; i < qp_readback.size(); i++) begin
        if (qp_readback[i] == word) return;
      end
      qp_readback.push_back(word);
    endfunction

    // The access may act between any two capsules of its window.
    function void qp_access_acts();
      logic [63:0] word;
      for (int i = 0; i < qp_before.size(); i++) begin
        word = qp_access_write ? qp_apply(qp_before[i], qp_access_mask, qp_access_lo, qp_access_hi) : qp_before[i];
        qp_add_after(word);
        qp_add_readback(word);
      end
      qp_words[qp_access_qp].delete();
      for (int i = 0; i < qp_before.size(); i++) qp_words[qp_access_qp].push_back(qp_before[i]);
      for (int i = 0; i < qp_after.size(); i++) qp_words[qp_access_qp].push_back(qp_after[i]);
    endfunction

    function void qp_access_begin(input int qp, input bit write, input logic [3:0] mask,
                                  input logic [31:0] data_lo, input logic [31:0] data_hi);
      qp_access_open = 1'b1;
      qp_access_qp = qp;
      qp_access_write = write;
      qp_access_mask = mask;
      qp_access_lo = data_lo;
      qp_access_hi = data_hi;
      qp_access_mark = qp_capsule_count[qp];
      qp_before.delete();
      qp_after.delete();
      qp_readback.delete();
      for (int i = 0; i < qp_words[qp].size(); i++) qp_before.push_back(qp_words[qp][i]);
      qp_access_acts();
      qp_record(qp);
    endfunction

    function void qp_access_end();
      if (!qp_access_open) return;
      qp_words[qp_access_qp].delete();
      for (int i = 0; i < qp_after.size(); i++) qp_words[qp_access_qp].push_back(qp_after[i]);
      qp_access_open = 1'b0;
      qp_record(qp_access_qp);
    endfunction

    // The access may have acted once or not at all.
    function void qp_access_settle();
      if (!qp_access_open) return;
      for (int i = 0; i < qp_before.size(); i++) qp_add_after(qp_before[i]);
      qp_access_end();
    endfunction

    function void qp_capsule(input int qp);
      qp_capsule_count[qp]++;
      if (qp_access_open && qp == qp_access_qp) begin
        for (int i = 0; i < qp_before.size(); i++) qp_before[i] = qp_advance(qp_before[i]);
        for (int i = 0; i < qp_after.size(); i++) qp_after[i] = qp_advance(qp_after[i]);
        qp_access_acts();
      end else begin
        for (int i = 0; i < qp_words[qp].size(); i++) qp_words[qp][i] = qp_advance(qp_words[qp][i]);
      end
      qp_record(qp);
    endfunction

    // Words the queue pair held at 'first', or took on up to 'last'.
    function bit qp_held(input int qp, input longint first, input longint last,
                         input logic [15:0] head, input logic [15:0] sqid);
      longint group = -1;
      longint when;
      logic [63:0] word;
      for (int i = qp_history_time[qp].size() - 1; i >= 0; i--) begin
        when = qp_history_time[qp][i];
        word = qp_history_word[qp][i];
        if (when > last) continue;
        if (when <= first) begin
          if (group < 0) group = when;
          if (when != group) break;
        end
        if (word[15:0] == head && word[47:32] == sqid) return 1'b1;
      end
      return 1'b0;
    endfunction

    function string qp_history_text(input int qp, input longint first);
      string text;
      int shown;
      text = "";
      shown = 0;
      for (int i = qp_history_time[qp].size() - 1; i >= 0 && shown < 6; i--) begin
        text = $sformatf("head %0d sqid %h at %0d; %s", qp_history_word[qp][i][15:0], qp_history_word[qp][i][47:32],
                         qp_history_time[qp][i], text);
        if (qp_history_time[qp][i] <= first) shown++;
      end
      return text;
    endfunction

    function bit qp_word_possible(input int qp, input logic [63:0] word);
      for (int i = 0; i < qp_words[qp].size(); i++) begin
        if (qp_words[qp][i][48:0] == word[48:0]) return 1'b1;
      end
      return 1'b0;
    endfunction

    // MODEL RESET

    function void model_core_reset();
      pool.delete();
      for (int lid = 0; lid < NUM_LID; lid++) begin
        pool.push_back(lid);
        lid_state[lid] = FREE;
      end
      read_order.delete();
      response_order.delete();
      send_follows = -1;
      waiting_writes = 0;
      frame_state = 0;
      slot_base = '0;
      list_base = '0;
      lba_shift = 9;
      for (int q = 0; q < MAX_LSQ; q++) begin
        lsq_depth[q] = '0;
        lsq_enable[q] = 1'b0;
        lsq_occupancy[q] = 0;
      end
      last_lsq = num_lsq - 1;
      count_capsules = 0;
      count_submissions = 0;
      count_completions = 0;
      count_responses = 0;
      count_stale = 0;
      count_refusals = 0;
      count_prp_errors = 0;
      count_protocol = 0;
      count_wc_errors = 0;
      stale_cqes = 0;
      stale_completions = 0;
      prp_outstanding.delete();
      qp_clear_all();
    endfunction

    // CAPSULE BUILDERS

    function logic [511:0] random_sqe(input logic [7:0] opcode, input int blocks, input longint sgl_length);
      logic [511:0] sqe;
      for (int k = 0; k < 16; k++) sqe[32*k +: 32] = $urandom();
      sqe[7:0] = opcode;
      sqe[9:8] = 2'b00;
      sqe[15:14] = 2'b01;
      sqe[31:16] = 16'(cid_next);
      cid_next++;
      sqe[8*32 +: 24] = 24'(sgl_length);
      sqe[9*32+24 +: 8] = 8'h40;
      if (blocks > 0) sqe[12*32 +: 16] = 16'(blocks - 1);
      return sqe;
    endfunction

    function capsule_t make_capsule(input logic [511:0] sqe, input int qp);
      capsule_t capsule;
      capsule = '0;
      capsule.sqe = sqe;
      capsule.qp = 8'(qp);
      capsule.rbuf = 12'(rbuf_next);
      rbuf_next = (rbuf_next + 1) % 4096;
      return capsule;
    endfunction

    // Opcodes 01h, 02h and 05h take their length from NLB, the others from the SGL.
    function capsule_t data_capsule(input logic [7:0] opcode, input int qp, input int blocks,
                                    input longint sgl_length);
      return make_capsule(random_sqe(opcode, blocks, sgl_length), qp);
    endfunction

    function int random_blocks();
      int draw;
      int limit;
      limit = SLOT_BYTES >> lba_shift;
      draw = $urandom_range(99);
      if (draw < 40) return 1 + $urandom_range((4096 >> lba_shift) - 1);
      if (draw < 70) return (4096 >> lba_shift) + 1 + $urandom_range((4096 >> lba_shift) - 1);
      return (8192 >> lba_shift) + 1 + $urandom_range(limit - (8192 >> lba_shift) - 1);
    endfunction

    function capsule_t write_capsule(input int qp, input int blocks);
      longint length;
      int draw;
      length = longint'(blocks) << lba_shift;
      draw = $urandom_range(99);
      if (draw < 8) begin
        return data_capsule(8'h09, qp, 0, 16 * (1 + $urandom_range(255)));
      end
      if (draw < 16) begin
        return data_capsule(8'h05, qp, blocks, length);
      end
      if ($urandom_range(99) < traffic_short_percent) begin
        length = length + $urandom_range(SLOT_BYTES - int'(length));
      end
      return data_capsule(8'h01, qp, blocks, length);
    endfunction

    function capsule_t read_capsule(input int qp, input int blocks);
      longint length;
      length = longint'(blocks) << lba_shift;
      if ($urandom_range(99) < 8) begin
        return data_capsule(8'h0E, qp, 0, 4096 + $urandom_range(8192));
      end
      if ($urandom_range(99) < traffic_short_percent) begin
        length = length + $urandom_range(SLOT_BYTES - int'(length));
      end
      return data_capsule(8'h02, qp, blocks, length);
    endfunction

    function capsule_t nodata_capsule(input int qp);
      if ($urandom_range(1) == 0) begin
        return data_capsule(8'h00, qp, 0, 0);
      end
      return data_capsule(8'h08, qp, 1 + $urandom_range(63), $urandom_range(3) == 0 ? 20000 : 0);
    endfunction

    function capsule_t refused_capsule(input int qp);
      int blocks;
      if ($urandom_range(1) == 0) begin
        return data_capsule($urandom_range(1) == 0 ? 8'h03 : 8'h7F, qp, 0, 512);
      end
      blocks = 2 + $urandom_range(30);
      return data_capsule($urandom_range(1) == 0 ? 8'h01 : 8'h02, qp, blocks, (longint'(blocks) << lba_shift) - 1);
    endfunction

    function int traffic_qp();
      if (burst_left > 0) begin
        burst_left--;
        return burst_qp;
      end
      if ($urandom_range(99) < traffic_burst_percent) begin
        burst_qp = traffic_qp_base + $urandom_range(traffic_qp_count - 1);
        burst_left = traffic_burst_length - 1;
        return burst_qp;
      end
      return traffic_qp_base + $urandom_range(traffic_qp_count - 1);
    endfunction

    function capsule_t random_capsule();
      int qp;
      int draw;
      capsule_t capsule;
      qp = traffic_qp();
      draw = $urandom_range(99);
      if ($urandom_range(99) < traffic_refuse_percent) begin
        capsule = refused_capsule(qp);
      end else if (draw < traffic_write_percent) begin
        capsule = write_capsule(qp, random_blocks());
      end else if (draw < traffic_write_percent + traffic_nodata_percent) begin
        capsule = nodata_capsule(qp);
      end else begin
        capsule = read_capsule(qp, random_blocks());
      end
      if ($urandom_range(99) < traffic_gap_percent) begin
        capsule.gap = 8'($urandom_range(1, 12));
      end
      return capsule;
    endfunction

    function void send_capsule(input capsule_t capsule);
      capsules.push_back(capsule);
    endfunction

    // COMMAND FLOW MODEL

    function void own_response(input int lid, input logic [14:0] status);
      lid_state[lid] = OWN_DUE;
      lid_status[lid] = status;
      lid_dword0[lid] = '0;
      lid_write[lid] = 1'b0;
      lid_since[lid] = cycle;
    endfunction

    function void accept_capsule(input logic [511:0] sqe, input logic [7:0] qp, input logic [11:0] rbuf);
      int lid;
      longint length;
      logic [1:0] dir;
      if (pool.size() == 0) begin
        fail("capsule accepted while no LID is free");
        return;
      end
      lid = pool.pop_front();
      count_capsules++;
      qp_capsule(int'(qp));
      length = transfer_length_of(sqe, lba_shift);
      dir = sqe[1:0];
      lid_qp[lid] = qp;
      lid_rbuf[lid] = rbuf;
      lid_cid[lid] = remote_cid_of(sqe);
      lid_dir[lid] = dir;
      lid_length[lid] = length;
      lid_address[lid] = sgl_address_of(sqe);
      lid_key[lid] = sgl_key_of(sqe);
      lid_prp1[lid] = prp1_of(slot_base, lid);
      lid_entry[lid] = entry_of(sqe, generation, lid, slot_base, list_base, length);
      lid_accepted[lid] = cycle;
      lid_first_beat[lid] = frame_beat0_cycle;
      lid_at_once[lid] = 1'b0;
      lid_chosen_early[lid] = 1'b0;
      if (dir == 2'b11) begin
        own_response(lid, ST_INVALID_FIELD);
      end else if (dir != 2'b00 && length > longint'(sgl_length_of(sqe))) begin
        own_response(lid, ST_SGL_LENGTH);
      end else if (dir == 2'b01) begin
        checks++;
        if (waiting_writes >= WRITE_SLOTS) begin
          fail($sformatf("capsule with host data accepted while %0d already wait for their RDMA READ", waiting_writes));
        end
        waiting_writes++;
        lid_state[lid] = READ_DUE;
        read_order.push_back(lid);
      end else begin
        lid_state[lid] = SUBMIT_DUE;
        lid_at_once[lid] = 1'b1;
      end
    endfunction

    function void schedule_read_completion(input int lid);
      completion_t completion;
      int cid;
      cid = int'(lid_cid[lid]);
      completion.tag = {generation, 10'(lid)};
      completion.kind = 1'b0;
      completion.error = plan_read_error.exists(cid) ? plan_read_error[cid] : 1'b0;
      completion.due = hold_reads ? NEVER : cycle + read_latency + (read_jitter > 0 ? $urandom_range(read_jitter) : 0);
      wc_pending.push_back(completion);
    endfunction

    function void schedule_send_completion(input int lid);
      completion_t completion;
      int cid;
      cid = int'(lid_cid[lid]);
      completion.tag = {generation, 10'(lid)};
      completion.kind = 1'b1;
      completion.error = plan_send_error.exists(cid) ? plan_send_error[cid] : 1'b0;
      completion.due = (plan_send_hold.exists(cid) && plan_send_hold[cid]) ? NEVER
                       : cycle + $urandom_range(send_latency_min, send_latency_max);
      wc_pending.push_back(completion);
    endfunction

    function logic [14:0] random_error_status();
      case ($urandom_range(3))
        0: return 15'h0281;
        1: return 15'h0006;
        2: return 15'h4280;
        default: return 15'h0002;
      endcase
    endfunction

    function void schedule_cqe(input int lid, input int sq);
      cqe_t cqe;
      int cid;
      logic [14:0] status;
      int number;
      cid = int'(lid_cid[lid]);
      if (plan_cqe_status.exists(cid)) begin
        status = 15'(plan_cqe_status[cid]);
      end else if ($urandom_range(99) < cqe_error_percent) begin
        status = random_error_status();
      end else begin
        status = ST_SUCCESS;
      end
      number = plan_cqe_queue.exists(cid) ? plan_cqe_queue[cid] : sq;
      cqe.data[31:0] = $urandom();
      cqe.data[63:32] = $urandom();
      cqe.data[79:64] = 16'($urandom());
      cqe.data[95:80] = 16'(number);
      cqe.data[111:96] = {generation, 10'(lid)};
      cqe.data[112] = 1'($urandom());
      cqe.data[127:113] = status;
      cqe.due = (cqe_hold_all || (plan_cqe_hold.exists(cid) && plan_cqe_hold[cid])) ? NEVER
                : cycle + $urandom_range(cqe_latency_min, cqe_latency_max);
      cqe_pending.push_back(cqe);
    endfunction

    function void schedule_prp_reads(input int lid);
      longint pages;
      longint chunks;
      logic [63:0] list;
      if (!prp_list_reads || lid_length[lid] <= 8192) return;
      pages = (lid_length[lid] + 4095) / 4096;
      chunks = (pages - 1 + 3) / 4;
      list = prp_list_of(list_base, lid);
      for (longint j = 0; j < chunks; j++) begin
        prp_requests.push_back(list + 64'(32 * j));
      end
    endfunction

    // MONITORS

    function void observe_capsule();
      if (!(port.tp_cap_valid && port.tp_cap_ready)) return;
      case (frame_state)
        0: begin
          if (port.tp_cap_last) begin
            count_protocol++;
          end else begin
            checks++;
            if (pool.size() == 0) fail("capsule beat 0 accepted while no LID is free");
            frame_beat0 = port.tp_cap_data;
            frame_qp = port.tp_cap_qp;
            frame_rbuf = port.tp_cap_rbuf;
            frame_beat0_cycle = cycle;
            frame_state = 1;
          end
        end
        1: begin
          // Beat 0 of a write may be taken with only the reserved slots free, but not beat 1.
          checks++;
          if (frame_beat0[1:0] == 2'b01 && waiting_writes >= WRITE_SLOTS) begin
            fail($sformatf("beat 1 of a capsule with host data (opcode %h, queue pair %0d) taken while %0d capsules with host data wait for their RDMA READ",
                           frame_beat0[7:0], frame_qp, waiting_writes));
          end
          accept_capsule({port.tp_cap_data, frame_beat0}, frame_qp, frame_rbuf);
          if (port.tp_cap_last) begin
            frame_state = 0;
          end else begin
            count_protocol++;
            frame_state = 2;
          end
        end
        default: begin
          if (port.tp_cap_last) frame_state = 0;
        end
      endcase
    endfunction

    function void check_send(input int lid, input logic [255:0] data);
      logic [255:0] expected;
      logic [255:0] seen;
      expected = send_request(lid_qp[lid], {generation, 10'(lid)}, lid_rbuf[lid], lid_dword0[lid], lid_cid[lid],
                              lid_status[lid]);
      seen = data;
      seen[223:192] = '0;
      lid_sent_head[lid] = data[207:192];
      checks++;
      if (seen !== expected) begin
        fail($sformatf("SEND of LID %0d: seen %h, expected %h (head and SQID left out)", lid, seen, expected));
      end

      // A capsule whose last beat came by the cycle in which the response became due has read its
      // queue pair before the response does, so the response reports its advance.
      checks++;
      if (!qp_held(int'(lid_qp[lid]), lid_since[lid], wr_shown, data[207:192], data[223:208])) begin
        fail($sformatf("SEND of LID %0d on queue pair %0d reports head %0d and SQID %h, which the queue pair never held from cycle %0d to %0d (%s)",
                       lid, lid_qp[lid], data[207:192], data[223:208], lid_since[lid], wr_shown,
                       qp_history_text(int'(lid_qp[lid]), lid_since[lid])));
      end
    endfunction

    function void time_completion(input int lid);
      if (wr_shown - lid_cqe_cycle[lid] > completion_wr_latency) completion_wr_latency = wr_shown - lid_cqe_cycle[lid];
      completions_timed++;
    endfunction

    function void observe_work_request();
      logic [255:0] data;
      logic [255:0] expected;
      logic [1:0]   op;
      int           lid;
      if (!(port.tp_wr_valid && port.tp_wr_ready)) return;
      data = port.tp_wr_data;
      op = data[1:0];
      lid = int'(data[25:16]);
      checks++;
      if (data[31:26] !== generation) begin
        fail($sformatf("work request tag %h carries generation %0d, current %0d", data[31:16], data[31:26],
                       generation));
        return;
      end
      if (send_follows >= 0 && !(op == OP_SEND && lid == send_follows)) begin
        fail($sformatf("RDMA WRITE of LID %0d not followed by its SEND (next beat %h)", send_follows, data[31:0]));
        send_follows = -1;
      end
      case (op)
        OP_READ: begin
          checks++;
          if (read_order.size() == 0 || read_order[0] != lid) begin
            fail($sformatf("RDMA READ for LID %0d, expected %s", lid,
                           read_order.size() == 0 ? "none" : $sformatf("LID %0d", read_order[0])));
            return;
          end
          void'(read_order.pop_front());
          expected = rdma_request(OP_READ, lid_qp[lid], {generation, 10'(lid)}, lid_prp1[lid], lid_address[lid],
                                  lid_key[lid], lid_length[lid]);
          checks++;
          if (data !== expected) fail($sformatf("RDMA READ of LID %0d: seen %h, expected %h", lid, data, expected));
          lid_state[lid] = READ_OUT;
          schedule_read_completion(lid);
        end
        OP_WRITE: begin
          checks++;
          if (response_order.size() == 0 || response_order[0] != lid || !lid_write[lid]) begin
            fail($sformatf("RDMA WRITE for LID %0d not expected (state %0d)", lid, lid_state[lid]));
            return;
          end
          expected = rdma_request(OP_WRITE, lid_qp[lid], {generation, 10'(lid)}, lid_prp1[lid], lid_address[lid],
                                  lid_key[lid], lid_length[lid]);
          checks++;
          if (data !== expected) fail($sformatf("RDMA WRITE of LID %0d: seen %h, expected %h", lid, data, expected));
          time_completion(lid);
          send_follows = lid;
        end
        OP_SEND: begin
          if (send_follows == lid) begin
            send_follows = -1;
            void'(response_order.pop_front());
          end else if (lid_state[lid] == RESPONSE_DUE && response_order.size() > 0 && response_order[0] == lid
                       && !lid_write[lid]) begin
            void'(response_order.pop_front());
            time_completion(lid);
          end else if (lid_state[lid] == OWN_DUE) begin
            count_refusals++;
          end else begin
            fail($sformatf("SEND for LID %0d not expected (state %0d, next CQE response %s)", lid, lid_state[lid],
                           response_order.size() == 0 ? "none" : $sformatf("LID %0d", response_order[0])));
            return;
          end
          check_send(lid, data);
          count_responses++;
          lid_state[lid] = SEND_OUT;
          schedule_send_completion(lid);
        end
        default: begin
          fail($sformatf("work request with opcode 0: %h", data));
        end
      endcase
    endfunction

    function void observe_work_completion();
      int lid;
      if (!(port.tp_wc_valid && port.tp_wc_ready)) return;
      lid = int'(port.tp_wc_tag[9:0]);
      if (port.tp_wc_tag[15:10] != generation) begin
        count_stale++;
        stale_completions++;
        return;
      end
      if (port.tp_wc_error) count_wc_errors++;
      checks++;
      if (!port.tp_wc_kind) begin
        if (lid_state[lid] != READ_OUT) begin
          fail($sformatf("bench: READ completion for LID %0d in state %0d", lid, lid_state[lid]));
          return;
        end
        waiting_writes--;
        read_completions++;
        if (port.tp_wc_error) begin
          own_response(lid, ST_XFER_ERROR);
        end else begin
          lid_state[lid] = SUBMIT_DUE;
        end
      end else begin
        if (lid_state[lid] != SEND_OUT) begin
          fail($sformatf("bench: SEND completion for LID %0d in state %0d", lid, lid_state[lid]));
          return;
        end
        lid_state[lid] = FREE;
        pool.push_back(lid);
      end
    endfunction

    function int next_lsq_with_room();
      int q;
      for (int step = 1; step <= num_lsq; step++) begin
        q = (last_lsq + step) % num_lsq;
        if (lsq_enable[q] && lsq_occupancy[q] < int'(lsq_depth[q])) return q;
      end
      return -1;
    endfunction

    // Strict unless some enabled queue is near its depth, where the block may count entries not yet handed out.
    function void check_queue_choice(input int sq, input int lid);
      bit strict;
      int expected;
      checks++;
      if (sq >= num_lsq) begin
        fail($sformatf("entry of LID %0d sent to queue %0d, NUM_LSQ is %0d", lid, sq, num_lsq));
        return;
      end
      if (lsq_changing || lid_chosen_early[lid]) return;
      if (!lsq_enable[sq]) fail($sformatf("entry of LID %0d sent to disabled queue %0d", lid, sq));
      if (lsq_occupancy[sq] >= int'(lsq_depth[sq])) begin
        fail($sformatf("entry of LID %0d sent to queue %0d, which is full (%0d of %0d)", lid, sq, lsq_occupancy[sq],
                       lsq_depth[sq]));
      end
      strict = 1'b1;
      if (!rr_exact) begin
        for (int q = 0; q < num_lsq; q++) begin
          if (lsq_enable[q] && lsq_occupancy[q] + 48 >= int'(lsq_depth[q])) strict = 1'b0;
        end
      end
      if (strict) begin
        expected = next_lsq_with_room();
        checks++;
        if (sq != expected) begin
          fail($sformatf("entry of LID %0d sent to queue %0d, round robin after queue %0d gives %0d", lid, sq, last_lsq,
                         expected));
        end
      end
    endfunction

    function void observe_entry();
      logic [511:0] data;
      int lid;
      int sq;
      if (!(port.nq_sqe_valid && port.nq_sqe_ready)) return;
      data = port.nq_sqe_data;
      lid = int'(data[25:16]);
      sq = int'(port.nq_sqe_sq);
      checks++;
      if (data[31:26] !== generation) begin
        fail($sformatf("entry CID %h carries generation %0d, current %0d", data[31:16], data[31:26], generation));
        return;
      end
      if (lid_state[lid] != SUBMIT_DUE) begin
        fail($sformatf("entry for LID %0d, which is not due for submission (state %0d)", lid, lid_state[lid]));
        return;
      end
      checks++;
      if (data !== lid_entry[lid]) begin
        for (int k = 0; k < 16; k++) begin
          if (data[32*k +: 32] !== lid_entry[lid][32*k +: 32]) begin
            fail($sformatf("entry of LID %0d: dword %0d is %h, expected %h", lid, k, data[32*k +: 32],
                           lid_entry[lid][32*k +: 32]));
            break;
          end
        end
      end
      check_queue_choice(sq, lid);
      last_lsq = sq;
      if (sq < MAX_LSQ) lsq_occupancy[sq]++;
      count_submissions++;
      lid_state[lid] = SUBMITTED;
      lid_sq[lid] = sq;
      if (lid_at_once[lid] && lid_dir[lid] == 2'b10) begin
        if (sqe_shown - lid_accepted[lid] > read_entry_latency) read_entry_latency = sqe_shown - lid_accepted[lid];
        read_entries_timed++;
      end
      schedule_cqe(lid, sq);
      schedule_prp_reads(lid);
    endfunction

    function void observe_cqe();
      int lid;
      int number;
      logic [14:0] status;
      if (!(port.nq_cqe_valid && port.nq_cqe_ready)) return;
      lid = int'(port.nq_cqe_data[105:96]);
      number = int'(port.nq_cqe_data[95:80]);
      status = port.nq_cqe_data[127:113];
      if (port.nq_cqe_data[111:106] != generation) begin
        count_stale++;
        stale_cqes++;
        return;
      end
      count_completions++;
      if (number < num_lsq && lsq_occupancy[number] > 0) lsq_occupancy[number]--;
      checks++;
      if (lid_state[lid] != SUBMITTED) begin
        fail($sformatf("bench: CQE for LID %0d in state %0d", lid, lid_state[lid]));
        return;
      end
      lid_state[lid] = RESPONSE_DUE;
      lid_status[lid] = status;
      lid_dword0[lid] = port.nq_cqe_data[31:0];
      lid_write[lid] = (lid_dir[lid] == 2'b10 && status == ST_SUCCESS);
      lid_since[lid] = cycle;
      lid_cqe_cycle[lid] = cycle;
      response_order.push_back(lid);
    endfunction

    function void observe_prp();
      logic [63:0] address;
      logic [256:0] expected;
      if (port.nq_prp_req_valid && port.nq_prp_req_ready) begin
        prp_outstanding.push_back(port.nq_prp_req_addr);
      end
      if (port.nq_prp_rsp_valid && port.nq_prp_rsp_ready) begin
        checks++;
        if (prp_outstanding.size() == 0) begin
          fail("PRP response without a request");
          return;
        end
        address = prp_outstanding.pop_front();
        expected = prp_response_of(address, slot_base, list_base);
        if (expected[256]) count_prp_errors++;
        if ({port.nq_prp_rsp_error, port.nq_prp_rsp_data} !== expected) begin
          fail($sformatf("PRP response for %h: error %b data %h, expected error %b data %h", address,
                         port.nq_prp_rsp_error, port.nq_prp_rsp_data, expected[256], expected[255:0]));
        end
      end
    endfunction

    // PORT RULES

    function void check_port_rules();
      bit in_reset;
      in_reset = (core_low_edges >= 4);

      // outputs held until taken
      if (!core_reset_recent && port.rst_n) begin
        if (wr_stalled) begin
          checks++;
          if (port.tp_wr_valid !== 1'b1 || port.tp_wr_data !== wr_held) begin
            fail("tp_wr withdrawn or changed before it was taken");
          end
        end
        if (sqe_stalled) begin
          checks++;
          if (port.nq_sqe_valid !== 1'b1 || {port.nq_sqe_sq, port.nq_sqe_data} !== sqe_held) begin
            fail("nq_sqe withdrawn or changed before it was taken");
          end
        end
        if (prp_stalled) begin
          checks++;
          if (port.nq_prp_rsp_valid !== 1'b1 || {port.nq_prp_rsp_error, port.nq_prp_rsp_data} !== prp_held) begin
            fail("nq_prp_rsp withdrawn or changed before it was taken");
          end
        end
      end

      // quiet in reset
      if (in_reset) begin
        checks++;
        if ({port.tp_cap_ready, port.tp_wr_valid, port.tp_wc_ready, port.nq_sqe_valid, port.nq_cqe_ready,
             port.nq_prp_req_ready, port.nq_prp_rsp_valid} !== 7'd0) begin
          fail($sformatf("valid or ready high in core reset: cap_ready %b wr_valid %b wc_ready %b sqe_valid %b cqe_ready %b prp_req_ready %b prp_rsp_valid %b",
                         port.tp_cap_ready, port.tp_wr_valid, port.tp_wc_ready, port.nq_sqe_valid, port.nq_cqe_ready,
                         port.nq_prp_req_ready, port.nq_prp_rsp_valid));
        end
      end

      // no transfer during the fill, which starts two cycles after the pin
      if (core_active && cycle - core_release < FILL_CYCLES + 2) begin
        checks++;
        if ({port.tp_cap_ready, port.tp_wc_ready, port.nq_cqe_ready, port.nq_prp_req_ready} !== 4'd0) begin
          fail($sformatf("ready %0d cycles after the core reset, before the fill ends", cycle - core_release));
        end
      end

      // first transfers after the fill
      if (core_active) begin
        if (first_ready[0] < 0 && port.tp_cap_ready === 1'b1) begin
          first_ready[0] = cycle;
          first_offered[0] = port.tp_cap_valid;
        end
        if (first_ready[1] < 0 && port.tp_wc_ready === 1'b1) begin
          first_ready[1] = cycle;
          first_offered[1] = port.tp_wc_valid;
        end
        if (first_ready[2] < 0 && port.nq_cqe_ready === 1'b1) begin
          first_ready[2] = cycle;
          first_offered[2] = port.nq_cqe_valid;
        end
        if (first_ready[3] < 0 && port.nq_prp_req_ready === 1'b1) begin
          first_ready[3] = cycle;
          first_offered[3] = port.nq_prp_req_valid;
        end
        if (first_transfer[0] < 0 && port.tp_cap_valid && port.tp_cap_ready) first_transfer[0] = cycle;
        if (first_transfer[1] < 0 && port.tp_wc_valid && port.tp_wc_ready) first_transfer[1] = cycle;
        if (first_transfer[2] < 0 && port.nq_cqe_valid && port.nq_cqe_ready) first_transfer[2] = cycle;
        if (first_transfer[3] < 0 && port.nq_prp_req_valid && port.nq_prp_req_ready) first_transfer[3] = cycle;
      end

      // PRP requests taken while responses flow
      prp_free_run = port.nq_prp_rsp_ready ? prp_free_run + 1 : 0;
      if (core_active && cycle - core_release > FILL_CYCLES + 8 && port.nq_prp_req_valid && prp_free_run >= 4) begin
        checks++;
        if (port.nq_prp_req_ready !== 1'b1) fail("PRP request refused although its response path is not stalled");
      end

    endfunction

    function void note_first_beats();
      if (port.tp_wr_valid === 1'b1 && !wr_stalled) wr_shown = cycle;
      if (port.nq_sqe_valid === 1'b1 && !sqe_stalled) sqe_shown = cycle;
    endfunction

    function void note_stalls();
      wr_stalled = (port.tp_wr_valid === 1'b1) && !port.tp_wr_ready;
      wr_held = port.tp_wr_data;
      sqe_stalled = (port.nq_sqe_valid === 1'b1) && !port.nq_sqe_ready;
      sqe_held = {port.nq_sqe_sq, port.nq_sqe_data};
      prp_stalled = (port.nq_prp_rsp_valid === 1'b1) && !port.nq_prp_rsp_ready;
      prp_held = {port.nq_prp_rsp_error, port.nq_prp_rsp_data};
    endfunction

    // CORE RESET TRACKING

    function void track_core_reset();
      core_reset_recent = (core_low_edges > 0) || !port.rst_n;
      if (!port.rst_n) begin
        core_low_edges++;
        core_active = 1'b0;
        if (!port.ring_rst_n) both_reset = 1'b1;
        if (core_low_edges == 1) model_core_reset();
        if (core_low_edges == 4) core_armed = 1'b1;
      end else if (core_low_edges > 0) begin
        if (core_armed) begin
          generation = both_reset ? 6'd0 : generation + 6'd1;
          core_active = 1'b1;
          core_release = cycle;
          for (int index = 0; index < 4; index++) begin
            first_ready[index] = -1;
            first_transfer[index] = -1;
          end
        end
        both_reset = 1'b0;
        core_low_edges = 0;
      end
    endfunction

    // DRIVERS

    function bit draw(input int percent);
      return $urandom_range(99) < percent;
    endfunction

    function void load_capsule(input capsule_t capsule);
      beat_t beat;
      beat.qp = capsule.qp;
      beat.rbuf = capsule.rbuf;
      beat.data = capsule.sqe[255:0];
      beat.last = (capsule.framing == FRAME_LONE_LAST);
      beats.push_back(beat);
      if (capsule.framing == FRAME_LONE_LAST) return;
      beat.qp = 8'($urandom());
      beat.rbuf = 12'($urandom());
      beat.data = capsule.sqe[511:256];
      beat.last = (capsule.framing == FRAME_NORMAL);
      beats.push_back(beat);
      if (capsule.framing == FRAME_NORMAL) return;
      for (int k = 1; k <= int'(capsule.extra); k++) begin
        beat.data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        beat.last = (k == int'(capsule.extra));
        beats.push_back(beat);
      end
    endfunction

    function void drive_capsules();
      capsule_t capsule;
      if (port.tp_cap_valid && port.tp_cap_ready) begin
        void'(beats.pop_front());
        beats_sent = beats.size() == 0 ? 0 : beats_sent + 1;
      end
      if (!port.rst_n && beats_sent > 0) begin
        beats.delete();
        beats_sent = 0;
      end
      if (traffic_on) begin
        while (capsules.size() < traffic_backlog) capsules.push_back(random_capsule());
      end
      if (beats.size() == 0 && capsules.size() > 0 && capsule_gap == 0) begin
        capsule = capsules.pop_front();
        capsule_gap = int'(capsule.gap);
        load_capsule(capsule);
      end
      if (capsule_gap > 0 && beats_sent == 0 && !(port.tp_cap_valid && !port.tp_cap_ready)) begin
        capsule_gap--;
        drive_cap_valid = 1'b0;
      end else begin
        drive_cap_valid = beats.size() > 0;
        if (beats.size() > 0) drive_cap_beat = beats[0];
      end
    endfunction

    function int earliest_completion();
      int best;
      best = -1;
      for (int i = 0; i < wc_pending.size(); i++) begin
        if (wc_pending[i].due <= cycle && (best < 0 || wc_pending[i].due < wc_pending[best].due)) best = i;
      end
      return best;
    endfunction

    function void drive_completions();
      int index;
      if (port.tp_wc_valid && port.tp_wc_ready) wc_busy = 1'b0;
      if (!wc_busy) begin
        index = earliest_completion();
        if (index >= 0) begin
          wc_current = wc_pending[index];
          wc_pending.delete(index);
          wc_busy = 1'b1;
        end
      end
    endfunction

    function int earliest_cqe();
      int best;
      best = -1;
      for (int i = 0; i < cqe_pending.size(); i++) begin
        if (cqe_pending[i].due <= cycle && (best < 0 || cqe_pending[i].due < cqe_pending[best].due)) best = i;
      end
      return best;
    endfunction

    function void drive_cqes();
      int index;
      if (port.nq_cqe_valid && port.nq_cqe_ready) cqe_busy = 1'b0;
      if (!cqe_busy) begin
        index = earliest_cqe();
        if (index >= 0) begin
          cqe_current = cqe_pending[index];
          cqe_pending.delete(index);
          cqe_busy = 1'b1;
        end
      end
    endfunction

    function void drive_prp_requests();
      if (port.nq_prp_req_valid && port.nq_prp_req_ready) void'(prp_requests.pop_front());
    endfunction

    // REGISTER RING

    ring_word_t  ring_tx [$];
    longint      ring_hold_until = 0;       // no word is driven before this ring cycle
    bit          ring_early = 1'b0;         // words may go out while the ring side still leaves reset
    int          ring_low_edges = 0;
    int          ring_high_edges = 0;
    bit          ring_armed = 1'b0;
    int          ring_judge = 0;            // 0 nothing, 1 output must be idle, 2 output as expected
    bit          ring_in_second = 1'b0;     // the next input word is a data word
    bit          ring_frame_passes = 1'b0;
    bit          ring_expect_pass = 1'b0;
    logic [31:0] ring_expect_word = '0;
    bit          ring_busy = 1'b0;          // a request for this node is outstanding
    bit          ring_lost = 1'b0;          // a ring reset took it
    logic [31:0] ring_request = '0;
    int          ring_response_words = 0;
    logic [31:0] ring_response_header = '0;
    logic [31:0] ring_response_data = '0;
    bit          ring_answered = 1'b0;
    logic [7:0]  ring_tag = 8'h11;
    int          ring_passed = 0;

    function void ring_observe_output();
      if (ring_judge == 1) begin
        checks++;
        if (ring_port.ring_out_valid !== 1'b0) begin
          fail($sformatf("ring_out_valid high while the ring side is in reset (%h)", ring_port.ring_out_data));
        end
        return;
      end
      if (ring_judge != 2) return;
      if (ring_expect_pass) begin
        checks++;
        ring_passed++;
        if (ring_port.ring_out_valid !== 1'b1 || ring_port.ring_out_data !== ring_expect_word) begin
          fail($sformatf("ring word not passed on: seen valid %b data %h, expected %h", ring_port.ring_out_valid,
                         ring_port.ring_out_data, ring_expect_word));
        end
        if (ring_response_words == 1) fail("ring response data word missing");
        return;
      end
      if (ring_port.ring_out_valid !== 1'b1) begin
        if (ring_response_words == 1) fail("ring response data word missing");
        ring_response_words = 0;
        return;
      end
      checks++;
      if (ring_response_words == 0) begin
        if (!ring_busy) begin
          fail($sformatf("ring word %h sent with no request outstanding", ring_port.ring_out_data));
          return;
        end
        if ((ring_port.ring_out_data & ~32'h0000_0400) !== (ring_request | 32'h0000_0200)) begin
          fail($sformatf("ring response header %h does not match request %h", ring_port.ring_out_data, ring_request));
        end
        ring_response_header = ring_port.ring_out_data;
        ring_response_words = 1;
      end else begin
        ring_response_data = ring_port.ring_out_data;
        ring_response_words = 0;
        ring_busy = 1'b0;
        ring_answered = 1'b1;
      end
    endfunction

    // The node takes a request with no hops left and passes every other word one cycle later.
    function void ring_classify_input();
      logic [31:0] word;
      ring_expect_pass = 1'b0;
      if (!ring_port.ring_in_valid) return;
      word = ring_port.ring_in_data;
      if (!ring_in_second) begin
        ring_in_second = 1'b1;
        if (word[9]) begin
          ring_frame_passes = 1'b1;
        end else if (word[7:0] != 8'd0) begin
          ring_frame_passes = 1'b1;
          word[7:0] = word[7:0] - 8'd1;
        end else begin
          ring_frame_passes = 1'b0;
        end
      end else begin
        ring_in_second = 1'b0;
      end
      ring_expect_pass = ring_frame_passes;
      ring_expect_word = word;
    endfunction

    // RING ACCESS TASKS

    task ring_wait_idle();
      int waited;
      waited = 0;
      while (ring_tx.size() > 0 || ring_busy) begin
        @(ring_tick);
        waited++;
        if (waited > RING_TIMEOUT) begin
          fail("ring stays busy");
          return;
        end
      end
    endtask

    // Returns with answered low when a ring reset took the request.
    task ring_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error, output bit answered);
      ring_word_t word;
      int waited;
      ring_wait_idle();
      ring_request = ring_header(8'd0, write, 1'b0, 1'b0, address, ring_tag);
      ring_tag = ring_tag + 8'd1;
      ring_busy = 1'b1;
      ring_lost = 1'b0;
      ring_answered = 1'b0;
      word.valid = 1'b1;
      word.data = ring_request;
      ring_tx.push_back(word);
      word.data = write ? data : 32'd0;
      ring_tx.push_back(word);
      waited = 0;
      while (!ring_answered && !ring_lost) begin
        @(ring_tick);
        waited++;
        if (waited > RING_TIMEOUT) begin
          fail($sformatf("no ring response to %s of %h", write ? "write" : "read", address));
          ring_busy = 1'b0;
          break;
        end
      end
      answered = ring_answered;
      error = ring_response_header[10];
      read_data = ring_response_data;
      if (answered) begin
        checks++;
        if ((write || error) && read_data !== 32'd0) begin
          fail($sformatf("ring response to %s of %h carries data %h", write ? "write" : "read", address, read_data));
        end
      end
    endtask

    function void apply_register_write(input logic [11:0] address, input logic [31:0] data);
      int q;
      case (address)
        REG_CONTROL:      lba_shift = int'(data[3:0]);
        REG_SLOT_BASE_LO: slot_base[31:27] = data[31:27];
        REG_SLOT_BASE_HI: slot_base[63:32] = data;
        REG_PRP_BASE_LO:  list_base[31:18] = data[31:18];
        REG_PRP_BASE_HI:  list_base[63:32] = data;
        default: begin
          if (address >= REG_LSQ_CONFIG && address < REG_LSQ_CONFIG + 12'(4 * num_lsq) && address[1:0] == 2'b00) begin
            q = int'(address - REG_LSQ_CONFIG) / 4;
            lsq_depth[q] = data[10:0];
            lsq_enable[q] = data[15];
          end
        end
      endcase
    endfunction

    task reg_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] read_data;
      bit error;
      bit answered;
      if (address >= REG_LSQ_CONFIG) lsq_changing = 1'b1;
      ring_access(1'b1, address, data, read_data, error, answered);
      checks++;
      if (!answered || error) begin
        fail($sformatf("register write of %h to %h: %s", data, address, answered ? "ERROR" : "lost"));
      end else begin
        apply_register_write(address, data);
      end

      // Entries already due may have had their queue chosen before the write.
      if (address >= REG_LSQ_CONFIG) begin
        for (int lid = 0; lid < NUM_LID; lid++) begin
          if (lid_state[lid] == SUBMIT_DUE) lid_chosen_early[lid] = 1'b1;
        end
        lsq_changing = 1'b0;
      end
    endtask

    task reg_read(input logic [11:0] address, output logic [31:0] data);
      bit error;
      bit answered;
      ring_access(1'b0, address, 32'd0, data, error, answered);
      checks++;
      if (!answered || error) fail($sformatf("register read of %h: %s", address, answered ? "ERROR" : "lost"));
    endtask

    task reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
      logic [31:0] data;
      reg_read(address, data);
      checks++;
      if (data !== expected) fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
    endtask

    task reg_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data);
      logic [31:0] read_data;
      bit error;
      bit answered;
      ring_access(write, address, data, read_data, error, answered);
      checks++;
      if (!answered || !error) begin
        fail($sformatf("%s of %h answered without ERROR", write ? "write" : "read", address));
      end
    endtask

    // Field-masked access to one queue pair's word, and its read-back.
    task qp_access(input int qp, input bit write, input logic [3:0] mask, input logic [63:0] word,
                   input bit verify);
      logic [31:0] read_data;
      logic [31:0] data_lo;
      logic [31:0] data_hi;
      logic [63:0] seen;
      bit error;
      bit answered;
      bit found;
      logic [63:0] readback [$];
      data_lo = word[31:0];
      data_hi = {15'd0, word[48:32]};
      if (write) begin
        reg_write(REG_QP_DATA_LO, data_lo);
        reg_write(REG_QP_DATA_HI, data_hi);
      end
      qp_access_begin(qp, write, mask, data_lo, data_hi);
      ring_access(1'b1, REG_QP_COMMAND, {19'd0, mask, write, 8'(qp)}, read_data, error, answered);
      qp_answer_capsules = count_capsules;
      checks++;
      if (!answered || error) fail($sformatf("queue-pair access to %0d: %s", qp, answered ? "ERROR" : "lost"));
      for (int i = 0; i < qp_readback.size(); i++) readback.push_back(qp_readback[i]);
      qp_access_end();
      if (!verify) return;
      reg_read(REG_QP_DATA_LO, data_lo);
      reg_read(REG_QP_DATA_HI, data_hi);
      seen = {15'd0, data_hi[16:0], data_lo};
      checks++;
      if (data_hi[31:17] != 15'd0) fail($sformatf("QP_DATA_HI reserved bits set: %h", data_hi));
      found = 1'b0;
      for (int i = 0; i < readback.size(); i++) begin
        if (readback[i][48:0] == seen[48:0]) found = 1'b1;
      end
      checks++;
      if (!found) begin
        fail($sformatf("queue pair %0d reads back %h after the access, expected %h%s", qp, seen[48:0], readback[0][48:0],
                       readback.size() > 1 ? " or another of its candidates" : ""));
      end else if (qp_capsule_count[qp] == qp_access_mark && qp_words[qp].size() > 1) begin
        // With no capsule on the queue pair since the access began, the read-back is its word.
        qp_words[qp].delete();
        qp_words[qp].push_back(seen);
        qp_record(qp);
      end
    endtask

    task qp_expect(input int qp);
      qp_access(qp, 1'b0, 4'd0, 64'd0, 1'b1);
    endtask

    function logic [63:0] qp_word(input bit enable, input int sqid, input int size, input int head);
      return {15'd0, enable, 16'(sqid), 16'(size), 16'(head)};
    endfunction

    task lsq_config(input int q, input int depth, input bit enable);
      reg_write(REG_LSQ_CONFIG + 12'(4 * q), {16'd0, enable, 4'd0, 11'(depth)});
    endtask

    task lsq_expect(input int q);
      reg_expect(REG_LSQ_CONFIG + 12'(4 * q), {5'd0, 11'(lsq_occupancy[q]), lsq_enable[q], 4'd0, lsq_depth[q]},
                 $sformatf("LSQ_CONFIG[%0d]", q));
    endtask

    // COMMON SEQUENCES

    task wait_cycles(input int count);
      repeat (count) @(core_tick);
    endtask

    task wait_ring_cycles(input int count);
      repeat (count) @(ring_tick);
    endtask

    function bit model_idle();
      return capsules.size() == 0 && beats.size() == 0 && pool.size() == NUM_LID && read_order.size() == 0
             && response_order.size() == 0 && wc_pending.size() == 0 && !wc_busy && cqe_pending.size() == 0
             && !cqe_busy && prp_requests.size() == 0 && prp_outstanding.size() == 0 && frame_state == 0;
    endfunction

    function string model_summary();
      int count [8];
      for (int s = 0; s < 8; s++) count[s] = 0;
      for (int lid = 0; lid < NUM_LID; lid++) count[lid_state[lid]]++;
      return $sformatf("capsules queued %0d, LIDs free %0d, READ due %0d, READ out %0d, submit due %0d, submitted %0d, response due %0d, own due %0d, SEND out %0d, completions pending %0d, CQEs pending %0d, PRP reads %0d/%0d",
                       capsules.size() + (beats.size() > 0), pool.size(), count[READ_DUE], count[READ_OUT],
                       count[SUBMIT_DUE], count[SUBMITTED], count[RESPONSE_DUE], count[OWN_DUE], count[SEND_OUT],
                       wc_pending.size() + wc_busy, cqe_pending.size() + cqe_busy, prp_requests.size(),
                       prp_outstanding.size());
    endfunction

    task wait_idle(input int limit);
      int waited;
      traffic_on = 1'b0;
      waited = 0;
      while (!model_idle()) begin
        @(core_tick);
        waited++;
        if (waited > limit) begin
          fail($sformatf("traffic does not drain: %s", model_summary()));
          return;
        end
      end
      wait_cycles(16);
    endtask

    task wait_until_capsules(input int unsigned target, input int limit);
      int waited;
      waited = 0;
      while (count_capsules < target) begin
        @(core_tick);
        waited++;
        if (waited > limit) begin
          fail($sformatf("only %0d of %0d capsules accepted: %s", count_capsules, target, model_summary()));
          return;
        end
      end
    endtask

    task check_counters();
      logic [31:0] status;
      reg_expect(REG_CAPSULES, count_capsules, "CAPSULES");
      reg_expect(REG_SUBMISSIONS, count_submissions, "SUBMISSIONS");
      reg_expect(REG_COMPLETIONS, count_completions, "COMPLETIONS");
      reg_expect(REG_RESPONSES, count_responses, "RESPONSES");
      reg_expect(REG_STALE_DROPS, count_stale, "STALE_DROPS");
      reg_expect(REG_REFUSALS, count_refusals, "REFUSALS");
      reg_expect(REG_PRP_ERRORS, count_prp_errors, "PRP_ERRORS");
      reg_expect(REG_PROTOCOL_ERRS, count_protocol, "PROTOCOL_ERRORS");
      reg_expect(REG_WC_ERRORS, count_wc_errors, "WC_ERRORS");
      reg_expect(REG_STATUS, {5'd0, 11'(pool.size()), 15'd0, 1'b1}, "STATUS");
      reg_expect(REG_GENERATION, {26'd0, generation}, "GENERATION");
    endtask

    task check_occupancies();
      for (int q = 0; q < num_lsq; q++) begin
        if (lsq_enable[q] || lsq_occupancy[q] != 0) lsq_expect(q);
      end
    endtask

    function void traffic_defaults();
      traffic_on = 1'b0;
      traffic_write_percent = 50;
      traffic_nodata_percent = 5;
      traffic_refuse_percent = 0;
      traffic_short_percent = 10;
      traffic_burst_percent = 10;
      traffic_burst_length = 8;
      traffic_qp_base = 0;
      traffic_qp_count = 256;
      traffic_backlog = 4;
      traffic_gap_percent = 0;
      wr_ready_percent = 100;
      sqe_ready_percent = 100;
      prp_rsp_ready_percent = 100;
      read_latency = 400;
      read_jitter = 0;
      hold_reads = 1'b0;
      cqe_latency_min = 24;
      cqe_latency_max = 64;
      cqe_error_percent = 0;
      cqe_hold_all = 1'b0;
      prp_list_reads = 1'b1;
    endfunction

    function void set_resets(input logic core, input logic ring);
      rst_pin = core;
      ring_rst_pin = ring;
      -> pins_changed;
    endfunction

    task power_on();
      set_resets(1'b0, 1'b0);
      #48.3;
      set_resets(1'b0, 1'b1);
      @(core_tick);
      #0.3;
      set_resets(1'b1, 1'b1);
    endtask

    // Core reset alone, asserted and released just after a clk edge.
    task core_reset_pulse(input int length);
      @(core_tick);
      #0.3;
      set_resets(1'b0, ring_rst_pin);
      repeat (length) @(core_tick);
      #0.3;
      set_resets(1'b1, ring_rst_pin);
    endtask

    task ring_reset_pulse(input int length);
      @(ring_tick);
      #1.0;
      set_resets(rst_pin, 1'b0);
      repeat (length) @(ring_tick);
      #1.0;
      set_resets(rst_pin, 1'b1);
    endtask

    task configure(input int queues, input int depth);
      logic [63:0] slot;
      logic [63:0] list;
      slot = {$urandom(), $urandom()};
      list = {$urandom(), $urandom()};
      reg_write(REG_SLOT_BASE_LO, {slot[31:27], 27'd0});
      reg_write(REG_SLOT_BASE_HI, slot[63:32]);
      reg_write(REG_PRP_BASE_LO, {list[31:18], 18'd0});
      reg_write(REG_PRP_BASE_HI, list[63:32]);
      for (int q = 0; q < queues; q++) lsq_config(q, depth, 1'b1);
    endtask

    task start_up(input int queues, input int depth);
      traffic_defaults();
      power_on();
      configure(queues, depth);
    endtask

    task release_reads(input int count);
      int released;
      released = 0;
      for (int i = 0; i < wc_pending.size() && (count < 0 || released < count); i++) begin
        if (!wc_pending[i].kind && wc_pending[i].due == NEVER) begin
          wc_pending[i].due = cycle + released;
          released++;
        end
      end
    endtask

    task release_cqe(input int lid);
      for (int i = 0; i < cqe_pending.size(); i++) begin
        if (int'(cqe_pending[i].data[105:96]) == lid && cqe_pending[i].due == NEVER) begin
          cqe_pending[i].due = cycle;
          return;
        end
      end
      fail($sformatf("bench: no held CQE for LID %0d", lid));
    endtask

    task release_cqes();
      for (int i = 0; i < cqe_pending.size(); i++) begin
        if (cqe_pending[i].due == NEVER) cqe_pending[i].due = cycle + $urandom_range(cqe_latency_min, cqe_latency_max);
      end
    endtask

    task release_send(input int lid);
      for (int i = 0; i < wc_pending.size(); i++) begin
        if (wc_pending[i].kind && int'(wc_pending[i].tag[9:0]) == lid && wc_pending[i].due == NEVER) begin
          wc_pending[i].due = cycle;
          return;
        end
      end
      fail($sformatf("bench: no held SEND completion for LID %0d", lid));
    endtask

    // LID of the newest command with this remote CID, or -1
    function int lid_of_cid(input logic [15:0] cid, input int state);
      int found;
      found = -1;
      for (int lid = 0; lid < NUM_LID; lid++) begin
        if (lid_state[lid] == state && lid_cid[lid] == cid && (found < 0 || lid_accepted[lid] > lid_accepted[found])) begin
          found = lid;
        end
      end
      return found;
    endfunction

    // TESTS

    // Sustained mixed traffic, offered as fast as the block takes it
    task test_workload();
      longint window_start;
      int unsigned capsules_start;
      int unsigned completions_start;
      longint capsule_cycles;
      longint completion_cycles;
      int unsigned capsules_taken;
      int unsigned completions_taken;
      watchdog = 40000;
      start_up(8, 2047);
      read_latency = 400;
      send_latency_min = 8;
      send_latency_max = 16;
      cqe_latency_min = 24;
      cqe_latency_max = 64;
      cqe_error_percent = 2;
      traffic_write_percent = 50;
      traffic_nodata_percent = 4;
      traffic_burst_percent = 12;
      traffic_burst_length = 8;
      $display("BENCH NOTE workload: RDMA READ latency %0d cycles, write share %0d%%", read_latency,
               traffic_write_percent);
      traffic_on = 1'b1;
      wait_until_capsules(1, 2000);
      wait_cycles(800);

      // steady window
      window_start = cycle;
      capsules_start = count_capsules;
      completions_start = count_completions;
      wait_cycles(2400);
      capsule_cycles = cycle - window_start;
      completion_cycles = capsule_cycles;
      capsules_taken = count_capsules - capsules_start;
      completions_taken = count_completions - completions_start;
      traffic_on = 1'b0;

      $display("FIGURE capsules %0d", capsules_taken);
      $display("FIGURE capsule_cycles %0d", capsule_cycles);
      $display("FIGURE completions %0d", completions_taken);
      $display("FIGURE completion_cycles %0d", completion_cycles);
      check(capsule_cycles <= 6 * capsules_taken,
            $sformatf("%0d capsules in %0d cycles, slower than one every 6 cycles", capsules_taken, capsule_cycles));
      check(completion_cycles <= 6 * completions_taken,
            $sformatf("%0d CQEs in %0d cycles, slower than one every 6 cycles", completions_taken, completion_cycles));

      wait_idle(20000);
      check_counters();
      check_occupancies();
    endtask

    // One command at a time
    task test_latency();
      capsule_t capsule;
      watchdog = 30000;
      start_up(1, 2047);
      read_latency = 100;
      cqe_latency_min = 40;
      cqe_latency_max = 40;
      traffic_short_percent = 0;
      for (int i = 0; i < 12; i++) begin
        case (i % 4)
          0: capsule = read_capsule($urandom_range(255), 1 + $urandom_range(7));
          1: capsule = read_capsule($urandom_range(255), 17 + $urandom_range(200));
          2: capsule = write_capsule($urandom_range(255), 1 + $urandom_range(30));
          default: capsule = nodata_capsule($urandom_range(255));
        endcase
        send_capsule(capsule);
        wait_idle(4000);
      end
      $display("FIGURE read_entry_latency %0d", read_entry_latency);
      $display("FIGURE completion_wr_latency %0d", completion_wr_latency);
      check(read_entries_timed >= 4 && completions_timed >= 12, "latency run timed too few commands");
      check(read_entry_latency <= 7, $sformatf("read capsule to entry took %0d cycles", read_entry_latency));
      check(completion_wr_latency <= 7, $sformatf("CQE to work request took %0d cycles", completion_wr_latency));
      check_counters();
    endtask

    // Pass-through frames, requests for nodes further down and responses coming back
    task ring_pass_frames(input int count);
      ring_word_t word;
      int passed;
      ring_wait_idle();
      passed = ring_passed;
      for (int i = 0; i < count; i++) begin
        word.valid = 1'b1;
        if ($urandom_range(2) == 0) begin
          word.data = ring_header(8'($urandom()), 1'($urandom()), 1'b1, 1'($urandom()), 12'($urandom()),
                                  8'($urandom()));
        end else begin
          word.data = ring_header(8'($urandom_range(1, 255)), 1'($urandom()), 1'b0, 1'b0, 12'($urandom()),
                                  8'($urandom()));
        end
        ring_tx.push_back(word);
        word.data = $urandom();
        ring_tx.push_back(word);
        if ($urandom_range(1) == 0) begin
          word.valid = 1'b0;
          ring_tx.push_back(word);
        end
      end
      ring_wait_idle();
      wait_ring_cycles(3);
      check(ring_passed - passed == 2 * count,
            $sformatf("%0d of %0d ring words passed on", ring_passed - passed, 2 * count));
    endtask

    // A register write waits through the fill of one short core reset and is cut by a second one.
    task short_reset_during_access(input int round);
      logic [31:0] read_data;
      bit error;
      bit answered;
      if (round == 1) reg_expect(REG_ID, ID_VALUE, "ID");
      reg_write(REG_CONTROL, 32'd5);
      wait_ring_cycles(8);
      @(ring_tick);
      #1.0;
      core_reset_pulse(4);
      fork
        begin
          ring_access(1'b1, REG_CONTROL, 32'd12, read_data, error, answered);
          check(answered && error, $sformatf("register write cut by a short core reset answered %s",
                                             answered ? "without ERROR" : "never"));
        end
        begin
          wait_cycles(2);
          while (!ring_busy || ring_tx.size() > 0) @(ring_tick);
          wait_ring_cycles(2);
          check(cycle - core_release < FILL_CYCLES - 8, "bench: the write no longer waits for the fill");
          #1.0;
          core_reset_pulse(4);
        end
      join

      // The cut write may be lost or done once after the fill, and the earlier write is never replayed.
      reg_read(REG_CONTROL, read_data);
      check(read_data == 32'd9 || read_data == 32'd12,
            $sformatf("CONTROL reads %0d after two short core resets, expected 9 or 12", read_data));
      apply_register_write(REG_CONTROL, read_data);
      reg_write(REG_CONTROL, 32'd9);
    endtask

    // Short core reset with no access in flight
    task short_reset_idle(input int round);
      if (round == 1) reg_expect(REG_ID, ID_VALUE, "ID");
      reg_write(REG_CONTROL, 32'd12);
      wait_ring_cycles(8);
      @(ring_tick);
      #1.0;
      core_reset_pulse(4);
      reg_expect(REG_CONTROL, 32'd9, "CONTROL after a short core reset");
    endtask

    task test_core_reset();
      watchdog = 60000;
      start_up(4, 2047);
      for (int qp = 10; qp < 14; qp++) qp_access(qp, 1'b1, 4'b1111, qp_word(1'b1, 16'h1000 + qp, 0, 100 * qp), 1'b0);
      read_latency = 300;
      cqe_latency_min = 20;
      cqe_latency_max = 200;
      wr_ready_percent = 80;
      sqe_ready_percent = 80;
      prp_rsp_ready_percent = 80;
      traffic_qp_base = 8;
      traffic_qp_count = 8;
      traffic_burst_percent = 20;
      traffic_gap_percent = 10;
      traffic_write_percent = 45;
      traffic_on = 1'b1;
      wait_cycles(1500);

      // long core reset in mid-traffic
      fork
        core_reset_pulse(240);
        begin
          wait_cycles(6);
          for (int k = 0; k < 4; k++) prp_requests.push_front(list_base + 64'(256 * k));
          reg_expect_error(1'b0, REG_ID, 32'd0);
          ring_pass_frames(3);
          check(!rst_pin, "bench: ring work outlasted the core reset");
        end
      join
      wait_cycles(2);
      ring_hold_until = ring_cycle;
      reg_expect(REG_GENERATION, 32'd1, "GENERATION read in the first ring cycle after the core reset");
      wait_cycles(32);
      for (int index = 0; index < 4; index++) begin
        check(first_ready[index] >= 0, $sformatf("%s never ready after the core reset", READY_NAMES[index]));
        check(!first_offered[index] || first_transfer[index] == first_ready[index],
              $sformatf("%s: transfer offered through the fill not taken in its first ready cycle (ready %0d, taken %0d)",
                        READY_NAMES[index], first_ready[index] - core_release, first_transfer[index] - core_release));
      end
      $display("BENCH NOTE core_reset: ready %0d, %0d, %0d and %0d cycles after release, offered %b%b%b%b, taken at once",
               first_ready[0] - core_release, first_ready[1] - core_release, first_ready[2] - core_release,
               first_ready[3] - core_release, first_offered[0], first_offered[1], first_offered[2], first_offered[3]);
      check(first_offered[0] && first_offered[3], "bench: capsule or PRP request not offered through the fill");
      check(stale_cqes > 0 && stale_completions > 0,
            $sformatf("bench: %0d stale CQEs and %0d stale work completions, both needed", stale_cqes, stale_completions));

      // registers and queue pairs came back cleared
      for (int qp = 10; qp < 14; qp++) qp_expect(qp);
      for (int q = 0; q < 4; q++) lsq_config(q, 2047, 1'b1);
      wait_cycles(1500);
      wait_idle(30000);
      check_counters();
      check_occupancies();

      // short core resets
      traffic_defaults();
      for (int round = 0; round < 2; round++) short_reset_during_access(round);
      for (int round = 0; round < 2; round++) short_reset_idle(round);
      for (int q = 0; q < 4; q++) lsq_config(q, 2047, 1'b1);
      for (int i = 0; i < 40; i++) send_capsule(random_capsule());
      wait_idle(20000);
      check_counters();

      // both resets together bring the generation back to 0
      check(generation == 6'd7, $sformatf("bench: generation %0d before the joint reset, 7 expected", generation));
      @(ring_tick);
      #1.0;
      set_resets(1'b0, 1'b0);
      wait_ring_cycles(4);
      #1.0;
      set_resets(1'b0, 1'b1);
      @(core_tick);
      #0.3;
      set_resets(1'b1, 1'b1);
      configure(4, 2047);
      for (int i = 0; i < 20; i++) send_capsule(random_capsule());
      wait_idle(20000);
      check_counters();
    endtask

    // Ring reset a few ring cycles after a queue-pair write's data word, with capsules on that queue pair
    task ring_reset_round(input int delay);
      logic [31:0] read_data;
      logic [31:0] data_lo;
      bit error;
      bit answered;
      bit acted;
      string outcome;

      // The write disables queue pair 30, so a replay would then move its head to 50000.
      qp_access(30, 1'b1, QP_MASK_ENABLE, qp_word(1'b1, 0, 0, 0), 1'b0);
      reg_write(REG_QP_DATA_LO, 32'd50000);
      reg_write(REG_QP_DATA_HI, 32'h0000_3030);
      qp_access_begin(30, 1'b1, QP_MASK_HEAD | QP_MASK_ENABLE, 32'd50000, 32'h0000_3030);
      fork
        ring_access(1'b1, REG_QP_COMMAND, {19'd0, QP_MASK_HEAD | QP_MASK_ENABLE, 1'b1, 8'd30}, read_data, error,
                    answered);
        begin
          while (!ring_busy || ring_tx.size() > 0) @(ring_tick);
          repeat (delay) @(ring_tick);
          ring_reset_pulse(4);
        end
      join
      check(!answered || !error, "queue-pair write answered with ERROR before the ring reset");

      // access in the first ring cycle after the ring reset
      ring_hold_until = ring_cycle + 2;
      reg_read(REG_QP_DATA_LO, data_lo);
      acted = 1'b0;
      for (int i = 0; i < qp_readback.size(); i++) begin
        if (qp_readback[i][31:0] == data_lo) acted = 1'b1;
      end
      check(acted || (!answered && data_lo == 32'd50000),
            $sformatf("QP_DATA_LO after the ring reset is %h, neither the written data nor a word the write left", data_lo));
      if (answered) qp_access_end();
      else qp_access_settle();
      if (answered) outcome = "was answered";
      else if (acted) outcome = "was done in the core";
      else outcome = "was lost or still waits";
      $display("BENCH NOTE ring_reset: write cut %0d ring cycles after its data word %s", delay + 1, outcome);
      wait_cycles(300);
    endtask

    // Words in the second ring cycle after the pin are ignored, so the next one starts a frame.
    task ring_reset_release_words();
      ring_word_t word;
      int passed;
      ring_wait_idle();
      ring_reset_pulse(4);
      ring_hold_until = ring_cycle + 1;
      ring_early = 1'b1;
      passed = ring_passed;
      word.valid = 1'b1;
      word.data = ring_header(8'd7, 1'b0, 1'b0, 1'b0, REG_ID, 8'hA1);
      ring_tx.push_back(word);
      word.data = ring_header(8'd3, 1'b1, 1'b0, 1'b0, REG_CONTROL, 8'hA2);
      ring_tx.push_back(word);
      word.data = 32'h0BAD_F00D;
      ring_tx.push_back(word);
      ring_wait_idle();
      ring_early = 1'b0;
      wait_ring_cycles(3);
      check(ring_passed - passed == 2, $sformatf("%0d ring words passed right after a ring reset, 2 expected",
                                                 ring_passed - passed));
    endtask

    task test_ring_reset();
      watchdog = 50000;
      start_up(4, 2047);
      qp_access(30, 1'b1, 4'b1111, qp_word(1'b1, 16'h3030, 0, 0), 1'b0);
      read_latency = 200;
      wr_ready_percent = 90;
      sqe_ready_percent = 90;
      traffic_qp_base = 28;
      traffic_qp_count = 4;
      traffic_burst_percent = 40;
      traffic_burst_length = 12;
      traffic_write_percent = 40;
      traffic_on = 1'b1;
      wait_cycles(600);
      for (int delay = 0; delay < 4; delay++) ring_reset_round(delay);
      ring_reset_release_words();
      wait_cycles(600);
      wait_idle(20000);
      qp_expect(30);
      check_counters();
      check_occupancies();
    endtask

    // LID pool drained to empty and refilled a few LIDs at a time
    task test_pool();
      capsule_t write;
      int order [$];
      int sizes [$];
      int next;
      int taken;
      int unsigned target;
      watchdog = 100000;
      start_up(4, 2047);
      cqe_hold_all = 1'b1;
      prp_list_reads = 1'b0;
      traffic_short_percent = 0;
      for (int i = 0; i < NUM_LID; i++) send_capsule(read_capsule($urandom_range(255), 1));
      wait_until_capsules(NUM_LID, 30000);
      reg_expect(REG_STATUS, 32'h0000_0001, "STATUS with the pool empty");

      // nothing is taken while the pool is empty
      write = data_capsule(8'h01, 70, 1, 512);
      send_capsule(write);
      for (int i = 0; i < 2; i++) send_capsule(read_capsule($urandom_range(255), 1));
      wait_cycles(300);
      check(count_capsules == NUM_LID, "capsule accepted with the pool empty");

      // A read completes and its SEND completion is held. The waiting write must not get its LID,
      // and takes the LID of a second read once that one's SEND completes.
      for (int lid = 0; lid < NUM_LID; lid++) order.push_back(lid);
      order.shuffle();
      plan_send_hold[int'(lid_cid[order[0]])] = 1'b1;
      release_cqe(order[0]);
      wait_cycles(300);
      check(lid_state[order[0]] == SEND_OUT, "bench: the held read's SEND did not leave");
      check(count_capsules == NUM_LID,
            $sformatf("capsule accepted while the only LID not in use (%0d) still has its SEND outstanding", order[0]));
      release_cqe(order[1]);
      wait_until_capsules(NUM_LID + 1, 2000);
      check(lid_cid[order[1]] == remote_cid_of(write.sqe) && lid_dir[order[1]] == 2'b01,
            $sformatf("bench: write capsule not given LID %0d, freed by the second read", order[1]));
      wait_cycles(100);
      check(count_capsules == NUM_LID + 1, "capsule accepted while the only free LID has its SEND outstanding");
      release_send(order[0]);
      wait_until_capsules(NUM_LID + 2, 2000);

      // each freed LID goes to the next capsule, in the order freed
      sizes = {1, 1, 2, 3, 4, 5, 1, 2, 4, 8, 3, 1, 7, 2, 6, 1, 1, 4, 3, 2, 5, 1, 8, 2, 3};
      next = 2;
      for (int g = 0; g < sizes.size(); g++) begin
        for (int k = 0; k < sizes[g]; k++) begin
          release_cqe(order[next]);
          next++;
        end
        for (int k = 0; k < sizes[g]; k++) send_capsule(read_capsule($urandom_range(255), 1));
        target = count_capsules + sizes[g];
        wait_until_capsules(target, 4000);
      end

      // the rest, with the pool hovering near empty
      cqe_hold_all = 1'b0;
      release_cqes();
      for (int i = 0; i < 300; i++) send_capsule(read_capsule($urandom_range(255), 1));
      wait_idle(40000);
      check_counters();
    endtask

    // Write slots held, reads still flow; then a READ latency beyond the premise
    task test_slots();
      int unsigned accepted;
      int unsigned completions;
      int unsigned responses;
      longint window_start;
      int unsigned capsules_start;
      real per_capsule;
      real bound;
      watchdog = 60000;
      start_up(4, 2047);
      hold_reads = 1'b1;
      prp_list_reads = 1'b0;
      traffic_short_percent = 0;
      for (int i = 0; i < WRITE_SLOTS; i++) send_capsule(data_capsule(8'h01, $urandom_range(255), 1, 512));
      wait_until_capsules(WRITE_SLOTS, 4000);
      wait_cycles(100);
      check(waiting_writes == WRITE_SLOTS && read_order.size() == 0, "bench: the writes do not all wait for data");

      // reads pass the waiting writes
      responses = count_responses;
      for (int i = 0; i < 16; i++) begin
        send_capsule(i % 4 == 3 ? nodata_capsule($urandom_range(255)) : read_capsule($urandom_range(255), 2));
      end
      for (int waited = 0; count_responses < responses + 16 && waited < 4000; waited++) @(core_tick);
      check(count_responses >= responses + 16, "reads and commands without data stuck behind writes waiting for data");

      // a further write waits for a slot, and the reads behind it wait too
      accepted = count_capsules;
      send_capsule(data_capsule(8'h01, 3, 1, 512));
      for (int i = 0; i < 4; i++) send_capsule(read_capsule($urandom_range(255), 1));
      wait_cycles(400);
      check(count_capsules == accepted, $sformatf("%0d capsules passed the write waiting for a slot",
                                                  count_capsules - accepted));

      // READ completions are still taken while the capsule port waits
      completions = read_completions;
      release_reads(4);
      wait_cycles(16);
      check(read_completions == completions + 4,
            $sformatf("%0d of 4 READ completions taken while a write waited for a slot", read_completions - completions));
      wait_until_capsules(accepted + 5, 2000);
      hold_reads = 1'b0;
      release_reads(-1);
      wait_idle(10000);

      // beyond the premise: w x T = 500
      read_latency = 1000;
      traffic_write_percent = 50;
      traffic_nodata_percent = 0;
      traffic_on = 1'b1;
      wait_cycles(1500);
      window_start = cycle;
      capsules_start = count_capsules;
      wait_cycles(4000);
      per_capsule = real'(cycle - window_start) / real'(count_capsules - capsules_start + 1);
      bound = real'(read_latency + 40) / real'(2 * WRITE_SLOTS);
      $display("BENCH NOTE slots: READ latency %0d, write share 50%%: %0d capsules in %0d cycles, %0.2f cycles each, slot bound %0.2f",
               read_latency, count_capsules - capsules_start, cycle - window_start, per_capsule, bound);
      check(per_capsule <= 1.5 * bound, "throughput beyond the premise falls well below the slot bound");
      traffic_on = 1'b0;
      wait_idle(20000);
      check_counters();
    endtask

    // Stalled builder with READ completions arriving, long backpressure and a change of mix
    task test_stalls();
      int unsigned accepted;
      watchdog = 80000;
      start_up(4, 2047);
      read_latency = 60;
      read_jitter = 40;
      traffic_write_percent = 60;
      sqe_stall_until = cycle + 2500;
      for (int i = 0; i < 120; i++) send_capsule(random_capsule());
      wait_cycles(2500);
      sqe_ready_percent = 50;
      wait_idle(20000);

      // The entry FIFO holds 32 entries while the engine stalls, so at least as many read capsules
      // are taken before the capsule port stops.
      sqe_ready_percent = 100;
      accepted = count_capsules;
      sqe_stall_until = cycle + 1000;
      for (int i = 0; i < 128; i++) send_capsule(read_capsule($urandom_range(255), 1));
      wait_cycles(900);
      $display("BENCH NOTE stalls: %0d read capsules taken with the engine stalled", count_capsules - accepted);
      check(count_capsules - accepted >= 32,
            $sformatf("only %0d read capsules taken with the engine stalled, which the entry FIFO alone should exceed",
                      count_capsules - accepted));
      wait_idle(20000);

      // reads held at the engine, then released while only writes arrive
      sqe_ready_percent = 100;
      cqe_hold_all = 1'b1;
      traffic_write_percent = 0;
      traffic_nodata_percent = 0;
      traffic_on = 1'b1;
      wait_until_capsules(count_capsules + 150, 4000);
      traffic_on = 1'b0;
      for (int waited = 0; count_submissions < count_capsules && waited < 4000; waited++) @(core_tick);
      cqe_hold_all = 1'b0;
      traffic_write_percent = 100;
      wr_stall_until = cycle + 600;
      prp_stall_until = cycle + 500;
      traffic_on = 1'b1;
      release_cqes();
      wait_cycles(600);
      wr_ready_percent = 40;
      prp_rsp_ready_percent = 50;
      sqe_ready_percent = 40;
      wait_cycles(1200);
      traffic_write_percent = 50;
      traffic_nodata_percent = 5;
      cqe_error_percent = 10;
      wait_cycles(1200);
      traffic_on = 1'b0;
      wait_idle(40000);
      check_counters();
      check_occupancies();
    endtask

    // Configuration writes under back-to-back capsules on the same queue pairs
    task test_qp_state();
      watchdog = 60000;
      start_up(4, 2047);
      qp_access(40, 1'b1, 4'b1111, qp_word(1'b1, 16'h0040, 5, 0), 1'b1);
      qp_access(41, 1'b1, 4'b1111, qp_word(1'b1, 16'h0041, 0, 65530), 1'b1);
      qp_access(42, 1'b1, 4'b1111, qp_word(1'b0, 16'h0042, 7, 0), 1'b1);
      read_latency = 100;
      cqe_latency_min = 8;
      cqe_latency_max = 40;
      traffic_qp_base = 40;
      traffic_qp_count = 3;
      traffic_burst_percent = 50;
      traffic_burst_length = 10;
      traffic_write_percent = 30;
      traffic_refuse_percent = 5;
      traffic_on = 1'b1;
      wait_cycles(400);

      qp_access(40, 1'b1, QP_MASK_HEAD | QP_MASK_SIZE, qp_word(1'b0, 0, 9, 3), 1'b1);
      qp_access(41, 1'b0, 4'd0, 64'd0, 1'b1);
      qp_access(40, 1'b1, QP_MASK_ENABLE, qp_word(1'b0, 0, 0, 0), 1'b1);
      wait_cycles(200);
      qp_access(40, 1'b1, QP_MASK_SIZE, qp_word(1'b0, 0, 9, 0), 1'b1);
      qp_access(40, 1'b1, QP_MASK_HEAD, qp_word(1'b0, 0, 0, 2), 1'b1);
      qp_access(42, 1'b1, 4'b1111, qp_word(1'b1, 16'h4242, 4, 1), 1'b1);
      qp_access(42, 1'b1, QP_MASK_SQID, qp_word(1'b0, 16'h2424, 0, 0), 1'b1);
      qp_access(42, 1'b1, QP_MASK_HEAD | QP_MASK_ENABLE, qp_word(1'b0, 0, 0, 50000), 1'b1);
      qp_access(41, 1'b1, QP_MASK_SQID | QP_MASK_ENABLE, qp_word(1'b0, 16'h1441, 0, 0), 1'b1);
      wait_cycles(400);
      traffic_on = 1'b0;
      wait_idle(20000);
      for (int qp = 40; qp < 43; qp++) begin
        qp_expect(qp);
        check(qp_words[qp][0][48] == 1'b0, $sformatf("bench: queue pair %0d should have ended disabled", qp));
      end
      check_counters();

      qp_access_under_burst();
      qp_head_against_capsule();
      wait_idle(20000);
      check_counters();
    endtask

    // Back-to-back capsules with a queue-pair access pending, first all on the accessed queue pair,
    // then alternating with a second one
    task qp_access_under_burst();
      localparam int BURST = 96;
      int unsigned start;
      int unsigned taken;
      longint began;
      int qp;
      real interval;
      string rates;
      rates = "";
      qp_access(61, 1'b1, 4'b1111, qp_word(1'b1, 16'h6161, 0, 0), 1'b0);
      qp_access(62, 1'b1, 4'b1111, qp_word(1'b1, 16'h6262, 0, 0), 1'b0);
      for (int round = 0; round < 6; round++) begin
        start = count_capsules;
        for (int i = 0; i < BURST; i++) send_capsule(nodata_capsule((round >= 2 && i % 2 == 1) ? 62 : 61));
        wait_until_capsules(start + 6, 400);
        began = cycle;
        taken = count_capsules;
        qp = (round >= 3) ? 62 : 61;
        case (round)
          1:       qp_access(qp, 1'b1, QP_MASK_SQID, qp_word(1'b0, 16'h1661, 0, 0), 1'b1);
          3:       qp_access(qp, 1'b1, QP_MASK_ENABLE, qp_word(1'b0, 0, 0, 0), 1'b1);
          5:       qp_access(qp, 1'b1, QP_MASK_HEAD | QP_MASK_SIZE, qp_word(1'b0, 0, 40, 30), 1'b1);
          default: qp_access(qp, 1'b0, 4'd0, 64'd0, 1'b1);
        endcase
        check(qp_answer_capsules < start + BURST,
              $sformatf("access to queue pair %0d answered only after its back-to-back burst ended", qp));
        interval = real'(cycle - began) / real'(count_capsules - taken + 1);
        rates = {rates, $sformatf(" %0.2f", interval)};
        wait_idle(20000);
      end
      $display("BENCH NOTE qp_state: cycles per capsule while a queue-pair access was pending:%s", rates);
      qp_expect(61);
      qp_expect(62);
    endtask

    // A CQE on a queue pair against a capsule on the same queue pair, its beat 0 from two cycles
    // before to six cycles after the CQE. Without contention the response reads the queue pair three
    // cycles after the CQE and the capsule at its beat 0, so up to three cycles after the CQE the
    // capsule comes first and the response must carry its advanced head.
    task qp_head_against_capsule();
      capsule_t first;
      capsule_t second;
      int lid;
      int later;
      logic [15:0] head;
      string outcome;
      outcome = "";
      qp_access(60, 1'b1, 4'b1111, qp_word(1'b1, 16'h6060, 0, 100), 1'b1);
      for (int offset = -2; offset <= 6; offset++) begin
        first = read_capsule(60, 1);
        plan_cqe_hold[int'(remote_cid_of(first.sqe))] = 1'b1;
        send_capsule(first);
        for (int waited = 0; waited < 400 && lid_of_cid(remote_cid_of(first.sqe), SUBMITTED) < 0; waited++) begin
          @(core_tick);
        end
        lid = lid_of_cid(remote_cid_of(first.sqe), SUBMITTED);
        check(lid >= 0 && qp_words[60].size() == 1, "bench: command on queue pair 60 not submitted");
        if (lid < 0) return;
        wait_cycles(20);
        head = qp_words[60][0][15:0];

        // both act two cycles after the call
        second = nodata_capsule(60);
        if (offset < 0) send_capsule(second);
        else release_cqe(lid);
        repeat (offset < 0 ? -offset : offset) @(core_tick);
        if (offset < 0) release_cqe(lid);
        else send_capsule(second);
        wait_idle(4000);

        later = lid_of_cid(remote_cid_of(second.sqe), FREE);
        check(later >= 0 && lid_first_beat[later] - lid_cqe_cycle[lid] == longint'(offset),
              $sformatf("bench: beat 0 came %0d cycles after the CQE, %0d intended",
                        later >= 0 ? lid_first_beat[later] - lid_cqe_cycle[lid] : 0, offset));
        if (offset <= 3) begin
          check(lid_sent_head[lid] == head + 16'd1,
                $sformatf("response to a CQE %0d cycles before beat 0 of a capsule on its queue pair reports head %0d, expected the advanced %0d",
                          offset, lid_sent_head[lid], head + 16'd1));
        end else begin
          check(lid_sent_head[lid] == head || lid_sent_head[lid] == head + 16'd1,
                $sformatf("response reports head %0d, expected %0d or %0d", lid_sent_head[lid], head, head + 16'd1));
        end
        outcome = {outcome, $sformatf(" %0d %s", offset, lid_sent_head[lid] == head + 16'd1 ? "new" : "old")};
      end
      $display("BENCH NOTE qp_state: response head by cycles from CQE to the capsule's beat 0:%s", outcome);
    endtask

    // Errors, refusals, framing and fused commands
    task test_errors();
      capsule_t capsule;
      completion_t completion;
      cqe_t cqe;
      logic [63:0] list;
      watchdog = 60000;
      start_up(4, 2047);
      read_latency = 80;
      cqe_latency_min = 20;
      cqe_latency_max = 40;

      // failed RDMA READs
      for (int i = 0; i < 6; i++) begin
        capsule = write_capsule($urandom_range(255), random_blocks());
        plan_read_error[int'(remote_cid_of(capsule.sqe))] = 1'b1;
        send_capsule(capsule);
      end

      // failed reads send no RDMA WRITE
      for (int i = 0; i < 6; i++) begin
        capsule = read_capsule($urandom_range(255), random_blocks());
        plan_cqe_status[int'(remote_cid_of(capsule.sqe))] = int'(random_error_status());
        send_capsule(capsule);
      end

      // refusals
      send_capsule(data_capsule(8'h03, 5, 0, 512));
      send_capsule(data_capsule(8'h7F, 6, 0, 0));
      send_capsule(data_capsule(8'hFF, 7, 4, 65536));
      send_capsule(data_capsule(8'h01, 8, 4, 2047));
      send_capsule(data_capsule(8'h02, 9, 8, 4095));
      send_capsule(data_capsule(8'h05, 10, 1, 511));

      // short transfers
      send_capsule(data_capsule(8'h02, 11, 8, 65536));
      send_capsule(data_capsule(8'h01, 12, 16, 16384));
      send_capsule(data_capsule(8'h02, 13, 17, 131072));
      send_capsule(data_capsule(8'h05, 14, 24, 131072));

      // fused pair
      capsule = data_capsule(8'h05, 15, 1, 512);
      capsule.sqe[9:8] = 2'b01;
      plan_cqe_status[int'(remote_cid_of(capsule.sqe))] = 15'h000A;
      send_capsule(capsule);
      capsule = data_capsule(8'h01, 15, 1, 512);
      capsule.sqe[9:8] = 2'b10;
      plan_cqe_status[int'(remote_cid_of(capsule.sqe))] = 15'h0009;
      send_capsule(capsule);

      // SEND completions with errors still free their LIDs
      for (int i = 0; i < 3; i++) begin
        capsule = read_capsule($urandom_range(255), 1);
        plan_send_error[int'(remote_cid_of(capsule.sqe))] = 1'b1;
        send_capsule(capsule);
      end

      // framing
      capsule = read_capsule(16, 1);
      capsule.framing = FRAME_LONE_LAST;
      send_capsule(capsule);
      send_capsule(read_capsule(17, 1));
      capsule = write_capsule(18, 2);
      capsule.framing = FRAME_LONG;
      capsule.extra = 4'd2;
      send_capsule(capsule);
      send_capsule(read_capsule(19, 1));
      capsule = read_capsule(20, 1);
      capsule.framing = FRAME_LONG;
      capsule.extra = 4'd1;
      send_capsule(capsule);
      send_capsule(nodata_capsule(21));
      wait_idle(20000);

      // completions of another generation
      cqe.data = {15'd0, 1'b1, generation + 6'd5, 10'd3, 16'd0, 16'd0, 32'd0, 32'd0};
      cqe.due = cycle;
      cqe_pending.push_back(cqe);
      completion.tag = {generation + 6'd9, 10'd7};
      completion.kind = 1'b1;
      completion.error = 1'b0;
      completion.due = cycle;
      wc_pending.push_back(completion);
      completion.tag = {generation + 6'd1, 10'd8};
      completion.kind = 1'b0;
      completion.error = 1'b1;
      wc_pending.push_back(completion);
      wait_idle(2000);

      // PRP reads outside the window, misaligned, across the list end, and back to back
      list = list_base;
      prp_requests.push_back(list - 64'd32);
      prp_requests.push_back(list + 64'd262144);
      prp_requests.push_back(list + 64'd8);
      prp_requests.push_back(list + 64'd16);
      prp_requests.push_back(list + 64'(256 * 1023 + 224));
      prp_requests.push_back(list + 64'(256 * 512 + 192));
      for (int k = 0; k < 16; k++) prp_requests.push_back(list + 64'(256 * $urandom_range(1023) + 32 * (k % 8)));
      wait_idle(2000);
      prp_stall_until = cycle + 50;
      for (int k = 0; k < 24; k++) prp_requests.push_back(list + 64'(32 * $urandom_range(8191)));
      wait_cycles(60);
      prp_rsp_ready_percent = 50;
      wait_idle(2000);
      prp_rsp_ready_percent = 100;

      // lengths with 4 KB blocks
      reg_write(REG_CONTROL, 32'd12);
      send_capsule(data_capsule(8'h01, 22, 2, 8192));
      send_capsule(data_capsule(8'h02, 23, 3, 12287));
      send_capsule(data_capsule(8'h02, 24, 1, 65536));
      send_capsule(data_capsule(8'h05, 25, 32, 131072));
      send_capsule(data_capsule(8'h01, 26, 33, 131072));
      wait_idle(6000);
      reg_write(REG_CONTROL, 32'd9);
      check_counters();
    endtask

    // NUM_LSQ is one above the last LSQ_CONFIG that answers without ERROR
    task find_num_lsq();
      logic [31:0] data;
      bit error;
      bit answered;
      int low;
      int high;
      int middle;
      low = 31;
      high = MAX_LSQ;
      ring_access(1'b0, REG_LSQ_CONFIG + 12'(4 * low), 32'd0, data, error, answered);
      check(answered && !error, "LSQ_CONFIG[31] unmapped");
      while (high - low > 1) begin
        middle = (low + high) / 2;
        ring_access(1'b0, REG_LSQ_CONFIG + 12'(4 * middle), 32'd0, data, error, answered);
        if (answered && !error) low = middle;
        else high = middle;
      end
      num_lsq = high;
      last_lsq = num_lsq - 1;
      $display("BENCH NOTE %s: NUM_LSQ %0d", test_name, num_lsq);
    endtask

    // Round robin, full and disabled queues, and CQE queue numbers
    task test_lsq();
      int unsigned submitted;
      int lid;
      watchdog = 60000;
      traffic_defaults();
      power_on();
      find_num_lsq();
      reg_expect_error(1'b1, REG_LSQ_CONFIG + 12'(4 * num_lsq), 32'h0000_8001);

      configure(0, 0);
      prp_list_reads = 1'b0;
      cqe_latency_min = 10;
      cqe_latency_max = 30;

      // a submission and a CQE for one queue meet at every offset
      lsq_config(0, 2047, 1'b1);
      for (int latency = 0; latency < 24; latency++) begin
        cqe_latency_min = latency;
        cqe_latency_max = latency;
        submitted = count_submissions;
        for (int i = 0; i < 6; i++) send_capsule(read_capsule($urandom_range(255), 1));
        for (int waited = 0; count_submissions < submitted + 6 && waited < 2000; waited++) @(core_tick);
      end
      wait_idle(8000);
      lsq_expect(0);
      cqe_latency_min = 10;
      cqe_latency_max = 30;

      // LSQ_CONFIG writes while entries are chosen
      traffic_write_percent = 0;
      traffic_nodata_percent = 0;
      sqe_ready_percent = 70;
      traffic_on = 1'b1;
      for (int k = 0; k < 48; k++) begin
        wait_cycles($urandom_range(7));
        lsq_config(1, 2047, k % 2 == 0);
      end
      wait_idle(8000);
      sqe_ready_percent = 100;
      lsq_expect(0);
      lsq_expect(1);


      // round robin over the enabled queues
      lsq_config(3, 2047, 1'b1);
      lsq_config(4, 2047, 1'b1);
      lsq_config(9, 2047, 1'b1);
      lsq_config(num_lsq - 1, 2047, 1'b1);
      for (int i = 0; i < 15; i++) send_capsule(read_capsule($urandom_range(255), 1));
      wait_idle(6000);

      // every queue disabled: entries wait
      lsq_config(0, 2047, 1'b0);
      lsq_config(3, 2047, 1'b0);
      lsq_config(4, 2047, 1'b0);
      lsq_config(9, 2047, 1'b0);
      lsq_config(num_lsq - 1, 2047, 1'b0);
      cqe_hold_all = 1'b1;
      rr_exact = 1'b1;
      submitted = count_submissions;
      for (int i = 0; i < 3; i++) send_capsule(read_capsule($urandom_range(255), 1));
      wait_cycles(300);
      check(count_submissions == submitted, "entry submitted with every queue disabled");

      // small depths: entries wait while every enabled queue is full
      lsq_config(5, 2, 1'b1);
      wait_cycles(200);
      check(count_submissions == submitted + 2,
            $sformatf("%0d entries into a queue of depth 2", count_submissions - submitted));
      lsq_expect(5);
      lsq_config(7, 1, 1'b1);
      wait_cycles(200);
      check(count_submissions == submitted + 3, "waiting entry not sent to the queue enabled for it");
      lsq_expect(7);
      for (int i = 0; i < 2; i++) send_capsule(read_capsule($urandom_range(255), 1));
      wait_cycles(300);
      check(count_submissions == submitted + 3, "entry submitted while every queue is full");

      // a CQE makes room in its own queue
      lid = -1;
      for (int l = 0; l < NUM_LID; l++) if (lid < 0 && lid_state[l] == SUBMITTED && lid_sq[l] == 5) lid = l;
      release_cqe(lid);
      wait_cycles(200);
      check(count_submissions == submitted + 4, "entry not sent after its queue got room");
      lsq_expect(5);

      // CQE queue numbers at or above NUM_LSQ are ignored
      for (int i = 0; i < cqe_pending.size(); i++) begin
        if (cqe_pending[i].data[95:80] == 16'd7 && cqe_pending[i].due == NEVER) begin
          cqe_pending[i].data[95:80] = 16'(num_lsq);
          cqe_pending[i].due = cycle;
          break;
        end
      end
      wait_cycles(200);
      lsq_expect(7);
      check(count_submissions == submitted + 4, "entry sent although its queue stayed full");

      // occupancy saturates at zero
      for (int i = 0; i < cqe_pending.size(); i++) begin
        if (cqe_pending[i].data[95:80] == 16'd5 && cqe_pending[i].due == NEVER) begin
          cqe_pending[i].data[95:80] = 16'd9;
          cqe_pending[i].due = cycle;
          break;
        end
      end
      wait_cycles(200);
      lsq_expect(9);
      lsq_expect(5);

      // drain through a deep queue
      rr_exact = 1'b0;
      cqe_hold_all = 1'b0;
      release_cqes();
      lsq_config(0, 2047, 1'b1);
      wait_idle(8000);
      check_counters();
      check_occupancies();

      // every queue filled to its share of the pool, then emptied, twice
      for (int q = 0; q < num_lsq; q++) lsq_config(q, NUM_LID / num_lsq, 1'b1);
      rr_exact = 1'b1;
      for (int round = 0; round < 2; round++) fill_every_queue();
      check_occupancies();

      check_occupancies();
    endtask

    task fill_every_queue();
      int lid;
      int room;
      int unsigned submitted;
      room = 0;
      for (int q = 0; q < num_lsq; q++) room += int'(lsq_depth[q]) - lsq_occupancy[q];
      cqe_hold_all = 1'b1;
      submitted = count_submissions;
      for (int i = 0; i <= room; i++) send_capsule(read_capsule($urandom_range(255), 1));
      for (int waited = 0; count_submissions < submitted + room && waited < 8000; waited++) @(core_tick);
      wait_cycles(200);
      check(count_submissions == submitted + room,
            $sformatf("%0d entries submitted with room for %0d in all queues", count_submissions - submitted, room));

      // one CQE makes room in exactly one queue, which takes the waiting entry
      lid = -1;
      for (int l = 0; l < NUM_LID; l++) if (lid < 0 && lid_state[l] == SUBMITTED) lid = l;
      release_cqe(lid);
      wait_cycles(200);
      check(count_submissions == submitted + room + 1, "waiting entry not sent to the queue a CQE made room in");
      rr_exact = 1'b0;
      cqe_hold_all = 1'b0;
      release_cqes();
      wait_idle(8000);
      rr_exact = 1'b1;
    endtask

    task release_queue_cqes(input int q, input int count);
      int released;
      released = 0;
      for (int i = 0; i < cqe_pending.size() && released < count; i++) begin
        if (int'(cqe_pending[i].data[95:80]) == q && cqe_pending[i].due == NEVER) begin
          cqe_pending[i].due = cycle + released;
          released++;
        end
      end
      if (released < count) fail($sformatf("bench: %0d held CQEs of queue %0d, %0d asked for", released, q, count));
    endtask

    // The register is read once every released CQE has had its response, since the specification
    // does not say how soon after its handshake a CQE leaves the occupancy.
    task drain_queue_to(input int q, input int level);
      int waited;
      release_queue_cqes(q, lsq_occupancy[q] - level);
      waited = 0;
      while ((lsq_occupancy[q] > level || response_order.size() > 0) && waited < 4000) begin
        @(core_tick);
        waited++;
      end
      check(lsq_occupancy[q] == level && response_order.size() == 0,
            $sformatf("bench: queue %0d at %0d entries with %0d responses due, %0d wanted", q, lsq_occupancy[q],
                      response_order.size(), level));
      wait_cycles(32);
      lsq_expect(q);
    endtask

    // More than 256 entries outstanding in one queue, against its depth and back to empty
    task test_lsq_deep();
      int deep;
      int shallow;
      int depth;
      int waiting;
      int levels [$];
      int unsigned submitted;
      watchdog = 60000;
      traffic_defaults();
      power_on();
      find_num_lsq();
      configure(0, 0);
      prp_list_reads = 1'b0;
      cqe_latency_min = 10;
      cqe_latency_max = 30;

      // A queue in the upper half, so that its number has high bits set, and a shallow one that
      // fills first. Every other queue stays disabled.
      deep = (num_lsq > 99) ? 99 : num_lsq - 1;
      shallow = 2;
      depth = 600;
      waiting = 4;
      lsq_config(shallow, 3, 1'b1);
      lsq_config(deep, depth, 1'b1);

      // fill both queues, with entries left waiting
      cqe_hold_all = 1'b1;
      rr_exact = 1'b1;
      submitted = count_submissions;
      for (int i = 0; i < depth + 3 + waiting; i++) send_capsule(read_capsule($urandom_range(255), 1));
      for (int waited = 0; count_submissions < submitted + depth + 3 && waited < 20000; waited++) @(core_tick);
      wait_cycles(300);
      check(count_submissions == submitted + depth + 3,
            $sformatf("%0d entries submitted with room for %0d", count_submissions - submitted, depth + 3));
      lsq_expect(deep);
      lsq_expect(shallow);

      // each CQE of the deep queue lets one waiting entry in
      release_queue_cqes(deep, waiting);
      wait_cycles(300);
      check(count_submissions == submitted + depth + 3 + waiting,
            $sformatf("%0d of %0d waiting entries sent after the deep queue got room",
                      count_submissions - submitted - depth - 3, waiting));
      lsq_expect(deep);
      lsq_expect(shallow);

      // down across 512 and 256, read at each step
      levels = {513, 512, 511, 300, 257, 256, 255, 254, 100, 0};
      foreach (levels[i]) drain_queue_to(deep, levels[i]);
      lsq_expect(shallow);

      // the emptied queue takes entries again
      submitted = count_submissions;
      for (int i = 0; i < 8; i++) send_capsule(read_capsule($urandom_range(255), 1));
      for (int waited = 0; count_submissions < submitted + 8 && waited < 2000; waited++) @(core_tick);
      check(count_submissions == submitted + 8, "entries not sent to the emptied deep queue");
      wait_cycles(20);
      lsq_expect(deep);

      rr_exact = 1'b0;
      cqe_hold_all = 1'b0;
      release_cqes();
      wait_idle(10000);
      check_counters();
      check_occupancies();
    endtask

    task reg_expect_counter(input logic [11:0] address, input string name);
      logic [31:0] data;
      int unsigned lowest;
      int unsigned highest;
      lowest = (address == REG_CAPSULES) ? count_capsules : count_submissions;
      reg_read(address, data);
      highest = (address == REG_CAPSULES) ? count_capsules : count_submissions;
      check(data >= lowest && data <= highest, $sformatf("%s read %0d during traffic, between %0d and %0d expected",
                                                         name, data, lowest, highest));
    endtask

    // Registers, pass-through and the node's own requests
    task test_ring();
      logic [31:0] data;
      logic [11:0] unmapped [$];
      logic [11:0] read_only [$];
      ring_word_t word;
      watchdog = 60000;
      start_up(2, 2047);
      traffic_backlog = 1;
      traffic_gap_percent = 60;
      traffic_on = 1'b1;

      // read-only and unmapped addresses during traffic
      reg_expect(REG_ID, ID_VALUE, "ID");
      read_only = {REG_ID, REG_STATUS, REG_GENERATION, REG_CAPSULES, REG_SUBMISSIONS, REG_COMPLETIONS, REG_RESPONSES,
                    REG_STALE_DROPS, REG_REFUSALS, REG_PRP_ERRORS, REG_PROTOCOL_ERRS, REG_WC_ERRORS};
      foreach (read_only[i]) reg_expect_error(1'b1, read_only[i], 32'hFFFF_FFFF);
      reg_expect(REG_ID, ID_VALUE, "ID after a write");
      unmapped = {12'h02C, 12'h054, 12'h0FC, 12'h001, 12'h006, REG_LSQ_CONFIG + 12'(4 * MAX_LSQ), 12'hFFC, 12'h800};
      foreach (unmapped[i]) begin
        reg_expect_error(1'b0, unmapped[i], 32'd0);
        reg_expect_error(1'b1, unmapped[i], 32'h0000_000F);
      end
      reg_expect(REG_CONTROL, 32'd9, "CONTROL");
      reg_expect(REG_GENERATION, 32'd0, "GENERATION");
      reg_read(REG_STATUS, data);
      check(data[0] == 1'b1 && data[15:1] == 15'd0 && data[31:27] == 5'd0, $sformatf("STATUS reads %h", data));
      reg_expect_counter(REG_CAPSULES, "CAPSULES");
      reg_expect_counter(REG_SUBMISSIONS, "SUBMISSIONS");

      // queue-pair command and data registers
      reg_write(REG_QP_COMMAND, 32'h0000_0007);
      reg_expect(REG_QP_COMMAND, 32'h0000_0007, "QP_COMMAND");
      reg_write(REG_QP_DATA_LO, 32'h1234_5678);
      reg_expect(REG_QP_DATA_LO, 32'h1234_5678, "QP_DATA_LO");
      reg_write(REG_QP_DATA_HI, 32'hFFFF_FFFF);
      reg_expect(REG_QP_DATA_HI, 32'h0001_FFFF, "QP_DATA_HI");

      // frames for other nodes
      ring_pass_frames(12);

      // a second request while the first is in progress is dropped
      ring_wait_idle();
      ring_request = ring_header(8'd0, 1'b0, 1'b0, 1'b0, REG_CONTROL, ring_tag);
      ring_tag = ring_tag + 8'd1;
      ring_busy = 1'b1;
      ring_answered = 1'b0;
      word.valid = 1'b1;
      word.data = ring_request;
      ring_tx.push_back(word);
      word.data = 32'd0;
      ring_tx.push_back(word);
      word.data = ring_header(8'd0, 1'b1, 1'b0, 1'b0, REG_CONTROL, 8'hEE);
      ring_tx.push_back(word);
      word.data = 32'd5;
      ring_tx.push_back(word);
      for (int waited = 0; !ring_answered && waited < RING_TIMEOUT; waited++) @(ring_tick);
      check(ring_answered && !ring_response_header[10] && ring_response_data == 32'd9,
            $sformatf("first of two requests answered %b with %h", ring_answered, ring_response_data));
      wait_ring_cycles(40);
      reg_expect(REG_CONTROL, 32'd9, "CONTROL after a dropped write");

      // writable fields, with traffic paused
      wait_idle(10000);
      reg_write(REG_CONTROL, 32'hFFFF_FFFF);
      reg_expect(REG_CONTROL, 32'h0000_000F, "CONTROL");
      reg_write(REG_CONTROL, 32'd9);
      reg_write(REG_SLOT_BASE_LO, 32'hFFFF_FFFF);
      reg_expect(REG_SLOT_BASE_LO, 32'hF800_0000, "SLOT_BASE_LO");
      reg_write(REG_SLOT_BASE_HI, 32'hA5A5_0001);
      reg_expect(REG_SLOT_BASE_HI, 32'hA5A5_0001, "SLOT_BASE_HI");
      reg_write(REG_PRP_BASE_LO, 32'hFFFF_FFFF);
      reg_expect(REG_PRP_BASE_LO, 32'hFFFC_0000, "PRP_LIST_BASE_LO");
      reg_write(REG_PRP_BASE_HI, 32'h0000_5A5A);
      reg_expect(REG_PRP_BASE_HI, 32'h0000_5A5A, "PRP_LIST_BASE_HI");
      reg_write(REG_LSQ_CONFIG + 12'd4, 32'hFFFF_FFFF);
      lsq_expect(1);
      lsq_config(1, 2047, 1'b1);

      // traffic with the new bases
      traffic_on = 1'b1;
      ring_pass_frames(6);
      wait_cycles(800);
      wait_idle(10000);
      check_counters();
      check_occupancies();
    endtask

    // EDGES

    function void core_edge(input core_port_t sample);
      port = sample;
      cycle = cycle + 1;
      track_core_reset();
      note_first_beats();
      if (core_active && port.rst_n) begin
        observe_capsule();
        observe_work_request();
        observe_work_completion();
        observe_entry();
        observe_cqe();
        observe_prp();
      end
      if (core_armed) check_port_rules();
      note_stalls();
      drive_capsules();
      drive_completions();
      drive_cqes();
      drive_prp_requests();
      if (cycle > watchdog) begin
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog));
        finish_run();
      end

      drive.tp_cap_valid = drive_cap_valid;
      drive.tp_cap_data = drive_cap_beat.data;
      drive.tp_cap_last = drive_cap_beat.last;
      drive.tp_cap_qp = drive_cap_beat.qp;
      drive.tp_cap_rbuf = drive_cap_beat.rbuf;
      drive.tp_wr_ready = draw(wr_ready_percent) && cycle >= wr_stall_until;
      drive.tp_wc_valid = wc_busy;
      drive.tp_wc_tag = wc_current.tag;
      drive.tp_wc_kind = wc_current.kind;
      drive.tp_wc_error = wc_current.error;
      drive.nq_sqe_ready = draw(sqe_ready_percent) && cycle >= sqe_stall_until;
      drive.nq_cqe_valid = cqe_busy;
      drive.nq_cqe_data = cqe_current.data;
      drive.nq_prp_req_valid = prp_requests.size() > 0;
      drive.nq_prp_req_addr = prp_requests.size() > 0 ? prp_requests[0] : 64'd0;
      drive.nq_prp_rsp_ready = draw(prp_rsp_ready_percent) && cycle >= prp_stall_until;
      drive.scan_in = 12'($urandom());
    endfunction

    function void ring_edge(input ring_port_t sample);
      ring_port = sample;
      ring_cycle = ring_cycle + 1;

      ring_observe_output();

      if (!ring_port.ring_rst_n) begin
        ring_low_edges++;
        ring_high_edges = 0;
        if (ring_low_edges == 1) begin
          if (ring_busy) ring_lost = 1'b1;
          ring_busy = 1'b0;
          ring_in_second = 1'b0;
          ring_response_words = 0;
        end
        if (ring_low_edges >= 3) ring_armed = 1'b1;
        ring_judge = (ring_low_edges >= 3) ? 1 : 0;
      end else begin
        ring_low_edges = 0;
        ring_high_edges++;
        if (!ring_armed) begin
          ring_judge = 0;
        end else if (ring_high_edges < 3) begin
          ring_judge = 1;
          ring_in_second = 1'b0;
        end else begin
          ring_judge = 2;
          ring_classify_input();
        end
      end

      if (ring_tx.size() > 0 && ring_cycle >= ring_hold_until && ring_port.ring_rst_n
          && (ring_high_edges >= 2 || ring_early)) begin
        drive.ring_in_valid = ring_tx[0].valid;
        drive.ring_in_data = ring_tx[0].data;
        void'(ring_tx.pop_front());
      end else begin
        drive.ring_in_valid = 1'b0;
        drive.ring_in_data = 32'($urandom());
      end
    endfunction

    // START

    function new();
      drive = '0;
      for (int index = 0; index < 4; index++) begin
        first_ready[index] = -1;
        first_transfer[index] = -1;
        first_offered[index] = 1'b0;
      end
      for (int q = 0; q < MAX_LSQ; q++) begin
        lsq_depth[q] = '0;
        lsq_enable[q] = 1'b0;
        lsq_occupancy[q] = 0;
      end
      for (int lid = 0; lid < NUM_LID; lid++) lid_state[lid] = FREE;
      for (int qp = 0; qp < NUM_QP; qp++) qp_capsule_count[qp] = 0;
      qp_clear_all();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
    endfunction

    task run();
      void'($urandom(seed));
      case (test_name)
        "workload":   test_workload();
        "latency":    test_latency();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "pool":       test_pool();
        "slots":      test_slots();
        "stalls":     test_stalls();
        "qp_state":   test_qp_state();
        "errors":     test_errors();
        "lsq":        test_lsq();
        "lsq_deep":   test_lsq_deep();
        "ring":       test_ring();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
