// Unit test of the register ring node, the clock crossing, the registers and the resets.
module tb_config;
  import nto_pkg::*;

  localparam int NUM_LSQ = 64;
  localparam int CORE_HALF = 625;
  localparam int RING_HALF = 5003;         // not a multiple of the core period, so phases drift

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #CORE_HALF clk = ~clk;
  always #RING_HALF ring_clk = ~ring_clk;

  // RESETS
  logic             core_rst;
  logic             ring_rst;
  logic             core_rst_synced;
  logic             ring_rst_synced;
  logic [GEN_W-1:0] generation;

  nto_reset_ctrl u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_rst        (core_rst),
    .ring_rst        (ring_rst),
    .core_rst_synced (core_rst_synced),
    .ring_rst_synced (ring_rst_synced),
    .generation      (generation)
  );

  // QUEUE-PAIR STATE
  logic        qp_fill_done;
  logic        core_ready;
  logic        cfg_req_valid;
  logic        cfg_req_ready;
  logic [7:0]  cfg_req_qp;
  logic        cfg_req_write;
  logic [3:0]  cfg_req_mask;
  logic [63:0] cfg_req_word;
  logic        cfg_rsp_valid;
  logic [63:0] cfg_rsp_word;
  logic        cap_req_ready;
  logic        cap_rsp_valid;
  logic [63:0] cap_rsp_word;
  logic        cpl_req_ready;
  logic        cpl_rsp_valid;
  logic [63:0] cpl_rsp_word;

  nto_qp_state u_qp_state (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (1'b0),
    .qp_fill_done  (qp_fill_done),
    .cap_req_valid (1'b0),
    .cap_req_ready (cap_req_ready),
    .cap_req_qp    (8'd0),
    .cap_rsp_valid (cap_rsp_valid),
    .cap_rsp_word  (cap_rsp_word),
    .cpl_req_valid (1'b0),
    .cpl_req_ready (cpl_req_ready),
    .cpl_req_qp    (8'd0),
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

  always @(posedge clk) begin
    if (core_rst) core_ready <= 1'b0;
    else core_ready <= qp_fill_done;
  end

  // DUT
  logic                  ring_in_valid = 1'b0;
  logic [31:0]           ring_in_data = '0;
  logic                  ring_out_valid;
  logic [31:0]           ring_out_data;
  logic [NUM_LSQ*11-1:0] lsq_occupancy;
  logic [3:0]            lba_shift;
  logic [63:27]          slot_base;
  logic [63:18]          prp_list_base;
  logic [NUM_LSQ*11-1:0] lsq_depth;
  logic [NUM_LSQ-1:0]    lsq_enable;
  logic [9:0]            events = '0;

  for (genvar i = 0; i < NUM_LSQ; i++) begin : g_occupancy
    assign lsq_occupancy[11*i +: 11] = 11'(3 * i + 1);
  end

  nto_config #(.NUM_LSQ(NUM_LSQ)) u_config (
    .clk               (clk),
    .core_rst          (core_rst),
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .scan_en           (1'b0),
    .core_rst_synced   (core_rst_synced),
    .ring_rst_synced   (ring_rst_synced),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .core_ready        (core_ready),
    .generation        (generation),
    .pool_level        (11'd1000),
    .lsq_occupancy     (lsq_occupancy),
    .ev_capsule        (events[0]),
    .ev_submission     (events[1]),
    .ev_completion     (events[2]),
    .ev_response       (events[3]),
    .ev_stale_cqe      (events[4]),
    .ev_stale_wc       (events[5]),
    .ev_refusal        (events[6]),
    .ev_prp_error      (events[7]),
    .ev_protocol_error (events[8]),
    .ev_wc_error       (events[9]),
    .lba_shift         (lba_shift),
    .slot_base         (slot_base),
    .prp_list_base     (prp_list_base),
    .lsq_depth         (lsq_depth),
    .lsq_enable        (lsq_enable),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_ready     (cfg_req_ready),
    .cfg_req_qp        (cfg_req_qp),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_mask      (cfg_req_mask),
    .cfg_req_word      (cfg_req_word),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_word      (cfg_rsp_word)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, what);
  endtask

  // RING OUTPUT MONITOR
  // Every word on ring_out is kept with its cycle. Frames are pairs of consecutive valid words.
  logic [31:0] out_words [$];
  int          out_cycles [$];
  int          ring_cycle = 0;
  logic        out_second = 1'b0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_out_valid) begin
      out_words.push_back(ring_out_data);
      out_cycles.push_back(ring_cycle);
    end
    out_second <= ring_out_valid & ~out_second;
    if (out_second && !ring_out_valid && !ring_rst) fail("ring_out frame of one word");
  end

  // ACCESS BOOKKEEPING
  // Each access performed in the core must be a request issued on the ring side that was not
  // performed before. Requests may be lost in a reset, never repeated.
  typedef struct packed {
    logic [11:0] addr;
    logic        write;
    logic [31:0] wdata;
  } access_t;

  access_t issued [$];
  int      performed_next = 0;
  int      performed_count = 0;

  always @(posedge ring_clk) begin
    if (u_config.u_ring_bridge.issue) begin
      issued.push_back({u_config.u_ring_bridge.access_addr, u_config.u_ring_bridge.access_write,
                        u_config.u_ring_bridge.access_wdata});
    end
  end

  always @(posedge clk) begin
    access_t seen;
    int found;
    if (u_config.u_registers.start) begin
      seen = {u_config.u_registers.access_addr, u_config.u_registers.access_write,
              u_config.u_registers.access_wdata};
      found = -1;
      for (int j = performed_next; j < issued.size(); j++) begin
        if (found < 0 && issued[j] == seen) found = j;
      end
      if (found < 0) fail($sformatf("access %h performed without a request or twice", seen));
      else performed_next = found + 1;
      performed_count++;
    end
  end

  // RING MASTER
  logic [7:0] next_tag = 8'd1;

  // Inputs change on the falling edge. Registers behind clock gates sample on a derived edge,
  // which some simulators order after updates made on the rising edge.
  task automatic send_frame(input logic [31:0] header, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = header;
    @(negedge ring_clk);
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // Sends a request for this node and waits for its response. Returns 0 when none comes.
  task automatic access(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, output logic answered,
                        input int timeout = 400);
    logic [31:0] header;
    logic [7:0]  tag;
    tag = next_tag;
    next_tag++;
    header = {tag, addr, 3'b000, write, 8'd0};
    out_words.delete();
    out_cycles.delete();
    send_frame(header, write ? wdata : 32'd0);
    answered = 1'b0;
    for (int t = 0; t < timeout && !answered; t++) begin
      @(posedge ring_clk);
      if (out_words.size() >= 2) begin
        answered = 1'b1;
        if (out_words[0] !== {tag, addr, 1'b0, out_words[0][10], 1'b1, write, 8'd0})
          fail($sformatf("response header %h for request %h", out_words[0], header));
        if (out_cycles[1] != out_cycles[0] + 1) fail("response words not consecutive");
        error = out_words[0][10];
        rdata = out_words[1];
        if (write && rdata !== 32'd0) fail("write response data not zero");
      end
    end
    #1;
    out_words.delete();
    out_cycles.delete();
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic error_expected = 1'b0);
    logic [31:0] rdata;
    logic error;
    logic answered;
    access(addr, 1'b0, 32'd0, rdata, error, answered);
    if (!answered) fail($sformatf("no response to read of %h", addr));
    else if (error !== error_expected) fail($sformatf("read of %h error %b", addr, error));
    else if (rdata !== value) fail($sformatf("read of %h gave %h, expected %h", addr, rdata, value));
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] value, input logic error_expected = 1'b0);
    logic [31:0] rdata;
    logic error;
    logic answered;
    access(addr, 1'b1, value, rdata, error, answered);
    if (!answered) fail($sformatf("no response to write of %h", addr));
    else if (error !== error_expected) fail($sformatf("write of %h error %b", addr, error));
  endtask

  task automatic wait_ready();
    while (!core_ready) @(posedge clk);
    repeat (4) @(posedge ring_clk);
  endtask

  // X CHECK
  // After the first reset no control output may be unknown.
  logic checking_x = 1'b0;

  always @(posedge clk) begin
    if (checking_x) begin
      if ($isunknown({generation, core_rst, lba_shift, slot_base, prp_list_base, lsq_depth, lsq_enable,
                      cfg_req_valid, qp_fill_done, u_config.u_core_bridge.busy,
                      u_config.u_core_bridge.acknowledge_toggle}))
        fail("unknown control value in the core clock");
    end
  end

  always @(posedge ring_clk) begin
    if (checking_x) begin
      if ($isunknown({ring_out_valid, ring_rst, core_rst_synced, u_config.u_ring_bridge.request_toggle,
                      u_config.u_ring_bridge.waiting}))
        fail("unknown control value in the ring clock");
    end
  end

  // SEQUENCE
  logic [31:0] rdata;
  logic        error;
  logic        answered;
  logic [5:0]  generation_before;

  initial begin
    // power-on with both pins low
    repeat (4) @(posedge ring_clk);
    #3001 rst_n = 1'b1;
    #1777 ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    checking_x = 1'b1;
    if (generation !== 6'd0) fail($sformatf("generation %0d after reset of both domains", generation));

    // a request while the core fills waits, then completes
    expect_read(12'h000, 32'h4E54_4F01);
    if (!core_ready) fail("register access performed before the end of the fill");
    wait_ready();

    // REGISTERS
    expect_read(12'h008, {5'd0, 11'd1000, 15'd0, 1'b1});
    expect_read(12'h004, 32'd9);
    write_register(12'h004, 32'hFFFF_FFF5);
    expect_read(12'h004, 32'd5);
    if (lba_shift !== 4'd5) fail("lba_shift");
    write_register(12'h010, 32'hFFFF_FFFF);
    write_register(12'h014, 32'h1234_5678);
    expect_read(12'h010, 32'hF800_0000);
    expect_read(12'h014, 32'h1234_5678);
    if (slot_base !== {32'h1234_5678, 5'h1F}) fail("slot_base");
    write_register(12'h018, 32'hFFFF_FFFF);
    write_register(12'h01C, 32'h9ABC_DEF0);
    expect_read(12'h018, 32'hFFFC_0000);
    if (prp_list_base !== {32'h9ABC_DEF0, 14'h3FFF}) fail("prp_list_base");
    expect_read(12'h00C, 32'd0);

    write_register(12'h100 + 4 * 5, 32'hFFFF_FFFF);
    write_register(12'h100 + 4 * 63, 32'h0000_0123);
    expect_read(12'h100 + 4 * 5, {5'd0, 11'd16, 1'b1, 4'd0, 11'h7FF});
    expect_read(12'h100 + 4 * 63, {5'd0, 11'd190, 1'b0, 4'd0, 11'h123});
    if (lsq_depth[11*5 +: 11] !== 11'h7FF || !lsq_enable[5] || lsq_enable[63] || lsq_depth[11*63 +: 11] !== 11'h123)
      fail("lsq outputs");

    // unmapped, misaligned and read-only
    expect_read(12'h02C, 32'd0, 1'b1);
    expect_read(12'h100 + 4 * 64, 32'd0, 1'b1);
    expect_read(12'h006, 32'd0, 1'b1);
    expect_read(12'hFFC, 32'd0, 1'b1);
    write_register(12'h000, 32'd1, 1'b1);
    write_register(12'h030, 32'd1, 1'b1);
    write_register(12'h054, 32'd1, 1'b1);

    // COUNTERS
    @(posedge clk);
    for (int k = 0; k < 10; k++) begin
      repeat (k + 1) begin
        events[k] <= 1'b1;
        @(posedge clk);
        events[k] <= 1'b0;
        @(posedge clk);
      end
    end
    events[4] <= 1'b1;
    events[5] <= 1'b1;
    @(posedge clk);
    events <= '0;
    repeat (4) @(posedge clk);
    expect_read(12'h030, 32'd1);
    expect_read(12'h034, 32'd2);
    expect_read(12'h038, 32'd3);
    expect_read(12'h03C, 32'd4);
    expect_read(12'h040, 32'd5 + 32'd6 + 32'd2);
    expect_read(12'h044, 32'd7);
    expect_read(12'h048, 32'd8);
    expect_read(12'h04C, 32'd9);
    expect_read(12'h050, 32'd10);

    // QUEUE-PAIR ACCESS
    write_register(12'h024, 32'h0008_0003);
    write_register(12'h028, 32'h0001_00AB);
    write_register(12'h020, {19'd0, 4'b1111, 1'b1, 8'd7});
    expect_read(12'h024, 32'h0008_0003);
    expect_read(12'h028, 32'h0001_00AB);
    // head and size are ignored while enabled
    write_register(12'h024, 32'h0010_0005);
    write_register(12'h028, 32'h0000_00CD);
    write_register(12'h020, {19'd0, 4'b0111, 1'b1, 8'd7});
    expect_read(12'h024, 32'h0008_0003);
    expect_read(12'h028, 32'h0001_00CD);
    // disable, then head and size take effect
    write_register(12'h028, 32'h0000_00CD);
    write_register(12'h020, {19'd0, 4'b1000, 1'b1, 8'd7});
    write_register(12'h024, 32'h0010_0005);
    write_register(12'h020, {19'd0, 4'b0011, 1'b1, 8'd7});
    write_register(12'h024, 32'd0);
    write_register(12'h028, 32'd0);
    write_register(12'h020, {19'd0, 4'b0000, 1'b0, 8'd7});
    expect_read(12'h024, 32'h0010_0005);
    expect_read(12'h028, 32'h0000_00CD);
    expect_read(12'h020, {19'd0, 4'b0000, 1'b0, 8'd7});

    // PASS-THROUGH
    out_words.delete();
    out_cycles.delete();
    send_frame({8'h55, 12'h004, 4'b0000, 8'd3}, 32'hDEAD_BEEF);
    send_frame({8'h56, 12'h004, 4'b0010, 8'd0}, 32'hCAFE_F00D);
    repeat (3) @(posedge ring_clk);
    if (out_words.size() != 4) fail($sformatf("%0d words passed, expected 4", out_words.size()));
    else begin
      if (out_words[0] !== {8'h55, 12'h004, 4'b0000, 8'd2}) fail("hop count not decremented");
      if (out_words[1] !== 32'hDEAD_BEEF) fail("request data changed in passing");
      if (out_words[2] !== {8'h56, 12'h004, 4'b0010, 8'd0}) fail("response header changed in passing");
      if (out_words[3] !== 32'hCAFE_F00D) fail("response data changed in passing");
    end
    expect_read(12'h004, 32'd5);

    // OTHER TRAFFIC WHILE AN ACCESS IS OPEN
    // The access waits for the queue-pair clear after a core reset. Frames for other nodes pass
    // meanwhile, a second request for this node is dropped, and the response waits for a gap.
    rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    out_words.delete();
    out_cycles.delete();
    send_frame({8'hA1, 12'h004, 3'b000, 1'b0, 8'd0}, 32'd0);
    send_frame({8'hA2, 12'h010, 3'b000, 1'b1, 8'd0}, 32'hFFFF_FFFF);
    for (int n = 0; n < 40; n++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = {8'hB0 + 8'(n), 12'h000, 3'b000, 1'b0, 8'd1};
      @(negedge ring_clk);
      ring_in_data  = 32'h1000 + n;
    end
    // The response takes the first gap, so the frame arriving under its data word is dropped whole.
    for (int n = 0; n < 10; n++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = {8'hC0 + 8'(n), 12'h000, 3'b000, 1'b0, 8'd1};
      @(negedge ring_clk);
      ring_in_data  = 32'h2000 + n;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (10) @(posedge ring_clk);
    if (out_words.size() != 100) fail($sformatf("%0d words after other traffic, expected 100", out_words.size()));
    else begin
      for (int n = 0; n < 40; n++) begin
        if (out_words[2 * n] !== {8'hB0 + 8'(n), 12'h000, 3'b000, 1'b0, 8'd0}) fail("frame for another node changed");
        if (out_words[2 * n + 1] !== 32'h1000 + n) fail("data for another node changed");
      end
      if (out_words[80] !== {8'hA1, 12'h004, 1'b0, 1'b0, 1'b1, 1'b0, 8'd0}) fail("response header after other traffic");
      if (out_words[81] !== 32'd9) fail("response data after other traffic");
      for (int n = 1; n < 10; n++) begin
        if (out_words[80 + 2 * n] !== {8'hC0 + 8'(n), 12'h000, 3'b000, 1'b0, 8'd0}) fail("frame after the response");
        if (out_words[81 + 2 * n] !== 32'h2000 + n) fail("data after the response");
      end
    end
    expect_read(12'h010, 32'd0);

    // CORE RESET ALONE
    // A request during the reset is answered with an error at once, the generation advances.
    generation_before = generation;
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    access(12'h000, 1'b0, 32'd0, rdata, error, answered, 20);
    if (!answered || !error) fail("request during core reset not failed at once");
    #2113 rst_n = 1'b1;
    // The ring side sees the end of the core reset through its synchronizer, so a request in the
    // first ring cycles after it may still fail. It must then succeed on a retry.
    access(12'h004, 1'b0, 32'd0, rdata, error, answered);
    if (!answered) fail("no response in the first cycle after a core reset");
    else if (error) expect_read(12'h004, 32'd9);
    else if (rdata !== 32'd9) fail("CONTROL not reset");
    if (generation !== generation_before + 6'd1) fail($sformatf("generation %0d after a core reset", generation));
    wait_ready();
    expect_read(12'h00C, {26'd0, generation_before + 6'd1});
    if (lsq_enable !== '0) fail("lsq enables not reset");

    // SHORT CORE RESETS IN MID-ACCESS
    // Resets shorter than a ring cycle at many phases of an access. A reset after the request
    // crossed and before the core acknowledged it fails the access. A write answered without
    // error that crossed after the reset must have taken effect.
    for (int n = 0; n < 40; n++) begin
      int  issued_at_start;
      logic issued_before_reset;
      logic unacknowledged;
      issued_at_start = issued.size();
      fork
        begin
          access(12'h014, 1'b1, 32'h5000_0000 + n, rdata, error, answered);
        end
        begin
          #(3000 + 997 * n);
          issued_before_reset = (issued.size() > issued_at_start);
          unacknowledged = u_config.u_ring_bridge.waiting
                         & (u_config.u_core_bridge.acknowledge_toggle != u_config.u_ring_bridge.request_toggle);
          rst_n = 1'b0;
          #(700 + 131 * (n % 7));
          rst_n = 1'b1;
        end
      join
      if (!answered) fail($sformatf("no response after a short core reset, run %0d", n));
      else if (unacknowledged && !error) fail($sformatf("access in progress at a core reset not failed, run %0d", n));
      wait_ready();
      if (answered && !error && !issued_before_reset) expect_read(12'h014, 32'h5000_0000 + n);
      expect_read(12'h00C, {26'd0, generation});
    end

    // Short resets placed on the steps of the crossing: right after the ring side issues, and
    // between the start of the access in the core and its acknowledge.
    for (int n = 0; n < 8; n++) begin
      fork
        begin
          access(12'h020, 1'b1, {19'd0, 4'b0100, 1'b1, 8'(n)}, rdata, error, answered);
        end
        begin
          if (n < 4) @(posedge u_config.u_ring_bridge.issue);
          else @(posedge u_config.u_registers.start);
          #(100 + 400 * (n % 4));
          rst_n = 1'b0;
          #300;
          rst_n = 1'b1;
        end
      join
      if (!answered) fail($sformatf("no response, reset on step %0d", n));
      else if (!error) fail($sformatf("access not failed, reset on step %0d", n));
      wait_ready();
    end

    // RING RESET WHILE AN ACCESS WAITS IN THE CORE
    // The access waits for the queue-pair clear after a core reset. It completes there once, with
    // its own fields, and the withdrawn toggle starts nothing.
    rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    fork
      begin
        access(12'h014, 1'b1, 32'h4444_0000, rdata, error, answered, 30);
      end
      begin
        @(posedge u_config.u_core_bridge.busy);
        #2500 ring_rst_n = 1'b0;
        if (core_ready) fail("the access does not wait in the core");
        #30000 ring_rst_n = 1'b1;
      end
    join
    if (answered) fail("response to a request withdrawn by a ring reset");
    wait_ready();
    expect_read(12'h014, 32'h4444_0000);
    repeat (20) @(posedge ring_clk);
    if (u_config.u_core_bridge.busy) fail("withdrawn request started again");

    // RING RESET ALONE IN MID-ACCESS
    // The frame is lost without a response, the core performs the access at most once, and the
    // first request after the reset is served.
    for (int n = 0; n < 40; n++) begin
      fork
        begin
          access(12'h014, 1'b1, 32'h6000_0000 + n, rdata, error, answered, 60);
        end
        begin
          #(5000 + 1999 * n);
          ring_rst_n = 1'b0;
          #(30000 + 211 * n);
          ring_rst_n = 1'b1;
        end
      join
      while (!ring_rst_n) @(posedge ring_clk);
      @(posedge ring_clk);
      @(posedge ring_clk);
      expect_read(12'h000, 32'h4E54_4F01);
    end
    write_register(12'h014, 32'h7777_0000);
    expect_read(12'h014, 32'h7777_0000);

    // BOTH RESETS
    ring_rst_n = 1'b0;
    #777 rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    rst_n = 1'b1;
    #3333 ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    expect_read(12'h00C, 32'd0);

    $display("accesses performed %0d, requests issued %0d", performed_count, issued.size());
    if (errors == 0) $display("1 passed, 0 failed");
    else $error("%0d errors: 0 passed, 1 failed", errors);
    $finish;
  end

  initial begin
    #2000000000;
    $error("timeout: 0 passed, 1 failed");
    $finish;
  end

endmodule
