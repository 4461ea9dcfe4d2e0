// Simulation model of the kit's scan flip-flop, which has only an inverted output.
module SDFHx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  // The clock tree has no delay here, so a small clock-to-output delay keeps each stage from
  // racing the next one on a later branch of the tree.
  always @(posedge CLK) begin
    QN <= #0.01 ~(SE ? SI : D);
  end

endmodule
