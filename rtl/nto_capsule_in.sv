// Capsule framing and beat capture on the transport side.
module nto_capsule_in
  import nto_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                core_ready,

  // TRANSPORT
  input  logic                tp_cap_valid,
  output logic                tp_cap_ready,
  input  logic [255:0]        tp_cap_data,
  input  logic                tp_cap_last,
  input  logic [QP_W-1:0]     tp_cap_qp,
  input  logic [RBUF_W-1:0]   tp_cap_rbuf,

  // QUEUE-PAIR STATE
  output logic                cap_req_valid,
  input  logic                cap_req_ready,
  output logic [QP_W-1:0]     cap_req_qp,

  // ADMISSION
  output logic                capsule_valid,
  input  logic                capsule_take,
  output logic [191:0]        capsule_head,     // dwords 7, 6, 3, 2, 1, 0
  output logic [QP_W-1:0]     capsule_qp,
  output logic [RBUF_W-1:0]   capsule_rbuf,
  output logic [55:0]         capsule_sgl,      // dword 9 bits 23:0, dword 8
  output logic [191:0]        capsule_command,  // dwords 15 to 10

  // RESOURCES
  input  logic [LID_W:0]      pool_level,
  input  logic                slot_free,        // one slot or more
  input  logic                slot_free_two,    // two slots or more
  input  logic                write_slot_free,  // a slot that a write may take

  // EVENTS
  output logic                ev_capsule,
  output logic                ev_protocol_error
);

  typedef enum logic [1:0] {
    EXPECT_HEAD = 2'd0,
    EXPECT_TAIL = 2'd1,
    DISCARD     = 2'd2
  } frame_state_t;

  frame_state_t state;
  frame_state_t state_next;

  logic ready_q;
  logic ready_next;
  logic held;
  logic held_next;
  logic request_owed;
  logic request_now;
  logic request_later;

  logic beat_fire;
  logic head_fire;
  logic head_error;
  logic tail_fire;
  logic tail_error;

  logic       lid_next;
  logic       slot_next;
  logic [1:0] direction;
  logic       kind_slot;

  logic head_clk;
  logic tail_clk;

  // HANDSHAKES
  assign beat_fire  = tp_cap_valid & ready_q;
  assign head_fire  = beat_fire & (state == EXPECT_HEAD) & ~tp_cap_last;
  assign head_error = beat_fire & (state == EXPECT_HEAD) & tp_cap_last;
  assign tail_fire  = beat_fire & (state == EXPECT_TAIL);
  assign tail_error = tail_fire & ~tp_cap_last;

  assign tp_cap_ready = ready_q;

  // FRAMING
  always_comb begin
    state_next = state;
    case (state)
      EXPECT_HEAD: begin
        if (head_fire) begin
          state_next = EXPECT_TAIL;
        end
      end
      EXPECT_TAIL: begin
        if (tail_fire) begin
          state_next = tp_cap_last ? EXPECT_HEAD : DISCARD;
        end
      end
      default: begin
        if (beat_fire && tp_cap_last) begin
          state_next = EXPECT_HEAD;
        end
      end
    endcase
  end

  assign held_next = (held & ~capsule_take) | tail_fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= EXPECT_HEAD;
      held  <= 1'b0;
    end else begin
      state <= state_next;
      held  <= held_next;
    end
  end

  assign capsule_valid = held;

  // QUEUE-PAIR REQUEST
  // The request advances HEAD, so it leaves only once the capsule is sure to be accepted, that is
  // once a slot of its kind is free. Most capsules find one at beat 0, and their word is back when
  // beat 1 is registered. A write that finds only the reserved slots free holds its request until a
  // release. Nothing else takes a slot before this capsule's take, so that slot stays free for it.
  assign request_now   = head_fire & ((tp_cap_data[1:0] != 2'b01) | write_slot_free);
  assign request_later = request_owed & ((capsule_head[1:0] != 2'b01) | write_slot_free);
  assign cap_req_valid = request_now | request_later;
  assign cap_req_qp    = request_owed ? capsule_qp : tp_cap_qp;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_owed <= 1'b0;
    end else begin
      request_owed <= (request_owed | head_fire) & ~(cap_req_valid & cap_req_ready);
    end
  end

  // READY
  // A new beat 0 needs the previous capsule gone, a LID and a slot after this cycle's take.
  // Beat 1 needs a slot of its own kind, known from the opcode of beat 0.
  assign lid_next  = (pool_level > (LID_W + 1)'(1)) | ((pool_level == (LID_W + 1)'(1)) & ~capsule_take);
  assign slot_next = slot_free_two | (slot_free & ~capsule_take);
  assign direction = head_fire ? tp_cap_data[1:0] : capsule_head[1:0];
  assign kind_slot = (direction == 2'b01) ? write_slot_free : slot_free;

  always_comb begin
    ready_next = 1'b0;
    if (core_ready) begin
      case (state_next)
        EXPECT_HEAD: ready_next = ~held_next & lid_next & slot_next;
        EXPECT_TAIL: ready_next = kind_slot;
        default:     ready_next = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // BEAT 0 CAPTURE
  nto_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_fire),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    capsule_head <= {tp_cap_data[255:192], tp_cap_data[127:0]};
    capsule_qp   <= tp_cap_qp;
    capsule_rbuf <= tp_cap_rbuf;
  end

  // BEAT 1 CAPTURE
  nto_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_fire),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  // Dword 9 bits 31:24 hold the descriptor type, which the block does not use.
  always_ff @(posedge tail_clk) begin
    capsule_sgl     <= tp_cap_data[55:0];
    capsule_command <= tp_cap_data[255:64];
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_capsule        <= 1'b0;
      ev_protocol_error <= 1'b0;
    end else begin
      ev_capsule        <= tail_fire;
      ev_protocol_error <= head_error | tail_error;
    end
  end

endmodule
