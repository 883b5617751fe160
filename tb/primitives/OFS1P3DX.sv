// OFS1P3DX simulation model

`timescale 1ns / 1ps

module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  logic CD,
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  output logic Q
);

  // Refuse the global set and reset, which this model does not have
  initial begin
    if (GSR != "DISABLED") $fatal(1, "OFS1P3DX %m: GSR %s is not modelled", GSR);
  end

  // Start at the clear value, as the flop model of the synthesized netlist does
  initial Q = 1'b0;

  // Take D on the rising SCLK edge while SP is high, with an asynchronous clear
  always @(posedge SCLK or posedge CD) begin
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule
