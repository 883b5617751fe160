// EHXPLLL simulation model

`timescale 1ns / 1ps

module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP = 1'b0,
  output logic CLKOS = 1'b0,
  output logic CLKOS2 = 1'b0,
  output logic CLKOS3 = 1'b0,
  output logic LOCK = 1'b0,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // Reference periods counted before LOCK rises
  localparam int LockCycles = 16;

  localparam int FeedbackDivider = FEEDBK_PATH == "CLKOS" ? CLKOS_DIV :
                                   FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
                                   FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;

  logic in_reset;
  realtime reference_period = 0.0;
  realtime last_reference = -1.0;
  int reference_count = 0;
  logic [3:0] outputs = '0;

  assign in_reset = PLLRST_ENA == "ENABLED" && RST === 1'b1;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;
  assign INTLOCK = LOCK;

  // Measure the reference period
  always @(posedge CLKI) begin
    if (last_reference >= 0.0) reference_period = $realtime - last_reference;
    last_reference = $realtime;
  end

  // Count reference cycles for LOCK
  always @(posedge CLKI or posedge in_reset) begin
    if (in_reset) begin
      reference_count <= 0;
      LOCK <= 1'b0;
    end else if (reference_period > 0.0) begin
      if (reference_count < LockCycles) reference_count <= reference_count + 1;
      LOCK <= reference_count >= LockCycles - 1;
    end
  end

  // Output level of one divider at a VCO half period
  function automatic logic divider_level(int divider, int coarse_phase, bit enabled, longint half_step);
    longint shifted;
    shifted = half_step - 2 * (coarse_phase - (divider - 1));
    shifted = shifted % (2 * divider);
    if (shifted < 0) shifted += 2 * divider;
    return enabled && shifted < divider;
  endfunction

  function automatic logic [3:0] levels_at(longint half_step);
    return {divider_level(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_ENABLE == "ENABLED", half_step),
            divider_level(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_ENABLE == "ENABLED", half_step),
            divider_level(CLKOS_DIV, CLKOS_CPHASE, CLKOS_ENABLE == "ENABLED", half_step),
            divider_level(CLKOP_DIV, CLKOP_CPHASE, CLKOP_ENABLE == "ENABLED", half_step)};
  endfunction

  // Time in ps of a half period, reached from the one before it at time_ps by the delay
  // start + half_step x vco_period / 2 - $realtime and its rounding to 1 ps
  function automatic longint half_period_ps(realtime start, realtime vco_period, longint half_step, longint time_ps);
    return time_ps + longint'(1000.0 * (start + half_step * vco_period / 2.0 - real'(time_ps) / 1000.0));
  endfunction

  // Last wake of the VCO, for the reset watcher
  bit vco_running = 1'b0;
  int unsigned vco_generation = 0;
  realtime wake_start;
  realtime wake_period;
  longint wake_step;
  longint wake_ps;

  // Run the VCO from the measured reference
  // Wake only at the half periods that change an output, and step the time through the others with the
  // same delay and rounding as a wake at every half period, so that every edge keeps its picosecond.
  initial begin : vco
    realtime vco_period;
    realtime start;
    longint half_step;
    longint next_ps;
    realtime now;
    int unsigned generation;

    forever begin
      wait (!in_reset && reference_period > 0.0);
      vco_period = reference_period * CLKI_DIV / (CLKFB_DIV * FeedbackDivider);
      $display("EHXPLLL %m: VCO %0.1f MHz, outputs %0.3f, %0.3f, %0.3f, %0.3f MHz", 1.0e3 / vco_period,
               1.0e3 / (vco_period * CLKOP_DIV), 1.0e3 / (vco_period * CLKOS_DIV),
               1.0e3 / (vco_period * CLKOS2_DIV), 1.0e3 / (vco_period * CLKOS3_DIV));
      start = $realtime;
      half_step = 0;
      generation = vco_generation;
      while (!in_reset && generation == vco_generation) begin
        outputs = levels_at(half_step);
        wake_start = start;
        wake_period = vco_period;
        wake_step = half_step;
        now = $realtime;
        wake_ps = longint'(now * 1000.0);
        vco_running = 1'b1;
        next_ps = wake_ps;
        do begin
          half_step++;
          next_ps = half_period_ps(start, vco_period, half_step, next_ps);
        end while (levels_at(half_step) == outputs && half_step - wake_step < 256);
        #(real'(next_ps - wake_ps) / 1000.0);
      end
      vco_running = 1'b0;
      if (generation == vco_generation) outputs = '0;
    end
  end

  // Stop the outputs at the first half period at or after RST, where a wake at every half period sees it
  // The VCO loop then leaves at its next wake. A reset that ends before that wake restarts the VCO late.
  always @(posedge in_reset) begin
    longint step;
    longint time_ps;
    longint reset_ps;
    realtime now;
    if (vco_running) begin
      step = wake_step;
      time_ps = wake_ps;
      now = $realtime;
      reset_ps = longint'(now * 1000.0);
      while (time_ps < reset_ps) begin
        step++;
        time_ps = half_period_ps(wake_start, wake_period, step, time_ps);
      end
      #(real'(time_ps - reset_ps) / 1000.0);
      if (in_reset && vco_running) begin
        vco_generation++;
        vco_running = 1'b0;
        outputs = '0;
      end
    end
  end

  realtime eighth;

  assign eighth = reference_period * CLKI_DIV / (CLKFB_DIV * FeedbackDivider) / 8.0;

  // Apply each fine phase as a fixed delay after the divider edge
  always @(outputs[0]) CLKOP <= #(CLKOP_FPHASE * eighth) outputs[0];
  always @(outputs[1]) CLKOS <= #(CLKOS_FPHASE * eighth) outputs[1];
  always @(outputs[2]) CLKOS2 <= #(CLKOS2_FPHASE * eighth) outputs[2];
  always @(outputs[3]) CLKOS3 <= #(CLKOS3_FPHASE * eighth) outputs[3];

endmodule
