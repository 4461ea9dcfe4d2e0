`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int SPAN   = 128;           // pattern bits that must reappear at each output

  // PORTS
  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          ring_rst_n = 1'b1;
  logic          scan_en = 1'b1;
  logic [11:0]   scan_in = '0;
  logic [11:0]   scan_out;

  logic          tp_cap_valid = 1'b0;
  logic          tp_cap_ready;
  logic [255:0]  tp_cap_data = '0;
  logic          tp_cap_last = 1'b0;
  logic [7:0]    tp_cap_qp = '0;
  logic [11:0]   tp_cap_rbuf = '0;
  logic          tp_wr_valid;
  logic          tp_wr_ready = 1'b0;
  logic [255:0]  tp_wr_data;
  logic          tp_wc_valid = 1'b0;
  logic          tp_wc_ready;
  logic [15:0]   tp_wc_tag = '0;
  logic          tp_wc_kind = 1'b0;
  logic          tp_wc_error = 1'b0;

  logic          nq_sqe_valid;
  logic          nq_sqe_ready = 1'b0;
  logic [511:0]  nq_sqe_data;
  logic [6:0]    nq_sqe_sq;
  logic          nq_cqe_valid = 1'b0;
  logic          nq_cqe_ready;
  logic [127:0]  nq_cqe_data = '0;
  logic          nq_prp_req_valid = 1'b0;
  logic          nq_prp_req_ready;
  logic [63:0]   nq_prp_req_addr = '0;
  logic          nq_prp_rsp_valid;
  logic          nq_prp_rsp_ready = 1'b0;
  logic [255:0]  nq_prp_rsp_data;
  logic          nq_prp_rsp_error;

  logic          ring_in_valid = 1'b0;
  logic [31:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [31:0]   ring_out_data;

  appledore_nto dut (.*);

  // SHIFT CLOCKS
  // The clocks take turns at the shift period: clk shifts while ring_clk stays low, then ring_clk
  // shifts while clk stays low. A chain that mixes the two domains then stalls at its first flop of
  // the resting clock in both turns, so it repeats old bits instead of passing the pattern on.
  localparam realtime PERIOD = 10.0;

  task automatic pulse(input bit ring);
    if (ring) ring_clk = 1'b1;
    else clk = 1'b1;
    #(PERIOD / 2);
    if (ring) ring_clk = 1'b0;
    else clk = 1'b0;
    #(PERIOD / 2);
  endtask

  // SHIFT
  // Zeros fill every chain, a random pattern follows, and zeros again push it out. Input k is applied
  // after the k-th falling edge, so a chain of length L shows it after falling edge k + L.
  int          depth;
  int          total;
  logic [11:0] pattern [];
  logic [11:0] seen [];

  function automatic bit shows_pattern(input int chain, input int lag, input bit inverted);
    for (int k = depth; k < depth + SPAN; k++) begin
      if (seen[k + lag][chain] !== (pattern[k][chain] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic shift(input bit ring);
    string       clock_name;
    logic [11:0] moved;
    bit          found;

    clock_name = ring ? "ring_clk" : "clk";
    for (int k = 0; k < total; k++) begin
      pattern[k] = (k >= depth && k < depth + SPAN) ? 12'($urandom()) : 12'd0;
    end

    for (int k = 0; k < total; k++) begin
      pulse(ring);
      seen[k] = scan_out;
      scan_in = pattern[k];
    end

    // chains that moved at all
    moved = '0;
    for (int k = 1; k < total; k++) begin
      moved = moved | (seen[k] ^ seen[0]);
    end

    // lag and polarity of each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 1'b0;
      for (int lag = 1; lag <= depth + 1 && !found; lag++) begin
        for (int inverted = 0; inverted < 2 && !found; inverted++) begin
          if (shows_pattern(chain, lag, 1'(inverted))) begin
            $display("SCAN %s CHAIN %0d LENGTH %0d INVERTED %0d", clock_name, chain, lag, inverted);
            found = 1'b1;
          end
        end
      end
      if (!found) $display("SCAN %s CHAIN %0d NONE MOVED %0d", clock_name, chain, moved[chain]);
    end
  endtask

  initial begin
    if (!$value$plusargs("depth=%d", depth)) begin
      $display("SCAN ERROR no +depth given");
      $finish;
    end
    total = 2 * depth + SPAN + 2;
    pattern = new[total];
    seen = new[total];

    #(PERIOD / 2);
    shift(1'b0);
    shift(1'b1);
    $display("SCAN DONE");
    $finish;
  end

endmodule
