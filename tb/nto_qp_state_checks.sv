`timescale 1ns/1ps

module nto_qp_state_checks (
  input logic clk,
  input logic rst,
  input logic cap_req_valid,
  input logic cap_req_ready
);

  logic accepted;

  assign accepted = cap_req_valid & cap_req_ready;

  // The state unit forwards one capsule's word to the next only when the two are accepted in
  // consecutive cycles, and the capsule path is built never to do that. No port shows that forward,
  // so the run fails here instead if a change ever lets two capsules through back to back.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) accepted |=> !accepted)
    else $error("capsule requests accepted by the queue-pair state in consecutive cycles");

endmodule

// Listed in tb/files.f only. The sign-off bench must not reach inside the design, and its netlist
// runs have no nto_qp_state to bind to.
bind nto_qp_state nto_qp_state_checks u_checks (
  .clk           (clk),
  .rst           (rst),
  .cap_req_valid (cap_req_valid),
  .cap_req_ready (cap_req_ready)
);
