// Clock-gate wrapper: the kit's integrated clock gate with its test enable.
module nto_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,                    // synchronized reset of the clock's domain
  input  logic test_enable,              // scan_en
  output logic gated_clk
);

  // The reset is ORed into the enable so that gated registers see their synchronous reset.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
