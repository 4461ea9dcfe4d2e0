// Completion matcher: context and queue-pair reads for each response, in completion order.
module nto_matcher
  import nto_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [GEN_W-1:0]     generation,

  // COMPLETION ENTRIES
  input  logic                 cqe_valid,
  output logic                 cqe_ready,
  input  logic [127:0]         cqe_data,

  // FAILED RDMA READS
  input  logic                 xfer_error_valid,
  output logic                 xfer_error_ready,
  input  logic [LID_W-1:0]     xfer_error_lid,

  // CONTEXT STORE
  output logic                 ctx_rd_valid,
  input  logic                 ctx_rd_ready,
  output logic [LID_W-1:0]     ctx_rd_lid,
  input  logic                 ctx_rd_rsp_valid,
  input  logic [CTX_W-1:0]     ctx_rd_rsp_data,

  // QUEUE-PAIR STATE
  output logic                 cpl_req_valid,
  input  logic                 cpl_req_ready,
  output logic [QP_W-1:0]      cpl_req_qp,
  input  logic                 cpl_rsp_valid,
  input  logic [63:0]          cpl_rsp_word,

  // LOCAL SUBMISSION QUEUE SCHEDULER
  output logic                 cqe_sq_valid,
  output logic [15:0]          cqe_sq,

  // RESPONSES TO THE WORK-REQUEST FIFO
  input  logic                 resp_room,          // room for every response in flight
  output logic                 resp_valid,         // taken in the same cycle, never held
  output logic                 resp_write,         // an RDMA WRITE goes ahead of the SEND
  output logic [QP_W-1:0]      resp_qp,
  output logic [CID_W-1:0]     resp_tag,
  output logic [RBUF_W-1:0]    resp_rbuf,
  output logic [31:0]          resp_dword0,
  output logic [CID_W-1:0]     resp_cid,           // remote CID
  output logic [15:0]          resp_head,
  output logic [15:0]          resp_sqid,
  output logic [14:0]          resp_status,
  output logic [63:0]          resp_addr,          // remote address of the WRITE
  output logic [31:0]          resp_key,
  output logic [LEN_W-1:0]     resp_length,

  // EVENTS
  output logic                 ev_completion,
  output logic                 ev_stale_cqe
);

  // COMPLETION ENTRY FIELDS
  logic [CID_W-1:0] cqe_cid;
  logic [14:0]      cqe_status;
  logic [31:0]      cqe_dword0;
  logic [15:0]      cqe_queue;
  logic             cqe_stale;

  assign cqe_dword0 = cqe_data[31:0];
  assign cqe_queue  = cqe_data[95:80];
  assign cqe_cid    = cqe_data[111:96];
  assign cqe_status = cqe_data[127:113];
  assign cqe_stale  = cqe_cid[CID_W-1 -: GEN_W] != generation;

  // FAILED READ HOLDING REGISTER
  logic             xfer_pending;
  logic [LID_W-1:0] xfer_lid;

  assign xfer_error_ready = ~rst & ~xfer_pending;

  // ISSUE STAGE
  logic ctx_in_flight;                   // context read accepted last cycle
  logic work_valid;
  logic work_issued;                     // the queue-pair read of the work item is accepted
  logic hold_valid;                      // a context request waits for ready
  logic hold_xfer;
  logic prefer_xfer;
  logic slot_free;
  logic want_cqe;
  logic want_xfer;
  logic choose_xfer;
  logic ctx_issue;

  // One item at a time between the context request and the queue-pair request, and one
  // between that and the response, because neither response can be stalled.
  assign slot_free = ~ctx_in_flight & ~ctx_rd_rsp_valid & (~work_valid | work_issued);

  assign want_cqe  = cqe_valid & ~cqe_stale;
  assign want_xfer = xfer_pending;

  assign choose_xfer = hold_valid ? hold_xfer : want_xfer & (~want_cqe | prefer_xfer);

  assign ctx_rd_valid = hold_valid | (slot_free & resp_room & (want_cqe | want_xfer));
  assign ctx_rd_lid   = choose_xfer ? xfer_lid : cqe_cid[LID_W-1:0];
  assign ctx_issue    = ctx_rd_valid & ctx_rd_ready;

  // Stale entries leave at once, whatever the rest of the matcher is doing.
  assign cqe_ready = cqe_stale | (ctx_issue & ~choose_xfer);

  always_ff @(posedge clk) begin
    if (rst) begin
      xfer_pending  <= 1'b0;
      hold_valid    <= 1'b0;
      hold_xfer     <= 1'b0;
      prefer_xfer   <= 1'b0;
      ctx_in_flight <= 1'b0;
    end else begin
      if (xfer_error_valid & xfer_error_ready) begin
        xfer_pending <= 1'b1;
      end else if (ctx_issue & choose_xfer) begin
        xfer_pending <= 1'b0;
      end
      hold_valid <= ctx_rd_valid & ~ctx_rd_ready;
      hold_xfer  <= choose_xfer;
      if (ctx_issue) begin
        prefer_xfer <= ~choose_xfer;
      end
      ctx_in_flight <= ctx_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (xfer_error_valid & xfer_error_ready) begin
      xfer_lid <= xfer_error_lid;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_stale_cqe <= 1'b0;
      cqe_sq_valid <= 1'b0;
    end else begin
      ev_stale_cqe <= cqe_valid & cqe_stale;
      cqe_sq_valid <= ctx_issue & ~choose_xfer;
    end
  end

  assign ev_completion = cqe_sq_valid;

  always_ff @(posedge clk) begin
    cqe_sq <= cqe_queue;
  end

  // ITEM FIELDS DURING THE CONTEXT READ
  logic [CID_W-1:0] item_tag;
  logic [31:0]      item_dword0;
  logic [14:0]      item_status;
  logic             item_clk;

  nto_clock_gate u_item_gate (
    .clk         (clk),
    .enable      (ctx_issue),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  always_ff @(posedge item_clk) begin
    item_tag    <= choose_xfer ? {generation, xfer_lid} : cqe_cid;
    item_dword0 <= choose_xfer ? 32'd0 : cqe_dword0;
    item_status <= choose_xfer ? STATUS_XFER_ERROR : cqe_status;
  end

  // WORK ITEM FROM THE CONTEXT RESPONSE
  logic [QP_W-1:0]   ctx_qp;
  logic [1:0]        ctx_direction;
  logic              ctx_write;

  assign ctx_qp        = ctx_rd_rsp_data[CTX_QP_LSB +: QP_W];
  assign ctx_direction = ctx_rd_rsp_data[CTX_DIR_LSB +: 2];

  // Only a successful read sends the slot to the host, never one with an error status.
  assign ctx_write = (ctx_direction == 2'b10) & (item_status == STATUS_SUCCESS);

  logic              work_write;
  logic [QP_W-1:0]   work_qp;
  logic [CID_W-1:0]  work_tag;
  logic [RBUF_W-1:0] work_rbuf;
  logic [CID_W-1:0]  work_cid;
  logic [31:0]       work_dword0;
  logic [14:0]       work_status;
  logic [63:0]       work_addr;
  logic [31:0]       work_key;
  logic [LEN_W-1:0]  work_length;
  logic              work_clk;

  nto_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (ctx_rd_rsp_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    work_write  <= ctx_write;
    work_qp     <= ctx_qp;
    work_tag    <= item_tag;
    work_rbuf   <= ctx_rd_rsp_data[CTX_RBUF_LSB +: RBUF_W];
    work_cid    <= ctx_rd_rsp_data[CTX_CID_LSB +: CID_W];
    work_dword0 <= item_dword0;
    work_status <= item_status;
    work_addr   <= ctx_rd_rsp_data[CTX_ADDR_LSB +: 64];
    work_key    <= ctx_rd_rsp_data[CTX_KEY_LSB +: 32];
    work_length <= ctx_rd_rsp_data[CTX_LEN_LSB +: LEN_W];
  end

  // QUEUE-PAIR REQUEST
  // The request leaves straight from the context response and is held in the work item
  // only while ready is low, which saves a cycle of completion latency.
  logic cpl_issue;

  assign cpl_req_valid = ctx_rd_rsp_valid | (work_valid & ~work_issued);
  assign cpl_req_qp    = ctx_rd_rsp_valid ? ctx_qp : work_qp;
  assign cpl_issue     = cpl_req_valid & cpl_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      work_valid  <= 1'b0;
      work_issued <= 1'b0;
    end else begin
      if (ctx_rd_rsp_valid) begin
        work_valid <= 1'b1;
      end else if (cpl_rsp_valid) begin
        work_valid <= 1'b0;
      end
      if (ctx_rd_rsp_valid) begin
        work_issued <= cpl_issue;
      end else if (cpl_issue) begin
        work_issued <= 1'b1;
      end
    end
  end

  // RESPONSE
  assign resp_valid  = cpl_rsp_valid;
  assign resp_write  = work_write;
  assign resp_qp     = work_qp;
  assign resp_tag    = work_tag;
  assign resp_rbuf   = work_rbuf;
  assign resp_dword0 = work_dword0;
  assign resp_cid    = work_cid;
  assign resp_head   = cpl_rsp_word[QPS_HEAD_LSB +: 16];
  assign resp_sqid   = cpl_rsp_word[QPS_SQID_LSB +: 16];
  assign resp_status = work_status;
  assign resp_addr   = work_addr;
  assign resp_key    = work_key;
  assign resp_length = work_length;

endmodule
