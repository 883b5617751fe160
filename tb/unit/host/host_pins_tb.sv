// Bridge pin turnaround testbench

`timescale 1ns / 1ps

module host_pins_tb;

  wire        usb_clock;
  wire  [7:0] usb_data;
  wire        usb_rxf_n;
  wire        usb_txe_n;
  logic       usb_rst_n = 1'b0;
  logic       usb_pad_reset;
  logic [7:0] usb_data_in;
  logic [7:0] usb_data_out;
  logic       usb_data_drive;
  logic [7:0] usb_data_release;
  logic       usb_rd_n;
  logic       usb_wr_n;
  logic       usb_oe_n;
  logic       usb_siwu_n;

  logic       receive_valid;
  logic [7:0] receive_data;
  logic       receive_ready;
  logic       send_valid;
  logic [7:0] send_data;
  logic       send_last;
  logic       send_ready;

  // Release the pad registers on the same edge as the rest of host_fifo, as host_port does
  assign usb_pad_reset = !usb_rst_n;

  host_fifo fifo (.*);

  // Data pads as awg_top has them
  for (genvar i = 0; i < 8; i++) begin : g_pad
    BB data_pad (.I(usb_data_out[i]), .T(usb_data_release[i]), .O(usb_data_in[i]), .B(usb_data[i]));
  end

  // FPGA drive of each data pin, which the bridge model's contention monitor reads
  logic [7:0] fpga_drive;

  assign fpga_drive = ~usb_data_release;

  usb_bridge_model bridge (.*);

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%t FAIL %s", $realtime, message);
  endfunction

  // Echo every byte, closing a response after every sixth one or when none follows
  // The handshakes are taken at the edge and the inputs change 1 ns after it, as a flop's would.
  byte unsigned echo [$];
  int unsigned echoed = 0;

  function automatic void present();
    receive_ready = echo.size() < 16;
    send_valid = echo.size() != 0 && usb_rst_n;
    send_data = echo.size() != 0 ? echo[0] : 8'h00;
    send_last = echo.size() == 1 || echoed % 6 == 5;
  endfunction

  initial present();

  always @(negedge usb_rst_n) begin
    echo.delete();
    echoed = 0;
    present();
  end

  always @(posedge usb_clock) begin
    automatic bit pushed = send_valid && send_ready;
    automatic bit taken = receive_valid && receive_ready;
    automatic byte unsigned value = receive_data;
    #1ns;
    if (usb_rst_n) begin
      if (pushed) begin
        void'(echo.pop_front());
        echoed++;
      end
      if (taken) echo.push_back(value);
    end
    present();
  end

  // Send bytes and require them back in order
  byte unsigned sent [$];
  int unsigned next_value = 0;

  task automatic send_bytes(input int count);
    byte unsigned bytes [$];
    for (int i = 0; i < count; i++) begin
      bytes.push_back(byte'(next_value * 37 + 11));
      next_value++;
    end
    bridge.host_send(bytes);
    foreach (bytes[i]) sent.push_back(bytes[i]);
  endtask

  task automatic expect_echo(input string phase, input int timeout_cycles);
    int waited = 0;
    int compared = 0;
    while (sent.size() != 0 && waited < timeout_cycles) begin
      @(posedge usb_clock);
      waited++;
      while (bridge.host_available() != 0 && sent.size() != 0) begin
        byte unsigned value = bridge.host_take();
        if (value != sent[0]) fail($sformatf("%s: byte %0d came back as %h, sent %h", phase, compared, value, sent[0]));
        void'(sent.pop_front());
        compared++;
      end
    end
    if (sent.size() != 0) fail($sformatf("%s: %0d bytes never came back", phase, sent.size()));
    $display("%t %s: %0d bytes echoed", $realtime, phase, compared);
  endtask

  // Reset the USB domain 5 ns after an edge at which the bus is in the given direction
  task automatic reset_in(input string mode);
    int waited = 0;
    do begin
      @(posedge usb_clock);
      #5ns;
      waited++;
    end while (!(mode == "read" ? !usb_oe_n && !usb_rd_n && bridge.drive_data : usb_data_release == 8'h00 && !usb_wr_n)
               && waited < 2000);
    if (waited >= 2000) begin
      fail($sformatf("the bus never reached %s mode", mode));
      return;
    end
    $display("%t reset asserted in %s mode: OE# %b, RD# %b, WR# %b, FPGA drive %b, bridge drive %b", $realtime, mode,
             usb_oe_n, usb_rd_n, usb_wr_n, fpga_drive, bridge.drive_data);
    usb_rst_n = 1'b0;
    #0.1ns;
    if (usb_oe_n !== 1'b1 || usb_rd_n !== 1'b1 || usb_wr_n !== 1'b1 || usb_data_release !== 8'hFF)
      fail($sformatf("%s mode: the pins did not go idle at the reset", mode));

    // Drop the bytes that either side held, which the reset has cut
    bridge.host_flush();
    sent.delete();
    repeat (3) @(posedge usb_clock);
    #1ns;
    usb_rst_n = 1'b1;
  endtask

  initial begin
    bridge.check_protocol = 1'b1;
    bridge.receive_stall_percent = 20;
    bridge.transmit_stall_percent = 20;
    bridge.start_clock(16.667ns);
    repeat (3) @(posedge usb_clock);
    #1ns;
    usb_rst_n = 1'b1;

    // Both turnarounds under traffic
    for (int round = 0; round < 20; round++) begin
      send_bytes(1 + round % 9);
      repeat (round % 7) @(posedge usb_clock);
    end
    expect_echo("traffic", 4000);

    // Reset in read mode, then traffic again
    send_bytes(200);
    reset_in("read");
    send_bytes(40);
    expect_echo("after the read-mode reset", 4000);

    // Reset in write mode, then traffic again
    bridge.transmit_stall_percent = 0;
    send_bytes(200);
    reset_in("write");
    bridge.transmit_stall_percent = 20;
    send_bytes(40);
    expect_echo("after the write-mode reset", 4000);

    if (bridge.turnarounds_to_write < 10 || bridge.turnarounds_to_read < 10)
      fail($sformatf("only %0d turnarounds to write and %0d to read", bridge.turnarounds_to_write,
                     bridge.turnarounds_to_read));
    if (bridge.violations != 0) fail($sformatf("%0d bridge protocol violations", bridge.violations));
    $display("%0d turnarounds to write, least gap %0.3f ns, %0d to read, least gap %0.3f ns, %0d contentions",
             bridge.turnarounds_to_write, bridge.least_gap_to_write / 1ns, bridge.turnarounds_to_read,
             bridge.least_gap_to_read / 1ns, bridge.contentions);
    if (errors == 0) $display("PASS host_pins_tb");
    else $display("FAIL host_pins_tb, %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL host_pins_tb, time-out");
    $finish;
  end

endmodule
