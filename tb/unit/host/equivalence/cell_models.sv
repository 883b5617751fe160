// Formal models of the ECP5 cells in host_fifo

// Input register, asynchronous preset
module IFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);
  always_ff @(posedge SCLK or posedge PD)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

// Input register, asynchronous clear
module IFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);
  always_ff @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

// Output or tristate register, asynchronous preset
module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);
  always_ff @(posedge SCLK or posedge PD)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

// Output register, asynchronous clear
module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);
  always_ff @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

// Fixed input delay, shorter than a clock period in every mode, so no cycle is added
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);
  assign Z = A;
endmodule

// Four-input look-up table
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);
  assign Z = INIT[{D, C, B, A}];
endmodule
