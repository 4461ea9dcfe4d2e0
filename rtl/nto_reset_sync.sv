// Reset synchronizer: asserts at once, releases two cycles after the pin on the domain's clock.
module nto_reset_sync (
  input  logic clk,
  input  logic rst_n_in,                 // asynchronous, active low
  output logic reset                     // synchronous, active high
);

  logic stage1_n;
  logic stage2_n;

  // These two flops are the only ones with an asynchronous clear, so they stay off the scan chains.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (~stage1_n),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (stage2_n)
  );

  assign reset = ~stage2_n;

endmodule
