// Configuration block: register ring node, the crossing into the core clock and the register file.
module nto_config
  import nto_pkg::*;
#(
  parameter int NUM_LSQ = 64
) (
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  ring_clk,
  input  logic                  ring_rst,
  input  logic                  scan_en,
  input  logic                  core_rst_synced,   // ring_clk domain
  input  logic                  ring_rst_synced,   // clk domain

  // REGISTER RING
  input  logic                  ring_in_valid,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [31:0]           ring_out_data,

  // STATUS AND EVENTS
  input  logic                  core_ready,
  input  logic [GEN_W-1:0]      generation,
  input  logic [10:0]           pool_level,
  input  logic [NUM_LSQ*11-1:0] lsq_occupancy,
  input  logic                  ev_capsule,
  input  logic                  ev_submission,
  input  logic                  ev_completion,
  input  logic                  ev_response,
  input  logic                  ev_stale_cqe,
  input  logic                  ev_stale_wc,
  input  logic                  ev_refusal,
  input  logic                  ev_prp_error,
  input  logic                  ev_protocol_error,
  input  logic                  ev_wc_error,

  // CONFIGURATION
  output logic [3:0]            lba_shift,
  output logic [63:27]          slot_base,
  output logic [63:18]          prp_list_base,
  output logic [NUM_LSQ*11-1:0] lsq_depth,
  output logic [NUM_LSQ-1:0]    lsq_enable,

  // QUEUE-PAIR STATE
  output logic                  cfg_req_valid,
  input  logic                  cfg_req_ready,
  output logic [QP_W-1:0]       cfg_req_qp,
  output logic                  cfg_req_write,
  output logic [3:0]            cfg_req_mask,
  output logic [63:0]           cfg_req_word,
  input  logic                  cfg_rsp_valid,
  input  logic [63:0]           cfg_rsp_word
);

  // RING CLOCK
  logic        node_access_valid;
  logic [11:0] node_access_addr;
  logic        node_access_write;
  logic [31:0] node_access_wdata;
  logic        node_response_valid;
  logic        node_response_error;

  logic        request_toggle;
  logic [11:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge_toggle;
  logic        core_busy;
  logic        core_error;
  logic [31:0] core_rdata;

  nto_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_valid   (node_access_valid),
    .access_addr    (node_access_addr),
    .access_write   (node_access_write),
    .access_wdata   (node_access_wdata),
    .response_valid (node_response_valid),
    .response_error (node_response_error),
    .response_rdata (core_rdata)
  );

  nto_ring_bridge u_ring_bridge (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .scan_en            (scan_en),
    .core_rst_synced    (core_rst_synced),
    .access_valid       (node_access_valid),
    .access_addr        (node_access_addr),
    .access_write       (node_access_write),
    .access_wdata       (node_access_wdata),
    .response_valid     (node_response_valid),
    .response_error     (node_response_error),
    .request_toggle     (request_toggle),
    .request_addr       (request_addr),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .core_busy          (core_busy),
    .core_error         (core_error),
    .core_epoch         (generation[0])
  );

  // CORE CLOCK
  logic        access_valid;
  logic [11:0] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  nto_core_bridge u_core_bridge (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .ring_rst_synced    (ring_rst_synced),
    .request_toggle     (request_toggle),
    .request_addr       (request_addr),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .busy               (core_busy),
    .response_error     (core_error),
    .response_rdata     (core_rdata),
    .access_valid       (access_valid),
    .access_addr        (access_addr),
    .access_write       (access_write),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_rdata       (access_rdata)
  );

  nto_registers #(.NUM_LSQ(NUM_LSQ)) u_registers (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_addr       (access_addr),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_rdata      (access_rdata),
    .core_ready        (core_ready),
    .generation        (generation),
    .pool_level        (pool_level),
    .lsq_occupancy     (lsq_occupancy),
    .ev_capsule        (ev_capsule),
    .ev_submission     (ev_submission),
    .ev_completion     (ev_completion),
    .ev_response       (ev_response),
    .ev_stale_cqe      (ev_stale_cqe),
    .ev_stale_wc       (ev_stale_wc),
    .ev_refusal        (ev_refusal),
    .ev_prp_error      (ev_prp_error),
    .ev_protocol_error (ev_protocol_error),
    .ev_wc_error       (ev_wc_error),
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

endmodule
