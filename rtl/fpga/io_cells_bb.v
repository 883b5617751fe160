// ECP5 PIO and LUT cell declarations for lint and synthesis

// The Yosys black-box library of ECP5 cells lacks these, and read_slang needs a port list for
// every instance. Simulation uses the models in tb/primitives instead.

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDPARAM */

(* blackbox *)
module LUT4 (A, B, C, D, Z);
  parameter [15:0] INIT = 16'h0000;
  input A;
  input B;
  input C;
  input D;
  output Z;
endmodule

(* blackbox *)
module BB (I, T, O, B);
  input I;
  input T;
  output O;
  inout B;
endmodule

(* blackbox *)
module IFS1P3BX (PD, D, SP, SCLK, Q);
  parameter GSR = "ENABLED";
  input PD;
  input D;
  input SP;
  input SCLK;
  output Q;
endmodule

(* blackbox *)
module IFS1P3DX (CD, D, SP, SCLK, Q);
  parameter GSR = "ENABLED";
  input CD;
  input D;
  input SP;
  input SCLK;
  output Q;
endmodule

(* blackbox *)
module OFS1P3BX (PD, D, SP, SCLK, Q);
  parameter GSR = "ENABLED";
  input PD;
  input D;
  input SP;
  input SCLK;
  output Q;
endmodule

(* blackbox *)
module OFS1P3DX (CD, D, SP, SCLK, Q);
  parameter GSR = "ENABLED";
  input CD;
  input D;
  input SP;
  input SCLK;
  output Q;
endmodule
