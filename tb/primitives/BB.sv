// BB simulation model

`timescale 1ns / 1ps

module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  // Drive the pad while T is low, and read the pad back in every state
  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
