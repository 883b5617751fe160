// DELAYG simulation model

`timescale 1ns / 1ps

module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);

  // One delay step in ps, a nominal figure that no data sheet read for this project gives
  localparam real StepPs = 25.0;

  // Steps of the fixed zero-hold delay, the DEL_VALUE that nextpnr-ecp5 writes for that mode
  localparam integer ZeroHoldSteps = 59;

  localparam real Delay = DEL_VALUE * StepPs / 1000.0;

  // Refuse a zero-hold cell with another step count, because nextpnr-ecp5 takes an explicit
  // DEL_VALUE over the mode and read_slang always passes one
  initial begin
    if (DEL_MODE != "USER_DEFINED" && DEL_MODE != "SCLK_ZEROHOLD")
      $fatal(1, "DELAYG %m: DEL_MODE %s is not modelled", DEL_MODE);
    if (DEL_MODE == "SCLK_ZEROHOLD" && DEL_VALUE != ZeroHoldSteps)
      $fatal(1, "DELAYG %m: SCLK_ZEROHOLD with DEL_VALUE %0d, which nextpnr-ecp5 would build, not %0d",
             DEL_VALUE, ZeroHoldSteps);
    if (DEL_VALUE < 0 || DEL_VALUE > 127)
      $fatal(1, "DELAYG %m: DEL_VALUE %0d is outside 0 to 127", DEL_VALUE);
  end

  // Delay every edge by the same time, so no pulse is swallowed
  // Each edge gets a process of its own, because Verilator holds a process that waits
  // inside an intra-assignment delay. The level at time 0 is sent before the first wait,
  // because an input that is constant from time 0 never wakes a process that waits on A.
  task automatic send_later(logic level);
    #(Delay) Z = level;
  endtask

  initial begin
    Z = 1'b0;
    forever begin
      fork
        send_later(A);
      join_none
      @(A);
    end
  end

endmodule
