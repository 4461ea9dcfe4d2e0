// Admission: the verdict on each capsule, its work request, the west end of the north lane and write resumption.
module nto_admission
  import nto_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // CONFIGURATION
  input  logic [3:0]         lba_shift,
  input  logic [63:27]       slot_base,
  input  logic [GEN_W-1:0]   generation,

  // CAPSULE
  input  logic               capsule_valid,
  output logic               capsule_take,
  input  logic [191:0]       capsule_head,       // dwords 7, 6, 3, 2, 1, 0
  input  logic [QP_W-1:0]    capsule_qp,
  input  logic [RBUF_W-1:0]  capsule_rbuf,
  input  logic [55:0]        capsule_sgl,        // dword 9 bits 23:0, dword 8
  input  logic [191:0]       capsule_command,    // dwords 15 to 10

  // QUEUE-PAIR WORD
  input  logic               cap_rsp_valid,
  input  logic [15:0]        cap_rsp_head,
  input  logic [15:0]        cap_rsp_sqid,

  // LID POOL
  input  logic               lid_valid,
  input  logic [LID_W-1:0]   lid,
  output logic               lid_pop,

  // CAPSULE BUFFER
  input  logic [SLOT_W-1:0]  free_slot,
  output logic               alloc_valid,
  output logic               alloc_write,
  output logic               store_valid,
  output logic [SLOT_W-1:0]  store_slot,
  output logic [LID_W-1:0]   store_lid,
  output logic [255:0]       store_word,
  output logic               load_valid,
  output logic [SLOT_W-1:0]  load_slot,
  input  logic [255:0]       load_word,
  output logic [LID_W-1:0]   search_lid,
  input  logic               search_hit,
  input  logic [SLOT_W-1:0]  search_slot,
  output logic               search_clear,
  output logic               error_release,
  output logic [SLOT_W-1:0]  error_release_slot,

  // RDMA READ COMPLETIONS
  input  logic               read_done_valid,
  output logic               read_done_ready,
  input  logic [LID_W-1:0]   read_done_lid,
  input  logic               read_done_error,
  output logic               xfer_error_valid,
  input  logic               xfer_error_ready,
  output logic [LID_W-1:0]   xfer_error_lid,

  // WORK REQUESTS
  output logic               adm_wr_valid,
  input  logic               adm_wr_ready,
  output logic [255:0]       adm_wr_data,

  // NORTH LANE
  output logic               lane_context_valid,
  output logic               lane_word_valid,
  output logic [255:0]       lane_data,
  output logic [LID_W-1:0]   lane_lid,
  output logic [SLOT_W-1:0]  lane_slot,
  output logic [LEN_W-1:0]   lane_length,
  output logic               lane_resume,
  input  logic               builder_release,    // a builder record left, its credit returns

  // EVENTS
  output logic               ev_refusal
);

  localparam logic [1:0] LANE_CREDITS = 2'd2;    // builder records

  typedef enum logic [2:0] {
    RESUME_IDLE   = 3'd0,
    RESUME_SEARCH = 3'd1,
    RESUME_ERROR  = 3'd2,
    RESUME_READ   = 3'd3,
    RESUME_LOAD   = 3'd4
  } resume_state_t;

  logic [31:0] dword0;
  logic [31:0] dword1;
  logic [31:0] dword2;
  logic [31:0] dword3;
  logic [31:0] dword6;
  logic [31:0] dword7;
  logic [31:0] dword8;

  logic [7:0]       opcode;
  logic [1:0]       direction;
  logic [LEN_W-1:0] sgl_length;
  logic [31:0]      sgl_key;
  logic [63:0]      sgl_address;
  logic [15:0]      block_count;
  logic             counted;
  logic [LEN_W-1:0] block_bytes;
  logic [LEN_W-1:0] transfer_length;
  logic             over_length;

  logic        refuse_field;
  logic        refuse_length;
  logic        refuse;
  logic [14:0] refuse_status;
  logic        wait_data;
  logic        submit;

  logic        qp_held;
  logic [15:0] held_head;
  logic [15:0] held_sqid;
  logic        qp_clk;
  logic        qp_ready;
  logic [15:0] qp_head;
  logic [15:0] qp_sqid;

  logic [1:0]  credits;
  logic        credit_free;
  logic        credit_use;
  logic        request_free;
  logic        lane_busy;
  logic        word_due;
  logic        store_due;

  logic [CTX_W-1:0] context_word;
  logic [255:0]     capsule_word;
  logic [255:0]     read_request;
  logic [255:0]     refusal_send;

  logic               lane_load;
  logic               lane_clk;
  logic [255:0]       lane_data_next;
  logic [LID_W-1:0]   lane_lid_next;
  logic [SLOT_W-1:0]  lane_slot_next;
  logic [LEN_W-1:0]   lane_length_next;
  logic               lane_resume_next;

  logic        request_load;
  logic        request_clk;

  resume_state_t      resume_state;
  resume_state_t      resume_state_next;
  logic [LID_W-1:0]   done_lid;
  logic               done_error;
  logic [SLOT_W-1:0]  done_slot;
  logic               resume_read;
  logic               xfer_error_fire;

  logic        refusal_event;
  logic [1:0]  event_backlog;
  logic [1:0]  event_total;

  // CAPSULE FIELDS
  assign dword0  = capsule_head[31:0];
  assign dword1  = capsule_head[63:32];
  assign dword2  = capsule_head[95:64];
  assign dword3  = capsule_head[127:96];
  assign dword6  = capsule_head[159:128];
  assign dword7  = capsule_head[191:160];
  assign dword8  = capsule_sgl[31:0];

  assign opcode      = dword0[7:0];
  assign direction   = opcode[1:0];
  assign sgl_length  = dword8[LEN_W-1:0];
  assign sgl_key     = {capsule_sgl[55:32], dword8[31:24]};
  assign sgl_address = {dword7, dword6};
  assign block_count = capsule_command[79:64];     // NLB in dword 12

  // TRANSFER LENGTH
  // (NLB + 1) << shift exceeds the SGL length exactly when NLB >= SGL length >> shift, which
  // keeps the incrementer off the refusal path.
  assign counted         = (opcode == 8'h01) | (opcode == 8'h02) | (opcode == 8'h05);
  assign block_bytes     = LEN_W'({1'b0, block_count} + 17'd1) << lba_shift;
  assign transfer_length = counted ? block_bytes : sgl_length;
  assign over_length     = counted & ({8'd0, block_count} >= (sgl_length >> lba_shift));

  // VERDICT
  // Every refusal cause joins here, beside the queue-pair word and the transfer length.
  assign refuse_field  = direction == 2'b11;
  assign refuse_length = (direction != 2'b00) & over_length;
  assign refuse        = refuse_field | refuse_length;
  assign refuse_status = refuse_field ? STATUS_INVALID_FIELD : STATUS_SGL_LENGTH;
  assign wait_data     = ~refuse & (direction == 2'b01);
  assign submit        = ~refuse & ~direction[0];

  // QUEUE-PAIR WORD
  // The word arrives two cycles after beat 0 and waits here if the capsule cannot leave yet.
  assign qp_ready = qp_held | cap_rsp_valid;
  assign qp_head  = qp_held ? held_head : cap_rsp_head;
  assign qp_sqid  = qp_held ? held_sqid : cap_rsp_sqid;

  always_ff @(posedge clk) begin
    if (rst) begin
      qp_held <= 1'b0;
    end else if (capsule_take) begin
      qp_held <= 1'b0;
    end else if (cap_rsp_valid) begin
      qp_held <= 1'b1;
    end
  end

  nto_clock_gate u_qp_gate (
    .clk         (clk),
    .enable      (cap_rsp_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (qp_clk)
  );

  always_ff @(posedge qp_clk) begin
    held_head <= cap_rsp_head;
    held_sqid <= cap_rsp_sqid;
  end

  // TAKE
  // A submission needs a builder record, a READ or a refusal needs the work-request register.
  assign credit_free  = credits != 2'd0;
  assign request_free = ~adm_wr_valid;
  assign lane_busy    = resume_read | (resume_state == RESUME_LOAD);
  assign capsule_take = capsule_valid & qp_ready & lid_valid & ~lane_busy & (submit ? credit_free : request_free);

  assign lid_pop     = capsule_take;
  assign alloc_valid = capsule_take & ~refuse;
  assign alloc_write = wait_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_due  <= 1'b0;
      store_due <= 1'b0;
    end else begin
      word_due  <= capsule_take & submit;
      store_due <= capsule_take & wait_data;
    end
  end

  // CONTEXT AND CAPSULE WORD
  always_comb begin
    context_word                           = '0;
    context_word[CTX_CID_LSB +: CID_W]     = dword0[31:16];
    context_word[CTX_QP_LSB +: QP_W]       = capsule_qp;
    context_word[CTX_RBUF_LSB +: RBUF_W]   = capsule_rbuf;
    context_word[CTX_ADDR_LSB +: 64]       = (direction == 2'b10) ? sgl_address : {dword3, dword2};
    context_word[CTX_KEY_LSB +: 32]        = sgl_key;
    context_word[CTX_LEN_LSB +: LEN_W]     = transfer_length;
    context_word[CTX_DIR_LSB +: 2]         = direction;
    context_word[CTX_SLOT_LSB +: SLOT_W]   = free_slot;
  end

  assign capsule_word = {16'd0, capsule_command, dword1, dword0[15:0]};

  // CAPSULE STORE
  // A write's word goes to its slot in the cycle after the take, while the context is on the lane.
  assign store_valid = store_due;
  assign store_slot  = lane_slot;
  assign store_lid   = lane_lid;
  assign store_word  = capsule_word;

  // NORTH LANE
  // The context leaves in the cycle after the take and the capsule word in the next one, straight
  // from the capture registers, which the next capsule cannot overwrite before then.
  assign lane_load = alloc_valid | word_due | (resume_state == RESUME_LOAD);

  always_comb begin
    lane_data_next   = {dword3, dword2, context_word};
    lane_lid_next    = lid;
    lane_slot_next   = free_slot;
    lane_length_next = transfer_length;
    lane_resume_next = 1'b0;
    if (word_due) begin
      lane_data_next   = capsule_word;
      lane_lid_next    = lane_lid;
      lane_slot_next   = lane_slot;
      lane_length_next = lane_length;
    end else if (resume_state == RESUME_LOAD) begin
      lane_data_next   = load_word;
      lane_lid_next    = done_lid;
      lane_slot_next   = done_slot;
      lane_length_next = '0;
      lane_resume_next = 1'b1;
    end
  end

  nto_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data   <= lane_data_next;
    lane_lid    <= lane_lid_next;
    lane_slot   <= lane_slot_next;
    lane_length <= lane_length_next;
    lane_resume <= lane_resume_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_context_valid <= 1'b0;
      lane_word_valid    <= 1'b0;
    end else begin
      lane_context_valid <= alloc_valid;
      lane_word_valid    <= word_due | (resume_state == RESUME_LOAD);
    end
  end

  // LANE CREDITS
  assign credit_use = (capsule_take & submit) | resume_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= LANE_CREDITS;
    end else begin
      credits <= credits + 2'(builder_release) - 2'(credit_use);
    end
  end

  // WORK REQUEST BEATS
  always_comb begin
    read_request                    = '0;
    read_request[1:0]               = WR_RDMA_READ;
    read_request[15:8]              = capsule_qp;
    read_request[31:16]             = {generation, lid};
    read_request[95:32]             = {slot_base, lid, 17'd0};
    read_request[159:96]            = sgl_address;
    read_request[191:160]           = sgl_key;
    read_request[192 +: LEN_W]      = transfer_length;
  end

  always_comb begin
    refusal_send                    = '0;
    refusal_send[1:0]               = WR_SEND;
    refusal_send[15:8]              = capsule_qp;
    refusal_send[31:16]             = {generation, lid};
    refusal_send[32 +: RBUF_W]      = capsule_rbuf;
    refusal_send[207:192]           = qp_head;
    refusal_send[223:208]           = qp_sqid;
    refusal_send[239:224]           = dword0[31:16];
    refusal_send[255:241]           = refuse_status;
  end

  assign request_load = capsule_take & ~submit;

  always_ff @(posedge clk) begin
    if (rst) begin
      adm_wr_valid <= 1'b0;
    end else if (request_load) begin
      adm_wr_valid <= 1'b1;
    end else if (adm_wr_ready) begin
      adm_wr_valid <= 1'b0;
    end
  end

  nto_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    adm_wr_data <= refuse ? refusal_send : read_request;
  end

  // WRITE RESUMPTION
  // One READ completion at a time: find its slot, then either load the capsule word onto the lane
  // or release the slot and hand the LID to the matcher for the error response. The load takes the
  // lane in the cycle after the read, so the read waits for a cycle without a store or a take.
  assign read_done_ready    = resume_state == RESUME_IDLE;
  assign search_lid         = done_lid;
  assign search_clear       = (resume_state == RESUME_SEARCH) & search_hit;
  assign xfer_error_valid   = resume_state == RESUME_ERROR;
  assign xfer_error_lid     = done_lid;
  assign xfer_error_fire    = xfer_error_valid & xfer_error_ready;
  assign error_release      = xfer_error_fire;
  assign error_release_slot = done_slot;
  assign resume_read        = (resume_state == RESUME_READ) & credit_free & ~store_due;
  assign load_valid         = resume_read;
  assign load_slot          = done_slot;

  always_comb begin
    resume_state_next = resume_state;
    case (resume_state)
      RESUME_IDLE: begin
        if (read_done_valid) begin
          resume_state_next = RESUME_SEARCH;
        end
      end
      RESUME_SEARCH: begin
        if (!search_hit) begin
          resume_state_next = RESUME_IDLE;
        end else if (done_error) begin
          resume_state_next = RESUME_ERROR;
        end else begin
          resume_state_next = RESUME_READ;
        end
      end
      RESUME_ERROR: begin
        if (xfer_error_ready) begin
          resume_state_next = RESUME_IDLE;
        end
      end
      RESUME_READ: begin
        if (resume_read) begin
          resume_state_next = RESUME_LOAD;
        end
      end
      default: begin
        resume_state_next = RESUME_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resume_state <= RESUME_IDLE;
    end else begin
      resume_state <= resume_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done_valid && read_done_ready) begin
      done_lid   <= read_done_lid;
      done_error <= read_done_error;
    end
    if (resume_state == RESUME_SEARCH) begin
      done_slot <= search_slot;
    end
  end

  // REFUSAL EVENTS
  // A refusal and a failed READ can be answered in the same cycle, so one of them waits a cycle.
  assign refusal_event = capsule_take & refuse;
  assign event_total   = event_backlog + 2'(refusal_event) + 2'(xfer_error_fire);

  always_ff @(posedge clk) begin
    if (rst) begin
      event_backlog <= '0;
      ev_refusal    <= 1'b0;
    end else begin
      event_backlog <= (event_total != 2'd0) ? event_total - 2'd1 : 2'd0;
      ev_refusal    <= event_total != 2'd0;
    end
  end

endmodule
