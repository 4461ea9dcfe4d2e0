diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,15 +67,15 @@
     "plusargs": [
       "+test=workload",
       "+test=latency,late_mixed",
-      "+test=core_reset,late_reset",
-      "+test=ring_reset,late_ring_reset",
+      "+test=core_reset,late_reset,revb_core_reset",
+      "+test=ring_reset,late_ring_reset,revb_ring_reset",
       "+test=pool,late_lids",
-      "+test=slots,late_slots",
-      "+test=stalls",
+      "+test=slots,late_slots,revb_rate_edge",
+      "+test=stalls,revb_builder",
       "+test=qp_state,late_disable",
       "+test=errors,late_refusals,late_boundary",
       "+test=lsq",
-      "+test=ring",
+      "+test=ring,revb_ring_time",
       "+test=lsq_deep"
     ]
   },
diff -ruN a/tb/nto_bench.sv b/tb/nto_bench.sv
--- a/tb/nto_bench.sv
+++ b/tb/nto_bench.sv
@@ -1672,6 +1672,7 @@
     endfunction
 
     `include "nto_bench_late.svh"
+    `include "nto_bench_revb.svh"
 
     // TESTS
 
diff -ruN a/tb/nto_bench_late.svh b/tb/nto_bench_late.svh
--- a/tb/nto_bench_late.svh
+++ b/tb/nto_bench_late.svh
@@ -818,6 +818,6 @@
         "late_slots":      test_late_slots();
         "late_reset":      test_late_reset();
         "late_ring_reset": test_late_ring_reset();
-        default:           fail($sformatf("unknown test %s", test_name));
+        default:           run_revb_test();
       endcase
     endtask
