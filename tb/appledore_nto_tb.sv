`timescale 1ns/1ps

module appledore_nto_tb;
  import nto_tb_pkg::*;
  import nto_bench_pkg::*;

  // CLOCKS
  real  period_ns = 1.25;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // An odd offset keeps the ring edges away from the core edges.
  initial begin
    #3.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // DESIGN
  logic          rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          scan_en = 1'b0;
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

  // BENCH
  nto_bench bench = new();

  function automatic core_port_t core_sample();
    core_port_t sample;
    sample.rst_n = rst_n;
    sample.ring_rst_n = ring_rst_n;
    sample.tp_cap_valid = tp_cap_valid;
    sample.tp_cap_ready = tp_cap_ready;
    sample.tp_cap_data = tp_cap_data;
    sample.tp_cap_last = tp_cap_last;
    sample.tp_cap_qp = tp_cap_qp;
    sample.tp_cap_rbuf = tp_cap_rbuf;
    sample.tp_wr_valid = tp_wr_valid;
    sample.tp_wr_ready = tp_wr_ready;
    sample.tp_wr_data = tp_wr_data;
    sample.tp_wc_valid = tp_wc_valid;
    sample.tp_wc_ready = tp_wc_ready;
    sample.tp_wc_tag = tp_wc_tag;
    sample.tp_wc_kind = tp_wc_kind;
    sample.tp_wc_error = tp_wc_error;
    sample.nq_sqe_valid = nq_sqe_valid;
    sample.nq_sqe_ready = nq_sqe_ready;
    sample.nq_sqe_data = nq_sqe_data;
    sample.nq_sqe_sq = nq_sqe_sq;
    sample.nq_cqe_valid = nq_cqe_valid;
    sample.nq_cqe_ready = nq_cqe_ready;
    sample.nq_cqe_data = nq_cqe_data;
    sample.nq_prp_req_valid = nq_prp_req_valid;
    sample.nq_prp_req_ready = nq_prp_req_ready;
    sample.nq_prp_req_addr = nq_prp_req_addr;
    sample.nq_prp_rsp_valid = nq_prp_rsp_valid;
    sample.nq_prp_rsp_ready = nq_prp_rsp_ready;
    sample.nq_prp_rsp_data = nq_prp_rsp_data;
    sample.nq_prp_rsp_error = nq_prp_rsp_error;
    return sample;
  endfunction

  always @(posedge clk) begin
    bench.core_edge(core_sample());
    tp_cap_valid <= bench.drive.tp_cap_valid;
    tp_cap_data <= bench.drive.tp_cap_data;
    tp_cap_last <= bench.drive.tp_cap_last;
    tp_cap_qp <= bench.drive.tp_cap_qp;
    tp_cap_rbuf <= bench.drive.tp_cap_rbuf;
    tp_wr_ready <= bench.drive.tp_wr_ready;
    tp_wc_valid <= bench.drive.tp_wc_valid;
    tp_wc_tag <= bench.drive.tp_wc_tag;
    tp_wc_kind <= bench.drive.tp_wc_kind;
    tp_wc_error <= bench.drive.tp_wc_error;
    nq_sqe_ready <= bench.drive.nq_sqe_ready;
    nq_cqe_valid <= bench.drive.nq_cqe_valid;
    nq_cqe_data <= bench.drive.nq_cqe_data;
    nq_prp_req_valid <= bench.drive.nq_prp_req_valid;
    nq_prp_req_addr <= bench.drive.nq_prp_req_addr;
    nq_prp_rsp_ready <= bench.drive.nq_prp_rsp_ready;
    scan_in <= bench.drive.scan_in;
    -> bench.core_tick;
  end

  always @(posedge ring_clk) begin
    bench.ring_edge({ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data});
    ring_in_valid <= bench.drive.ring_in_valid;
    ring_in_data <= bench.drive.ring_in_data;
    -> bench.ring_tick;
  end

  always @(bench.pins_changed) begin
    rst_n = bench.rst_pin;
    ring_rst_n = bench.ring_rst_pin;
  end

  // FOUR-STATE CHECKS
  // Control outputs must be known once reset has acted.
  always @(posedge clk) begin
    if (bench.core_armed) begin
      assert (!$isunknown({tp_cap_ready, tp_wr_valid, tp_wc_ready, nq_sqe_valid, nq_cqe_ready, nq_prp_req_ready,
                           nq_prp_rsp_valid, nq_prp_rsp_error}))
        else $error("control output unknown after reset: cap_ready %b wr_valid %b wc_ready %b sqe_valid %b cqe_ready %b prp_req_ready %b prp_rsp_valid %b prp_rsp_error %b",
                    tp_cap_ready, tp_wr_valid, tp_wc_ready, nq_sqe_valid, nq_cqe_ready, nq_prp_req_ready,
                    nq_prp_rsp_valid, nq_prp_rsp_error);
    end
  end

  always @(posedge ring_clk) begin
    if (bench.ring_armed) begin
      assert (!$isunknown(ring_out_valid)) else $error("ring_out_valid unknown after ring reset");
      if (bench.core_armed) assert (!$isunknown(scan_out)) else $error("scan_out unknown after reset: %b", scan_out);
    end
  end

  initial bench.run();

endmodule
