// Co-simulation harness

`timescale 1ns / 1ps

module cosim_tb;

  import "DPI-C" context function int cosim_open(input int request_fd, input int reply_fd);
  import "DPI-C" context function int cosim_command(output longint first, output longint second,
                                                    output longint third);
  import "DPI-C" context function int cosim_payload_size();
  import "DPI-C" context function byte unsigned cosim_payload(input int index);
  import "DPI-C" context function string cosim_text();
  import "DPI-C" context function void cosim_reply_byte(input byte unsigned value);
  import "DPI-C" context function void cosim_reply(input longint time_ps, input longint cycle, input int flags,
                                                   input longint value);

  // Command codes, the same table as in cosim_pipe.cpp
  localparam int Quit = 0;
  localparam int Power = 1;
  localparam int Advance = 2;
  localparam int Send = 3;
  localparam int Receive = 4;
  localparam int Unplug = 5;
  localparam int Replug = 6;
  localparam int Pin = 7;
  localparam int Status = 8;
  localparam int DacOpen = 9;
  localparam int DacClose = 10;
  localparam int BusOpen = 11;
  localparam int BusClose = 12;
  localparam int UnplugAt = 13;
  localparam int Finish = 14;
  localparam int MoveEye = 15;

  // Board signals
  logic       clk_ref = 1'b0;
  logic       reset_button_n = 1'b0;
  logic [3:0] trigger_pin = 4'b0000;

  wire        usb_clock;
  wire  [7:0] usb_data;
  wire        usb_rxf_n, usb_txe_n;
  wire        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  // HyperRAM pins with the board's pull-up on CS# and pull-down on RWDS
  tri0  [7:0] hram_dq;
  tri0        hram_rwds;
  tri1        hram_cs_n;
  wire        hram_ck, hram_ck_n, hram_reset_n;

  wire  [7:0] dac_a_data, dac_b_data;
  wire        dac_a_marker, dac_b_marker, dac_clock;

  awg_top dut (
    .clk_ref,
    .reset_button_n,
    .trigger_pin,
    .usb_clock,
    .usb_data,
    .usb_rxf_n,
    .usb_txe_n,
    .usb_rd_n,
    .usb_wr_n,
    .usb_oe_n,
    .usb_siwu_n,
    .hram_dq,
    .hram_rwds,
    .hram_cs_n,
    .hram_ck,
    .hram_ck_n,
    .hram_reset_n,
    .dac_a_data,
    .dac_b_data,
    .dac_a_marker,
    .dac_b_marker,
    .dac_clock
  );

  usb_bridge_model usb_bridge (
    .usb_clock,
    .usb_data,
    .usb_rxf_n,
    .usb_txe_n,
    .usb_rd_n,
    .usb_wr_n,
    .usb_oe_n,
    .usb_siwu_n
  );

  hyperram_model hyperram (
    .dq(hram_dq),
    .rwds(hram_rwds),
    .cs_n(hram_cs_n),
    .ck(hram_ck),
    .ck_n(hram_ck_n),
    .reset_n(hram_reset_n)
  );

  dac_board_model dac_board (
    .dac_a_data,
    .dac_b_data,
    .dac_a_marker,
    .dac_b_marker,
    .dac_clock
  );

  // Reference oscillator, 10 MHz
  always #50ns clk_ref = ~clk_ref;

  // Core cycle count and the times of the last edges
  wire core_clock = dut.clk_core;
  longint cycle = 0;
  realtime edge_time[16];
  always @(posedge core_clock) begin
    cycle <= cycle + 1;
    edge_time[(cycle + 1) % 16] = $realtime;
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // Flags of every reply
  localparam int FlagUnplugged = 1;
  localparam int FlagPinMissed = 2;
  localparam int FlagViolation = 4;
  localparam int FlagHyperram = 8;
  localparam int FlagDacError = 16;
  bit pin_missed = 1'b0;
  bit unplugged = 1'b0;
  int unsigned dac_errors = 0;

  function automatic int flags();
    return (unplugged ? FlagUnplugged : 0) | (pin_missed ? FlagPinMissed : 0)
         | (usb_bridge.violations != 0 ? FlagViolation : 0) | (hyperram.error_count != 0 ? FlagHyperram : 0)
         | (dac_errors != 0 || dac_board.alignment_losses != 0 ? FlagDacError : 0);
  endfunction

  // Trigger pin changes, kept in cycle order
  typedef struct {
    longint cycle;
    int pin;
    logic value;
  } pin_change_t;
  pin_change_t pin_schedule[$];

  function automatic void schedule_pin(input longint when, input int pin, input logic value);
    int position = pin_schedule.size();
    while (position > 0 && pin_schedule[position - 1].cycle > when) position--;
    pin_schedule.insert(position, '{cycle: when, pin: pin, value: value});
  endfunction

  // Drive pins in mid-cycle so that the next rising edge samples them
  always @(negedge core_clock)
    while (pin_schedule.size() != 0 && pin_schedule[0].cycle <= cycle) begin
      if (pin_schedule[0].cycle < cycle) begin
        pin_missed = 1'b1;
        $display("%t cosim: pin %0d change at cycle %0d missed", $realtime, pin_schedule[0].pin,
                 pin_schedule[0].cycle);
      end else trigger_pin[pin_schedule[0].pin] = pin_schedule[0].value;
      void'(pin_schedule.pop_front());
    end

  // DAC word capture, each word dated by its core cycle and half
  // Cycle c starts at the rising edge that sets the count to c, and outputs 0 to 3 of that cycle
  // leave a fixed latency after it, outputs 4 to 7 half a cycle later.
  int dac_file = 0;
  realtime dac_latency = 0;
  int unsigned dac_words = 0;

  function automatic void capture_dac(input awg_tb_pkg::dac_word_t word);
    realtime target = word.time_start - dac_latency;
    longint found = -1;
    int half = 0;
    for (longint c = cycle; c > cycle - 15 && c > 0; c--) begin
      realtime offset = target - edge_time[c % 16];
      if (offset > -0.5ns && offset < 0.5ns) begin
        found = c;
        half = 0;
        break;
      end
      if (offset > 12.0ns && offset < 13.0ns) begin
        found = c;
        half = 1;
        break;
      end
    end
    if (found < 0) begin
      dac_errors++;
      if (dac_errors <= 10) $display("%t cosim: DAC word at %0t is off the latency of %0.3f ns", $realtime,
                                     word.time_start, dac_latency / 1ns);
      return;
    end
    $fdisplay(dac_file, "%0d %0d %h %h %h %h %h %h %h %h %h %h", found, half, word.sample[0][0],
              word.sample[0][1], word.sample[0][2], word.sample[0][3], word.marker[0], word.sample[1][0],
              word.sample[1][1], word.sample[1][2], word.sample[1][3], word.marker[1]);
    dac_words++;
  endfunction

  always @(negedge core_clock)
    while (dac_board.words.size() != 0)
      if (dac_file != 0) capture_dac(dac_board.words.pop_front());
      else void'(dac_board.words.pop_front());

  // Core bus writes with the cycle of their acknowledge
  int bus_file = 0;
  always @(negedge core_clock)
    if (bus_file != 0 && dut.bus_request === 1'b1 && dut.bus_acknowledge === 1'b1 && dut.bus_write === 1'b1)
      $fdisplay(bus_file, "%0d %h %h %0d", cycle, dut.bus_address, dut.bus_write_data, dut.bus_error);

  // Unplug armed on a byte count: stop the clock once that many more bytes have passed the
  // bridge in the chosen direction, and start it again after the given time
  longint unplug_after_bytes = -1;
  bit unplug_to_fpga = 1'b0;
  longint unplug_hold_ps = 0;
  longint unplug_period_ps = 16667;
  longint replug_at_ps = -1;

  task automatic stop_bridge();
    usb_bridge.stop_clock();
    usb_bridge.host_flush();
    unplugged = 1'b1;
    $display("%t cosim: bridge unplugged after %0d bytes from the FPGA and %0d to it", $realtime,
             usb_bridge.bytes_from_fpga, usb_bridge.bytes_to_fpga);
  endtask

  task automatic start_bridge(input longint period_ps);
    usb_bridge.start_clock(period_ps * 1ps);
    unplugged = 1'b0;
    replug_at_ps = -1;
    $display("%t cosim: bridge plugged in, period %0d ps", $realtime, period_ps);
  endtask

  initial forever begin
    wait (unplug_after_bytes >= 0
          && (unplug_to_fpga ? usb_bridge.bytes_to_fpga : usb_bridge.bytes_from_fpga) >= unplug_after_bytes);
    unplug_after_bytes = -1;
    stop_bridge();
    if (unplug_hold_ps > 0) replug_at_ps = now_ps() + unplug_hold_ps;
  end

  always @(posedge core_clock)
    if (unplugged && replug_at_ps >= 0 && now_ps() >= replug_at_ps) start_bridge(unplug_period_ps);

  // Run until a time
  task automatic advance_to(input longint target_ps);
    if (target_ps > now_ps()) #((target_ps - now_ps()) * 1ps);
  endtask

  // Command loop
  initial begin
    int request_fd = -1, reply_fd = -1;
    longint first, second, third;
    longint limit;
    int command;
    int count;

    if (!$value$plusargs("cosim_request_fd=%d", request_fd) || !$value$plusargs("cosim_reply_fd=%d", reply_fd)
        || cosim_open(request_fd, reply_fd) != 0) begin
      $display("cosim: no command pipe");
      $finish;
    end
    usb_bridge.check_protocol = 1'b1;
    void'($value$plusargs("usb_host_mbps=%d", usb_bridge.host_rate_mbps));
    void'($value$plusargs("usb_receive_stalls=%d", usb_bridge.receive_stall_percent));
    void'($value$plusargs("usb_transmit_stalls=%d", usb_bridge.transmit_stall_percent));
    void'($value$plusargs("usb_seed=%d", usb_bridge.seed));
    $display("cosim: bridge stalls %0d%% receive, %0d%% transmit, upload %0d MB/s (0 for one byte per clock)",
             usb_bridge.receive_stall_percent, usb_bridge.transmit_stall_percent, usb_bridge.host_rate_mbps);

    forever begin
      command = cosim_command(first, second, third);
      case (command)
        // Power up: press the reset button, start the bridge clock and wait
        Power: begin
          usb_bridge.start_clock(second * 1ps);
          unplug_period_ps = second;
          reset_button_n = 1'b0;
          #(first * 1ps);
          reset_button_n = 1'b1;
          $display("cosim: HyperRAM read data eye %0s, shifted %0.3f ns, alternate shift %0.3f ns",
                   hyperram.eye_on ? "on" : "off", hyperram.eye_shift_ns, hyperram.eye_alternate_ns);
          advance_to(now_ps() + third);
          cosim_reply(now_ps(), cycle, flags(), 0);
        end

        Advance: begin
          advance_to(now_ps() + first);
          cosim_reply(now_ps(), cycle, flags(), 0);
        end

        Send: begin
          count = cosim_payload_size();
          for (int i = 0; i < count; i++) usb_bridge.to_fpga.push_back(cosim_payload(i));
          cosim_reply(now_ps(), cycle, flags(), count);
        end

        // Wait for up to first bytes or second ps, then hand over what the bridge has sent
        // An unplug ends the wait at once, as it ends a read on the host.
        Receive: begin
          limit = now_ps() + second;
          while (usb_bridge.host_available() < first && now_ps() < limit && !unplugged) begin
            @(posedge core_clock);
            if (now_ps() > limit) break;
          end
          count = usb_bridge.host_available();
          if (count > first) count = int'(first);
          for (int i = 0; i < count; i++) cosim_reply_byte(usb_bridge.host_take());
          cosim_reply(now_ps(), cycle, flags(), count);
        end

        Unplug: begin
          if (!unplugged) stop_bridge();
          cosim_reply(now_ps(), cycle, flags(), 0);
        end

        // Arm an unplug on a byte count, or disarm it with a negative count
        UnplugAt: begin
          unplug_to_fpga = third[0];
          unplug_after_bytes = first < 0 ? -1
                             : (unplug_to_fpga ? usb_bridge.bytes_to_fpga : usb_bridge.bytes_from_fpga) + first;
          unplug_hold_ps = second;
          cosim_reply(now_ps(), cycle, flags(), 0);
        end

        Replug: begin
          if (unplugged) start_bridge(first);
          cosim_reply(now_ps(), cycle, flags(), 0);
        end

        Pin: begin
          if (first <= cycle) pin_missed = 1'b1;
          schedule_pin(first, int'(second), third[0]);
          cosim_reply(now_ps(), cycle, flags(), 0);
        end

        // Flush the capture files so that the host can read them while they stay open
        Status: begin
          if (dac_file != 0) $fflush(dac_file);
          if (bus_file != 0) $fflush(bus_file);
          cosim_reply(now_ps(), cycle, flags(), usb_bridge.violations);
        end

        DacOpen: begin
          dac_latency = first * 1ps;
          dac_file = $fopen(cosim_text(), "w");
          cosim_reply(now_ps(), cycle, flags(), dac_file != 0);
        end

        DacClose: begin
          if (dac_file != 0) $fclose(dac_file);
          dac_file = 0;
          cosim_reply(now_ps(), cycle, flags(), dac_words);
        end

        BusOpen: begin
          bus_file = $fopen(cosim_text(), "w");
          cosim_reply(now_ps(), cycle, flags(), bus_file != 0);
        end

        BusClose: begin
          if (bus_file != 0) $fclose(bus_file);
          bus_file = 0;
          cosim_reply(now_ps(), cycle, flags(), 0);
        end

        // Move the HyperRAM read data eye to first ps from the model's next memory read on
        MoveEye: begin
          hyperram.move_eye(real'(first) / 1000.0);
          cosim_reply(now_ps(), cycle, flags(), 0);
        end

        Finish: begin
          if (dac_file != 0) $fclose(dac_file);
          if (bus_file != 0) $fclose(bus_file);
          $display("cosim: finish at %0d ps, cycle %0d, %0d bridge violations, %0d HyperRAM errors", now_ps(), cycle,
                   usb_bridge.violations, hyperram.error_count);
          cosim_reply(now_ps(), cycle, flags(), 0);
          $finish;
        end

        default: begin
          $display("cosim: command pipe closed");
          $finish;
        end
      endcase
    end
  end

endmodule
