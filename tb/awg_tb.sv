// AWG top-level testbench

`timescale 1ns / 1ps

`ifndef AWG_SUBSYSTEM
`define AWG_SUBSYSTEM awg_tb.dut.subsystem
`endif

module awg_tb;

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

  host_driver host ();

`ifdef AWG_HYPERRAM_MODEL
  hyperram_model hyperram (
    .dq(hram_dq),
    .rwds(hram_rwds),
    .cs_n(hram_cs_n),
    .ck(hram_ck),
    .ck_n(hram_ck_n),
    .reset_n(hram_reset_n)
  );
`endif

  dac_board_model dac_board (
    .dac_a_data,
    .dac_b_data,
    .dac_a_marker,
    .dac_b_marker,
    .dac_clock
  );

  // Reference oscillator, 10 MHz
  always #50ns clk_ref = ~clk_ref;

`ifdef AWG_NETLIST
  // Take the core clock from the top-level net, because a flattened netlist has no subsystem hierarchy
  wire core_clock = dut.clk_core;
`else
  // Subsystem boundary, observed only
  wire core_clock = `AWG_SUBSYSTEM.clk;
  wire [3:0][7:0][15:0] port_sample = `AWG_SUBSYSTEM.sample;
  wire [3:0][7:0] port_marker = `AWG_SUBSYSTEM.marker;
  wire [3:0] port_event_valid = `AWG_SUBSYSTEM.event_valid;
  wire [3:0][2:0] port_event_code = `AWG_SUBSYSTEM.event_code;
  wire [3:0][8:0] port_event_entry = `AWG_SUBSYSTEM.event_entry;
  wire [3:0][1:0] port_event_offset = `AWG_SUBSYSTEM.event_offset;
  wire [3:0][1:0] port_event_ecc = `AWG_SUBSYSTEM.event_ecc;
  wire [3:0] port_event_condition = `AWG_SUBSYSTEM.event_condition;
`endif

  // Stimulus file and case folder
  int stimulus;
  string directory;
  int unsigned last_status = 0;
  int unsigned last_write_status = 0;
  int unsigned event_mark = 0;

  // Channel command port, observed only to time a trigger against RUN
  function automatic logic run_command(input int channel);
`ifdef AWG_NETLIST
    return 1'bx;
`else
    case (channel)
      0: return `AWG_SUBSYSTEM.g_channel[0].channel_unit.command_run;
      1: return `AWG_SUBSYSTEM.g_channel[1].channel_unit.command_run;
      2: return `AWG_SUBSYSTEM.g_channel[2].channel_unit.command_run;
      default: return `AWG_SUBSYSTEM.g_channel[3].channel_unit.command_run;
    endcase
`endif
  endfunction

  // Hold one domain's reset net low and release it just after an edge of its own clock
  task automatic force_reset(input string domain, input int unsigned cycles);
`ifdef AWG_NETLIST
    fail("force_reset needs the reset nets, which the netlist build does not observe");
`else
    longint reset_cycle = cycle;
    note($sformatf("%s reset forced for %0d cycles", domain, cycles));
    case (domain)
      // A core reset runs the word-clock start-up again, which must settle at the same phase
      "core": begin
        core_reset_time = $realtime;
        force dut.core_rst_n = 1'b0;
        repeat (cycles) @(posedge dut.clk_core);
        #1ns release dut.core_rst_n;
      end
      "word": begin
        force dut.word_rst_n = 1'b0;
        repeat (cycles) @(posedge dut.clk_word);
        #1ns release dut.word_rst_n;
      end
      "usb": begin
        force dut.usb_rst_n = 1'b0;
        repeat (cycles) @(posedge usb_clock);
        #1ns release dut.usb_rst_n;
      end
      // A cut command is left to the RESET# pulse that follows, so the model's report of it is counted apart
      "hram": begin
`ifdef AWG_HYPERRAM_MODEL
        int unsigned errors_before = hyperram.error_count;
`endif
        force dut.hram_rst_n = 1'b0;
`ifdef AWG_HYPERRAM_MODEL
        #2ns;
        if (hyperram.error_count != errors_before) begin
          hram_cut_errors += hyperram.error_count - errors_before;
          note($sformatf("the HyperRAM model reports %0d errors at the reset cut", hyperram.error_count - errors_before));
        end
`endif
        repeat (cycles) @(posedge dut.clk_hram);
        #1ns release dut.hram_rst_n;
      end
      default: fail($sformatf("unknown reset domain %s", domain));
    endcase
    note($sformatf("%s reset released", domain));
    trace_meta.push_back($sformatf("reset %s %0d %0d", domain, reset_cycle, cycle));
`endif
  endtask

  // Reset timed against the register frame of a judged read-pointer write, which arms it
  // Anchor "frame" counts core edges from the first one after the frame's sync byte is read. Anchor
  // "access" counts from the core edge that raises bus_request for the frame's access, which comes
  // two edges after the register crossing's first synchronizer flop has taken the request, so the
  // offsets from -2 on are exact. The reset is asserted 1 ns after the chosen edge.
  longint timed_reset_cycle = -1;
  realtime timed_reset_time = -1;
  bit timed_reset_armed = 1'b0;
  int unsigned timed_reset_first_byte = 0;
  bit timed_reset_released = 1'b0;
  bit timed_reset_entered = 1'b0;
  string timed_reset_anchor = "";
  int timed_reset_offset = 0;

  task automatic timed_reset(input string domain, input string anchor, input int offset, input int unsigned cycles);
`ifdef AWG_NETLIST
    fail("a timed reset needs the reset nets, which the netlist build does not observe");
`else
    int unsigned edges = 0;
    int unsigned target;
    wait (timed_reset_armed);
    target = anchor == "access" ? timed_reset_first_byte + 12 : timed_reset_first_byte;
    wait (usb_bridge.bytes_to_fpga >= target);
    if (anchor == "frame") begin
      @(posedge core_clock);
      repeat (offset) @(posedge core_clock);
      #1ns;
    end else if (anchor == "access" && offset >= -2) begin
      do begin
        @(posedge core_clock);
        #0.5ns;
        edges++;
      end while (dut.host.crossing.handshake.request_meta === dut.host.crossing.handshake.request_sync && edges < 4000);
      if (edges >= 4000) begin
        fail("timed reset: no access reached the register crossing's core end");
        timed_reset_armed = 1'b0;
        timed_reset_released = 1'b1;
        return;
      end
      if (offset == -2) #0.5ns;
      else begin
        repeat (offset + 2) @(posedge core_clock);
        #1ns;
      end
    end else begin
      fail($sformatf("timed reset: unknown anchor %s %0d", anchor, offset));
      timed_reset_armed = 1'b0;
      timed_reset_released = 1'b1;
      return;
    end
    timed_reset_cycle = cycle;
    timed_reset_time = $realtime;
    timed_reset_entered = dut.host.crossing.handshake.request_meta !== dut.host.crossing.handshake.request_sync
                          || dut.host.crossing.handshake.request_sync !== dut.host.crossing.handshake.request_seen
                          || dut.bus_request === 1'b1;
    force_reset(domain, cycles);
    timed_reset_armed = 1'b0;
    timed_reset_released = 1'b1;
`endif
  endtask

  // Hold the HyperRAM clocks low between bursts, which stalls the ring writer as a slow memory would
  task automatic hold_hram_clock(input int unsigned hold_ns);
`ifdef AWG_NETLIST
    fail("hold_hram_clock needs the clock nets, which the netlist build does not observe");
`else
    realtime rise;
    longint held_from;
    do @(posedge dut.clk_hram); while (hram_cs_n !== 1'b1);
    rise = $realtime;
    @(negedge dut.clk_hram);
    force dut.clk_hram = 1'b0;
    force dut.clk_hram_90 = 1'b0;
    held_from = cycle;
    note($sformatf("HyperRAM clocks held low for %0d ns", hold_ns));

    // Release both in the part of a period where both PLL outputs are low
    #(hold_ns * 1ns);
    #(10.0ns - ($realtime - rise) + 10.0ns * $floor(($realtime - rise) / 10.0ns) + 8.5ns);
    release dut.clk_hram;
    release dut.clk_hram_90;
    note("HyperRAM clocks released");
    trace_meta.push_back($sformatf("hold hram %0d %0d", held_from, cycle));
`endif
  endtask

  // Hold the subsystem's acknowledge away from the shell for a number of core cycles, or until the
  // access time-out withdraws a request and a number of cycles more
  task automatic hold_acknowledge(input int unsigned cycles, input bit until_withdrawal);
`ifdef AWG_NETLIST
    fail("hold_acknowledge needs the subsystem port, which the netlist build does not observe");
`else
    force dut.reg_acknowledge = 1'b0;
    note($sformatf("subsystem acknowledge held low for %0d cycles%s", cycles,
                   until_withdrawal ? " after the next withdrawal" : ""));
    if (until_withdrawal) begin
      last_withdrawal = -1;
      wait (last_withdrawal >= 0);
    end
    repeat (cycles) @(posedge core_clock);
    #1ns release dut.reg_acknowledge;
    note("subsystem acknowledge released");
