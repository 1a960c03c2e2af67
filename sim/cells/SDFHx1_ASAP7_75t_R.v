`timescale 1ns / 1ps

// QN follows the clock by 10 ps, so every flop takes its scan input before any output
// moves, however many gates its clock passes. The kit model switches in zero time, and a
// flop whose clock passes about ten more gates than its neighbour's then takes the value
// the neighbour has just loaded.
module SDFHx1_ASAP7_75t_R (
  input      CLK,
  input      D,
  input      SE,
  input      SI,
  output reg QN
);

  always @(posedge CLK)
    QN <= #0.01 ~(SE ? SI : D);

endmodule