diff -ruN a/tb/nto_bench_revb.svh b/tb/nto_bench_revb.svh
--- a/tb/nto_bench_revb.svh
+++ b/tb/nto_bench_revb.svh
@@ -0,0 +1,951 @@
+    // TIMED REGISTER ACCESS
+
+    // Ring cycles are counted from the one in which the request header is on ring_in.
+    localparam int REGISTER_CLKS = 8;        // core part of a register access, at most
+    localparam int COMMAND_CLKS = 10;        // core part of a QP_COMMAND access on an idle core, at most
+    localparam int COMMAND_BUSY_CLKS = 13;   // with the wait at the queue-pair word
+    localparam int CORE_CLKS_MIN = 7;
+    longint      timed_header_cycle;         // ring cycle of the request header
+    int          timed_header_at;            // response header on ring_out
+    int          timed_last_at;              // last response word on ring_out
+    bit          timed_edge_late [16];       // clk edge n after the hand-off comes after the next ring edge
+    int          timed_passed;               // words of other frames passed while the access was open
+    int          timed_reset_kind = 0;       // 0 none, 1 ring reset, 2 core reset
+    int          timed_reset_cycle = 1;      // the pin falls 1 ns after the first clk edge of this ring cycle
+    int          timed_reset_edges = 1;      // ring edges until the pin rises again
+    longint      timed_release_ring = 0;     // ring cycle in which the pin rose
+
+    // The pin rises 1 ns (ring reset) or 2 ns (core reset) after the first clk edge that follows
+    // the last ring edge it is held over. Ring edges are counted on clk edges, because this thread
+    // starts while nothing waits for ring_tick, and Verilator may then let its first wait through.
+    task timed_reset();
+      longint last_edge;
+      #1.0;
+      if (timed_reset_kind == 1) set_resets(rst_pin, 1'b0);
+      else set_resets(1'b0, ring_rst_pin);
+      last_edge = ring_cycle + timed_reset_edges;
+      while (ring_cycle < last_edge) @(core_tick);
+      if (timed_reset_kind == 1) begin
+        #1.0;
+        set_resets(rst_pin, 1'b1);
+      end else begin
+        #2.0;
+        set_resets(1'b1, ring_rst_pin);
+      end
+      timed_release_ring = ring_cycle;
+    endtask
+
+    // The request is queued with 'gap' idle words and a frame for another node behind it, or alone
+    // for a negative gap. The loop wakes on every clk edge and takes each ring edge once, so that the
+    // clk edges after the hand-off can be placed against the ring edge that follows it.
+    task timed_access(input bit write, input logic [11:0] address, input logic [31:0] data, input int gap,
+                      output logic [31:0] read_data, output bit error, output bit answered);
+      ring_word_t word;
+      longint seen_ring;
+      int clk_after;
+      int waited;
+      int passed;
+      int pushed;
+      ring_wait_idle();
+      ring_request = ring_header(8'd0, write, 1'b0, 1'b0, address, ring_tag);
+      ring_tag = ring_tag + 8'd1;
+      ring_busy = 1'b1;
+      ring_lost = 1'b0;
+      ring_answered = 1'b0;
+      word.valid = 1'b1;
+      word.data = ring_request;
+      ring_tx.push_back(word);
+      word.data = write ? data : 32'd0;
+      ring_tx.push_back(word);
+      if (gap >= 0) begin
+        word.valid = 1'b0;
+        for (int i = 0; i < gap; i++) ring_tx.push_back(word);
+        word.valid = 1'b1;
+        if (gap % 2 == 0) word.data = ring_header(8'd3, 1'b1, 1'b0, 1'b0, REG_CONTROL, 8'hC3);
+        else word.data = ring_header(8'd0, 1'b0, 1'b1, 1'b0, REG_ID, 8'hC4);
+        ring_tx.push_back(word);
+        word.data = 32'hFACE_0000 + 32'(gap);
+        ring_tx.push_back(word);
+      end
+
+      pushed = ring_tx.size();
+      passed = ring_passed;
+      seen_ring = ring_cycle;
+      timed_header_cycle = -1;
+      timed_header_at = -1;
+      timed_last_at = -1;
+      foreach (timed_edge_late[n]) timed_edge_late[n] = 1'b0;
+      clk_after = 0;
+      waited = 0;
+      while (!ring_answered && !ring_lost) begin
+        @(core_tick);
+        if (timed_header_cycle >= 0 && ring_cycle > timed_header_cycle) begin
+          clk_after++;
+          if (clk_after < 16) timed_edge_late[clk_after] = ring_cycle > timed_header_cycle + 1;
+        end
+        if (ring_cycle == seen_ring) continue;
+        seen_ring = ring_cycle;
+        waited++;
+
+        // the header goes out at the first ring edge that takes a word from the queue
+        if (timed_header_cycle < 0 && ring_tx.size() < pushed) timed_header_cycle = ring_cycle + 1;
+        if (ring_cycle == timed_header_cycle) begin
+          checks++;
+          if (!(ring_port.ring_in_valid && ring_port.ring_in_data == ring_request)) fail("bench: timed request not on ring_in");
+        end
+        if (timed_reset_kind != 0 && timed_header_cycle >= 0 && ring_cycle == timed_header_cycle + timed_reset_cycle - 1) begin
+          fork
+            timed_reset();
+          join_none
+        end
+
+        if (timed_header_cycle >= 0 && timed_header_at < 0 && ring_response_words == 1) begin
+          timed_header_at = int'(ring_cycle - timed_header_cycle);
+        end
+        if (ring_answered) timed_last_at = int'(ring_cycle - timed_header_cycle);
+        if (waited > RING_TIMEOUT) begin
+          fail($sformatf("no ring response to %s of %h", write ? "write" : "read", address));
+          ring_busy = 1'b0;
+          break;
+        end
+      end
+      timed_passed = ring_passed - passed;
+      answered = ring_answered;
+      error = ring_response_header[10];
+      read_data = ring_response_data;
+      if (answered) begin
+        checks++;
+        if ((write || error) && read_data !== 32'd0) begin
+          fail($sformatf("ring response to %s of %h carries data %h", write ? "write" : "read", address, read_data));
+        end
+      end
+
+      // a cut request leaves the pin low for a while yet
+      if (timed_reset_kind != 0) begin
+        while (!rst_pin || !ring_rst_pin) @(ring_tick);
+        timed_reset_kind = 0;
+      end
+    endtask
+
+    // Cycles of the last response word that the timing table allows, as a mask. Cycle 7 is allowed
+    // where the core's part can end after the first ring edge that follows the hand-off, and cycle 6
+    // only where it can end before.
+    function logic [15:0] allowed_last(input int core_clks);
+      logic [15:0] allowed;
+      allowed = '0;
+      if (!timed_edge_late[CORE_CLKS_MIN]) allowed[6] = 1'b1;
+      if (timed_edge_late[core_clks]) allowed[7] = 1'b1;
+      return allowed;
+    endfunction
+
+    function string cycles_text(input logic [15:0] mask);
+      string text;
+      text = "";
+      for (int c = 0; c < 16; c++) begin
+        if (mask[c]) text = (text == "") ? $sformatf("%0d", c) : $sformatf("%s or %0d", text, c);
+      end
+      return text;
+    endfunction
+
+    task check_access_time(input string what, input int core_clks, inout string record);
+      logic [15:0] allowed;
+      allowed = allowed_last(core_clks);
+      check(timed_last_at >= 0 && timed_last_at < 16 && allowed[timed_last_at],
+            $sformatf("%s: last response word in ring cycle %0d after its header, %s allowed", what, timed_last_at,
+                      cycles_text(allowed)));
+      check(timed_header_at == timed_last_at - 1,
+            $sformatf("%s: response header in cycle %0d, data in cycle %0d", what, timed_header_at, timed_last_at));
+      record = {record, $sformatf(" %0d", timed_last_at)};
+    endtask
+
+    // REGISTER ACCESS TIME
+
+    task test_revb_ring_time();
+      logic [31:0] read_data;
+      logic [31:0] value;
+      logic [15:0] allowed;
+      bit error;
+      bit answered;
+      int qp;
+      int header_due;
+      bit matched;
+      string writes;
+      string reads;
+      string commands;
+      string passes;
+      watchdog = cycle + 30000;
+      traffic_defaults();
+      power_on();
+      wait_cycles(FILL_CYCLES + 40);
+      reg_expect(REG_STATUS, {5'd0, 11'(NUM_LID), 15'd0, 1'b1}, "STATUS before the timed accesses");
+      writes = "";
+      reads = "";
+      commands = "";
+      passes = "";
+
+      for (int round = 0; round < 4; round++) begin
+        value = 32'(10 + round);
+        timed_access(1'b1, REG_CONTROL, value, -1, read_data, error, answered);
+        check(answered && !error, $sformatf("timed write of CONTROL answered %s", answered ? "with ERROR" : "never"));
+        if (answered && !error) apply_register_write(REG_CONTROL, value);
+        check_access_time("register write", REGISTER_CLKS, writes);
+
+        timed_access(1'b0, REG_CONTROL, 32'd0, -1, read_data, error, answered);
+        check(answered && !error && read_data == 32'(lba_shift),
+              $sformatf("timed read of CONTROL answered %b, error %b, data %h, %h expected", answered, error, read_data,
+                        lba_shift));
+        check_access_time("register read", REGISTER_CLKS, reads);
+
+        timed_access(1'b0, REG_ID, 32'd0, -1, read_data, error, answered);
+        check(answered && !error && read_data == ID_VALUE, $sformatf("timed read of ID gave %h", read_data));
+        check_access_time("register read", REGISTER_CLKS, reads);
+
+        // queue-pair write, then a queue-pair read of the same pair
+        qp = 200 + round;
+        reg_write(REG_QP_DATA_HI, 32'(16'h7700 + round));
+        qp_access_begin(qp, 1'b1, QP_MASK_SQID, 32'd0, 32'(16'h7700 + round));
+        timed_access(1'b1, REG_QP_COMMAND, {19'd0, QP_MASK_SQID, 1'b1, 8'(qp)}, -1, read_data, error, answered);
+        check(answered && !error, $sformatf("timed queue-pair write answered %s", answered ? "with ERROR" : "never"));
+        qp_access_end();
+        check_access_time("QP_COMMAND write", COMMAND_CLKS, commands);
+
+        qp_access_begin(qp, 1'b0, 4'd0, 32'd0, 32'd0);
+        timed_access(1'b1, REG_QP_COMMAND, {19'd0, 4'd0, 1'b0, 8'(qp)}, -1, read_data, error, answered);
+        check(answered && !error, $sformatf("timed queue-pair read answered %s", answered ? "with ERROR" : "never"));
+        qp_access_end();
+        check_access_time("QP_COMMAND read", COMMAND_CLKS, commands);
+        reg_expect(REG_QP_DATA_HI, 32'(16'h7700 + round), "QP_DATA_HI after the timed queue-pair read");
+      end
+
+      // A frame for another node has its header 'gap' cycles after the request's data word. Its
+      // words leave one cycle later each, and the response starts in the first cycle after them, or
+      // at its own time if that is later.
+      for (int gap = 0; gap < 3; gap++) begin
+        timed_access(1'b0, REG_ID, 32'd0, gap, read_data, error, answered);
+        check(answered && !error && read_data == ID_VALUE, $sformatf("read of ID with a frame passing gave %h", read_data));
+        check(timed_passed == 2, $sformatf("%0d words of the other frame passed on, 2 expected", timed_passed));
+        allowed = allowed_last(REGISTER_CLKS);
+        matched = 1'b0;
+        for (int last = 0; last < 16; last++) begin
+          header_due = (last - 1 > gap + 5) ? last - 1 : gap + 5;
+          if (allowed[last] && timed_header_at == header_due) matched = 1'b1;
+        end
+        check(matched && timed_last_at == timed_header_at + 1,
+              $sformatf("frame for another node in cycles %0d and %0d: response header in cycle %0d and data in cycle %0d",
+                        gap + 2, gap + 3, timed_header_at, timed_last_at));
+        passes = {passes, $sformatf(" %0d:%0d", gap + 2, timed_header_at)};
+      end
+
+      $display("BENCH NOTE revb_ring_time: last response word in ring cycle, register writes%s, reads%s, QP_COMMAND%s",
+               writes, reads, commands);
+      $display("BENCH NOTE revb_ring_time: other frame's header in cycle and response header in cycle:%s", passes);
+      reg_expect(REG_CONTROL, 32'(lba_shift), "CONTROL after the timed accesses");
+      for (int round = 0; round < 4; round++) qp_expect(200 + round);
+      reg_write(REG_CONTROL, 32'd9);
+
+      // The same under traffic. A QP_COMMAND access may then also wait at the queue-pair word.
+      writes = "";
+      reads = "";
+      commands = "";
+      for (int q = 0; q < 4; q++) lsq_config(q, 2047, 1'b1);
+      enable_queue_pairs(0, 8);
+      read_latency = 100;
+      cqe_latency_min = 20;
+      cqe_latency_max = 60;
+      traffic_qp_base = 0;
+      traffic_qp_count = 8;
+      traffic_burst_percent = 50;
+      traffic_on = 1'b1;
+      wait_cycles(300);
+      for (int round = 0; round < 4; round++) begin
+        value = {16'd0, 1'b0, 4'd0, 11'(100 + round)};
+        timed_access(1'b1, REG_LSQ_CONFIG + 12'd120, value, -1, read_data, error, answered);
+        check(answered && !error, $sformatf("timed write of LSQ_CONFIG[30] answered %s", answered ? "with ERROR" : "never"));
+        if (answered && !error) apply_register_write(REG_LSQ_CONFIG + 12'd120, value);
+        check_access_time("register write under traffic", REGISTER_CLKS, writes);
+
+        timed_access(1'b0, REG_ID, 32'd0, -1, read_data, error, answered);
+        check(answered && !error && read_data == ID_VALUE, $sformatf("timed read of ID under traffic gave %h", read_data));
+        check_access_time("register read under traffic", REGISTER_CLKS, reads);
+
+        qp = round * 2 + 1;
+        qp_access_begin(qp, 1'b0, 4'd0, 32'd0, 32'd0);
+        timed_access(1'b1, REG_QP_COMMAND, {19'd0, 4'd0, 1'b0, 8'(qp)}, -1, read_data, error, answered);
+        check(answered && !error, $sformatf("timed queue-pair read under traffic answered %s", answered ? "with ERROR" : "never"));
+        qp_access_end();
+        check_access_time("QP_COMMAND read under traffic", COMMAND_BUSY_CLKS, commands);
+        wait_cycles(37);
+      end
+      traffic_on = 1'b0;
+      wait_idle(20000);
+      $display("BENCH NOTE revb_ring_time: under traffic, register writes%s, reads%s, QP_COMMAND%s", writes, reads,
+               commands);
+      lsq_expect(30);
+      check_counters();
+    endtask
+
+    // BUILDER RECORDS
+
+    localparam int BUILDER_GROUP_MAX = 16;     // writes whose READ completions are released together
+    localparam int BUILDER_WINDOW = 1800;
+
+    longint      builder_read_sent [int];
+    longint      builder_read_done [int];
+    int          builder_waits;
+    int          builder_longest_wait;
+    int          builder_taken;
+    longint      builder_window;
+    int          builder_longest_run;          // cycles with READ completions offered one after another
+    longint      builder_latency;              // RDMA READ request to its completion
+    longint      builder_resume;               // READ completion to the write's entry
+    int          builder_index = 0;
+    int          builder_group = 4;            // 4, 8, 12 and 16 in turn
+
+    // Writes and reads alternate, each capsule one beat pair and four idle cycles.
+    function capsule_t builder_capsule(input int index);
+      capsule_t capsule;
+      if (index % 2 == 0) capsule = data_capsule(8'h01, index % 16, 1 + index % 8, 4096);
+      else capsule = data_capsule(8'h02, index % 16, 1 + index % 8, 4096);
+      capsule.gap = 8'd4;
+      return capsule;
+    endfunction
+
+    function int held_reads();
+      int held;
+      held = 0;
+      foreach (wc_pending[i]) if (!wc_pending[i].kind && wc_pending[i].due == NEVER) held++;
+      return held;
+    endfunction
+
+    // Held READ completions go out in consecutive cycles, ahead of every SEND completion due.
+    function void release_together();
+      int released;
+      released = 0;
+      foreach (wc_pending[i]) begin
+        if (!wc_pending[i].kind && wc_pending[i].due == NEVER) begin
+          wc_pending[i].due = cycle - 64 + released;
+          released++;
+        end
+      end
+    endfunction
+
+    // Offers capsules for 'length' cycles and measures the last 'window' of them. The READ
+    // completions of each group of writes are held and then released in consecutive cycles.
+    task builder_traffic(input int length, input int window);
+      longint start;
+      int unsigned capsules_start;
+      int streak;
+      int run;
+      int lid;
+      builder_waits = 0;
+      builder_longest_wait = 0;
+      builder_longest_run = 0;
+      builder_latency = 0;
+      builder_resume = 0;
+      builder_read_sent.delete();
+      builder_read_done.delete();
+      streak = 0;
+      run = 0;
+      start = -1;
+      hold_reads = 1'b1;
+      for (int step = 0; step < length; step++) begin
+        @(core_tick);
+        if (capsules.size() == 0) begin
+          send_capsule(builder_capsule(builder_index));
+          builder_index++;
+        end
+        if (held_reads() >= builder_group) begin
+          release_together();
+          builder_group = (builder_group == BUILDER_GROUP_MAX) ? 4 : builder_group + 4;
+        end
+
+        // READ latency and resumption, from the port samples of this edge
+        if (port.tp_wr_valid && port.tp_wr_ready && port.tp_wr_data[1:0] == OP_READ) begin
+          builder_read_sent[int'(port.tp_wr_data[25:16])] = cycle;
+        end
+        if (port.tp_wc_valid && port.tp_wc_ready && !port.tp_wc_kind && port.tp_wc_tag[15:10] == generation) begin
+          lid = int'(port.tp_wc_tag[9:0]);
+          if (builder_read_sent.exists(lid) && cycle - builder_read_sent[lid] > builder_latency) begin
+            builder_latency = cycle - builder_read_sent[lid];
+          end
+          builder_read_done[lid] = cycle;
+        end
+        run = (port.tp_wc_valid && !port.tp_wc_kind) ? run + 1 : 0;
+        if (run > builder_longest_run) builder_longest_run = run;
+        if (port.nq_sqe_valid && port.nq_sqe_ready) begin
+          lid = int'(port.nq_sqe_data[25:16]);
+          if (builder_read_done.exists(lid)) begin
+            if (cycle - builder_read_done[lid] > builder_resume) builder_resume = cycle - builder_read_done[lid];
+            builder_read_done.delete(lid);
+          end
+        end
+
+        if (step == length - window) begin
+          start = cycle;
+          capsules_start = count_capsules;
+        end
+        if (start >= 0) begin
+          if (port.tp_cap_valid && !port.tp_cap_ready) begin
+            builder_waits++;
+            streak++;
+            if (streak > builder_longest_wait) builder_longest_wait = streak;
+          end else begin
+            streak = 0;
+          end
+        end
+      end
+      builder_taken = count_capsules - capsules_start;
+      builder_window = cycle - start;
+      hold_reads = 1'b0;
+      release_reads(-1);
+    endtask
+
+    task test_revb_builder();
+      watchdog = cycle + 40000;
+      start_up(8, 2047);
+      traffic_short_percent = 0;
+      send_latency_min = 12;
+      send_latency_max = 12;
+      cqe_latency_min = 40;
+      cqe_latency_max = 40;
+      builder_index = 0;
+      builder_group = 4;
+      builder_traffic(600 + BUILDER_WINDOW, BUILDER_WINDOW);
+
+      // Half the capsules are writes, so w x T is half the longest READ latency.
+      $display("BENCH NOTE revb_builder: capsules offered every 6 cycles, writes and reads alternating, READ completions released 4, 8, 12 and 16 at a time");
+      $display("BENCH NOTE revb_builder: longest READ latency %0d cycles, w x T %0d, READ completions offered in %0d consecutive cycles",
+               builder_latency, builder_latency / 2, builder_longest_run);
+      $display("BENCH NOTE revb_builder: %0d capsules taken in %0d cycles, %0d cycles with a capsule offered and not taken, longest wait %0d cycles",
+               builder_taken, builder_window, builder_waits, builder_longest_wait);
+      $display("BENCH NOTE revb_builder: longest time from a READ completion to its write's entry %0d cycles", builder_resume);
+      check(builder_latency / 2 <= 336 && builder_longest_run >= BUILDER_GROUP_MAX,
+            "bench: READ completions not back to back, or w x T beyond the performance premise");
+      check(builder_waits == 0,
+            $sformatf("capsule intake waited %0d cycles (longest %0d) while resumed writes went through the builder",
+                      builder_waits, builder_longest_wait));
+      check(6 * builder_taken + 6 >= builder_window,
+            $sformatf("%0d capsules taken in %0d cycles with one offered every 6", builder_taken, builder_window));
+
+      wait_idle(20000);
+      check_counters();
+      check_occupancies();
+    endtask
+
+    // CAPSULE RATE AT THE SLOT LIMIT
+
+    localparam int RATE_EDGE_ALLOWANCE = 4;            // d in w x (T + 16 + d) = 336, every capsule a write
+    localparam int RATE_EDGE_WAIT_LIMIT = 0;           // cycles that a capsule of the window may wait
+    localparam int RATE_EDGE_WARM_UP = 2;              // slot turns before the window
+    localparam int RATE_EDGE_TURNS = 3;                // slot turns in the window
+
+    // A slot can be taken again two cycles after its write's entry, so the entry comes T + 14
+    // cycles after the take when the slot is held for exactly T + 16.
+    localparam int RATE_EDGE_ENTRY_DELAY = 14;
+
+    // The CQEs come back 38 cycles after their entries rather than revb_builder's 40. With 40 no
+    // write is held the whole d cycles at T = 317, so the run would also pass one cycle beyond the edge.
+    localparam int RATE_EDGE_CQE_LATENCY = 38;
+
+    // Writes are spread evenly over the capsules, so a share of 50 alternates a read and a write.
+    function bit rate_edge_write(input int index, input int share);
+      return (index + 1) * share / 100 != index * share / 100;
+    endfunction
+
+    function string count_text(input int counts [int]);
+      string text;
+      text = "";
+      foreach (counts[value]) text = {text, $sformatf(" %0d:%0d", value, counts[value])};
+      return text == "" ? " none" : text;
+    endfunction
+
+    // Capsules are offered on a fixed schedule, whatever the port did with the one before, so a
+    // capsule held at the port delays the next ones and the backlog shows as their wait. Each READ
+    // completion is handed to the port so that its handshake comes exactly T cycles after the
+    // request's, which is how revb_builder measures T.
+    //
+    // While CQEs come back, a write can hold its slot a few cycles beyond T + 16. Its take can wait
+    // for a resumed write on the north lane, its READ request for a response on tp_wr, and its
+    // resumption for the lane and the builder. With every capsule a write that is at most d cycles,
+    // so T defaults to the edge w x (T + 16 + d) = 336. With +rate_edge_hold_cqes the CQEs come back
+    // after the window, and T defaults to w x (T + 16) = 336.
+    task test_revb_rate_edge();
+      capsule_t capsule;
+      int share;
+      int turns;
+      int allowance;
+      int latency;
+      int turn;
+      int warm_up;
+      int window;
+      int total;
+      int writes;
+      int index;
+      int lid;
+      longint read_sent [int];
+      longint read_done [int];
+      int capsule_index [int];
+      longint take_cycle [int];
+      longint offered [$];
+      longint taken [$];
+      longint unsent_takes [$];           // takes of writes whose READ request has not left
+      int unsent_indexes [$];
+      int request_delays [int];
+      int entry_delays [int];
+      int extra_holds [int];
+      longint window_start;
+      longint window_end;
+      longint shortest;
+      longint longest;
+      int reads;
+      int held_completions;
+      int window_taken;
+      int waiting_cycles;
+      int longest_wait;
+      int capsule_wait;
+      string cqe_return;
+      traffic_defaults();
+      power_on();
+      enable_builder_queues();
+      traffic_short_percent = 0;
+      send_latency_min = 12;
+      send_latency_max = 12;
+
+      // stimulus
+      share = 100;
+      turns = RATE_EDGE_TURNS;
+      void'($value$plusargs("rate_edge_write_percent=%d", share));
+      void'($value$plusargs("rate_edge_turns=%d", turns));
+      cqe_hold_all = $test$plusargs("rate_edge_hold_cqes") != 0;
+      allowance = cqe_hold_all ? 0 : RATE_EDGE_ALLOWANCE;
+      latency = 100 * 336 / share - 16 - allowance;
+      void'($value$plusargs("rate_edge_latency=%d", latency));
+      cqe_latency_min = RATE_EDGE_CQE_LATENCY;
+      void'($value$plusargs("rate_edge_cqe_latency=%d", cqe_latency_min));
+      cqe_latency_max = cqe_latency_min;
+      cqe_return = cqe_hold_all ? "CQEs held until the window ends"
+                                : $sformatf("CQEs %0d cycles after their entries", cqe_latency_min);
+
+      // A slot turn is the run of capsules in which every write slot is taken once.
+      turn = WRITE_SLOTS * 100 / share;
+      warm_up = RATE_EDGE_WARM_UP * turn;
+      window = turns * turn;
+      total = warm_up + window;
+      watchdog = cycle + 6 * total + 4 * latency + 20000;
+
+      hold_reads = 1'b1;
+      writes = 0;
+      shortest = NEVER;
+      longest = 0;
+      reads = 0;
+      held_completions = 0;
+      waiting_cycles = 0;
+      window_start = NEVER;
+      window_end = NEVER;
+
+      for (int step = 0; taken.size() < total || read_sent.size() > 0 || read_done.size() > 0; step++) begin
+        @(core_tick);
+        if (step > 6 * total + 4 * latency + 2000) begin
+          fail($sformatf("%0d of %0d capsules taken, %0d READ completions outstanding", taken.size(), total,
+                         read_sent.size()));
+          break;
+        end
+
+        // offer, beat 0 at the port two edges later
+        if (step % 6 == 0 && offered.size() < total) begin
+          index = offered.size();
+          if (rate_edge_write(index, share)) begin
+            capsule = data_capsule(8'h01, index % 16, 1 + index % 8, 4096);
+            writes++;
+          end else begin
+            capsule = data_capsule(8'h02, index % 16, 1 + index % 8, 4096);
+          end
+          send_capsule(capsule);
+          offered.push_back(cycle + 2);
+          if (index == warm_up) begin
+            window_start = cycle + 2;
+            window_end = window_start + 6 * window;
+          end
+        end
+
+        // port samples of this edge
+        if (port.tp_cap_valid && port.tp_cap_ready && port.tp_cap_last) begin
+          if (rate_edge_write(taken.size(), share)) begin
+            unsent_takes.push_back(cycle);
+            unsent_indexes.push_back(taken.size());
+          end
+          taken.push_back(cycle);
+        end
+        if (port.tp_cap_valid && !port.tp_cap_ready && cycle >= window_start && cycle < window_end) waiting_cycles++;
+
+        // READ requests leave in capsule order
+        if (port.tp_wr_valid && port.tp_wr_ready && port.tp_wr_data[1:0] == OP_READ && unsent_takes.size() > 0) begin
+          lid = int'(port.tp_wr_data[25:16]);
+          index = unsent_indexes.pop_front();
+          if (index >= warm_up) request_delays[int'(cycle - unsent_takes[0])]++;
+          take_cycle[lid] = unsent_takes.pop_front();
+          read_sent[lid] = cycle;
+          capsule_index[lid] = index;
+        end
+        if (port.tp_wc_valid && !port.tp_wc_ready) held_completions++;
+        if (port.tp_wc_valid && port.tp_wc_ready && !port.tp_wc_kind && port.tp_wc_tag[15:10] == generation) begin
+          lid = int'(port.tp_wc_tag[9:0]);
+          if (read_sent.exists(lid)) begin
+            if (cycle - read_sent[lid] < shortest) shortest = cycle - read_sent[lid];
+            if (cycle - read_sent[lid] > longest) longest = cycle - read_sent[lid];
+            reads++;
+            read_sent.delete(lid);
+            read_done[lid] = cycle;
+          end
+        end
+        if (port.nq_sqe_valid && port.nq_sqe_ready) begin
+          lid = int'(port.nq_sqe_data[25:16]);
+          if (read_done.exists(lid)) begin
+            if (capsule_index[lid] >= warm_up) begin
+              entry_delays[int'(cycle - read_done[lid])]++;
+              extra_holds[int'(cycle - take_cycle[lid]) - latency - RATE_EDGE_ENTRY_DELAY]++;
+            end
+            read_done.delete(lid);
+          end
+        end
+
+        // A completion due now is offered after the next edge and taken at the one after it,
+        // ahead of any SEND completion.
+        foreach (wc_pending[i]) begin
+          lid = int'(wc_pending[i].tag[9:0]);
+          if (!wc_pending[i].kind && wc_pending[i].due == NEVER && read_sent.exists(lid)
+              && cycle >= read_sent[lid] + latency - 2) begin
+            wc_pending[i].due = cycle - 64;
+          end
+        end
+      end
+      hold_reads = 1'b0;
+      release_reads(-1);
+      cqe_hold_all = 1'b0;
+      release_cqes();
+
+      // window figures
+      window_taken = 0;
+      longest_wait = 0;
+      for (int k = warm_up; k < total && k < taken.size(); k++) begin
+        if (taken[k] < window_end) window_taken++;
+        capsule_wait = int'(taken[k] - offered[k] - 1);
+        if (capsule_wait > longest_wait) longest_wait = capsule_wait;
+      end
+
+      $display("BENCH NOTE revb_rate_edge: %0d capsules, %0d%% writes, one offered every 6 cycles, %s",
+               total, share, cqe_return);
+      $display("BENCH NOTE revb_rate_edge: READ latency T from request to completion handshake %0d to %0d cycles, w x (T + 16 + d) = %0d with d = %0d",
+               shortest, longest, share * (int'(longest) + 16 + allowance) / 100, allowance);
+      $display("BENCH NOTE revb_rate_edge: window of %0d cycles from capsule %0d: %0d capsules offered, %0d taken, %0d cycles with a capsule waiting, longest wait %0d cycles",
+               window_end - window_start, warm_up + 1, window, window_taken, waiting_cycles, longest_wait);
+      $display("BENCH NOTE revb_rate_edge: writes of the window by cycles from the take to the READ request:%s",
+               count_text(request_delays));
+      $display("BENCH NOTE revb_rate_edge: writes of the window by cycles from the READ completion to the entry:%s",
+               count_text(entry_delays));
+      $display("BENCH NOTE revb_rate_edge: writes of the window by cycles of slot hold beyond T + 16:%s",
+               count_text(extra_holds));
+      $display("BENCH NOTE revb_rate_edge: pass rule, all %0d capsules offered in the window taken, none waiting more than %0d cycles at the port",
+               window, RATE_EDGE_WAIT_LIMIT);
+      check(reads == writes && shortest == latency && longest == latency,
+            $sformatf("bench: %0d READ completions from %0d to %0d cycles, %0d wanted (completions held %0d cycles)",
+                      reads, shortest, longest, latency, held_completions));
+      check(window_taken == window && longest_wait <= RATE_EDGE_WAIT_LIMIT,
+            $sformatf("all %0d capsules offered in the window must be taken, none waiting more than %0d cycles: %0d taken, %0d cycles with a capsule waiting, longest wait %0d cycles",
+                      window, RATE_EDGE_WAIT_LIMIT, window_taken, waiting_cycles, longest_wait));
+
+      wait_idle(20000);
+      check_counters();
+      check_occupancies();
+    endtask
+
+    // RESETS ON THE CHANGED PATHS
+
+    // A write of QP_DATA_LO cut by a ring reset whose pin falls in ring cycle 'when'. With the pin
+    // down in the data word's cycle the request is never handed over, and once the core has the
+    // access it is done. In the cycle after the hand-off the core can see the ring reset before it
+    // captures the request, so the access is then done or lost.
+    task ring_reset_cut(input int when, inout string record);
+      logic [31:0] previous;
+      logic [31:0] value;
+      logic [31:0] read_data;
+      bit error;
+      bit answered;
+      reg_read(REG_QP_DATA_LO, previous);
+      value = 32'hC0DE_0000 + 32'(when);
+      timed_reset_kind = 1;
+      timed_reset_cycle = when;
+      timed_reset_edges = 4;
+      timed_access(1'b1, REG_QP_DATA_LO, value, -1, read_data, error, answered);
+      check(!answered && ring_lost, $sformatf("write cut by a ring reset in cycle %0d answered", when));
+
+      // read back in the first ring cycle after the ring side leaves reset
+      ring_hold_until = timed_release_ring + 2;
+      timed_access(1'b0, REG_QP_DATA_LO, 32'd0, -1, read_data, error, answered);
+      check(timed_header_cycle == timed_release_ring + 3,
+            $sformatf("bench: read-back header %0d ring cycles after the pin, 3 intended", timed_header_cycle - timed_release_ring));
+      check(answered && !error, $sformatf("read in the first ring cycle after a ring reset answered %s",
+                                          answered ? "with ERROR" : "never"));
+      if (when <= 1) begin
+        check(read_data == previous, $sformatf("write cut by a ring reset in its data word's cycle was done (%h)", read_data));
+      end else if (when >= 3) begin
+        check(read_data == value, $sformatf("write handed to the core before a ring reset in cycle %0d reads %h, %h expected",
+                                            when, read_data, value));
+      end else begin
+        check(read_data == value || read_data == previous,
+              $sformatf("write cut right after its hand-off left %h, neither %h nor %h", read_data, value, previous));
+      end
+      record = {record, $sformatf(" %0d:%s", when, read_data == value ? "done" : "lost")};
+    endtask
+
+    // A write of SLOT_BASE_HI with its header 'offset' ring cycles after the first one in which the
+    // ring side is out of reset, then read back. In that first cycle the crossing is not idle yet, so
+    // the node hands the write over a cycle late, from its own copy of the data word. The response
+    // then comes after the times of an idle crossing, which is counted in 'late'.
+    task write_after_ring_reset(input int offset, input logic [31:0] value, inout int late, inout string record);
+      logic [31:0] read_data;
+      logic [15:0] allowed;
+      bit error;
+      bit answered;
+      bit after_allowed;
+      ring_wait_idle();
+      ring_reset_pulse(4);
+      ring_hold_until = ring_cycle + 2 + offset;
+      timed_access(1'b1, REG_SLOT_BASE_HI, value, -1, read_data, error, answered);
+      check(timed_header_cycle == ring_hold_until + 1,
+            $sformatf("bench: write header %0d ring cycles after the hold, 1 intended", timed_header_cycle - ring_hold_until));
+      check(answered && !error, $sformatf("write in ring cycle %0d after a ring reset answered %s", offset + 1,
+                                          answered ? "with ERROR" : "never"));
+      if (answered && !error) apply_register_write(REG_SLOT_BASE_HI, value);
+      reg_expect(REG_SLOT_BASE_HI, value, $sformatf("SLOT_BASE_HI written in ring cycle %0d after a ring reset", offset + 1));
+
+      allowed = allowed_last(REGISTER_CLKS);
+      after_allowed = timed_last_at >= 0;
+      for (int c = 0; c < 16; c++) if (allowed[c] && c >= timed_last_at) after_allowed = 1'b0;
+      if (after_allowed) late++;
+      record = {record, $sformatf(" %0d:%0d", offset + 1, timed_last_at)};
+    endtask
+
+    // Ring reset alone in mid-traffic: in the data word's cycle, just after the hand-off, once the
+    // core has the access, while the response is due and while its header is out. Then writes right
+    // after a ring reset, read back.
+    task test_revb_ring_reset();
+      string record;
+      int late;
+      watchdog = cycle + 40000;
+      start_up(4, 2047);
+      read_latency = 150;
+      traffic_qp_base = 120;
+      traffic_qp_count = 8;
+      traffic_write_percent = 40;
+      traffic_on = 1'b1;
+      wait_cycles(300);
+      record = "";
+      for (int when = 1; when <= 5; when++) ring_reset_cut(when, record);
+      $display("BENCH NOTE revb_ring_reset: write outcome by ring cycle of the ring reset:%s", record);
+      traffic_on = 1'b0;
+      wait_idle(20000);
+
+      // Writes in the first ring cycles after a ring reset, a value and its complement in turn. The
+      // port is idle first, because software changes SLOT_BASE only then.
+      record = "";
+      late = 0;
+      for (int offset = 0; offset < 3; offset++) begin
+        write_after_ring_reset(offset, 32'h5A3C_96E1, late, record);
+        write_after_ring_reset(offset, 32'hA5C3_691E, late, record);
+      end
+      $display("BENCH NOTE revb_ring_reset: write after a ring reset, last response word by ring cycle of the header:%s",
+               record);
+      check(late > 0, "bench: no write after a ring reset was handed over after its data word's cycle");
+      check_counters();
+      check_occupancies();
+    endtask
+
+    // Access with its header in the first ring cycle after the core reset ends, two clk edges
+    // after the pin. The ring side may still see the reset then, so ERROR is allowed, but only for
+    // an access that is not done. One that is done waits for the fill.
+    task first_access_after_core_reset(input bit write, output bit error);
+      logic [31:0] read_data;
+      bit answered;
+      while (!rst_pin) @(core_tick);
+      wait_cycles(2);
+      ring_hold_until = ring_cycle;
+      if (write) begin
+        timed_access(1'b1, REG_SLOT_BASE_HI, 32'h5A5A_0013, -1, read_data, error, answered);
+        check(answered, "write in the first ring cycle after a core reset never answered");
+        check(error || cycle - core_release >= FILL_CYCLES,
+              $sformatf("write in the first ring cycle after a core reset answered %0d cycles after the release, during the fill",
+                        cycle - core_release));
+        if (answered && !error) apply_register_write(REG_SLOT_BASE_HI, 32'h5A5A_0013);
+      end else begin
+        timed_access(1'b0, REG_GENERATION, 32'd0, -1, read_data, error, answered);
+        check(answered && (error || read_data == {26'd0, generation}),
+              $sformatf("GENERATION read in the first ring cycle after a core reset answered %b, error %b, data %h",
+                        answered, error, read_data));
+      end
+    endtask
+
+    // A write of CONTROL with a core reset whose pin falls early in the data word's cycle and stays
+    // down over 'edges' ring edges. A request that found the reset is never done later, also when
+    // the core left reset before the request crossed.
+    task core_reset_at_data(input int edges, input bit access_after, inout string record);
+      logic [31:0] read_data;
+      bit error;
+      bit answered;
+      bit after_error;
+      timed_reset_kind = 2;
+      timed_reset_cycle = 1;
+      timed_reset_edges = edges;
+      timed_access(1'b1, REG_CONTROL, 32'd12, -1, read_data, error, answered);
+      check(answered && error, $sformatf("write with a core reset asserted at its data word answered %s",
+                                         answered ? "without ERROR" : "never"));
+      if (access_after) begin
+        first_access_after_core_reset(1'b1, after_error);
+        record = {record, after_error ? " ERROR" : " done"};
+      end
+      wait_cycles(FILL_CYCLES + 40);
+      reg_expect(REG_CONTROL, 32'd9, "CONTROL after a write met by a core reset at its data word");
+      reg_expect(REG_SLOT_BASE_HI, slot_base[63:32], "SLOT_BASE_HI after the core reset");
+    endtask
+
+    localparam int PULSE_OFFSET_MAX = 17;      // ns after the header's ring edge, up to the end of the data word
+
+    // A write of CONTROL met by a 3 ns core reset whose pin falls 'offset' ns after the ring edge
+    // that puts the request header on ring_in, so while the header or the data word is on the ring.
+    // The pulse ends within a ring_clk period and the node may never see it, yet the write must not
+    // be done after it. GENERATION shows that the pulse did reset the core.
+    task core_pulse_at_request(input int offset, inout logic [5:0] last_generation, inout int performed,
+                               inout string record);
+      logic [31:0] read_data;
+      longint start;
+      bit error;
+      bit answered;
+      ring_wait_idle();
+      @(ring_tick);
+      start = ring_cycle;
+
+      // the header goes out two ring edges (20 ns) after this one
+      ring_hold_until = start + 2;
+      fork
+        begin
+          #(20.0 + real'(offset));
+          set_resets(1'b0, ring_rst_pin);
+          #3.0;
+          set_resets(1'b1, ring_rst_pin);
+        end
+      join_none
+      timed_access(1'b1, REG_CONTROL, 32'd5, -1, read_data, error, answered);
+      check(timed_header_cycle == start + 3,
+            $sformatf("bench: request header %0d ring cycles after the pulse was set up, 3 intended", timed_header_cycle - start));
+      check(answered && error, $sformatf("write with a core reset %0d ns after its header answered %s", offset,
+                                         answered ? "without ERROR" : "never"));
+
+      // read back once the fill has ended
+      while (!rst_pin || cycle - core_release < FILL_CYCLES + 8) @(core_tick);
+      reg_read(REG_CONTROL, read_data);
+      check(read_data == 32'd9, $sformatf("CONTROL reads %0d after a write met by a core reset %0d ns after its header, 9 expected",
+                                          read_data, offset));
+      apply_register_write(REG_CONTROL, read_data);
+      record = {record, $sformatf(" %0d:%0d", offset, timed_last_at)};
+      if (read_data == 32'd5) begin
+        performed++;
+        record = {record, " done"};
+      end
+
+      reg_read(REG_GENERATION, read_data);
+      check(read_data == {26'd0, last_generation + 6'd1},
+            $sformatf("GENERATION reads %0d after a 3 ns core reset, %0d before", read_data, last_generation));
+      last_generation = read_data[5:0];
+    endtask
+
+    task core_pulse_sweep();
+      logic [31:0] read_data;
+      logic [5:0] last_generation;
+      int performed;
+      string record;
+      reg_read(REG_GENERATION, read_data);
+      last_generation = read_data[5:0];
+      performed = 0;
+      record = "";
+      for (int offset = 1; offset <= PULSE_OFFSET_MAX; offset++) begin
+        core_pulse_at_request(offset, last_generation, performed, record);
+      end
+      $display("BENCH NOTE revb_core_reset: write met by a 3 ns core reset, pin offset in ns and last response word:%s",
+               record);
+      $display("BENCH NOTE revb_core_reset: write done after the reset at %0d of %0d offsets", performed, PULSE_OFFSET_MAX);
+      if (lba_shift != 9) reg_write(REG_CONTROL, 32'd9);
+    endtask
+
+    task enable_builder_queues();
+      for (int q = 0; q < 8; q++) lsq_config(q, 2047, 1'b1);
+      enable_queue_pairs(0, 16);
+    endtask
+
+    // Core reset alone: asserted at a request's data word, short and long, with the access after
+    // each; 3 ns pulses anywhere in the request; then in mid-traffic while resumed writes go through
+    // the builder
+    task test_revb_core_reset();
+      string record;
+      int resumed;
+      bit after_error;
+      watchdog = cycle + 80000;
+      traffic_defaults();
+      power_on();
+      wait_cycles(FILL_CYCLES + 40);
+      record = "";
+      core_reset_at_data(1, 1'b0, record);
+      core_reset_at_data(6, 1'b1, record);
+      core_pulse_sweep();
+
+      enable_builder_queues();
+      traffic_short_percent = 0;
+      send_latency_min = 12;
+      send_latency_max = 12;
+      cqe_latency_min = 40;
+      cqe_latency_max = 40;
+      builder_index = 0;
+      builder_group = 8;
+      builder_traffic(400, 200);
+
+      // reset a few cycles after a group of READ completions is let go
+      hold_reads = 1'b1;
+      for (int waited = 0; waited < 2000 && held_reads() < 8; waited++) begin
+        @(core_tick);
+        if (capsules.size() == 0) begin
+          send_capsule(builder_capsule(builder_index));
+          builder_index++;
+        end
+      end
+      release_together();
+      hold_reads = 1'b0;
+      wait_cycles(14);
+      resumed = 0;
+      for (int lid = 0; lid < NUM_LID; lid++) if (lid_state[lid] == SUBMIT_DUE && lid_dir[lid] == 2'b01) resumed++;
+      check(resumed >= 2, $sformatf("bench: %0d resumed writes without their entry at the core reset", resumed));
+      core_reset_pulse(30);
+      first_access_after_core_reset(1'b0, after_error);
+      record = {record, after_error ? " ERROR" : " done"};
+      wait_cycles(FILL_CYCLES);
+
+      // set up again, the same traffic
+      enable_builder_queues();
+      builder_traffic(800, 600);
+      check(builder_waits == 0, $sformatf("capsule intake waited %0d cycles after the core reset", builder_waits));
+      wait_idle(20000);
+      check(stale_completions > 0, "bench: no work completion from before the core reset came back");
+      $display("BENCH NOTE revb_core_reset: access in the first ring cycle after each core reset:%s; %0d stale drops",
+               record, count_stale);
+      check_counters();
+      check_occupancies();
+    endtask
+
+    task run_revb_test();
+      case (test_name)
+        "revb_ring_time":  test_revb_ring_time();
+        "revb_builder":    test_revb_builder();
+        "revb_rate_edge":  test_revb_rate_edge();
+        "revb_ring_reset": test_revb_ring_reset();
+        "revb_core_reset": test_revb_core_reset();
+        default:           fail($sformatf("unknown test %s", test_name));
+      endcase
+    endtask
