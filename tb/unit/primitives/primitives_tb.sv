// Primitive model checks

`timescale 1ns / 1ps

module primitives_tb;

  int errors = 0;

  task automatic expect_level(string name, logic actual, logic expected);
    if (actual !== expected) begin
      $display("%t FAIL %s is %b, expected %b", $realtime, name, actual, expected);
      errors++;
    end
  endtask

  // Delay cells with constant inputs from time 0
  logic held_high = 1'b1;
  logic zero_hold_one, zero_hold_zero, zero_hold_variable, user_one;

  DELAYG #(.DEL_MODE("SCLK_ZEROHOLD"), .DEL_VALUE(59)) zero_hold_tied_high (.A(1'b1), .Z(zero_hold_one));
  DELAYG #(.DEL_MODE("SCLK_ZEROHOLD"), .DEL_VALUE(59)) zero_hold_tied_low (.A(1'b0), .Z(zero_hold_zero));
  DELAYG #(.DEL_MODE("SCLK_ZEROHOLD"), .DEL_VALUE(59)) zero_hold_from_variable (.A(held_high), .Z(zero_hold_variable));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(8)) user_tied_high (.A(1'b1), .Z(user_one));

  // Delay cell with a toggling input
  logic toggled = 1'b0;
  logic toggled_delayed;

  DELAYG #(.DEL_MODE("SCLK_ZEROHOLD"), .DEL_VALUE(59)) zero_hold_toggled (.A(toggled), .Z(toggled_delayed));

  // PIO registers
  logic clock = 1'b0;
  logic reset = 1'b1;
  logic data = 1'b0;
  logic enable = 1'b1;
  logic input_preset_q, input_clear_q, output_preset_q, output_clear_q;

  IFS1P3BX #(.GSR("DISABLED")) input_preset (.PD(reset), .D(data), .SP(enable), .SCLK(clock), .Q(input_preset_q));
  IFS1P3DX #(.GSR("DISABLED")) input_clear (.CD(reset), .D(data), .SP(enable), .SCLK(clock), .Q(input_clear_q));
  OFS1P3BX #(.GSR("DISABLED")) output_preset (.PD(reset), .D(data), .SP(enable), .SCLK(clock), .Q(output_preset_q));
  OFS1P3DX #(.GSR("DISABLED")) output_clear (.CD(reset), .D(data), .SP(enable), .SCLK(clock), .Q(output_clear_q));

  // Bidirectional pad
  logic pad_in = 1'b0;
  logic pad_release = 1'b1;
  logic pad_read;
  logic bench_drive = 1'b0;
  wire  pad;

  BB pad_buffer (.I(pad_in), .T(pad_release), .O(pad_read), .B(pad));
  assign pad = bench_drive ? 1'b1 : 1'bz;

  // Mapped bidirectional pad of the synthesized netlist
  logic io_read;
  wire  io_pad;

  TRELLIS_IO #(.DIR("BIDIR")) mapped_pad (.I(pad_in), .T(pad_release), .O(io_read), .B(io_pad));
  assign io_pad = bench_drive ? 1'b1 : 1'bz;

  task automatic registers(string step, logic [3:0] expected);
    expect_level({step, ": IFS1P3BX"}, input_preset_q, expected[3]);
    expect_level({step, ": IFS1P3DX"}, input_clear_q, expected[2]);
    expect_level({step, ": OFS1P3BX"}, output_preset_q, expected[1]);
    expect_level({step, ": OFS1P3DX"}, output_clear_q, expected[0]);
  endtask

  task automatic pulse_clock();
    #1 clock = 1'b1;
    #1 clock = 1'b0;
  endtask

  initial begin
    // Check the constant inputs just before and just after each delay
    #0.19;
    expect_level("user delay before 0.2 ns", user_one, 1'b0);
    #0.02;
    expect_level("user delay after 0.2 ns", user_one, 1'b1);
    #1.25;
    expect_level("zero-hold delay of a high input before 1.475 ns", zero_hold_one, 1'b0);
    expect_level("zero-hold delay of a variable before 1.475 ns", zero_hold_variable, 1'b0);
    #0.02;
    expect_level("zero-hold delay of a high input after 1.475 ns", zero_hold_one, 1'b1);
    expect_level("zero-hold delay of a low input after 1.475 ns", zero_hold_zero, 1'b0);
    expect_level("zero-hold delay of a variable after 1.475 ns", zero_hold_variable, 1'b1);
    $display("primitives: DELAYG passes constant inputs after 0.2 ns and 1.475 ns");

    // Pass a pulse shorter than the delay
    #10 toggled = 1'b1;
    #0.5 toggled = 1'b0;
    #0.9;
    expect_level("pulse before its delayed rise", toggled_delayed, 1'b0);
    #0.15;
    expect_level("pulse after its delayed rise", toggled_delayed, 1'b1);
    #0.5;
    expect_level("pulse after its delayed fall", toggled_delayed, 1'b0);
    $display("primitives: DELAYG passes a 0.5 ns pulse whole");

    // Hold the reset values while the clock runs, then load, hold with SP low and reset again
    data = 1'b1;
    registers("at time 0 in reset", 4'b1010);
    pulse_clock();
    registers("clocked in reset", 4'b1010);
    #1 reset = 1'b0;
    pulse_clock();
    registers("first edge after reset", 4'b1111);
    data = 1'b0;
    enable = 1'b0;
    pulse_clock();
    registers("SP low", 4'b1111);
    enable = 1'b1;
    pulse_clock();
    registers("SP high", 4'b0000);
    #0.5 reset = 1'b1;
    #0.1;
    registers("asynchronous reset between edges", 4'b1010);
    $display("primitives: IFS1P3BX, IFS1P3DX, OFS1P3BX and OFS1P3DX load, hold and reset");

    // Drive and release the pad
    pad_in = 1'b0;
    pad_release = 1'b0;
    #1 expect_level("pad driven low", pad, 1'b0);
    expect_level("pad read back", pad_read, 1'b0);
    expect_level("mapped pad driven low", io_pad, 1'b0);
    expect_level("mapped pad read back", io_read, 1'b0);
    pad_release = 1'b1;
    bench_drive = 1'b1;
    #1 expect_level("pad released and driven by the bench", pad, 1'b1);
    expect_level("bench level read", pad_read, 1'b1);
    expect_level("mapped pad released and driven by the bench", io_pad, 1'b1);
    expect_level("bench level read on the mapped pad", io_read, 1'b1);
    $display("primitives: BB and TRELLIS_IO drive, release and read their pads");

    if (errors == 0) $display("PASS primitives_tb");
    else $display("FAIL primitives_tb: %0d errors", errors);
    $finish;
  end

endmodule
