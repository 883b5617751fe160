// USB FIFO bridge chip model

`timescale 1ns / 1ps

module usb_bridge_model (
  output logic       usb_clock,
  inout  wire  [7:0] usb_data,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  logic       usb_rd_n,
  input  logic       usb_wr_n,
  input  logic       usb_oe_n,
  input  logic       usb_siwu_n
);

  // Clock state
  realtime period = 16.6667ns;
  bit running = 1'b0;
  int unsigned edges = 0;

  // Clock to RXF#, TXE# and data, and OE# to data driven and to data released
  realtime output_delay = 7.0ns;
  realtime enable_delay = 7.0ns;
  realtime release_delay = 7.0ns;
  bit outside_budget = 1'b0;

  // Host-side queues and chip buffers
  byte unsigned to_fpga[$];
  byte unsigned from_fpga[$];
  int unsigned transmit_capacity = 64;
  int unsigned transmit_drained = 0;

  // Stall injection, in percent of clock cycles
  int unsigned receive_stall_percent = 0;
  int unsigned transmit_stall_percent = 0;
  int unsigned seed = 1;

  // Host upload rate in MB/s, 0 for one byte per clock
  int unsigned host_rate_mbps = 0;
  real host_credit = 0.0;

  // Bytes moved in each direction
  int unsigned bytes_to_fpga = 0;
  int unsigned bytes_from_fpga = 0;

  // Protocol violations seen on the FPGA side
  int unsigned violations = 0;
  bit check_protocol = 1'b0;

  logic       previous_oe_n = 1'b1;
  logic       previous_siwu_n = 1'b1;
  logic       drive_data = 1'b0;
  logic [7:0] data_out = 8'h00;

  assign usb_data = drive_data ? data_out : 8'bz;

  initial begin
    usb_clock = 1'b0;
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
  end

  // Take the delays from plusargs, in ps
  initial begin
    int unsigned delay_ps;
    string allowance = "";
    if ($value$plusargs("usb_output_delay_ps=%d", delay_ps)) output_delay = delay_ps * 1ps;
    if ($value$plusargs("usb_enable_delay_ps=%d", delay_ps)) enable_delay = delay_ps * 1ps;
    if ($value$plusargs("usb_release_delay_ps=%d", delay_ps)) release_delay = delay_ps * 1ps;
    outside_budget = $test$plusargs("usb_outside_budget");
    if (outside_budget) allowance = ", delays outside the budget allowed";
    $display("%t usb bridge: clock to output %0.3f ns, OE# to data driven %0.3f ns, to data released %0.3f ns%s",
             $realtime, output_delay / 1ns, enable_delay / 1ns, release_delay / 1ns, allowance);
  end

  // Refuse a delay outside the budget's 1.0 to 7.15 ns unless a plusarg allows it
  bit [2:0] delay_reported = '0;

  function automatic void check_delay(input int index, input string name, input realtime delay);
    int delay_ps = $rtoi(delay / 1ps + 0.5);
    if (!outside_budget && !delay_reported[index] && (delay_ps < 1000 || delay_ps > 7150)) begin
      delay_reported[index] = 1'b1;
      violations++;
      $display("%t usb bridge: %s of %0.3f ns is outside the budget's 1.0 to 7.15 ns", $realtime, name, delay / 1ns);
    end
  endfunction

  // Drive the bus from OE# after the enable delay and release it after the release delay
  // A drive is cancelled when OE# has risen again before it starts, as a reset of the FPGA side can do.
  always @(usb_oe_n)
    fork
      begin
        automatic logic level = usb_oe_n;
        if (level === 1'b0) begin
          #(enable_delay);
          if (usb_oe_n === 1'b0) drive_data = 1'b1;
        end else begin
          #(release_delay);
          if (usb_oe_n !== 1'b0) drive_data = 1'b0;
        end
      end
    join_none

  // FPGA drive of each data pin, the inverted T input of its pad, reached through the testbench hierarchy
`ifndef USB_BRIDGE_FPGA_DRIVE
`define USB_BRIDGE_FPGA_DRIVE ~awg_tb.dut.usb_data_release
`endif
  logic [7:0] fpga_drive;
  assign fpga_drive = `USB_BRIDGE_FPGA_DRIVE;

  // Report every overlap of the two drivers when it begins and when it ends, at any time
  int unsigned contentions = 0;
  realtime contention_start = 0;
  logic contention;
  assign contention = drive_data && fpga_drive !== 8'h00;

  always @(posedge contention) begin
    contention_start = $realtime;
    contentions++;
    violations++;
    $display("%t usb bridge: contention, the FPGA drives data pins %b while the bridge drives the bus", $realtime,
             fpga_drive);
  end

  always @(negedge contention)
    $display("%t usb bridge: contention ended after %0.3f ns", $realtime, ($realtime - contention_start) / 1ns);

  // Measure each turnaround from the release of one side to the drive of the other, as 0 when they overlap
  realtime last_edge = 0;
  realtime bridge_released_at = 0;
  realtime fpga_released_at = 0;
  realtime least_gap_to_write = 0;
  realtime least_gap_to_read = 0;
  int unsigned turnarounds_to_write = 0;
  int unsigned turnarounds_to_read = 0;
  bit bridge_drove_last = 1'b0;
  bit fpga_drove_last = 1'b0;
  logic fpga_driving = 1'b0;

  always @(negedge drive_data) bridge_released_at = $realtime;

  always @(posedge drive_data) begin
    if (fpga_drove_last) begin
      automatic realtime gap = fpga_drive !== 8'h00 ? 0 : $realtime - fpga_released_at;
      if (turnarounds_to_read == 0 || gap < least_gap_to_read) least_gap_to_read = gap;
      turnarounds_to_read++;
    end
    bridge_drove_last = 1'b1;
    fpga_drove_last = 1'b0;
  end

  always @(fpga_drive) begin
    if (fpga_drive === 8'h00) begin
      fpga_released_at = $realtime;
      fpga_driving = 1'b0;
    end else if (!fpga_driving) begin
      if (bridge_drove_last) begin
        automatic realtime gap = drive_data ? 0 : $realtime - bridge_released_at;
        if (turnarounds_to_write == 0 || gap < least_gap_to_write) least_gap_to_write = gap;
        turnarounds_to_write++;
      end
      bridge_drove_last = 1'b0;
      fpga_drove_last = 1'b1;
      fpga_driving = 1'b1;
    end
  end

  // Note pin changes away from a clock edge, which only a reset of the FPGA side makes
  always @(posedge usb_oe_n)
    if (edges > 4 && $realtime - last_edge > 0.5ns) begin
      if (drive_data)
        $display("%t usb bridge: OE# rose %0.3f ns after an edge, bridge driving", $realtime, ($realtime - last_edge) / 1ns);
      else
        $display("%t usb bridge: OE# rose %0.3f ns after an edge, bridge released", $realtime, ($realtime - last_edge) / 1ns);
    end

  always @(fpga_drive)
    if (edges > 4 && fpga_drive === 8'h00 && $realtime - last_edge > 0.5ns)
      $display("%t usb bridge: FPGA released the bus %0.3f ns after an edge", $realtime, ($realtime - last_edge) / 1ns);

  final
    $display("usb bridge: %0d turnarounds to write, least gap %0.3f ns, %0d to read, least gap %0.3f ns, %0d contentions",
             turnarounds_to_write, least_gap_to_write / 1ns, turnarounds_to_read, least_gap_to_read / 1ns,
             contentions);

  // Generate the bridge clock
  always begin
    wait (running);
    usb_clock = 1'b1;
    #(period / 2);
    usb_clock = 1'b0;
    #(period / 2);
  end

  task automatic start_clock(realtime new_period);
    period = new_period;
    running = 1'b1;
  endtask

  // Stop with the clock low, as an unplugged bridge leaves it
  task automatic stop_clock();
    running = 1'b0;
    wait (usb_clock == 1'b0);
  endtask

  function automatic bit chance(int unsigned percent);
    return percent != 0 && ($urandom(seed) % 100) < percent;
  endfunction

  // Transfer on the rising edge
  always @(posedge usb_clock) begin
    bit read_now;
    bit write_now;
    logic [7:0] written;

    edges <= edges + 1;
    last_edge = $realtime;
    seed = seed * 1103515245 + 12345;
    check_delay(0, "clock to output", output_delay);
    check_delay(1, "OE# to data driven", enable_delay);
    check_delay(2, "OE# to data released", release_delay);

    // Skip the first edges after power-up, where a two-state simulator has not yet applied the
    // asynchronous reset that the device applies at once
    if (check_protocol && edges >= 4) begin
      if ($isunknown({usb_rd_n, usb_wr_n, usb_oe_n})) begin
        violations++;
        $display("%t usb bridge: unknown control rd_n=%b wr_n=%b oe_n=%b", $realtime,
                 usb_rd_n, usb_wr_n, usb_oe_n);
      end
      if (!usb_oe_n && !usb_wr_n) begin
        violations++;
        $display("%t usb bridge: WR# asserted while OE# is low", $realtime);
      end
      if (!usb_rd_n && (usb_oe_n || previous_oe_n)) begin
        violations++;
        $display("%t usb bridge: RD# low without OE# low since the previous edge", $realtime);
      end
      if (!usb_wr_n && drive_data) begin
        violations++;
        $display("%t usb bridge: WR# low while the bridge drives the bus", $realtime);
      end
      if (!usb_siwu_n && (!previous_siwu_n || !usb_rd_n || !usb_wr_n || !usb_oe_n)) begin
        violations++;
        $display("%t usb bridge: SIWU# low for more than one cycle or with a strobe low", $realtime);
      end
    end
    previous_oe_n = usb_oe_n;
    previous_siwu_n = usb_siwu_n;

    read_now = !usb_rd_n && !usb_rxf_n && !usb_oe_n && drive_data;
    write_now = !usb_wr_n && !usb_txe_n;
    written = usb_data;

    // Take a byte from the FPGA
    if (write_now) begin
      if ($isunknown(written)) begin
        violations++;
        $display("%t usb bridge: unknown write data %h", $realtime, written);
      end
      from_fpga.push_back(written);
      bytes_from_fpga++;
    end

    // Hand a byte to the FPGA
    if (read_now) begin
      void'(to_fpga.pop_front());
      bytes_to_fpga++;
    end

    // Drain the transmit buffer towards the host, at the host rate when one is set
    if (host_rate_mbps != 0) begin
      host_credit += host_rate_mbps * (period / 1ns) * 1.0e-3;
      if (host_credit > 2.0) host_credit = 2.0;
    end
    if (transmit_drained < from_fpga.size() && !chance(transmit_stall_percent)
        && (host_rate_mbps == 0 || host_credit >= 1.0)) begin
      transmit_drained++;
      if (host_rate_mbps != 0) host_credit -= 1.0;
    end

    fork
      begin
        automatic bit receive_ready = to_fpga.size() != 0 && !chance(receive_stall_percent);
        automatic bit transmit_ready = (from_fpga.size() - transmit_drained) < transmit_capacity
                             && !chance(transmit_stall_percent);
        #(output_delay);
        usb_rxf_n = !receive_ready;
        usb_txe_n = !transmit_ready;
        data_out = to_fpga.size() != 0 ? to_fpga[0] : 8'hxx;
      end
    join_none
  end

  // Host side of the queues
  task automatic host_send(input byte unsigned frame[$]);
    foreach (frame[i]) to_fpga.push_back(frame[i]);
  endtask

  function automatic int unsigned host_available();
    return transmit_drained;
  endfunction

  function automatic byte unsigned host_take();
    byte unsigned value = from_fpga.pop_front();
    transmit_drained--;
    return value;
  endfunction

  // Drop bytes the host never received when the link goes away
  task automatic host_flush();
    to_fpga.delete();
    from_fpga.delete();
    transmit_drained = 0;
  endtask

endmodule
