// OFS1P3BX simulation model

`timescale 1ns / 1ps

module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  logic PD,
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  output logic Q
);

  // Refuse the global set and reset, which this model does not have
  initial begin
    if (GSR != "DISABLED") $fatal(1, "OFS1P3BX %m: GSR %s is not modelled", GSR);
  end

  // Start at the preset value, as the flop model of the synthesized netlist does
  initial Q = 1'b1;

  // Take D on the rising SCLK edge while SP is high, with an asynchronous preset
  always @(posedge SCLK or posedge PD) begin
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
  end

endmodule
