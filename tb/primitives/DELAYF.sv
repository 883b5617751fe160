// DELAYF simulation model

`timescale 1ns / 1ps

module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  // One delay step in ps, a nominal figure that no data sheet read for this project gives
  // +delayf_step_ps=<real> changes it in every instance, for runs with a step error.
  real step_ps = 25.0;
  int  setting = DEL_VALUE;
  bit  down = 1'b0;
  real delay_ns = 0.0;

  initial begin
    Z = 1'b0;
    void'($value$plusargs("delayf_step_ps=%f", step_ps));
    if (DEL_MODE != "USER_DEFINED")
      $fatal(1, "DELAYF %m: DEL_MODE %s is not modelled", DEL_MODE);
    if (DEL_VALUE < 0 || DEL_VALUE > 127)
      $fatal(1, "DELAYF %m: DEL_VALUE %0d is outside 0 to 127", DEL_VALUE);
    if (step_ps <= 0.0)
      $fatal(1, "DELAYF %m: step of %0.3f ps is not modelled", step_ps);
    delay_ns = setting * step_ps / 1000.0;
  end

  // Load DEL_VALUE and the up direction while LOADN is low, which also blocks moves
  always @(LOADN) begin
    if (LOADN === 1'b0) begin
      setting = DEL_VALUE;
      down = 1'b0;
      delay_ns = setting * step_ps / 1000.0;
    end else if (LOADN !== 1'b1 && $time > 0) begin
      $error("DELAYF %m: LOADN is unknown at %0t", $time);
    end
  end

  // Step on the falling edge of MOVE in the direction taken at the step before,
  // and take DIRECTION for the next step, saturating at 0 and 127
  always @(negedge MOVE) begin
    if (LOADN === 1'b1) begin
      if (DIRECTION !== 1'b0 && DIRECTION !== 1'b1)
        $error("DELAYF %m: DIRECTION is unknown at a step at %0t", $time);
      if (down && setting > 0) setting = setting - 1;
      else if (!down && setting < 127) setting = setting + 1;
      down = DIRECTION === 1'b1;
      delay_ns = setting * step_ps / 1000.0;
    end
  end

  always @(MOVE)
    if (MOVE !== 1'b0 && MOVE !== 1'b1 && $time > 0) $error("DELAYF %m: MOVE is unknown at %0t", $time);

  assign CFLAG = (!down && setting == 127) || (down && setting == 0);

  // Delay every edge by the setting at that edge, so no pulse is swallowed
  // Each edge gets a process of its own, because Verilator holds a process
  // that waits inside an intra-assignment delay, and the level at time 0 is
  // sent before the first wait, because a constant input never wakes it.
  task automatic send_later(logic level, real delay);
    #(delay) Z = level;
  endtask

  initial begin
    Z = 1'b0;
    #0;
    forever begin
      fork
        send_later(A, delay_ns);
      join_none
      @(A);
    end
  end

endmodule
