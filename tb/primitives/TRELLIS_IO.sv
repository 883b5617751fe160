// TRELLIS_IO simulation model

`timescale 1ns / 1ps

module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);

  initial begin
    if (DIR != "INPUT" && DIR != "OUTPUT" && DIR != "BIDIR")
      $fatal(1, "TRELLIS_IO %m: DIR %s is not modelled", DIR);
  end

  // Drive an output pad always and a bidirectional one while T is low, and read back any but an output
  assign B = DIR == "OUTPUT" || (DIR == "BIDIR" && !T) ? I : 1'bz;
  assign O = DIR != "OUTPUT" ? B : 1'b0;

endmodule
