// Appledore-NTO: NVMe-over-RDMA target offload engine for one 200 Gb/s port.
module appledore_nto #(
  parameter int NUM_LSQ = 128            // local submission queues, 32 to 128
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

  import nto_pkg::*;

  // RESETS AND GENERATION
  logic             core_rst;
  logic             ring_rst;
  logic             core_rst_synced;
  logic             ring_rst_synced;
  logic [GEN_W-1:0] generation;

  // CONFIGURATION
  logic                  core_ready;
  logic [3:0]            lba_shift;
  logic [63:27]          slot_base;
  logic [63:18]          prp_list_base;
  logic [NUM_LSQ*11-1:0] lsq_depth;
  logic [NUM_LSQ-1:0]    lsq_enable;
  logic [NUM_LSQ*11-1:0] lsq_occupancy;

  // QUEUE-PAIR STATE
  logic             qp_fill_done;
  logic             cap_req_valid;
  logic             cap_req_ready;
  logic [QP_W-1:0]  cap_req_qp;
  logic             cap_rsp_valid;
  logic [63:0]      cap_rsp_word;
  logic             cpl_req_valid;
  logic             cpl_req_ready;
  logic [QP_W-1:0]  cpl_req_qp;
  logic             cpl_rsp_valid;
  logic [63:0]      cpl_rsp_word;
  logic             cfg_req_valid;
  logic             cfg_req_ready;
  logic [QP_W-1:0]  cfg_req_qp;
  logic             cfg_req_write;
  logic [3:0]       cfg_req_mask;
  logic [63:0]      cfg_req_word;
  logic             cfg_rsp_valid;
  logic [63:0]      cfg_rsp_word;

  // CAPSULE HAND-OFF
  logic              capsule_valid;
  logic              capsule_take;
  logic [191:0]      capsule_head;
  logic [QP_W-1:0]   capsule_qp;
  logic [RBUF_W-1:0] capsule_rbuf;
  logic [55:0]       capsule_sgl;
  logic [191:0]      capsule_command;

  // LID POOL
  logic             pool_fill_done;
  logic [LID_W:0]   pool_level;
  logic             lid_valid;
  logic [LID_W-1:0] lid;
  logic             lid_pop;
  logic             free_valid;
  logic [LID_W-1:0] free_lid;

  // CAPSULE SLOTS
  logic [SLOT_W-1:0] free_slot;
  logic              slot_free;
  logic              slot_free_two;
  logic              write_slot_free;
  logic              alloc_valid;
  logic              alloc_write;
  logic              store_valid;
  logic [SLOT_W-1:0] store_slot;
  logic [LID_W-1:0]  store_lid;
  logic [255:0]      store_word;
  logic              load_valid;
  logic [SLOT_W-1:0] load_slot;
  logic [255:0]      load_word;
  logic [LID_W-1:0]  search_lid;
  logic              search_hit;
  logic [SLOT_W-1:0] search_slot;
  logic              search_clear;
  logic              error_release;
  logic [SLOT_W-1:0] error_release_slot;
  logic              release_valid;
  logic [SLOT_W-1:0] release_slot;
  logic              release_write;

  // READ COMPLETIONS
  logic             read_done_valid;
  logic             read_done_ready;
  logic [LID_W-1:0] read_done_lid;
  logic             read_done_error;
  logic             xfer_error_valid;
  logic             xfer_error_ready;
  logic [LID_W-1:0] xfer_error_lid;

  // NORTH LANE
  logic              lane_context_valid;
  logic              lane_word_valid;
  logic [255:0]      lane_data;
  logic [LID_W-1:0]  lane_lid;
  logic [SLOT_W-1:0] lane_slot;
  logic [LEN_W-1:0]  lane_length;
  logic              lane_resume;

  // CONTEXT STORE
  logic             ctx_rd_valid;
  logic             ctx_rd_ready;
  logic [LID_W-1:0] ctx_rd_lid;
  logic             ctx_rd_rsp_valid;
  logic             build_read_valid;
  logic             build_read_ready;
  logic [LID_W-1:0] build_read_lid;
  logic             build_response_valid;
  logic [CTX_W-1:0] ctx_rd_rsp_data;

  // SUBMISSION ENTRIES
  logic             choice_valid;
  logic [LSQ_W-1:0] choice;
  logic             choice_take;
  logic             sqe_valid;
  logic             sqe_ready;
  logic [511:0]     sqe_data;
  logic [LSQ_W-1:0] sqe_sq;
  logic             cqe_sq_valid;
  logic [15:0]      cqe_sq;

  // COMPLETIONS AND RESPONSES
  logic              cqe_valid;
  logic              cqe_ready;
  logic [127:0]      cqe_data;
  logic              adm_wr_valid;
  logic              adm_wr_ready;
  logic [255:0]      adm_wr_data;
  logic              resp_room;
  logic              resp_valid;
  logic              resp_write;
  logic [QP_W-1:0]   resp_qp;
  logic [CID_W-1:0]  resp_tag;
  logic [RBUF_W-1:0] resp_rbuf;
  logic [31:0]       resp_dword0;
  logic [CID_W-1:0]  resp_cid;
  logic [15:0]       resp_head;
  logic [15:0]       resp_sqid;
  logic [14:0]       resp_status;
  logic [63:0]       resp_addr;
  logic [31:0]       resp_key;
  logic [LEN_W-1:0]  resp_length;

  // EVENTS
  logic ev_capsule;
  logic ev_submission;
  logic ev_completion;
  logic ev_response;
  logic ev_stale_cqe;
  logic ev_stale_wc;
  logic ev_refusal;
  logic ev_prp_error;
  logic ev_protocol_error;
  logic ev_wc_error;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // RESETS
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

  // CORE READY
  // Every stream stays closed until the pool fill and the queue-pair clear have both ended.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= pool_fill_done & qp_fill_done;
    end
  end

  // REGISTERS AND RING
  nto_config #(
    .NUM_LSQ (NUM_LSQ)
  ) u_config (
    .clk               (clk),
    .core_rst          (core_rst),
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .scan_en           (scan_en),
    .core_rst_synced   (core_rst_synced),
    .ring_rst_synced   (ring_rst_synced),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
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

  nto_qp_state u_qp_state (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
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

  // SUBMISSION PATH, WEST
  nto_capsule_in u_capsule_in (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .tp_cap_valid      (tp_cap_valid),
    .tp_cap_ready      (tp_cap_ready),
    .tp_cap_data       (tp_cap_data),
    .tp_cap_last       (tp_cap_last),
    .tp_cap_qp         (tp_cap_qp),
    .tp_cap_rbuf       (tp_cap_rbuf),
    .cap_req_valid     (cap_req_valid),
    .cap_req_ready     (cap_req_ready),
    .cap_req_qp        (cap_req_qp),
    .capsule_valid     (capsule_valid),
    .capsule_take      (capsule_take),
    .capsule_head      (capsule_head),
    .capsule_qp        (capsule_qp),
    .capsule_rbuf      (capsule_rbuf),
    .capsule_sgl       (capsule_sgl),
    .capsule_command   (capsule_command),
    .pool_level        (pool_level),
    .slot_free         (slot_free),
    .slot_free_two     (slot_free_two),
    .write_slot_free   (write_slot_free),
    .ev_capsule        (ev_capsule),
    .ev_protocol_error (ev_protocol_error)
  );

  nto_capsule_buf u_capsule_buf (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .free_slot          (free_slot),
    .slot_free          (slot_free),
    .slot_free_two      (slot_free_two),
    .write_slot_free    (write_slot_free),
    .alloc_valid        (alloc_valid),
    .alloc_write        (alloc_write),
    .store_valid        (store_valid),
    .store_slot         (store_slot),
    .store_lid          (store_lid),
    .store_word         (store_word),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_word          (load_word),
    .search_lid         (search_lid),
    .search_hit         (search_hit),
    .search_slot        (search_slot),
    .search_clear       (search_clear),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .release_write      (release_write),
    .error_release      (error_release),
    .error_release_slot (error_release_slot)
  );

  nto_admission u_admission (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .lba_shift          (lba_shift),
    .slot_base          (slot_base),
    .generation         (generation),
    .capsule_valid      (capsule_valid),
    .capsule_take       (capsule_take),
    .capsule_head       (capsule_head),
    .capsule_qp         (capsule_qp),
    .capsule_rbuf       (capsule_rbuf),
    .capsule_sgl        (capsule_sgl),
    .capsule_command    (capsule_command),
    .cap_rsp_valid      (cap_rsp_valid),
    .cap_rsp_head       (cap_rsp_word[QPS_HEAD_LSB +: 16]),
    .cap_rsp_sqid       (cap_rsp_word[QPS_SQID_LSB +: 16]),
    .lid_valid          (lid_valid),
    .lid                (lid),
    .lid_pop            (lid_pop),
    .free_slot          (free_slot),
    .alloc_valid        (alloc_valid),
    .alloc_write        (alloc_write),
    .store_valid        (store_valid),
    .store_slot         (store_slot),
    .store_lid          (store_lid),
    .store_word         (store_word),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_word          (load_word),
    .search_lid         (search_lid),
    .search_hit         (search_hit),
    .search_slot        (search_slot),
    .search_clear       (search_clear),
    .error_release      (error_release),
    .error_release_slot (error_release_slot),
    .read_done_valid    (read_done_valid),
    .read_done_ready    (read_done_ready),
    .read_done_lid      (read_done_lid),
    .read_done_error    (read_done_error),
    .xfer_error_valid   (xfer_error_valid),
    .xfer_error_ready   (xfer_error_ready),
    .xfer_error_lid     (xfer_error_lid),
    .adm_wr_valid       (adm_wr_valid),
    .adm_wr_ready       (adm_wr_ready),
    .adm_wr_data        (adm_wr_data),
    .lane_context_valid (lane_context_valid),
    .lane_word_valid    (lane_word_valid),
    .lane_data          (lane_data),
    .lane_lid           (lane_lid),
    .lane_slot          (lane_slot),
    .lane_length        (lane_length),
    .lane_resume        (lane_resume),
    .builder_release    (release_valid),
    .ev_refusal         (ev_refusal)
  );

  nto_lid_pool u_lid_pool (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .pool_fill_done (pool_fill_done),
    .pool_level     (pool_level),
    .lid_valid      (lid_valid),
    .lid            (lid),
    .lid_pop        (lid_pop),
    .free_valid     (free_valid),
    .free_lid       (free_lid)
  );

  // SUBMISSION PATH, EAST
  nto_context u_context (
    .clk                  (clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .write_valid          (lane_context_valid),
    .write_lid            (lane_lid),
    .write_data           (lane_data[CTX_W-1:0]),
    .match_read_valid     (ctx_rd_valid),
    .match_read_ready     (ctx_rd_ready),
    .match_read_lid       (ctx_rd_lid),
    .match_response_valid (ctx_rd_rsp_valid),
    .build_read_valid     (build_read_valid),
    .build_read_ready     (build_read_ready),
    .build_read_lid       (build_read_lid),
    .build_response_valid (build_response_valid),
    .response_data        (ctx_rd_rsp_data)
  );

  nto_builder u_builder (
    .clk                      (clk),
    .rst                      (core_rst),
    .scan_en                  (scan_en),
    .generation               (generation),
    .slot_base                (slot_base),
    .prp_list_base            (prp_list_base),
    .lane_context_valid       (lane_context_valid),
    .lane_word_valid          (lane_word_valid),
    .lane_data                (lane_data),
    .lane_lid                 (lane_lid),
    .lane_slot                (lane_slot),
    .lane_length              (lane_length),
    .lane_resume              (lane_resume),
    .context_read_valid       (build_read_valid),
    .context_read_ready       (build_read_ready),
    .context_read_lid         (build_read_lid),
    .context_response_valid   (build_response_valid),
    .context_response_address (ctx_rd_rsp_data[CTX_ADDR_LSB +: 64]),
    .context_response_length  (ctx_rd_rsp_data[CTX_LEN_LSB +: LEN_W]),
    .choice_valid             (choice_valid),
    .choice                   (choice),
    .choice_take              (choice_take),
    .sqe_valid                (sqe_valid),
    .sqe_ready                (sqe_ready),
    .sqe_data                 (sqe_data),
    .sqe_sq                   (sqe_sq),
    .release_valid            (release_valid),
    .release_slot             (release_slot),
    .release_write            (release_write)
  );

  nto_lsq_sched #(
    .NUM_LSQ (NUM_LSQ)
  ) u_lsq_sched (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .lsq_depth     (lsq_depth),
    .lsq_enable    (lsq_enable),
    .lsq_occupancy (lsq_occupancy),
    .choice_valid  (choice_valid),
    .choice        (choice),
    .choice_take   (choice_take),
    .cqe_sq_valid  (cqe_sq_valid),
    .cqe_sq        (cqe_sq)
  );

  // NVME QUEUE ENGINE
  nto_entry_fifo u_entry_fifo (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .sqe_valid     (sqe_valid),
    .sqe_ready     (sqe_ready),
    .sqe_data      (sqe_data),
    .sqe_sq        (sqe_sq),
    .nq_sqe_valid  (nq_sqe_valid),
    .nq_sqe_ready  (nq_sqe_ready),
    .nq_sqe_data   (nq_sqe_data),
    .nq_sqe_sq     (nq_sqe_sq),
    .ev_submission (ev_submission)
  );

  nto_prp_resp u_prp_resp (
    .clk              (clk),
    .rst              (core_rst),
    .core_ready       (core_ready),
    .slot_base        (slot_base),
    .prp_list_base    (prp_list_base),
    .nq_prp_req_valid (nq_prp_req_valid),
    .nq_prp_req_ready (nq_prp_req_ready),
    .nq_prp_req_addr  (nq_prp_req_addr),
    .nq_prp_rsp_valid (nq_prp_rsp_valid),
    .nq_prp_rsp_ready (nq_prp_rsp_ready),
    .nq_prp_rsp_data  (nq_prp_rsp_data),
    .nq_prp_rsp_error (nq_prp_rsp_error),
    .ev_prp_error     (ev_prp_error)
  );

  nto_cqe_fifo u_cqe_fifo (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .nq_cqe_valid (nq_cqe_valid),
    .nq_cqe_ready (nq_cqe_ready),
    .nq_cqe_data  (nq_cqe_data),
    .cqe_valid    (cqe_valid),
    .cqe_ready    (cqe_ready),
    .cqe_data     (cqe_data)
  );

  // COMPLETION PATH
  nto_matcher u_matcher (
    .clk              (clk),
    .rst              (core_rst),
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

  // TRANSPORT RETURN
  nto_wr_fifo u_wr_fifo (
    .clk          (clk),
    .rst          (core_rst),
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

  nto_wc_in u_wc_in (
    .clk             (clk),
    .rst             (core_rst),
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

endmodule
