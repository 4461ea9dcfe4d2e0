// Appledore-NTO: NVMe-over-RDMA target offload engine for one 200 Gb/s port.
module appledore_nto #(
  parameter int NUM_LSQ = 64             // local submission queues, 32 to 128
) (
  // CLOCKS, RESETS AND SCAN (south)
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out,

  // RDMA TRANSPORT (west)
  input  logic          tp_cap_valid,
  output logic          tp_cap_ready,
  input  logic [255:0]  tp_cap_data,
  input  logic          tp_cap_last,
  input  logic [7:0]    tp_cap_qp,
  input  logic [11:0]   tp_cap_rbuf,

  output logic          tp_wr_valid,
  input  logic          tp_wr_ready,
  output logic [255:0]  tp_wr_data,

  input  logic          tp_wc_valid,
  output logic          tp_wc_ready,
  input  logic [15:0]   tp_wc_tag,
  input  logic          tp_wc_kind,
  input  logic          tp_wc_error,

  // NVME QUEUE ENGINE (east)
  output logic          nq_sqe_valid,
  input  logic          nq_sqe_ready,
  output logic [511:0]  nq_sqe_data,
  output logic [6:0]    nq_sqe_sq,

  input  logic          nq_cqe_valid,
  output logic          nq_cqe_ready,
  input  logic [127:0]  nq_cqe_data,

  input  logic          nq_prp_req_valid,
  output logic          nq_prp_req_ready,
  input  logic [63:0]   nq_prp_req_addr,

  output logic          nq_prp_rsp_valid,
  input  logic          nq_prp_rsp_ready,
  output logic [255:0]  nq_prp_rsp_data,
  output logic          nq_prp_rsp_error,

  // REGISTER RING (north)
  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
