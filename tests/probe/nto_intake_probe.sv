`timescale 1ns/1ps

// Capsule intake, admission's wait causes and the builder's records, logged per core cycle.
module nto_intake_probe (
  input logic clk,
  input logic rst,
  input logic tp_cap_valid,
  input logic tp_cap_ready,
  input logic tp_cap_last,
  input logic capsule_valid,
  input logic capsule_take,
  input logic qp_ready,
  input logic lid_valid,
  input logic lane_busy,
  input logic submit,
  input logic credit_free,
  input logic request_free,
  input logic head_valid,
  input logic head_waiting,
  input logic head_resume,
  input logic [1:0] credits,
  input logic context_read_valid,
  input logic context_read_ready,
  input logic context_response_valid,
  input logic sqe_valid,
  input logic sqe_ready,
  input logic choice_valid,
  input logic resume_read
);

  longint core_cycle = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (!rst && tp_cap_valid && tp_cap_ready && tp_cap_last) begin
      $display("INTAKE %0d take", core_cycle);
    end
    if (!rst && capsule_valid && !capsule_take) begin
      $display("INTAKE %0d wait qp %0d lid %0d lane %0d submit %0d credit %0d request %0d head %0d%0d%0d credits %0d read %0d%0d%0d entry %0d%0d%0d resume %0d",
               core_cycle, qp_ready, lid_valid, lane_busy, submit, credit_free, request_free,
               head_valid, head_waiting, head_resume, credits,
               context_read_valid, context_read_ready, context_response_valid,
               sqe_valid, sqe_ready, choice_valid, resume_read);
    end
    if (!rst && tp_cap_valid && !tp_cap_ready) begin
      $display("INTAKE %0d port_wait", core_cycle);
    end
  end

endmodule

bind appledore_nto nto_intake_probe u_intake_probe (
  .clk                    (clk),
  .rst                    (core_rst),
  .tp_cap_valid           (tp_cap_valid),
  .tp_cap_ready           (tp_cap_ready),
  .tp_cap_last            (tp_cap_last),
  .capsule_valid          (capsule_valid),
  .capsule_take           (capsule_take),
  .qp_ready               (u_admission.qp_ready),
  .lid_valid              (lid_valid),
  .lane_busy              (u_admission.lane_busy),
  .submit                 (u_admission.submit),
  .credit_free            (u_admission.credit_free),
  .request_free           (u_admission.request_free),
  .head_valid             (u_builder.head_valid),
  .head_waiting           (u_builder.head.waiting),
  .head_resume            (u_builder.head.resume),
  .credits                (u_admission.credits),
  .context_read_valid     (build_read_valid),
  .context_read_ready     (build_read_ready),
  .context_response_valid (build_response_valid),
  .sqe_valid              (u_builder.sqe_valid),
  .sqe_ready              (u_builder.sqe_ready),
  .choice_valid           (u_builder.choice_valid),
  .resume_read            (u_admission.resume_read)
);
