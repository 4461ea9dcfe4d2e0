// Unit test of the queue-pair state pipeline against a reference model of its port order.
module tb_qp_state;
  import nto_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // DUT
  logic        qp_fill_done;
  logic        cap_req_valid = 1'b0;
  logic        cap_req_ready;
  logic [7:0]  cap_req_qp = '0;
  logic        cap_rsp_valid;
  logic [63:0] cap_rsp_word;
  logic        cpl_req_valid = 1'b0;
  logic        cpl_req_ready;
  logic [7:0]  cpl_req_qp = '0;
  logic        cpl_rsp_valid;
  logic [63:0] cpl_rsp_word;
  logic        cfg_req_valid = 1'b0;
  logic        cfg_req_ready;
  logic [7:0]  cfg_req_qp = '0;
  logic        cfg_req_write = 1'b0;
  logic [3:0]  cfg_req_mask = '0;
  logic [63:0] cfg_req_word = '0;
  logic        cfg_rsp_valid;
  logic [63:0] cfg_rsp_word;

  nto_qp_state u_dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .qp_fill_done  (qp_fill_done),
    .cap_req_valid (cap_req_valid),
    .cap_req_ready (cap_req_ready),
    .cap_req_qp    (cap_req_qp),
    .cap_rsp_valid (cap_rsp_valid),
    .cap_rsp_word  (cap_rsp_word),
    .cpl_req_valid (cpl_req_valid),
    .cpl_req_ready (cpl_req_ready),
    .cpl_req_qp    (cpl_req_qp),
    .cpl_rsp_valid (cpl_rsp_valid),
    .cpl_rsp_word  (cpl_rsp_word),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_req_qp    (cfg_req_qp),
    .cfg_req_write (cfg_req_write),
    .cfg_req_mask  (cfg_req_mask),
    .cfg_req_word  (cfg_req_word),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_word  (cfg_rsp_word)
  );

  // REFERENCE MODEL
  logic [63:0] model [NUM_QP];
  logic [63:0] expect_cap [2];             // indexed by due cycle parity
  logic [63:0] expect_cpl [2];
  logic [63:0] expect_cfg [2];
  logic [2:0]  due_cap;                    // bit k: a response is due k cycles from now
  logic [2:0]  due_cpl;
  logic [2:0]  due_cfg;
  logic [1:0]  writer_due;                 // bit k: a write-back takes the macros k cycles from now

  function automatic logic [63:0] advance(input logic [63:0] word);
    logic [15:0] head_next;
    head_next = word[15:0] + 16'd1;
    advance = word;
    advance[15:0] = (head_next == word[31:16]) ? 16'd0 : head_next;
  endfunction

  function automatic logic [63:0] configure(input logic [63:0] word, input logic write,
                                            input logic [3:0] mask, input logic [63:0] data);
    configure = word;
    if (write) begin
      if (mask[0] && !word[48]) configure[15:0] = data[15:0];
      if (mask[1] && !word[48]) configure[31:16] = data[31:16];
      if (mask[2]) configure[47:32] = data[47:32];
      if (mask[3]) configure[48] = data[48];
    end
  endfunction

  int errors = 0;
  int cap_count = 0;
  int cpl_count = 0;
  int cfg_count = 0;
  int cfg_disables_in_flight = 0;
  int cycle = 0;
  int hot_qps = 4;                         // small set, so that accesses collide
  int cfg_percent = 20;
  int cap_percent = 60;
  int cfg_wait = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // CHECK AND ACCEPT
  logic [63:0] word;
  logic [63:0] cap_word_now;
  logic        cap_now;

  // The reset is synchronous, so responses registered before it may show in its first cycle.
  logic rst_previous = 1'b1;

  always @(posedge clk) begin
    cycle++;
    rst_previous <= rst;
    if (rst) begin
      due_cap = '0;
      due_cpl = '0;
      due_cfg = '0;
      writer_due = '0;
      for (int q = 0; q < NUM_QP; q++) model[q] = '0;
      if (rst_previous && (cap_rsp_valid || cpl_rsp_valid || cfg_rsp_valid)) fail("response during reset");
    end else begin
      // responses due now
      if (cap_rsp_valid !== due_cap[0]) fail("capsule response timing");
      else if (cap_rsp_valid && cap_rsp_word !== expect_cap[cycle % 2])
        fail($sformatf("capsule word %h, expected %h", cap_rsp_word, expect_cap[cycle % 2]));
      if (cpl_rsp_valid !== due_cpl[0]) fail("completion response timing");
      else if (cpl_rsp_valid && cpl_rsp_word !== expect_cpl[cycle % 2])
        fail($sformatf("completion word %h, expected %h", cpl_rsp_word, expect_cpl[cycle % 2]));
      if (cfg_rsp_valid !== due_cfg[0]) fail("configuration response timing");
      else if (cfg_rsp_valid && cfg_rsp_word !== expect_cfg[cycle % 2])
        fail($sformatf("configuration word %h, expected %h", cfg_rsp_word, expect_cfg[cycle % 2]));
      due_cap = due_cap >> 1;
      due_cpl = due_cpl >> 1;
      due_cfg = due_cfg >> 1;

      if (!qp_fill_done && (cap_req_ready || cpl_req_ready || cfg_req_ready)) fail("ready during fill");

      // Only a capsule or a configuration write takes a cycle for its write-back, two cycles later.
      if (qp_fill_done && cpl_req_ready !== !writer_due[0]) fail("completion ready does not follow the write-backs");
      writer_due = writer_due >> 1;

      // acceptances in port order: capsule, completion, configuration
      cap_now = cap_req_valid && cap_req_ready;
      if (cap_now) begin
        writer_due[1] = 1'b1;
        word = advance(model[cap_req_qp]);
        model[cap_req_qp] = word;
        expect_cap[cycle % 2] = word;
        due_cap[1] = 1'b1;
        cap_count++;
      end
      if (cpl_req_valid && cpl_req_ready) begin
        expect_cpl[cycle % 2] = model[cpl_req_qp];
        due_cpl[1] = 1'b1;
        cpl_count++;
      end
      if (cfg_req_valid && cfg_req_ready) begin
        if (cap_now) fail("capsule and configuration accepted together");
        if (cfg_req_write) writer_due[1] = 1'b1;
        word = configure(model[cfg_req_qp], cfg_req_write, cfg_req_mask, cfg_req_word);
        model[cfg_req_qp] = word;
        expect_cfg[cycle % 2] = word;
        due_cfg[1] = 1'b1;
        cfg_count++;
      end
    end
  end

  // STIMULUS
  // Requests are held until accepted, as the contract asks of every requester.
  function automatic logic [7:0] pick_qp();
    if ($urandom_range(0, 9) < 8) return 8'($urandom_range(0, hot_qps - 1));
    return 8'($urandom_range(0, NUM_QP - 1));
  endfunction

  logic cfg_waiting = 1'b0;

  // SIZE 0 stands for 65,536, and heads near 65,535 reach the 16-bit wrap.
  function automatic logic [15:0] pick_size();
    return 16'($urandom_range(0, 6));
  endfunction

  function automatic logic [15:0] pick_head();
    if ($urandom_range(0, 3) == 0) return 16'hFFFF - 16'($urandom_range(0, 2));
    return 16'($urandom_range(0, 5));
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      cap_req_valid <= 1'b0;
      cpl_req_valid <= 1'b0;
      cfg_req_valid <= 1'b0;
      cfg_waiting   <= 1'b0;
    end else begin
      if (!cap_req_valid || cap_req_ready) begin
        cap_req_valid <= ($urandom_range(0, 99) < cap_percent);
        cap_req_qp    <= pick_qp();
      end
      if (!cpl_req_valid || cpl_req_ready) begin
        cpl_req_valid <= ($urandom_range(0, 99) < 50);
        cpl_req_qp    <= pick_qp();
      end
      // The configuration requester keeps its fields until the response, as the register file does.
      if (cfg_req_valid && cfg_req_ready) begin
        cfg_req_valid <= 1'b0;
        cfg_waiting   <= 1'b1;
      end else if (!cfg_req_valid && (!cfg_waiting || cfg_rsp_valid)) begin
        cfg_waiting   <= 1'b0;
        cfg_req_valid <= ($urandom_range(0, 99) < cfg_percent);
        cfg_req_qp    <= pick_qp();
        cfg_req_write <= ($urandom_range(0, 3) != 0);
        cfg_req_mask  <= 4'($urandom_range(0, 15));
        cfg_req_word  <= {15'd0, 1'($urandom_range(0, 2) == 0), 16'($urandom), pick_size(), pick_head()};
      end
    end
  end

  // DISABLE NEVER UNDONE
  // A disable accepted while a capsule on the same queue pair is between read and write-back.
  always @(posedge clk) begin
    if (!rst && cfg_req_valid && cfg_req_ready && cfg_req_write && cfg_req_mask[3] && !cfg_req_word[48]
        && u_dut.read_cap_valid && u_dut.read_cap_qp == cfg_req_qp) begin
      cfg_disables_in_flight++;
    end
  end

  // CONFIGURATION PROGRESS
  // Under capsules in every cycle a configuration request still gets a cycle within a few.
  always @(posedge clk) begin
    if (rst || !qp_fill_done || !cfg_req_valid || cfg_req_ready) cfg_wait = 0;
    else cfg_wait++;
    if (cfg_wait > 4) fail("configuration request starved");
  end

  // SEQUENCE
  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    repeat (255) begin
      if (qp_fill_done) fail("fill ended early");
      @(posedge clk);
    end
    @(negedge clk);
    if (!qp_fill_done) fail("fill not done after 256 cycles");

    repeat (20000) @(posedge clk);

    // core reset in mid-traffic, then traffic from the first cycle after the fill
    rst <= 1'b1;
    repeat (2) @(posedge clk);
    rst <= 1'b0;
    repeat (20000) @(posedge clk);

    hot_qps = 1;
    cfg_percent = 60;
    repeat (20000) @(posedge clk);

    hot_qps = 2;
    cap_percent = 100;
    repeat (20000) @(posedge clk);

    $display("capsules %0d, completions %0d, configurations %0d, disables between read and write-back %0d",
             cap_count, cpl_count, cfg_count, cfg_disables_in_flight);
    if (cfg_disables_in_flight == 0) fail("no disable met a capsule in flight");
    if (errors == 0) $display("1 passed, 0 failed");
    else $error("%0d errors: 0 passed, 1 failed", errors);
    $finish;
  end

endmodule