`endif
  endtask

  int unsigned hram_cut_errors = 0;

  // Trace bookkeeping written for the runner's comparison with the model
  string trace_meta[$];
  int window_arms = 0;
  longint control_cycle = -1;
  int last_withdrawal = -1;
  int unsigned trace_dropped[4] = '{default: 0};

  // Date every TRACE_CONTROL write by the core bus cycle that acknowledges it
`ifndef AWG_NETLIST
  always @(negedge core_clock)
    if (dut.bus_request === 1'b1 && dut.bus_acknowledge === 1'b1 && dut.bus_write === 1'b1
        && dut.bus_address === 24'h800010) begin
      control_cycle = cycle;
      trace_meta.push_back($sformatf("control %0d %0d", cycle, dut.bus_write_data[0]));
      note($sformatf("TRACE_CONTROL write of %0d acknowledged in core cycle %0d (model cycle %0d)",
                     dut.bus_write_data[0], cycle, cycle - origin));
    end

  // Measure how long the core bus holds a request that the access time-out withdraws
  int bus_request_cycles = 0;
  logic bus_request_seen = 1'b0;
  logic bus_acknowledge_seen = 1'b0;
  always @(negedge core_clock) begin
    if (bus_request_seen && !bus_acknowledge_seen && dut.bus_request !== 1'b1) begin
      last_withdrawal = bus_request_cycles;
      note($sformatf("core bus request withdrawn without an acknowledge after %0d cycles", bus_request_cycles));
    end
    bus_request_cycles = dut.bus_request === 1'b1 ? (bus_request_seen ? bus_request_cycles + 1 : 1) : 0;
    bus_request_seen = dut.bus_request === 1'b1;
    bus_acknowledge_seen = dut.bus_acknowledge === 1'b1;
  end

  // Date the window register writes the same way, since they take effect in the acknowledging cycle
  always @(negedge core_clock)
    if (dut.bus_request === 1'b1 && dut.bus_acknowledge === 1'b1 && dut.bus_write === 1'b1
        && (dut.bus_address === 24'h800020 || dut.bus_address === 24'h800021)) begin
      if (dut.bus_address[0] && dut.bus_write_data == 1) window_arms++;
      trace_meta.push_back($sformatf("%s %0d %0d", dut.bus_address[0] ? "window_command" : "window_control", cycle,
                                     dut.bus_write_data));
      note($sformatf("%s write of %h acknowledged in core cycle %0d (model cycle %0d)",
                     dut.bus_address[0] ? "WINDOW_COMMAND" : "WINDOW_CONTROL", dut.bus_write_data, cycle, cycle - origin));
    end
`endif

  // Observe a TRACE_READ_POINTER write: its core bus request, the ring taking it and the USB end's answer
  bit rp_watch = 1'b0;
  longint rp_bus_cycle = -1;
  int unsigned rp_taken = 0;
  realtime rp_taken_time = -1;
  bit rp_taken_accepted = 1'b0;
  realtime rp_answer_time = -1;
`ifndef AWG_NETLIST
  logic rp_request_previous = 1'b0;
  always @(posedge core_clock) begin
    #0.5ns;
    if (rp_watch && rp_bus_cycle < 0 && dut.bus_request === 1'b1 && !rp_request_previous && dut.bus_write === 1'b1
        && dut.bus_address === 24'h800013)
      rp_bus_cycle = cycle;
    rp_request_previous = dut.bus_request === 1'b1;
  end

  // The ring takes a command at the clk_hram edge that sets command_pending and applies it at the next
  always @(posedge dut.clk_hram) begin
    #0.5ns;
    if (rp_watch && dut.trace.ring.command_pending === 1'b1 && dut.trace.ring.command_is_write === 1'b1
        && dut.trace.ring.command_target === 3'd3) begin
      rp_taken++;
      rp_taken_time = $realtime - 0.5ns;
      rp_taken_accepted = dut.trace.ring.pointer_accepted === 1'b1;
    end
  end

  always @(posedge usb_clock) begin
    #0.5ns;
    if (rp_watch && rp_answer_time < 0 && dut.host.crossing.access_done === 1'b1)
      rp_answer_time = $realtime - 0.5ns;
  end
`endif

  // Time the retrain that the ring accepts, the controller's read time-outs and its first record taken
  // after a training
  realtime retrain_accepted_time = -1;
  realtime read_timeout_time = -1;
  realtime first_take_time = -1;
  bit take_watch = 1'b0;

  // Time each training's end in the controller, and the host poll that first showed each result
  realtime training_end_time = -1;
  realtime result_poll_time = -1;
  int result_poll_count = -1;
  realtime retrain_after_poll = -1;
  realtime retrain_after_end = -1;
  int end_level = -1;
  int retrain_levels[2] = '{-1, -1};
  int unsigned dropped_mark[4] = '{default: 0};
`ifndef AWG_NETLIST
  always @(posedge dut.clk_hram) begin
    #0.5ns;
    if (dut.trace.ring.retrain_accepted === 1'b1) begin
      retrain_accepted_time = $realtime - 0.5ns;
      retrain_after_poll = result_poll_time < 0 ? -1 : retrain_accepted_time - result_poll_time;
      retrain_after_end = training_end_time < 0 ? -1 : retrain_accepted_time - training_end_time;
      retrain_levels = '{end_level, dut.trace.ring.record_level};
    end
    if (dut.hram.read_timeout === 1'b1) read_timeout_time = $realtime - 0.5ns;
    if (dut.hram.capture_status[31:30] == 2'b00) take_watch = 1'b1;
    else if (take_watch && dut.hram.write_take === 1'b1) begin
      first_take_time = $realtime - 0.5ns;
      take_watch = 1'b0;
    end
    if (dut.hram.capture_status[31:30] == 2'b00) training_end_time = -1;
    else if (training_end_time < 0) begin
      training_end_time = $realtime - 0.5ns;
      end_level = dut.trace.ring.record_level;
    end
  end
`endif

  // Time the hold of the last accepted retrain by HRAM_CAPTURE bit 25 as the ring answers it, the start
  // of its training at the controller's retrain port and its end, with the record FIFO level at the
  // acceptance and at the first edge that shows the hold over
  realtime hold_end_time = -1;
  realtime hold_training_time = -1;
  realtime hold_retrain_end_time = -1;
  int hold_levels[2] = '{-1, -1};
  bit hold_watch = 1'b0;
  bit hold_training_seen = 1'b0;
  bit hold_cut = 1'b0;
  realtime core_reset_time = -1;
  int eye_shift_at_training = 0;
  bit eye_shift_pending = 1'b0;

  // Watch the backlog after a retrain that passes: the CS# fall of every write from ready to the first
  // memory read, decoded at the pins
  longint hram_cycle = 0;
  bit backlog_armed = 1'b0;
  bit backlog_watch = 1'b0;
  realtime backlog_ready_time = -1;
  longint backlog_ready_cycle = -1;
  int backlog_ready_level = -1;
  longint backlog_writes[$];
  realtime backlog_read_time = -1;
  longint backlog_read_cycle = -1;
  longint unsigned backlog_model_reads = 0;
  int backlog_model_agrees = -1;
`ifndef AWG_NETLIST
  always @(posedge dut.clk_hram) begin
    hram_cycle <= hram_cycle + 1;
    #0.5ns;
    if (dut.hram_rst_n !== 1'b1) begin
      if (hold_watch) hold_cut = 1'b1;
      hold_watch = 1'b0;
      backlog_armed = 1'b0;
      backlog_watch = 1'b0;
    end else if (dut.trace.ring.retrain_accepted === 1'b1) begin
      hold_end_time = -1;
      hold_training_time = -1;
      hold_retrain_end_time = -1;
      hold_levels = '{dut.trace.ring.record_level, -1};
      hold_watch = 1'b1;
      hold_training_seen = 1'b0;
      hold_cut = 1'b0;
      backlog_armed = 1'b0;
    end else if (hold_watch) begin
      if (hold_end_time < 0 && dut.trace.ring.capture_shown[25] !== 1'b1) begin
        hold_end_time = $realtime - 0.5ns;
        hold_levels[1] = dut.trace.ring.record_level;
      end
      if (dut.hram.retrain === 1'b1 && hold_training_time < 0) begin
        hold_training_time = $realtime - 0.5ns;
`ifdef AWG_HYPERRAM_MODEL
        if (eye_shift_pending) begin
          hyperram.move_eye(eye_shift_at_training / 1000.0);
          note($sformatf("HyperRAM read data eye moved to %0d ps as the training starts", eye_shift_at_training));
          eye_shift_pending = 1'b0;
        end
`endif
      end
      if (hold_training_time >= 0 && dut.hram.capture_status[31:30] == 2'b00) hold_training_seen = 1'b1;
      else if (hold_training_seen && hold_retrain_end_time < 0) begin
        hold_retrain_end_time = $realtime - 0.5ns;
        backlog_armed = dut.hram.capture_status[31:30] == 2'b01;
        hold_watch = 1'b0;
      end
    end

    // Start the backlog watch at ready after a passed retrain
    if (backlog_armed && dut.hram.ready === 1'b1) begin
      backlog_armed = 1'b0;
      backlog_watch = 1'b1;
      backlog_ready_time = $realtime - 0.5ns;
      backlog_ready_cycle = hram_cycle;
      backlog_ready_level = dut.trace.ring.record_level;
      backlog_writes = {};
      backlog_read_time = -1;
      backlog_read_cycle = -1;
      backlog_model_agrees = -1;
`ifdef AWG_HYPERRAM_MODEL
      backlog_model_reads = hyperram.memory_reads;
`endif
    end
  end

  // Decode the command at the first CK rising edge: DQ7 carries CA47 (read) and DQ6 CA46 (register space)
  longint command_fall_cycle;
  realtime command_fall_time;
  logic [7:0] command_first_byte;
  always @(negedge hram_cs_n) begin
    command_fall_cycle = hram_cycle;
    command_fall_time = $realtime;
    @(posedge hram_ck);
    command_first_byte = hram_dq;
    if (backlog_watch && command_first_byte[6] === 1'b0) begin
      if (command_first_byte[7] === 1'b1) begin
        backlog_watch = 1'b0;
        backlog_read_time = command_fall_time;
        backlog_read_cycle = command_fall_cycle;

        // Check the decoding against the model, which counts the memory reads that it decodes
        @(posedge hram_cs_n);
`ifdef AWG_HYPERRAM_MODEL
        backlog_model_agrees = hyperram.memory_reads == backlog_model_reads + 1;
`endif
      end else backlog_writes.push_back(command_fall_cycle);
    end
  end
`endif

  // Outcomes of read-pointer writes judged against a timed reset
  int unsigned judged_refused = 0;
  int unsigned judged_applied_error = 0;
  int unsigned judged_normal = 0;
  int unsigned judged_after_reset = 0;
  int unsigned judged_overlap = 0;
  int unsigned judge_write_pointer = 0;

  task automatic judge_begin();
    bit ok;
    host.trace_write_pointer(judge_write_pointer, ok);
    if (!ok) fail("TRACE_WRITE_POINTER read before a judged read-pointer write failed");
    rp_bus_cycle = -1;
    rp_taken = 0;
    rp_taken_time = -1;
    rp_answer_time = -1;
    rp_watch = 1'b1;

    // Count the timed reset from the next frame, which is the write
    timed_reset_first_byte = usb_bridge.bytes_to_fpga + 1;
    timed_reset_armed = 1'b1;
  endtask

  // Check what a read-pointer write did, against where the timed reset fell
  task automatic judge_timed_reset(input int unsigned old_pointer, input int unsigned new_pointer,
                                  input byte unsigned answer);
    logic [31:0] data[$];
    byte unsigned read_status;
    int unsigned found, write_pointer;
    bit ok, applied, met;
    string where, outcome;
    realtime deadline = $realtime + 200us;

    // Let the reset happen and the crossings recover
    while (!timed_reset_released && $realtime < deadline) #100ns;
    if (!timed_reset_released) begin
      fail("judge: the timed reset never came");
      rp_watch = 1'b0;
      return;
    end
    #2us;
    rp_watch = 1'b0;

    // The ring and its pointers are kept by a core reset
    host.read(24'h800011, 1, data, read_status);
    if (read_status != 0 || data.size() != 1) begin
      fail($sformatf("judge: TRACE_STATUS read after the core reset answered with status %0d", read_status));
      return;
    end
    found = data[0] & 32'h3FFFFF;
    applied = found == new_pointer;
    if (data[0][31]) fail("judge: ring_reset is set after a core reset");
    if (new_pointer == old_pointer)
      fail($sformatf("judge: the write of %0d moves nothing, so its outcome cannot be seen", new_pointer));
    if (found != old_pointer && found != new_pointer)
      fail($sformatf("judge: TRACE_STATUS read pointer %0d is neither the old %0d nor the written %0d", found,
                     old_pointer, new_pointer));
    host.trace_write_pointer(write_pointer, ok);
    if (!ok || write_pointer != judge_write_pointer)
      fail($sformatf("judge: TRACE_WRITE_POINTER reads %0d after the core reset, %0d before", write_pointer,
                     judge_write_pointer));

    // The answer and the ring's view of the write agree
    if (answer != 0 && answer != 1)
      fail($sformatf("judge: the write was answered with %0d, while the USB domain ran", answer));
    if (rp_taken > 1) fail($sformatf("judge: the ring took the write %0d times", rp_taken));
    if (rp_taken != 0 && !rp_taken_accepted) fail("judge: the ring refused the write by its own checks");
    if (applied != (rp_taken == 1 && rp_taken_accepted))
      fail($sformatf("judge: TRACE_STATUS shows the write %s, the ring took it %0d times",
                     applied ? "made" : "not made", rp_taken));

    // Judge by where the reset fell against the access
    met = rp_bus_cycle >= 0 && rp_bus_cycle <= timed_reset_cycle;
    if (rp_bus_cycle < 0) begin
      where = "before the access reached the core bus";
      if (answer != 1 || applied) fail($sformatf("judge: a write cut %s got status %0d and was %s", where, answer,
                                                 applied ? "made" : "not made"));
      else judged_refused++;
    end else if (!met) begin
      where = $sformatf("before the access, which reached the core bus %0d cycles later",
                        rp_bus_cycle - timed_reset_cycle);
      if ((answer == 0) != applied)
        fail($sformatf("judge: an access after the reset got status %0d and was %s", answer,
                       applied ? "made" : "not made"));
      else if (answer == 0) judged_after_reset++;
      else judged_refused++;
    end else begin
      where = $sformatf("at core bus cycle %0d of the access", timed_reset_cycle - rp_bus_cycle);
      if (rp_answer_time >= 0 && rp_answer_time < timed_reset_time) begin
        where = {where, ", after the answer reached the USB end"};
        if (answer != 0 || !applied)
          fail($sformatf("judge: a reset %s gave status %0d and the write %s", where, answer,
                         applied ? "made" : "not made"));
        else judged_normal++;
      end else begin
        if (answer != 1) fail($sformatf("judge: a reset %s gave status %0d, not the error response", where, answer));
        else if (applied && rp_taken_time >= timed_reset_time)
          fail($sformatf("judge: a reset %s, and the ring took the write %0.1f ns after it", where,
                         rp_taken_time - timed_reset_time));
        else if (applied) judged_applied_error++;
        else judged_refused++;
      end
    end

    // Check that an exact position fell where the stimulus put it
    if (timed_reset_anchor == "access") begin
      if (timed_reset_offset >= 0 && !(met && timed_reset_cycle - rp_bus_cycle == timed_reset_offset)
          || timed_reset_offset < 0 && rp_bus_cycle >= 0)
        fail($sformatf("judge: the reset for core bus cycle %0d of the access fell %s", timed_reset_offset, where));
    end else if (timed_reset_entered || met) judged_overlap++;

    outcome = applied ? (answer == 0 ? "status 0, made" : "status 1, made") : $sformatf("status %0d, not made", answer);
    if (rp_taken != 0 && rp_bus_cycle >= 0)
      outcome = {outcome, $sformatf(", ring took it %0.1f ns after the bus request",
                                    rp_taken_time - edge_time[rp_bus_cycle - 1])};
    if (rp_answer_time >= 0 && rp_bus_cycle >= 0)
      outcome = {outcome, $sformatf(", answer at the USB end %0.1f ns after it",
                                    rp_answer_time - edge_time[rp_bus_cycle - 1])};
    note($sformatf("core reset (%s %0d) %s: %s", timed_reset_anchor, timed_reset_offset, where, outcome));
  endtask

  task automatic write_trace_file();
    int file = $fopen({directory, "/trace_received.txt"}, "w");
    if (file == 0) begin
      fail("cannot write trace_received.txt");
      return;
    end
    $fdisplay(file, "origin %0d", origin);
    foreach (trace_meta[i]) $fdisplay(file, "%s", trace_meta[i]);
    foreach (host.trace_valid[i])
      $fdisplay(file, "record %0d %0d %08h", host.trace_valid[i].epoch, host.trace_valid[i].position,
                host.trace_valid[i].word);
    $fdisplay(file, "host resyncs %0d ring_resets %0d refused_pointers %0d lost_frames %0d repeated %0d changed %0d",
              host.trace_resyncs, host.trace_ring_resets, host.trace_refused_pointers, host.trace_lost_frames,
              host.trace_repeated, host.trace_changed);
    $fclose(file);
  endtask

  // Rate figures between two marks
  realtime rate_time;
  int unsigned rate_upload_bytes;
  int unsigned rate_write_pointer;
  int unsigned rate_records;
  longint rate_hram_edges;
  longint rate_hram_busy_edges;
  int unsigned rate_hram_bursts;
  longint rate_hram_bytes;
  real rate_hram_cs_low_ns;

  // Count HyperRAM clock edges with chip select low, and bursts
  longint hram_edges = 0;
  longint hram_busy_edges = 0;
  int unsigned hram_bursts = 0;
  always @(hram_ck) begin
    hram_edges++;
    if (hram_cs_n === 1'b0) hram_busy_edges++;
  end
  always @(negedge hram_cs_n) hram_bursts++;

  // Result bookkeeping
  string case_name = "unnamed";
  int unsigned errors = 0;
  string first_error = "";

  int unsigned error_limit = 40;
  bit show_events = 1'b0;
  initial begin
    void'($value$plusargs("error_limit=%d", error_limit));
    show_events = $test$plusargs("show_events");
  end

  function automatic void fail(input string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= error_limit) $display("%t ERROR %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("%t [%s] %s", $realtime, case_name, message);
  endfunction

  // Core cycle count, incremented at every rising edge
  longint cycle = 0;
  realtime edge_time[$];
  always @(posedge core_clock) begin
    cycle <= cycle + 1;
    edge_time.push_back($realtime);
  end

  // Model cycle 0 in core cycles, far ahead while it waits for a RUN
  localparam longint OriginPending = 64'sd1 << 60;
  longint origin = 0;
  bit origin_set = 1'b0;

  // Set the origin a number of cycles after a channel's RUN command cycle
  task automatic arm_origin(input int channel, input int offset);
`ifdef AWG_NETLIST
    fail("arm_origin needs the channel command port, which the netlist build does not observe");
`else
    origin = OriginPending;
    forever begin
      @(negedge core_clock);
      if (run_command(channel) && `AWG_SUBSYSTEM.reg_phase === 1'b1) break;
    end
    origin = cycle + offset;
    origin_set = 1'b1;
    note($sformatf("RUN on channel %0d in core cycle %0d, origin at %0d", channel, cycle, origin));

    // Report where the channel's armed output rises, for the record only
    forever begin
      @(negedge core_clock);
      if (armed_port(channel) === 1'b1) break;
    end
    note($sformatf("channel %0d armed output high from model cycle %0d", channel, cycle - origin));
`endif
  endtask

  function automatic logic armed_port(input int channel);
`ifdef AWG_NETLIST
    return 1'bx;
`else
    case (channel)
      0: return `AWG_SUBSYSTEM.g_channel[0].channel_unit.armed;
      1: return `AWG_SUBSYSTEM.g_channel[1].channel_unit.armed;
      2: return `AWG_SUBSYSTEM.g_channel[2].channel_unit.armed;
      default: return `AWG_SUBSYSTEM.g_channel[3].channel_unit.armed;
    endcase
`endif
  endfunction

  // Scheduled trigger pin changes
  typedef struct {
    longint cycle;
    int pin;
    logic value;
  } pin_change_t;
  pin_change_t pin_schedule[$];

  // Keep the schedule in cycle order, so that each edge looks only at its head
  function automatic void schedule_pin(input longint when, input int pin, input logic value);
    int position = pin_schedule.size();
    while (position > 0 && pin_schedule[position - 1].cycle > when) position--;
    pin_schedule.insert(position, '{cycle: when, pin: pin, value: value});
  endfunction

  // Drive pins in mid-cycle so that the next rising edge samples them
  always @(negedge core_clock) begin
    while (pin_schedule.size() != 0 && origin + pin_schedule[0].cycle <= cycle) begin
      if (origin + pin_schedule[0].cycle < cycle)
        fail($sformatf("pin %0d change at model cycle %0d was missed", pin_schedule[0].pin, pin_schedule[0].cycle));
      else trigger_pin[pin_schedule[0].pin] = pin_schedule[0].value;
      void'(pin_schedule.pop_front());
    end
  end

  // Expected subsystem outputs per channel
  typedef logic [135:0] output_word_t;
  typedef struct {
    longint cycle;
    logic [2:0] code;
    logic [8:0] entry;
    logic [1:0] offset;
    logic [1:0] ecc;
    logic condition;
  } event_t;

  output_word_t expected_output[4][$];
  event_t expected_event[4][$];
  bit check_channel[4] = '{default: 1'b0};
  longint check_cycles = 0;
  int interpolator_latency = -1;
  int unsigned output_mismatches[4] = '{default: 0};
  int unsigned event_mismatches[4] = '{default: 0};
  int unsigned events_seen[4][8];
  longint last_event_cycle[4] = '{default: -1};

`ifndef AWG_NETLIST
  // Compare the subsystem boundary in mid-cycle
  always @(negedge core_clock) begin
    for (int channel = 0; channel < 4; channel++) begin
      automatic longint index = cycle - origin - interpolator_latency;
      automatic longint event_index = cycle - origin;
      if (!check_channel[channel]) continue;

      // Samples and markers
      if (index >= 0 && index < check_cycles && index < expected_output[channel].size()) begin
        automatic output_word_t expected = expected_output[channel][index];
        for (int k = 0; k < 8; k++)
          if (port_sample[channel][k] !== expected[16 * k +: 16]
              || port_marker[channel][k] !== expected[128 + k]) begin
            output_mismatches[channel]++;
            fail($sformatf("channel %0d word %0d output %0d: sample %h marker %b, expected %h marker %b",
                           channel, index, k, port_sample[channel][k], port_marker[channel][k],
                           expected[16 * k +: 16], expected[128 + k]));
            break;
          end
      end

      // Boundary events
      if (event_index >= 0 && event_index < check_cycles) begin
        automatic bit due = expected_event[channel].size() != 0 && expected_event[channel][0].cycle == event_index;
        if (port_event_valid[channel] === 1'b1) begin
          events_seen[channel][port_event_code[channel]]++;
          last_event_cycle[channel] = event_index;
          if (!due) begin
            event_mismatches[channel]++;
            fail($sformatf("channel %0d cycle %0d: unexpected event code %0d entry %0d offset %0d ecc %0d condition %0d",
                           channel, event_index, port_event_code[channel], port_event_entry[channel],
                           port_event_offset[channel], port_event_ecc[channel], port_event_condition[channel]));
          end else begin
            automatic event_t expected = expected_event[channel].pop_front();
            if (port_event_code[channel] !== expected.code || port_event_entry[channel] !== expected.entry
                || port_event_offset[channel] !== expected.offset || port_event_ecc[channel] !== expected.ecc
                || port_event_condition[channel] !== expected.condition) begin
              event_mismatches[channel]++;
              fail($sformatf("channel %0d cycle %0d: event %0d entry %0d offset %0d ecc %0d condition %0d, expected %0d %0d %0d %0d %0d",
                             channel, event_index, port_event_code[channel], port_event_entry[channel],
                             port_event_offset[channel], port_event_ecc[channel], port_event_condition[channel],
                             expected.code, expected.entry, expected.offset, expected.ecc, expected.condition));
            end
          end
        end else if (port_event_valid[channel] !== 1'b0) begin
          fail($sformatf("channel %0d cycle %0d: event_valid is %b", channel, event_index,
                         port_event_valid[channel]));
        end else if (due) begin
          automatic event_t expected = expected_event[channel].pop_front();
          event_mismatches[channel]++;
          fail($sformatf("channel %0d cycle %0d: missing event %0d entry %0d offset %0d condition %0d",
                         channel, event_index, expected.code, expected.entry, expected.offset, expected.condition));
        end
      end
    end
  end
`endif

  // Expected DAC words, four 14-bit samples and four markers each
  typedef logic [59:0] dac_word_t;
  dac_word_t expected_dac[2][$];
  bit dac_checking = 1'b0;
  realtime dac_latencies[$];
  realtime dac_latency = -1;
  longint dac_cycles = 0;
  int edge_index = 0;
  int unsigned dac_compared = 0;
  int unsigned dac_mismatches = 0;
  int unsigned dac_gap_words = 0;
  realtime dac_first_time = -1;
  bit rate_report = 1'b0;
  realtime dac_last_time = 0;
  bit dac_ramp_check = 1'b0;
  bit ramp_started = 1'b0;
  logic [13:0] ramp_previous[2];

  // Match each recovered DAC word to its core cycle and half by its start time
  function automatic bit dac_offset(input realtime target, output realtime offset, output int half);
    while (edge_index + 1 < edge_time.size() && edge_time[edge_index + 1] <= target + 1.0ns) edge_index++;
    if (edge_index >= edge_time.size() || edge_time[edge_index] > target + 1.0ns) return 1'b0;
    offset = target - edge_time[edge_index];
    if (offset > -0.5ns && offset < 0.5ns) half = 0;
    else if (offset > 12.0ns && offset < 13.0ns) half = 1;
    else return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_dac_word(input awg_tb_pkg::dac_word_t word);
    realtime offset;
    int half;
    int saved_index = edge_index;
    longint index;
    dac_word_t expected;
    dac_word_t seen;

    // Lock to the first specified latency that fits, then hold it
    if (dac_latency < 0) begin
      foreach (dac_latencies[i]) begin
        edge_index = saved_index;
        if (dac_offset(word.time_start - dac_latencies[i], offset, half)) begin
          dac_latency = dac_latencies[i];
          note($sformatf("DAC words leave %0.3f ns after the core edge of their word", dac_latency));
          break;
        end
      end
      if (dac_latency < 0) begin
        edge_index = saved_index;
        fail($sformatf("DAC word at %0t fits none of the specified bridge latencies", word.time_start));
        return;
      end
    end
    edge_index = saved_index;
    if (!dac_offset(word.time_start - dac_latency, offset, half)) begin
      fail($sformatf("DAC word at %0t is off the bridge latency of %0.3f ns", word.time_start, dac_latency));
      return;
    end

    // Cycle c starts at edge_time[c - 1]
    index = edge_index + 1 - origin - interpolator_latency;
    if (index < 0 || index >= dac_cycles) return;

    // Ramp mode has no defined first value, so check the step from the previous sample instead
    if (dac_ramp_check) begin
      for (int dac = 0; dac < 2; dac++)
        for (int s = 0; s < 4; s++) begin
          if (ramp_started && word.sample[dac][s] !== 14'(ramp_previous[dac] + 1))
            fail($sformatf("DAC %0d ramp: %h after %h", dac, word.sample[dac][s], ramp_previous[dac]));
          ramp_previous[dac] = word.sample[dac][s];
        end
      if (word.sample[0][0] !== word.sample[1][0] || word.marker[0] !== 4'b0 || word.marker[1] !== 4'b0)
        fail($sformatf("DAC ramp word %0d: the two DACs differ or carry markers", index));
      ramp_started = 1'b1;
      dac_compared += 2;
      return;
    end

    if (dac_first_time < 0) dac_first_time = word.time_start;
    dac_last_time = word.time_start;
    for (int dac = 0; dac < 2; dac++) begin
      expected = expected_dac[dac][2 * index + half];
      for (int s = 0; s < 4; s++) seen[14 * s +: 14] = word.sample[dac][s];
      seen[56 +: 4] = word.marker[dac];
      dac_compared++;
      if (seen !== expected) begin
        dac_mismatches++;
        fail($sformatf("DAC %s word %0d half %0d: %h %h %h %h markers %b, expected %h %h %h %h markers %b",
                       dac == 0 ? "A" : "B", index, half, seen[0 +: 14], seen[14 +: 14], seen[28 +: 14],
                       seen[42 +: 14], seen[56 +: 4], expected[0 +: 14], expected[14 +: 14],
                       expected[28 +: 14], expected[42 +: 14], expected[56 +: 4]));
      end
    end
  endtask

  always @(negedge core_clock)
    while (dac_board.words.size() != 0)
      if (dac_latencies.size() != 0) check_dac_word(dac_board.words.pop_front());
      else void'(dac_board.words.pop_front());

  task automatic load_dac_expected(input string directory, input longint cycles);
    for (int dac = 0; dac < 2; dac++) begin
      int file = $fopen($sformatf("%s/dac_%0d.hex", directory, dac), "r");
      logic [13:0] samples[4];
      logic [3:0] markers;
      dac_word_t word;
      expected_dac[dac] = {};
      if (file == 0) begin
        fail($sformatf("cannot open expected words of DAC %0d", dac));
        return;
      end
      while (expected_dac[dac].size() < 2 * cycles
             && $fscanf(file, "%h %h %h %h %h", samples[0], samples[1], samples[2], samples[3], markers) == 5) begin
        for (int s = 0; s < 4; s++) word[14 * s +: 14] = samples[s];
        word[56 +: 4] = markers;
        expected_dac[dac].push_back(word);
      end
      $fclose(file);
      if (expected_dac[dac].size() < 2 * cycles) fail($sformatf("DAC %0d expectation is short", dac));
    end
    dac_cycles = cycles;
    dac_checking = 1'b1;
  endtask

  // Latency the specification allows, checked from power-up on
  task automatic set_dac_latencies(input string line);
    int count;
    longint value;
    string rest;
    dac_latencies = {};
    void'($sscanf(line, "dac_latencies %d", count));
    for (int i = 0; i < count; i++) begin
      void'($fscanf(stimulus, "%d", value));
      dac_latencies.push_back(value * 1ps);
    end
    void'($fgets(rest, stimulus));
    if (count != 1) fail($sformatf("%0d DAC latencies given, the specification allows exactly one", count));
  endtask

  // Record register writes at the subsystem port, so that a second run can place software
  // triggers and STOPs from the register timing of the subsystem chapter
  int access_file = 0;
  logic request_previous = 1'b0;
  initial if ($test$plusargs("record_accesses")) begin
    wait (directory != "");
    access_file = $fopen({directory, "/accesses.txt"}, "w");
  end
`ifndef AWG_NETLIST
  always @(negedge core_clock) begin
    if (access_file != 0 && origin_set && origin != OriginPending && `AWG_SUBSYSTEM.reg_request === 1'b1
        && !request_previous && `AWG_SUBSYSTEM.reg_write === 1'b1) begin
      $fdisplay(access_file, "%0d %h %h", cycle - origin, `AWG_SUBSYSTEM.reg_address,
                `AWG_SUBSYSTEM.reg_write_data);
      $fflush(access_file);
    end
    request_previous = `AWG_SUBSYSTEM.reg_request;
  end
`endif

  // Count every boundary event, inside a compare window or not
  int unsigned event_count[4][8];
`ifndef AWG_NETLIST
  always @(negedge core_clock)
    for (int channel = 0; channel < 4; channel++)
      if (port_event_valid[channel] === 1'b1) begin
        event_count[channel][port_event_code[channel]]++;
        if (show_events)
          $display("%t channel %0d event at model cycle %0d: code %0d entry %0d offset %0d ecc %0d condition %0d",
                   $realtime, channel, cycle - origin, port_event_code[channel], port_event_entry[channel],
                   port_event_offset[channel], port_event_ecc[channel], port_event_condition[channel]);
      end
`endif

  // Read one expectation file per channel
  task automatic load_expected(input string directory, input int channel, input longint cycles);
    int file;
    output_word_t word;
    event_t value;
    int code, entry, offset, ecc, condition;
    longint event_cycle;
    string text;
    logic [15:0] samples[8];
    logic [7:0] markers;

    expected_output[channel] = {};
    expected_event[channel] = {};
    file = $fopen($sformatf("%s/output_%0d.hex", directory, channel), "r");
    if (file == 0) begin
      fail($sformatf("cannot open expected outputs of channel %0d", channel));
      return;
    end
    while (expected_output[channel].size() < cycles
           && $fscanf(file, "%h %h %h %h %h %h %h %h %h", samples[0], samples[1], samples[2], samples[3],
                      samples[4], samples[5], samples[6], samples[7], markers) == 9) begin
      for (int k = 0; k < 8; k++) word[16 * k +: 16] = samples[k];
      word[128 +: 8] = markers;
      expected_output[channel].push_back(word);
    end
    $fclose(file);
    if (expected_output[channel].size() < cycles)
      fail($sformatf("channel %0d has %0d expected words, %0d needed", channel,
                     expected_output[channel].size(), cycles));

    file = $fopen($sformatf("%s/events_%0d.txt", directory, channel), "r");
    if (file == 0) begin
      fail($sformatf("cannot open expected events of channel %0d", channel));
      return;
    end
    while ($fgets(text, file)) begin
      if ($sscanf(text, "%d %d %d %d %d %d", event_cycle, code, entry, offset, ecc, condition) != 6) begin
        fail($sformatf("expected events of channel %0d: a line without six fields: %s", channel, text));
        break;
      end
      value.cycle = event_cycle;
      value.code = code;
      value.entry = entry;
      value.offset = offset;
      value.ecc = ecc;
      value.condition = condition[0];
      if (event_cycle < cycles) expected_event[channel].push_back(value);
    end
    $fclose(file);
  endtask

  // Register helpers
  task automatic register_write(input int unsigned address, input logic [31:0] data[$],
                                input int unsigned expected_status);
    byte unsigned status;
    host.write(address, data, status);
    last_write_status = status;
    if (expected_status < 256 && status != expected_status)
      fail($sformatf("write %06h x%0d: status %0d, expected %0d", address, data.size(), status,
                     expected_status));
  endtask

  task automatic register_read(input int unsigned address, output logic [31:0] value,
                               input int unsigned expected_status);
    logic [31:0] data[$];
    byte unsigned status;
    host.read(address, 1, data, status);
    value = data.size() != 0 ? data[0] : 'x;
    if (status != expected_status)
      fail($sformatf("read %06h: status %0d, expected %0d", address, status, expected_status));
  endtask

  longint mark_cycle = -1;
  int retrain_count = 0;

  // Read HRAM_CAPTURE, polling for at most 1 ms while a training runs when asked, and return its count
  task automatic capture_status_read(output logic [31:0] value, input bit until_ended);
    realtime deadline = $realtime + 1ms;
    do register_read(24'h800016, value, 0);
    while (until_ended && value[31:30] == 2'b00 && $realtime < deadline);
    if (until_ended && value[31:30] == 2'b00) fail("HRAM_CAPTURE shows no result 1 ms into the training");

    // Keep the time of the first read that shows a training's result
    if (value[31:30] != 2'b00 && int'(value[29:26]) != result_poll_count) begin
      result_poll_count = value[29:26];
      result_poll_time = $realtime;
    end
  endtask

  function automatic string capture_fields(input logic [31:0] value);
    return $sformatf("HRAM_CAPTURE %08h: setting %0d, first %0d, last %0d, no edge %b, count %0d, done %b, failed %b",
                     value, value[6:0], value[14:8], value[22:16], value[24], value[29:26], value[30], value[31]);
  endfunction

  task automatic capture_count_task(input bit until_ended, output int count);
    logic [31:0] value;
    capture_status_read(value, until_ended);
    note(capture_fields(value));
    count = value[29:26];
  endtask

  task automatic write_retrain(input int count, input int unsigned expected_status);
    logic [31:0] data[$];
    data = {32'h1 | 32'(count) << 26};
    register_write(24'h80001C, data, expected_status);
    note($sformatf("HRAM_RETRAIN written with count %0d, status %0d", count, last_write_status));
  endtask

  task automatic await_retrain(input string outcome, input int count);
    logic [31:0] value;
    logic [31:0] status_word;
    capture_status_read(value, 1'b1);
    note(capture_fields(value));
    register_read(24'h800011, status_word, 0);
    if (status_word[31]) fail("TRACE_STATUS shows ring_reset after the retrain");
    if (int'(value[29:26]) != count) fail($sformatf("training count %0d after the retrain, %0d expected", value[29:26], count));
    if (outcome == "done" && value[31:30] != 2'b01) fail($sformatf("retrain did not pass: %s", capture_fields(value)));
    if (outcome == "failed" && value[31:30] != 2'b10) fail($sformatf("retrain did not fail: %s", capture_fields(value)));
    if (status_word[29] !== value[31]) fail($sformatf("TRACE_STATUS bit 29 is %b with HRAM_CAPTURE failed %b", status_word[29], value[31]));
  endtask

  // Read the expected words and masks of a burst step
  task automatic read_burst_expectations(input int unsigned count, output logic [31:0] expected[$],
                                         output logic [31:0] masks[$]);
    logic [31:0] word;
    logic [31:0] mask;
    string rest;
    expected.delete();
    masks.delete();
    for (int i = 0; i < count; i++) begin
      void'($fscanf(stimulus, "%h %h", word, mask));
      expected.push_back(word);
      masks.push_back(mask);
    end
    void'($fgets(rest, stimulus));
  endtask

  // Check the status and words of a burst read against its expectations
  task automatic check_burst(input string name, input int unsigned address, input int unsigned status,
                             input int unsigned expected_status, input logic [31:0] data[$],
                             input logic [31:0] expected[$], input logic [31:0] masks[$]);
    if (status != expected_status)
      fail($sformatf("%s %06h: status %0d, expected %0d", name, address, status, expected_status));
    else if (data.size() != expected.size())
      fail($sformatf("%s %06h: %0d words, expected %0d", name, address, data.size(), expected.size()));
    else
      foreach (expected[i])
        if ((data[i] & masks[i]) !== (expected[i] & masks[i]))
          fail($sformatf("%s %06h word %0d: %08h, expected %08h under mask %08h", name, address, i,
                         data[i], expected[i], masks[i]));
  endtask

  // Bridge edges of one timed read burst: first and last request byte read, first and last response byte
  // written. The watcher looks 0.5 ns after each edge, when the bridge has counted the edge's bytes and
  // its flags still hold the levels that the edge saw.
  bit burst_watch = 1'b0;
  int unsigned burst_target[4];
  realtime burst_edge[4];
  int unsigned burst_receive_stalls;
  int unsigned burst_transmit_stalls;
  int unsigned burst_wait_edges;

  always @(posedge usb_clock)
    if (burst_watch) begin
      #0.5ns;

      // Count the flags held high while the bridge has request bytes or room for response bytes
      if (burst_edge[0] >= 0 && burst_edge[1] < 0 && usb_rxf_n !== 1'b0) burst_receive_stalls++;
      if (burst_edge[1] >= 0 && burst_edge[3] < 0 && usb_txe_n !== 1'b0) burst_transmit_stalls++;
      if (burst_edge[1] >= 0 && burst_edge[2] < 0) burst_wait_edges++;

      for (int k = 0; k < 4; k++)
        if (burst_edge[k] < 0 && (k < 2 ? usb_bridge.bytes_to_fpga : usb_bridge.bytes_from_fpga) >= burst_target[k])
          burst_edge[k] = $realtime - 0.5ns;
    end

  task automatic burst_rate(input string label, input int unsigned address, input int unsigned count,
                            input int unsigned expected_status, input logic [31:0] expected[$],
                            input logic [31:0] masks[$]);
    logic [31:0] data[$];
    byte unsigned status;
    int unsigned attempts = host.max_attempts;
    int unsigned response_bytes = 4 * count + 7;
    string edge_names[4] = '{"first request byte", "last request byte", "first response byte",
                             "last response byte"};
    realtime wait_time, bus_time, response_time, request_time;
    bit found = 1'b1;

    // Start from an idle link, so that the byte counts name the burst's own bytes
    if (usb_bridge.to_fpga.size() != 0 || usb_bridge.from_fpga.size() != 0) begin
      fail($sformatf("register burst %s: the bridge still holds %0d bytes to the FPGA and %0d to the host", label,
                     usb_bridge.to_fpga.size(), usb_bridge.from_fpga.size()));
      return;
    end
    burst_target = '{usb_bridge.bytes_to_fpga + 1, usb_bridge.bytes_to_fpga + 9, usb_bridge.bytes_from_fpga + 1,
                     usb_bridge.bytes_from_fpga + response_bytes};
    burst_edge = '{-1, -1, -1, -1};
    burst_receive_stalls = 0;
    burst_transmit_stalls = 0;
    burst_wait_edges = 0;
    burst_watch = 1'b1;

    // Send the request once, because a repeated frame would move the byte counts
    host.max_attempts = 1;
    host.read(address, count, data, status);
    host.max_attempts = attempts;
    #(usb_bridge.period + 1ns);
    burst_watch = 1'b0;

    check_burst({"register burst ", label}, address, status, expected_status, data, expected, masks);

    foreach (burst_edge[k])
      if (burst_edge[k] < 0) begin
        fail($sformatf("register burst %s: no bridge edge found for the %s", label, edge_names[k]));
        found = 1'b0;
      end
    if (burst_receive_stalls != 0 || burst_transmit_stalls != 0)
      fail($sformatf("register burst %s: the bridge held RXF# high at %0d edges of the request and TXE# high at %0d edges after it",
                     label, burst_receive_stalls, burst_transmit_stalls));
    if (!found) return;

    // Report the wait from the last request byte to the first response byte, per word
    wait_time = burst_edge[2] - burst_edge[1];
    request_time = burst_edge[1] - burst_edge[0];
    response_time = burst_edge[3] - burst_edge[2];
    bus_time = burst_edge[3] - burst_edge[0];
    $display("RATE register burst: %s %0d words, %0.3f ns per word, %0.3f ns (%0d usb_clock cycles) from the last request byte to the first response byte",
             label, count, wait_time / count / 1ns, wait_time / 1ns, burst_wait_edges);
    $display("RATE register burst: %s on the bus %0.3f us from the first request byte to the last response byte, request 9 bytes in %0.3f ns, response %0d bytes in %0.3f us",
             label, bus_time / 1us, request_time / 1ns, response_bytes, response_time / 1us);
  endtask

  // Stimulus interpreter

  task automatic run_stimulus();
    string line, command;
    int unsigned address, count, status, mask, value, timeout;
    longint when;
    int channel, pin, level;
    logic [31:0] data[$];
    logic [31:0] word;

    while ($fgets(line, stimulus)) begin
      if (line.len() < 2 || line[0] == "#") continue;
      void'($sscanf(line, "%s", command));

      case (command)
        "case": begin
          void'($sscanf(line, "case %s", case_name));
          note("start");
        end

        "note": note(line.substr(5, line.len() - 2));

        "config": begin
          string key;
          int setting;
          void'($sscanf(line, "config %s %d", key, setting));
          case (key)
            "interpolator_latency": interpolator_latency = setting;
            "usb_output_delay_ps": usb_bridge.output_delay = setting * 1ps;
            "usb_receive_stalls": usb_bridge.receive_stall_percent = setting;
            "usb_transmit_stalls": usb_bridge.transmit_stall_percent = setting;
            "usb_protocol_check": usb_bridge.check_protocol = setting[0];
            "host_verbose": host.verbose = setting[0];
            "host_timeout_us": host.response_timeout = setting * 1us;
            "host_attempts": host.max_attempts = setting;
            "host_keep_below_pointer": host.trace_keep_below = setting[0];
            "host_status_before_ack": host.trace_status_before_ack = setting[0];
            "usb_host_mbps": usb_bridge.host_rate_mbps = setting;
            "dac_gap_words": dac_gap_words = setting;
            "dac_ramp_check": dac_ramp_check = setting[0];
            "rate_report": rate_report = setting[0];
            default: fail($sformatf("unknown setting %s", key));
          endcase
        end

        // Board reset button, held for a time in ns
        "reset_button": begin
          void'($sscanf(line, "reset_button %d", timeout));
          reset_button_n = 1'b0;
          #(timeout * 1ns);
          reset_button_n = 1'b1;
        end

        "usb_start": begin
          void'($sscanf(line, "usb_start %d", value));
          usb_bridge.start_clock(value * 1ps);
          note($sformatf("usb clock running, period %0d ps", value));
        end

        // Change the bridge clock period while it runs
        "usb_period": begin
          void'($sscanf(line, "usb_period %d", value));
          usb_bridge.period = value * 1ps;
          note($sformatf("usb clock period now %0d ps", value));
        end

        "usb_stop": begin
          usb_bridge.stop_clock();
          note("usb clock stopped");
        end

        "usb_flush": usb_bridge.host_flush();

        // Stop the bridge clock once the FPGA has read more bytes, then restart it at a new period
        "usb_glitch": begin
          int unsigned after_bytes, after_edges, stop_ns, period_ps;
          void'($sscanf(line, "usb_glitch %d %d %d %d", after_bytes, after_edges, stop_ns, period_ps));
          background_actions.push_back('{kind: "glitch", bytes: usb_bridge.bytes_to_fpga + after_bytes,
                                 edges: after_edges, name: "usb", cycles: stop_ns, period_ps: period_ps,
                                 out_bytes: 0, delay_ps: 0});
        end

        // Raw bytes to the FPGA, one per line
        "raw": begin
          byte unsigned bytes[$];
          void'($sscanf(line, "raw %d", count));
          for (int i = 0; i < count; i++) begin
            void'($fscanf(stimulus, "%h", word));
            bytes.push_back(word[7:0]);
          end
          void'($fgets(line, stimulus));
          usb_bridge.host_send(bytes);
        end

        // Burst read, an expected word and its mask follow on each line
        "expect_burst": begin
          logic [31:0] expected[$];
          logic [31:0] masks[$];
          byte unsigned read_status;
          status = 0;
          void'($sscanf(line, "expect_burst %h %d %d", address, count, status));
          read_burst_expectations(count, expected, masks);
          host.read(address, count, data, read_status);
          check_burst("burst read", address, read_status, status, data, expected, masks);
        end

        // Timed burst read, with the expected words and masks of expect_burst
        "burst_rate": begin
          string label;
          logic [31:0] expected[$];
          logic [31:0] masks[$];
          status = 0;
          void'($sscanf(line, "burst_rate %s %h %d %d", label, address, count, status));
          read_burst_expectations(count, expected, masks);
          burst_rate(label, address, count, status, expected, masks);
        end

        // Response to a frame sent raw
        "await_response": begin
          byte unsigned opcode, tag, response_status;
          bit ok;
          int words = -1;
          void'($sscanf(line, "await_response %h %d %d %d %d", opcode, tag, status, timeout, words));
          host.receive(opcode, tag, $realtime + timeout * 1us, response_status, data, ok, words < 0 ? 0 : words);
          if (ok && words >= 0 && data.size() != words)
            fail($sformatf("raw frame tag %0d: %0d payload words, expected %0d", tag, data.size(), words));
          last_status = ok ? response_status : 8'hFF;
          note($sformatf("raw frame tag %0d answered with status %0d", tag, last_status));
          if (!ok && status != 256) fail($sformatf("no response to raw frame tag %0d within %0d us", tag, timeout));
          else if (status < 256 && response_status != status)
            fail($sformatf("raw frame tag %0d: status %0d, expected %0d", tag, response_status, status));
        end

        "host_clear": begin
          host.retries = 0;
          host.failed = 0;
          host.stale_tags = 0;
          host.bad_crc = 0;
          host.malformed = 0;
        end

        // Expect a register field inside a range
        "expect_field": begin
          int unsigned shift, width, low, high, field;
          void'($sscanf(line, "expect_field %h %d %d %d %d", address, shift, width, low, high));
          register_read(address, word, 0);
          field = (word >> shift) & ((1 << width) - 1);
          if (field < low || field > high)
            fail($sformatf("read %06h bits %0d:%0d = %0d, expected %0d to %0d", address, shift + width - 1, shift,
                           field, low, high));
          else note($sformatf("read %06h bits %0d:%0d = %0d", address, shift + width - 1, shift, field));
        end

        // Count events from here, then check the effect of one write against its response
        "mark_events": begin
          int code;
          void'($sscanf(line, "mark_events %d %d", channel, code));
          event_mark = event_count[channel][code];
        end

        "expect_write_effect": begin
          int code, delta;
          void'($sscanf(line, "expect_write_effect %d %d", channel, code));
          delta = event_count[channel][code] - event_mark;
          note($sformatf("write answered with status %0d, %0d events of code %0d followed", last_write_status,
                         delta, code));
          if (last_write_status == 0 && delta != 1)
            fail($sformatf("a write with a normal response made %0d events, expected 1", delta));
          else if (last_write_status == 8'hFF && delta > 1)
            fail($sformatf("a write without a response made %0d events, expected at most 1", delta));
          else if (last_write_status != 0 && last_write_status != 8'hFF)
            fail($sformatf("write answered with status %0d", last_write_status));
        end

        "expect_events": begin
          int code, low, high;
          void'($sscanf(line, "expect_events %d %d %d %d", channel, code, low, high));
          if (event_count[channel][code] < low || event_count[channel][code] > high)
            fail($sformatf("channel %0d: %0d events of code %0d, expected %0d to %0d", channel,
                           event_count[channel][code], code, low, high));
        end

        "expect_silence": begin
          void'($sscanf(line, "expect_silence %d", timeout));
          #(timeout * 1us);
          if (usb_bridge.host_available() != 0) begin
            fail($sformatf("%0d response bytes where none were expected", usb_bridge.host_available()));
            while (usb_bridge.host_available() != 0) void'(usb_bridge.host_take());
          end
        end

        "host_expect": begin
          string counter;
          int unsigned seen;
          void'($sscanf(line, "host_expect %s %d", counter, value));
          case (counter)
            "retries": seen = host.retries;
            "bad_crc": seen = host.bad_crc;
            "stale_tags": seen = host.stale_tags;
            "malformed": seen = host.malformed;
            "failed": seen = host.failed;
            default: begin
              fail($sformatf("unknown host counter %s", counter));
              seen = value;
            end
          endcase
          if (seen != value) fail($sformatf("host %s is %0d, expected %0d", counter, seen, value));
        end

        // Burst write, data words follow one per line
        "write": begin
          void'($sscanf(line, "write %h %d %d", address, count, status));
          data = {};
          for (int i = 0; i < count; i++) begin
            void'($fscanf(stimulus, "%h", word));
            data.push_back(word);
          end
          void'($fgets(line, stimulus));
          register_write(address, data, status);
        end

        // Expect a value only when the last raw frame got the given status
        "expect_if_status": begin
          int unsigned when_status;
          void'($sscanf(line, "expect_if_status %d %h %h %h", when_status, address, value, mask));
          if (last_status == when_status) begin
            register_read(address, word, 0);
            if ((word & mask) !== (value & mask))
              fail($sformatf("after status %0d, read %06h = %08h, expected %08h under mask %08h", when_status,
                             address, word, value, mask));
          end
        end

        "expect": begin
          void'($sscanf(line, "expect %h %h %h %d", address, value, mask, status));
          register_read(address, word, status);
          if ((word & mask) !== (value & mask))
            fail($sformatf("read %06h = %08h, expected %08h under mask %08h", address, word, value, mask));
        end

        "poll": begin
          realtime deadline;
          void'($sscanf(line, "poll %h %h %h %d", address, value, mask, timeout));
          deadline = $realtime + timeout * 1us;
          do begin
            register_read(address, word, 0);
            if ((word & mask) === (value & mask)) break;
          end while ($realtime < deadline);
          if ((word & mask) !== (value & mask))
            fail($sformatf("poll %06h: %08h after %0d us, waiting for %08h under mask %08h", address, word,
                           timeout, value, mask));
        end

        // Model cycle 0 at a given lead from now
        "origin": begin
          void'($sscanf(line, "origin %d", when));
          origin = cycle + when;
          origin_set = 1'b1;
          note($sformatf("origin at core cycle %0d", origin));
        end

        "arm_origin": begin
          void'($sscanf(line, "arm_origin %d %d", channel, count));
          origin = OriginPending;
          background_actions.push_back('{kind: "arm", bytes: 0, edges: 0, name: "", cycles: channel, period_ps: count,
                                         out_bytes: 0, delay_ps: 0});
        end

        "wait_origin": wait (origin != OriginPending);

        // Force a domain reset now, or in the background after more bytes reach the FPGA
        // The reset waits for bytes read by the FPGA, bytes sent to the host, bridge edges and a delay
        "force_reset": begin
          string domain;
          int unsigned after_bytes;
          int unsigned background, after_edges;
          int unsigned after_out = 0, delay_ps = 0;
          void'($sscanf(line, "force_reset %s %d %d %d %d %d %d", domain, count, after_bytes, background, after_edges,
                        after_out, delay_ps));
          if (after_bytes == 0 && background == 0) force_reset(domain, count);
          else
            background_actions.push_back('{kind: "reset", bytes: usb_bridge.bytes_to_fpga + after_bytes,
                                   edges: after_edges, name: domain, cycles: count, period_ps: 0,
                                   out_bytes: usb_bridge.bytes_from_fpga + after_out, delay_ps: delay_ps});
        end

        // Reset a domain at a core edge counted from the next judged read-pointer write or its access
        "reset_domain": begin
          string domain, anchor;
          int offset;
          void'($sscanf(line, "reset_domain %s %s %d %d", domain, anchor, offset, count));
          timed_reset_released = 1'b0;
          timed_reset_anchor = anchor;
          timed_reset_offset = offset;
          background_actions.push_back('{kind: "timed_reset", bytes: 0, edges: 0,
                                         name: {domain, " ", anchor}, cycles: count, period_ps: offset,
                                         out_bytes: 0, delay_ps: 0});
        end

        // Unplug once more bytes have gone to the host
        "usb_unplug": begin
          int unsigned after_out, stop_ns, period_ps;
          void'($sscanf(line, "usb_unplug %d %d %d", after_out, stop_ns, period_ps));
          background_actions.push_back('{kind: "unplug", bytes: 0, edges: 0, name: "usb", cycles: stop_ns,
                                         period_ps: period_ps, out_bytes: usb_bridge.bytes_from_fpga + after_out,
                                         delay_ps: 0});
        end

        // Wait until the trace timestamp reaches a value modulo a period
        "wait_timestamp": begin
          int unsigned modulus, remainder;
          void'($sscanf(line, "wait_timestamp %d %d", modulus, remainder));
          if (control_cycle < 0) fail("wait_timestamp before any capture start");
          else while ((cycle - control_cycle - 1) % modulus != remainder) @(posedge core_clock);
          note($sformatf("trace timestamp %0d", cycle - control_cycle - 1));
        end

        // Acknowledge the records received so far, expecting a status, and judge a timed reset against it
        "trace_ack": begin
          bit ok;
          int judge = 0;
          int unsigned old_pointer = host.trace_read_pointer;
          int unsigned new_pointer = host.trace_next;
          void'($sscanf(line, "trace_ack %d %d", status, judge));
          if (judge != 0) judge_begin();
          host.trace_acknowledge(ok);
          if (judge != 0) judge_timed_reset(old_pointer, new_pointer, host.trace_ack_status);
          if (status < 256 && host.trace_ack_status != status)
            fail($sformatf("read-pointer write of %0d answered with status %0d, expected %0d", host.trace_next,
                           host.trace_ack_status, status));
          note($sformatf("read-pointer write of %0d %s", host.trace_next, ok ? "accepted"
                         : host.trace_ack_status == 8'hFF ? "not answered" : "refused"));
        end

        // Read TRACE_STATUS and check ring_reset and the read pointer, any value where given as -1
        "trace_status": begin
          int ring_reset, pointer;
          byte unsigned read_status;
          void'($sscanf(line, "trace_status %d %d %d", status, ring_reset, pointer));
          host.read(24'h800011, 1, data, read_status);
          if (read_status != status) fail($sformatf("TRACE_STATUS read: status %0d, expected %0d", read_status, status));
          else if (read_status == 0 && (ring_reset >= 0 && data[0][31] != ring_reset[0]
                                        || pointer >= 0 && (data[0] & 32'h3FFFFF) != pointer))
            fail($sformatf("TRACE_STATUS %08h, expected ring_reset %0d and read pointer %0d", data[0], ring_reset, pointer));
          else if (read_status == 0) note($sformatf("TRACE_STATUS %08h", data[0]));
        end

        // Read records once, step 2 of the procedure
        "trace_fetch": begin
          int unsigned received;
          bit ok;
          void'($sscanf(line, "trace_fetch %d", count));
          host.trace_fetch(count, received, ok);
          if (!ok) host.trace_synchronized = 1'b0;
          note($sformatf("trace read of %0d gave %0d records%s", count, received, ok ? "" : ", no response"));
        end

        "trace_validate": begin
          bit ok;
          host.trace_check_status(ok);
          if (!ok) fail("TRACE_STATUS did not validate the records received");
        end

        // Poll a register field until it lies in a range
        "poll_field": begin
          int unsigned shift, width, low, high, field;
          realtime deadline;
          void'($sscanf(line, "poll_field %h %d %d %d %d %d", address, shift, width, low, high, timeout));
          deadline = $realtime + timeout * 1us;
          do begin
            register_read(address, word, 0);
            field = (word >> shift) & ((64'd1 << width) - 1);
          end while ((field < low || field > high) && $realtime < deadline);
          if (field < low || field > high)
            fail($sformatf("poll %06h bits %0d:%0d = %0d after %0d us, expected %0d to %0d", address, shift + width - 1,
                           shift, field, timeout, low, high));
        end

        "expect_withdrawal": begin
          int cycles;
          void'($sscanf(line, "expect_withdrawal %d", cycles));
          if (last_withdrawal != cycles)
            fail($sformatf("the last withdrawn request was held %0d cycles, expected %0d", last_withdrawal, cycles));
          last_withdrawal = -1;
        end

        "trace_resync": begin
          bit ok;
          void'($sscanf(line, "trace_resync %d", timeout));
          host.trace_resync($realtime + timeout * 1us, ok);
          if (!ok) fail("trace resynchronization did not finish");
        end

        "pin": begin
          void'($sscanf(line, "pin %d %d %d", pin, when, level));
          if (origin != OriginPending && origin + when <= cycle)
            fail($sformatf("pin change at cycle %0d is in the past", when));
          schedule_pin(when, pin, level[0]);
        end

        "expected": begin
          void'($sscanf(line, "expected %d %d", channel, when));
`ifdef AWG_NETLIST
          note($sformatf("channel %0d boundary left out in the netlist build", channel));
          continue;
`endif
          check_cycles = when;
          load_expected(directory, channel, when);
          check_channel[channel] = 1'b1;
        end

        "dac_latencies": set_dac_latencies(line);

        "dac_expected": begin
          void'($sscanf(line, "dac_expected %d", when));
          load_dac_expected(directory, when);
        end

        "wait_cycle": begin
          void'($sscanf(line, "wait_cycle %d", when));
          while (cycle < origin + when) @(posedge core_clock);
        end

        // Fail when the interpreter reaches this line at or after a model cycle
        "deadline": begin
          void'($sscanf(line, "deadline %d", when));
          if (cycle >= origin + when)
            fail($sformatf("deadline of model cycle %0d passed, now at %0d", when, cycle - origin));
          else note($sformatf("model cycle %0d, ahead of the deadline %0d", cycle - origin, when));
        end

        // Read capture retrain by steps 1 to 4 of the host procedure: take the training count c from
        // HRAM_CAPTURE, write HRAM_RETRAIN with it and the expected status, and when asked wait for the
        // result (done, failed or any) with the count c + 1
        "hram_retrain": begin
          int wait_result;
          string outcome;
          void'($sscanf(line, "hram_retrain %d %d %s", status, wait_result, outcome));
          capture_count_task(1'b1, retrain_count);
          write_retrain(retrain_count, status);
          if (wait_result != 0) await_retrain(outcome, (retrain_count + 1) % 16);
        end

        // Write HRAM_RETRAIN again with the count of the last hram_retrain, as a resent frame would
        "hram_retrain_again": begin
          int delta;
          void'($sscanf(line, "hram_retrain_again %d %d", status, delta));
          write_retrain((retrain_count + delta) % 16, status);
        end

        // Wait for a retrain that is running, and check its result and count
        "hram_retrain_wait": begin
          string outcome;
          int delta;
          void'($sscanf(line, "hram_retrain_wait %s %d", outcome, delta));
          await_retrain(outcome, (retrain_count + delta) % 16);
        end

        // Require the last accepted retrain to lie between two times after the host poll that first showed the
        // previous training's result
        "retrain_spacing": begin
          int unsigned low_ns, high_ns;
          void'($sscanf(line, "retrain_spacing %d %d", low_ns, high_ns));
`ifndef AWG_NETLIST
          if (retrain_after_poll < 0) fail("no retrain accepted after a poll that showed a result");
          else begin
            note($sformatf("retrain accepted %0.1f ns after the poll that showed the previous result and %0.1f ns after that training ended, record FIFO level %0d at its end and %0d at the acceptance",
                           retrain_after_poll, retrain_after_end, retrain_levels[0], retrain_levels[1]));
            if (retrain_after_poll < low_ns * 1ns || retrain_after_poll > high_ns * 1ns)
              fail($sformatf("retrain accepted %0.1f ns after the poll that showed the previous result, expected %0d to %0d ns",
                             retrain_after_poll, low_ns, high_ns));
          end
`else
          fail("retrain_spacing needs the trace ring, which the netlist build does not observe");
`endif
        end

        // Move the HyperRAM model's read data eye when the next training starts at the controller's retrain
        // port, after the last upload read that the hold allows
        "hram_eye_shift_training": begin
          void'($sscanf(line, "hram_eye_shift_training %d", eye_shift_at_training));
          eye_shift_pending = 1'b1;
        end

        // Wait for the last accepted retrain to end, and require its hold (from the acceptance to the first
        // edge at which HRAM_CAPTURE bit 25 reads 0) and the whole retrain to lie inside limits, the record
        // FIFO level at the hold's end inside a range (none when low is -1), and, when a bound is given, the
        // hold to end within that bound after a clk_core reset asserted during it
        "retrain_hold": begin
          int low_ns, high_ns, whole_ns, level_low, level_high, reset_ns;
          realtime deadline;
          void'($sscanf(line, "retrain_hold %d %d %d %d %d %d", low_ns, high_ns, whole_ns, level_low, level_high,
                        reset_ns));
`ifndef AWG_NETLIST
          deadline = $realtime + 1ms;
          while (hold_watch && $realtime < deadline) #100ns;
          if (retrain_accepted_time < 0 || hold_end_time < 0 || hold_retrain_end_time < 0)
            fail($sformatf("retrain_hold: no whole retrain seen (accepted at %0.1f ns, hold end %0.1f ns, end %0.1f ns%s)",
                           retrain_accepted_time, hold_end_time, hold_retrain_end_time,
                           hold_cut ? ", cut by a clk_hram reset" : ""));
          else begin
            realtime hold = hold_end_time - retrain_accepted_time;
            realtime whole = hold_retrain_end_time - retrain_accepted_time;
            note($sformatf("retrain held %0.2f us, record FIFO level %0d at the acceptance and %0d at the hold's end, training from %0.2f us, done or failed %0.2f us after the acceptance",
                           hold / 1us, hold_levels[0], hold_levels[1], (hold_training_time - retrain_accepted_time) / 1us,
                           whole / 1us));
            if (hold < low_ns * 1ns || hold > high_ns * 1ns)
              fail($sformatf("retrain held %0.1f ns, expected %0d to %0d ns", hold, low_ns, high_ns));
            if (whole > whole_ns * 1ns)
              fail($sformatf("retrain ended %0.1f ns after the acceptance, at most %0d ns", whole, whole_ns));
            if (level_low >= 0 && (hold_levels[1] < level_low || hold_levels[1] > level_high))
              fail($sformatf("record FIFO level %0d at the hold's end, expected %0d to %0d", hold_levels[1], level_low,
                             level_high));
            if (reset_ns >= 0) begin
              if (core_reset_time < retrain_accepted_time || core_reset_time > hold_end_time)
                fail($sformatf("retrain_hold: the clk_core reset at %0.1f ns is not inside the hold, %0.1f to %0.1f ns",
                               core_reset_time, retrain_accepted_time, hold_end_time));
              else if (hold_end_time - core_reset_time > reset_ns * 1ns)
                fail($sformatf("hold ended %0.1f ns after the clk_core reset, at most %0d ns",
                               hold_end_time - core_reset_time, reset_ns));
              else note($sformatf("hold ended %0.1f ns after the clk_core reset", hold_end_time - core_reset_time));
            end
          end
`else
          fail("retrain_hold needs the trace ring, which the netlist build does not observe");
`endif
        end

        // Judge the backlog of the last retrain that passed at the HyperRAM pins: the write bursts from the
        // second on must come every period cycles (the most common interval, and none outside low to high),
        // and the first memory read must start within a tolerance in percent of L / (w - r) after ready, L
        // being the record FIFO level at ready, w the write rate of the period and r a record rate in
        // records per ms
        "hram_backlog": begin
          int period, low, high, tolerance, rate;
          realtime deadline;
          void'($sscanf(line, "hram_backlog %d %d %d %d %d", period, low, high, tolerance, rate));
`ifndef AWG_NETLIST
          deadline = $realtime + 500us;
          while (backlog_read_time < 0 && $realtime < deadline) #100ns;
`ifdef AWG_HYPERRAM_MODEL
          while (backlog_read_time >= 0 && backlog_model_agrees < 0 && $realtime < deadline) #100ns;
`endif
          if (backlog_model_agrees == 0)
            fail("the read decoded at the pins is not the HyperRAM model's next memory read");
          if (backlog_ready_time < 0 || backlog_read_time < 0)
            fail($sformatf("hram_backlog: ready at %0.1f ns and no memory read after it", backlog_ready_time));
          else if (backlog_writes.size() < 3)
            fail($sformatf("hram_backlog: %0d write bursts before the first read, too few to judge",
                           backlog_writes.size()));
          else begin
            int counts[int];
            int mode = -1, smallest = 1 << 30, largest = 0;
            real cycle_ns = (backlog_read_time - backlog_ready_time) / 1ns / (backlog_read_cycle - backlog_ready_cycle);
            real write_rate = 32.0 / (period * cycle_ns);
            real expected_ns = backlog_ready_level / (write_rate - rate * 1.0e-6);
            real taken_ns = (backlog_read_time - backlog_ready_time) / 1ns;
            for (int i = 2; i < backlog_writes.size(); i++) begin
              int interval = int'(backlog_writes[i] - backlog_writes[i - 1]);
              counts[interval] = counts.exists(interval) ? counts[interval] + 1 : 1;
              if (interval < smallest) smallest = interval;
              if (interval > largest) largest = interval;
            end
            foreach (counts[interval]) if (mode < 0 || counts[interval] > counts[mode]) mode = interval;
            note($sformatf("backlog: %0d write bursts from ready, every %0d cycles mostly (%0d of %0d intervals), %0d to %0d cycles, clk_hram period %0.3f ns",
                           backlog_writes.size(), mode, counts[mode], backlog_writes.size() - 2, smallest, largest, cycle_ns));
            note($sformatf("backlog: record FIFO level %0d at ready, first memory read %0.2f us after ready, %0.2f us expected within %0d%%",
                           backlog_ready_level, taken_ns / 1000.0, expected_ns / 1000.0, tolerance));
            if (mode != period) fail($sformatf("backlog write bursts mostly every %0d cycles, %0d expected", mode, period));
            if (smallest < low || largest > high)
              fail($sformatf("backlog write bursts %0d to %0d cycles apart, expected %0d to %0d", smallest, largest,
                             low, high));
            if (taken_ns < expected_ns * (100 - tolerance) / 100.0 || taken_ns > expected_ns * (100 + tolerance) / 100.0)
              fail($sformatf("first memory read %0.1f ns after ready, %0.1f ns expected within %0d%%", taken_ns,
                             expected_ns, tolerance));
          end
`else
          fail("hram_backlog needs the controller, which the netlist build does not observe");
`endif
        end

        // Read the four TRACE_DROPPED counters and require each to have risen by low to high since the last such step
        "trace_dropped_change": begin
          int unsigned low, high, total;
          int unsigned rise[4];
          byte unsigned read_status;
          void'($sscanf(line, "trace_dropped_change %d %d", low, high));
          total = 0;
          for (int c = 0; c < 4; c++) begin
            host.read(24'h800018 + c, 1, data, read_status);
            if (read_status != 0 || data.size() != 1) begin
              fail($sformatf("TRACE_DROPPED %0d read: status %0d", c, read_status));
              rise[c] = 0;
            end else begin
              rise[c] = data[0] - dropped_mark[c];
              dropped_mark[c] = data[0];
              total += rise[c];
              if (rise[c] < low || rise[c] > high)
                fail($sformatf("TRACE_DROPPED %0d rose by %0d, expected %0d to %0d", c, rise[c], low, high));
            end
          end
          note($sformatf("TRACE_DROPPED rose by %0d %0d %0d %0d, %0d in all", rise[0], rise[1], rise[2], rise[3], total));
        end

        // Let the ring settle after a retrain: wait for the training, then for two equal write pointers 10 us apart
        "trace_settle_retrain": begin
          int settle_count;
          int unsigned first_pointer, second_pointer;
          bit ok;
          realtime deadline;
          capture_count_task(1'b1, settle_count);
          deadline = $realtime + 1ms;
          host.trace_write_pointer(second_pointer, ok);
          do begin
            first_pointer = second_pointer;
            #10us;
            host.trace_write_pointer(second_pointer, ok);
          end while (second_pointer != first_pointer && $realtime < deadline);
          if (second_pointer != first_pointer) fail("TRACE_WRITE_POINTER still moving 1 ms after the retrain");
          else note($sformatf("TRACE_WRITE_POINTER settled at %0d", second_pointer));
        end

        // Wait for the next memory read to start at the HyperRAM pins, then a delay in ns
        "hram_wait_read": begin
          int delay_ns;
          void'($sscanf(line, "hram_wait_read %d", delay_ns));
`ifdef AWG_HYPERRAM_MODEL
          begin
            longint unsigned reads = hyperram.memory_reads;
            wait (hyperram.memory_reads != reads);
          end
          #(delay_ns * 1ns);
          note($sformatf("%0d ns after the start of memory read %0d", delay_ns, hyperram.memory_reads));
`else
          fail("hram_wait_read needs the HyperRAM model");
`endif
        end

        // Move the HyperRAM model's read data eye from its next memory read on
        "hram_eye_shift": begin
          int shift_ps;
          void'($sscanf(line, "hram_eye_shift %d", shift_ps));
`ifdef AWG_HYPERRAM_MODEL
          hyperram.move_eye(shift_ps / 1000.0);
          note($sformatf("HyperRAM read data eye moved to %0d ps", shift_ps));
`else
          fail("hram_eye_shift needs the HyperRAM model");
`endif
        end

        // Withhold RWDS in a coming memory read from a word on, so that the controller's read time-out fires
        "hram_withhold": begin
          int ahead, from_word;
          from_word = 0;
          void'($sscanf(line, "hram_withhold %d %d", ahead, from_word));
`ifdef AWG_HYPERRAM_MODEL
          hyperram.withhold_read(ahead, from_word);
          read_timeout_time = -1;
          note($sformatf("RWDS withheld in memory read %0d from word %0d", hyperram.withhold_target, from_word));
`else
          fail("hram_withhold needs the HyperRAM model");
`endif
        end

        // Wait for the withheld read to end and check what the controller made of it: an upload read
        // times out, a retrain accepted while it was in flight waits for it and then takes its first
        // record within a limit in ns, and a training read raises no read time-out at the ring
        "hram_withheld": begin
          string kind;
          int limit_ns;
          realtime deadline;
          limit_ns = 0;
          void'($sscanf(line, "hram_withheld %s %d", kind, limit_ns));
`ifdef AWG_HYPERRAM_MODEL
`ifndef AWG_NETLIST
          deadline = $realtime + 200us;
          while (hyperram.withheld_end_time < 0 && $realtime < deadline) #100ns;
          if (hyperram.withheld_end_time < 0) fail("the withheld memory read never ended");
          else begin
            #1us;
            note($sformatf("withheld read %0d: CS# low %0.1f to %0.1f ns, read time-out at %0.1f ns, retrain accepted at %0.1f ns",
                           hyperram.withheld_read, hyperram.withheld_start_time, hyperram.withheld_end_time,
                           read_timeout_time, retrain_accepted_time));
            if (kind == "training") begin
              if (read_timeout_time >= hyperram.withheld_start_time)
                fail("a training read gave the ring a read time-out");
            end else if (read_timeout_time < 0 || read_timeout_time < hyperram.withheld_end_time)
              fail("no read time-out after the withheld read");
            else if (read_timeout_time - hyperram.withheld_end_time > 400ns)
              fail($sformatf("read time-out %0.1f ns after CS# rose, more than 40 cycles",
                             read_timeout_time - hyperram.withheld_end_time));
            if (kind == "retrain") begin
              if (!(retrain_accepted_time > hyperram.withheld_start_time && retrain_accepted_time < read_timeout_time))
                fail("the retrain was not accepted while the withheld read was in flight");
              deadline = $realtime + 200us;
              while (first_take_time < retrain_accepted_time && $realtime < deadline) #100ns;
              if (first_take_time < retrain_accepted_time) fail("no record taken after the retrain");
              else if (first_take_time - retrain_accepted_time > limit_ns * 1ns)
                fail($sformatf("first record taken %0.1f ns after the retrain was accepted, %0d ns allowed",
                               first_take_time - retrain_accepted_time, limit_ns));
              else note($sformatf("first record taken %0.1f ns after the retrain was accepted, %0d ns allowed",
                                  first_take_time - retrain_accepted_time, limit_ns));
            end
          end
`else
          fail("hram_withheld needs the controller, which the netlist build does not observe");
`endif
`else
          fail("hram_withheld needs the HyperRAM model");
`endif
        end

        "cycle_mark": begin
          mark_cycle = cycle;
          note($sformatf("core cycle %0d marked", mark_cycle));
        end

        // Require a model cycle to lie fewer than a number of cycles after the mark
        "since_mark": begin
          longint limit;
          void'($sscanf(line, "since_mark %d %d", when, limit));
          if (mark_cycle < 0) fail("since_mark without a cycle_mark");
          else if (origin + when - mark_cycle >= limit)
            fail($sformatf("model cycle %0d is %0d cycles after the mark, %0d allowed", when,
                           origin + when - mark_cycle, limit - 1));
          else note($sformatf("model cycle %0d is %0d cycles after the mark", when, origin + when - mark_cycle));
        end

        "wait_ns": begin
          void'($sscanf(line, "wait_ns %d", timeout));
          #(timeout * 1ns);
        end

        "wait_usb_edges": begin
          int unsigned target;
          void'($sscanf(line, "wait_usb_edges %d", count));
          target = usb_bridge.edges + count;
          wait (usb_bridge.edges >= target);
        end

        "finish_checks": finish_checks();

        "dac_dump": begin
          void'($sscanf(line, "dac_dump %d", count));
          for (int i = 0; i < count && i < dac_board.words.size(); i++)
            note($sformatf("dac word at %0t: A %h %h %h %h markers %b, B %h %h %h %h markers %b",
                           dac_board.words[i].time_start, dac_board.words[i].sample[0][0],
                           dac_board.words[i].sample[0][1], dac_board.words[i].sample[0][2],
                           dac_board.words[i].sample[0][3], dac_board.words[i].marker[0],
                           dac_board.words[i].sample[1][0], dac_board.words[i].sample[1][1],
                           dac_board.words[i].sample[1][2], dac_board.words[i].sample[1][3],
                           dac_board.words[i].marker[1]));
        end

        // Trace host procedure: resynchronize and start capture at timestamp 0
        "trace_start": begin
          bit ok;
          logic [31:0] one[$];
          void'($sscanf(line, "trace_start %d", timeout));
          host.trace_resync($realtime + timeout * 1us, ok);
          if (!ok) fail("trace resynchronization did not finish before capture start");
          one = {32'h1};
          register_write(24'h800010, one, 0);
`ifdef AWG_NETLIST
          note("capture started, not dated because the netlist build does not see the core bus");
`else
          if (control_cycle < 0) fail("no TRACE_CONTROL acknowledge seen on the core bus");
          else note($sformatf("trace timestamp 0 in core cycle %0d", control_cycle + 1));
`endif
        end

        "trace_stop": begin
          logic [31:0] zero[$];
          zero = {32'h0};
          register_write(24'h800010, zero, 0);
        end

        // Read records with the host procedure for a time, as an upload that keeps running
        "trace_follow": begin
          int unsigned frame_records, per_ack;
          void'($sscanf(line, "trace_follow %d %d %d", timeout, frame_records, per_ack));
          host.trace_follow($realtime + timeout * 1ns, 1'b0, 0, frame_records, per_ack);
          note($sformatf("trace upload followed for %0d ns, %0d records valid", timeout, host.trace_valid.size()));
        end

        // Wait for the ring to settle, then read every record up to the write pointer and the counters
        "trace_drain": begin
          int unsigned settle, frame_records, write_pointer, again;
          realtime deadline;
          bit ok;
          logic [31:0] data[$];
          byte unsigned read_status;
          void'($sscanf(line, "trace_drain %d %d %d", settle, timeout, frame_records));
          #(settle * 1ns);
          deadline = $realtime + timeout * 1us;
          do begin
            host.trace_write_pointer(write_pointer, ok);
            if (!ok) fail("TRACE_WRITE_POINTER read failed");
            host.trace_follow(deadline, 1'b1, write_pointer, frame_records, 4);
          end while ((host.trace_next != write_pointer || host.trace_pending.size() != 0) && $realtime < deadline);
          if (host.trace_next != write_pointer || host.trace_pending.size() != 0)
            fail($sformatf("trace drain stopped at position %0d with %0d records unacknowledged, write pointer %0d",
                           host.trace_next, host.trace_pending.size(), write_pointer));
          host.trace_write_pointer(again, ok);
          if (again != write_pointer)
            fail($sformatf("TRACE_WRITE_POINTER moved from %0d to %0d after capture stopped", write_pointer, again));
          for (int c = 0; c < 4; c++) begin
            host.read(24'h800018 + c, 1, data, read_status);
            if (read_status != 0 || data.size() != 1) fail($sformatf("TRACE_DROPPED %0d read: status %0d", c, read_status));
            else begin
              trace_dropped[c] = data[0];
              trace_meta.push_back($sformatf("dropped %0d %0d", c, data[0]));
            end
          end
          trace_meta.push_back($sformatf("drained %0d %0d", host.trace_epoch, write_pointer));
          note($sformatf("trace drained to position %0d, %0d records valid, dropped %0d %0d %0d %0d", write_pointer,
                         host.trace_valid.size(), trace_dropped[0], trace_dropped[1], trace_dropped[2],
                         trace_dropped[3]));
        end

        // Free the ring up to a distance behind the write pointer without reading it
        "trace_skip": begin
          int unsigned keep, write_pointer;
          bit ok;
          void'($sscanf(line, "trace_skip %d", keep));
          host.trace_write_pointer(write_pointer, ok);
          host.trace_skip(write_pointer - keep, ok);
          if (!ok) fail($sformatf("read-pointer write of %0d refused", (write_pointer - keep) & 32'h3FFFFF));
          trace_meta.push_back($sformatf("skip %0d", (write_pointer - keep) & 32'h3FFFFF));
          note($sformatf("ring freed up to position %0d", (write_pointer - keep) & 32'h3FFFFF));
        end

        // Expect a host procedure counter in a range
        "trace_expect": begin
          string counter;
          int unsigned low, high, seen;
          void'($sscanf(line, "trace_expect %s %d %d", counter, low, high));
          case (counter)
            "resyncs": seen = host.trace_resyncs;
            "ring_resets": seen = host.trace_ring_resets;
            "refused_pointers": seen = host.trace_refused_pointers;
            "lost_frames": seen = host.trace_lost_frames;
            "repeated": seen = host.trace_repeated;
            "changed": seen = host.trace_changed;
            "valid": seen = host.trace_valid.size();
            "epoch": seen = host.trace_epoch;
            "missing": seen = host.trace_missing();
            "read_timeouts": seen = host.trace_read_timeouts;
            "discarded": seen = host.trace_discarded;
            "fill_discarded": seen = host.trace_fill_discarded;
            "judged_refused": seen = judged_refused;
            "judged_applied_error": seen = judged_applied_error;
            "judged_normal": seen = judged_normal;
            "judged_after_reset": seen = judged_after_reset;
            "judged_overlap": seen = judged_overlap;
            default: begin
              fail($sformatf("unknown trace counter %s", counter));
              seen = low;
            end
          endcase
          if (seen < low || seen > high) fail($sformatf("trace %s is %0d, expected %0d to %0d", counter, seen, low, high));
          else note($sformatf("trace %s is %0d", counter, seen));
        end

        "trace_note": begin
          string text;
          void'($sscanf(line, "trace_note %s", text));
          trace_meta.push_back($sformatf("note %s %0d", text, cycle));
        end

        // Window read by frame or by register reads, words written to a file for the runner
        "window_read": begin
          int unsigned first, by_frame, expected_status;
          string file_name;
          int file;
          byte unsigned read_status;
          void'($sscanf(line, "window_read %d %d %d %d", first, count, by_frame, expected_status));
          file_name = $sformatf("window_words_%0d.txt", window_arms - 1);
          file = 0;
          for (int done = 0; done < count;) begin
            automatic int unsigned chunk = count - done > 255 ? 255 : count - done;
            if (by_frame) host.window_read(first + done, chunk, data, read_status);
            else host.read(24'h810000 + first + done, chunk, data, read_status);
            if (expected_status < 256 && read_status != expected_status)
              fail($sformatf("window read of %0d words at %0d: status %0d, expected %0d", chunk, first + done,
                             read_status, expected_status));
            if (read_status == 0 && file == 0) file = $fopen({directory, "/", file_name}, "a");
            if (read_status == 0) foreach (data[i]) $fdisplay(file, "%0d %08h", first + done + i, data[i]);
            done += chunk;
          end
          if (file != 0) $fclose(file);
        end

        "hold_hram_clock": begin
          void'($sscanf(line, "hold_hram_clock %d %d", timeout, value));
          if (value != 0)
            background_actions.push_back('{kind: "hram_hold", bytes: 0, edges: 0, name: "", cycles: timeout,
                                           period_ps: 0, out_bytes: 0, delay_ps: 0});
          else hold_hram_clock(timeout);
        end

        "hold_acknowledge": begin
          value = 0;
          void'($sscanf(line, "hold_acknowledge %d %d", count, value));
          background_actions.push_back('{kind: "ack_hold", bytes: 0, edges: 0, name: "", cycles: count,
                                         period_ps: value, out_bytes: 0, delay_ps: 0});
        end

        // Periodic trigger pulses on one pin, first change, period, count and width in cycles
        "pin_train": begin
          longint first;
          int unsigned period, width;
          void'($sscanf(line, "pin_train %d %d %d %d %d", pin, first, period, count, width));
          for (int i = 0; i < count; i++) begin
            schedule_pin(first + i * period, pin, 1'b1);
            schedule_pin(first + i * period + width, pin, 1'b0);
          end
        end

        "rate_begin": begin
          bit ok;
          host.trace_write_pointer(rate_write_pointer, ok);
          rate_time = $realtime;
          rate_upload_bytes = usb_bridge.bytes_from_fpga;
          rate_records = host.trace_valid.size() + host.trace_pending.size();
          rate_hram_edges = hram_edges;
          rate_hram_busy_edges = hram_busy_edges;
          rate_hram_bursts = hram_bursts;
`ifdef AWG_HYPERRAM_MODEL
          rate_hram_bytes = hyperram.bytes_written + hyperram.bytes_read;
          rate_hram_cs_low_ns = hyperram.cs_low_ns;
`endif
        end

        "rate_end": begin
          bit ok;
          int unsigned write_pointer;
          real seconds, written, uploaded, busy;
          string label;
          void'($sscanf(line, "rate_end %s", label));
          host.trace_write_pointer(write_pointer, ok);
          seconds = ($realtime - rate_time) / 1s;
          written = ((write_pointer - rate_write_pointer) & 32'h3FFFFF) * 4.0;
          uploaded = (host.trace_valid.size() + host.trace_pending.size() - rate_records) * 4.0;
          busy = hram_edges == rate_hram_edges ? 0.0
                 : 1.0 * (hram_busy_edges - rate_hram_busy_edges) / (hram_edges - rate_hram_edges);
          $display("RATE %s: %0.1f us, trace writes %0.2f MB/s (%0.3f million records/s), upload %0.2f MB/s",
                   label, seconds * 1e6, written / seconds / 1e6, written / 4.0 / seconds / 1e6,
                   uploaded / seconds / 1e6);
          $display("RATE %s: USB bytes to the host %0.2f MB/s, frame overhead included", label,
                   (usb_bridge.bytes_from_fpga - rate_upload_bytes) / seconds / 1e6);
`ifdef AWG_HYPERRAM_MODEL
          begin
            real moved = hyperram.bytes_written + hyperram.bytes_read - rate_hram_bytes;
            real low_ns = hyperram.cs_low_ns - rate_hram_cs_low_ns;
            $display("RATE %s: HyperRAM %0d bursts, %0.2f MB/s moved (%0.2f MB/s of records), CS# low %0.1f%% of the time, %0.2f MB/s while CS# low",
                     label, hram_bursts - rate_hram_bursts, moved / seconds / 1e6, (written + uploaded) / seconds / 1e6,
                     100.0 * low_ns * 1e-9 / seconds, low_ns == 0.0 ? 0.0 : moved / (low_ns * 1e-9) / 1e6);
            hyperram.report_statistics();
          end
`else
          $display("RATE %s: HyperRAM %0d bursts, CS# low on %0.1f%% of CK edges, records moved %0.2f MB/s",
                   label, hram_bursts - rate_hram_bursts, 100.0 * busy, (written + uploaded) / seconds / 1e6);
`endif
        end

        "end": return;

        default: fail($sformatf("unknown stimulus line: %s", line));
      endcase
    end
    fail("stimulus ended without an end line");
  endtask

  // Background actions, started in order by one process so that no fork shares the interpreter's variables
  typedef struct {
    string kind;
    int unsigned bytes;
    int unsigned edges;
    string name;
    int unsigned cycles;
    int unsigned period_ps;
    int unsigned out_bytes;
    int unsigned delay_ps;
  } background_t;
  background_t background_actions[$];

  initial forever begin
    background_t action;
    int unsigned edge_target;
    wait (background_actions.size() != 0);
    action = background_actions[0];
    if (action.kind == "arm") arm_origin(action.cycles, action.period_ps);
    else if (action.kind == "hram_hold") hold_hram_clock(action.cycles);
    else if (action.kind == "ack_hold") hold_acknowledge(action.cycles, action.period_ps != 0);
    else if (action.kind == "timed_reset") begin
      string domain, anchor;
      void'($sscanf(action.name, "%s %s", domain, anchor));
      timed_reset(domain, anchor, int'(action.period_ps), action.cycles);
    end else begin
      wait (usb_bridge.bytes_to_fpga >= action.bytes);
      wait (usb_bridge.bytes_from_fpga >= action.out_bytes);
      edge_target = usb_bridge.edges + action.edges;
      wait (usb_bridge.edges >= edge_target);
      #(action.delay_ps * 1ps);
      if (action.kind == "reset") force_reset(action.name, action.cycles);
      else if (action.kind == "unplug") usb_unplug(action.cycles, action.period_ps);
      else usb_glitch(action.bytes, action.cycles, action.period_ps);
    end
    void'(background_actions.pop_front());
  end

  // Unplug the bridge: its clock stops and the bytes it holds in either direction are lost
  task automatic usb_unplug(input int unsigned stop_ns, input int unsigned period_ps);
    usb_bridge.stop_clock();
    usb_bridge.host_flush();
    note($sformatf("usb unplugged after %0d bytes to the host, clock stopped for %0d ns", usb_bridge.bytes_from_fpga,
                   stop_ns));
    #(stop_ns * 1ns);
    usb_bridge.start_clock(period_ps * 1ps);
    note($sformatf("usb plugged in again, period %0d ps", period_ps));
  endtask

  task automatic usb_glitch(input int unsigned target, input int unsigned stop_ns, input int unsigned period_ps);
    usb_bridge.stop_clock();
    note($sformatf("usb clock stopped after byte %0d, for %0d ns", target, stop_ns));
    #(stop_ns * 1ns);
    usb_bridge.start_clock(period_ps * 1ps);
    note($sformatf("usb clock restarted, period %0d ps", period_ps));
  endtask

  // Wait for the compare window and check that every expectation was met
  task automatic finish_checks();
    while (cycle < origin + check_cycles + interpolator_latency + 2) @(posedge core_clock);
    for (int channel = 0; channel < 4; channel++) begin
      if (!check_channel[channel]) continue;
      if (expected_event[channel].size() != 0)
        fail($sformatf("channel %0d: %0d expected events never seen, first at cycle %0d", channel,
                       expected_event[channel].size(), expected_event[channel][0].cycle));
      note($sformatf("channel %0d: %0d words compared, %0d output and %0d event mismatches", channel,
                     check_cycles, output_mismatches[channel], event_mismatches[channel]));
      check_channel[channel] = 1'b0;
    end
    if (dac_checking) begin
      while (cycle < origin + dac_cycles + interpolator_latency + 8) @(posedge core_clock);
      if (dac_compared + dac_gap_words < 4 * dac_cycles)
        fail($sformatf("DAC: %0d of %0d words compared", dac_compared, 4 * dac_cycles));
      note($sformatf("DAC: %0d words compared, %0d mismatches, latency %0.3f ns", dac_compared,
                     dac_mismatches, dac_latency));
      if (dac_compared > 2 && dac_last_time > dac_first_time)
        $display("%s%0.1f MS/s per DAC at the pins over %0.3f us, %0d words of four samples compared",
                 rate_report ? "RATE dac: " : "DAC: ", 4.0 * (dac_compared / 2 - 1) / ((dac_last_time - dac_first_time) / 1us),
                 (dac_last_time - dac_first_time) / 1us, dac_compared);
      dac_checking = 1'b0;
    end
  endtask

  // Watchdog
  initial begin
    automatic longint limit_us = 20000;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(limit_us * 1us);
    $display("FAIL %s: time-out after %0d us", case_name, limit_us);
    $finish;
  end

  initial begin
    if (!$value$plusargs("case=%s", directory)) begin
      $display("FAIL unnamed: no +case directory given");
      $finish;
    end
    stimulus = $fopen({directory, "/stimulus.txt"}, "r");
    if (stimulus == 0) begin
      $display("FAIL unnamed: cannot open %s/stimulus.txt", directory);
      $finish;
    end

    run_stimulus();

    // Report
    write_trace_file();
`ifdef AWG_HYPERRAM_MODEL
    if (hyperram.error_count != hram_cut_errors)
      fail($sformatf("%0d HyperRAM model errors", hyperram.error_count - hram_cut_errors));
    if (hram_cut_errors != 0)
      note($sformatf("%0d HyperRAM model errors at forced reset cuts, not counted", hram_cut_errors));
`endif
    if (usb_bridge.violations != 0) fail($sformatf("%0d USB protocol violations", usb_bridge.violations));
    if (host.failed != 0) fail($sformatf("%0d host transactions failed", host.failed));
    if (errors == 0) $display("PASS %s", case_name);
    else $display("FAIL %s: %0d errors, first: %s", case_name, errors, first_error);
    $finish;
  end

endmodule
