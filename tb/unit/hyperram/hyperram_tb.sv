// HyperRAM model self-test

`timescale 1ns / 1ps

// Delays come from reals and are never zero at run time
/* verilator lint_off ZERODLY */

module hyperram_tb;

  // Pins
  wire [7:0] dq;
  wire rwds;
  logic cs_n = 1'b1;
  logic ck = 1'b0;
  logic ck_n = 1'b1;
  logic reset_n = 1'b0;

  // Host drivers
  logic [7:0] host_dq = 8'h00;
  logic host_dq_enable = 1'b0;
  logic host_rwds = 1'b0;
  logic host_rwds_enable = 1'b0;

  assign dq = host_dq_enable ? host_dq : 8'bz;
  assign rwds = host_rwds_enable ? host_rwds : 1'bz;

  hyperram_model memory (
    .dq(dq),
    .rwds(rwds),
    .cs_n(cs_n),
    .ck(ck),
    .ck_n(ck_n),
    .reset_n(reset_n)
  );

  // Host settings
  real period_ns = 10.0;
  real gap_ns = 20.0;
  int unsigned latency = 6;

  // Case state
  string case_name = "normal";
  bit corrupt_expected = 1'b0;
  int unsigned failures = 0;
  int unsigned expected_errors = 0;
  longint unsigned expected_written = 0;
  longint unsigned expected_read = 0;

  // Burst data
  logic [15:0] write_words [$];
  logic [1:0] write_masks [$];
  logic [15:0] expected [$];

  // Read capture
  logic [7:0] captured [$];
  int capture_left = 0;
  realtime first_strobe_time = 0.0;
  logic first_strobe_level = 1'b0;
  realtime rise_times [$];

  always @(rwds) begin
    realtime now;
    now = $realtime;
    if (capture_left > 0 && (rwds === 1'b0 || rwds === 1'b1)) begin
      if (captured.size() == 0) begin
        first_strobe_time = now;
        first_strobe_level = rwds;
      end
      #(period_ns / 4.0);
      captured.push_back(dq);
      capture_left--;
    end
  end

  // Record a bench failure
  task automatic fail(input string message);
    failures++;
    $display("FAIL %s (%0.3f ns)", message, $realtime);
  endtask

  task automatic expect_word(input string what, input logic [15:0] actual, input logic [15:0] wanted);
    logic [15:0] target;
    target = corrupt_expected ? wanted ^ 16'h0100 : wanted;
    if (actual !== target)
      fail($sformatf("%s: read %h, expected %h", what, actual, target));
  endtask

  function automatic logic [47:0] command_address(input bit read, input bit register_space, input bit linear,
                                                  input logic [31:0] address);
    return {read, register_space, linear, address[31:3], 13'h0, address[2:0]};
  endfunction

  // One CK cycle with data centred on both edges
  task automatic cycle(input logic [7:0] rise_byte, input logic [7:0] fall_byte, input logic rise_mask,
                       input logic fall_mask);
    realtime now;
    host_dq = rise_byte;
    host_rwds = rise_mask;
    #(period_ns / 4.0);
    ck = 1'b1;
    ck_n = 1'b0;
    now = $realtime;
    rise_times.push_back(now);
    #(period_ns / 4.0);
    host_dq = fall_byte;
    host_rwds = fall_mask;
    #(period_ns / 4.0);
    ck = 1'b0;
    ck_n = 1'b1;
    #(period_ns / 4.0);
  endtask

  // One CK cycle whose rising edge sees the given setup and hold
  task automatic skewed_cycle(input logic [7:0] rise_byte, input logic [7:0] fall_byte, input logic rise_mask,
                              input logic fall_mask, input real setup_ns, input real hold_ns);
    realtime now;
    if (setup_ns < period_ns / 4.0)
      #(period_ns / 4.0 - setup_ns);
    host_dq = rise_byte;
    host_rwds = rise_mask;
    #(setup_ns);
    ck = 1'b1;
    ck_n = 1'b0;
    now = $realtime;
    rise_times.push_back(now);
    #(hold_ns);
    host_dq = fall_byte;
    host_rwds = fall_mask;
    #(period_ns / 2.0 - hold_ns);
    ck = 1'b0;
    ck_n = 1'b1;
    #(period_ns / 4.0);
  endtask

  task automatic begin_transaction(input logic [47:0] ca);
    rise_times.delete();
    cs_n = 1'b0;
    host_dq_enable = 1'b1;
    #(period_ns / 4.0);
    cycle(ca[47:40], ca[39:32], 1'b0, 1'b0);
    if (reset_n === 1'b1 && rwds !== (corrupt_expected ? 1'b0 : 1'b1))
      fail($sformatf("strobe: RWDS %b during command/address", rwds));
    cycle(ca[31:24], ca[23:16], 1'b0, 1'b0);
    cycle(ca[15:8], ca[7:0], 1'b0, 1'b0);
  endtask

  task automatic end_transaction();
    cs_n = 1'b1;
    host_dq_enable = 1'b0;
    host_rwds_enable = 1'b0;
    #(gap_ns);
`ifndef VERILATOR
    if ((dq !== 8'hzz || rwds !== 1'bz) != corrupt_expected)
      fail($sformatf("release: DQ %h RWDS %b after CS# rose", dq, rwds));
`endif
  endtask

  task automatic register_write(input logic [31:0] address, input logic [15:0] value);
    begin_transaction(command_address(1'b0, 1'b1, 1'b1, address));
    cycle(value[15:8], value[7:0], 1'b0, 1'b0);
    end_transaction();
  endtask

  // Write write_words with write_masks, RWDS high masking a byte
  task automatic memory_write(input logic [31:0] address);
    logic [15:0] value;
    logic [1:0] mask;
    begin_transaction(command_address(1'b0, 1'b0, 1'b1, address));
    for (int clock = 0; clock < 2 * latency - 1; clock++) begin
      if (clock == 1)
        host_rwds_enable = 1'b1;
      cycle(8'h00, 8'h00, 1'b0, 1'b0);
    end
    for (int word = 0; word < write_words.size(); word++) begin
      value = write_words[word];
      mask = write_masks[word];
      cycle(value[15:8], value[7:0], mask[1], mask[0]);
      expected_written += 2 - mask[1] - mask[0];
    end
    end_transaction();
  endtask

  // Read words into captured and check the strobe
  task automatic read_transaction(input logic [47:0] ca, input int words);
    realtime delay;
    captured.delete();
    begin_transaction(ca);
    host_dq_enable = 1'b0;
    cycle(8'h00, 8'h00, 1'b0, 1'b0);
    if (rwds !== (corrupt_expected ? 1'b1 : 1'b0))
      fail($sformatf("latency: RWDS %b during the initial latency", rwds));
    capture_left = corrupt_expected ? 2 * words + 1 : 2 * words;
    for (int clock = 1; clock < 2 * latency - 1 + words; clock++)
      cycle(8'h00, 8'h00, 1'b0, 1'b0);

    // Wait for the last strobe, which trails CK by up to 5.5 ns
    #(7.0);
    if (capture_left != 0)
      fail($sformatf("count: %0d strobes missing", capture_left));
    capture_left = 0;
    if (!ca[46])
      expected_read += 2 * words;

    // Check that the first byte leaves with RWDS rising, tCKDS after its CK edge
    delay = first_strobe_time - rise_times[2 + 2 * latency];
    if (first_strobe_level !== (corrupt_expected ? 1'b0 : 1'b1))
      fail("edge: the first data strobe is not a rising edge");
    if (memory.drift_on) begin
      if (delay < 1.0 || delay > 5.5)
        fail($sformatf("timing: first strobe %0.3f ns after CK", delay));
    end
    else begin
      // An early falling edge of RWDS delays the rising ones
      if (memory.rwds_dcd_ns < 0.0)
        delay += memory.rwds_dcd_ns;
      if (delay < memory.tckds_ns - 0.001 + (corrupt_expected ? 0.5 : 0.0) || delay > memory.tckds_ns + 0.001)
        fail($sformatf("timing: first strobe %0.3f ns after CK, tCKDS is %0.3f ns", delay, memory.tckds_ns));
    end
    end_transaction();
  endtask

  task automatic register_read(input logic [31:0] address, output logic [15:0] value);
    read_transaction(command_address(1'b1, 1'b1, 1'b1, address), 1);
    value = {captured[0], captured[1]};
  endtask

  task automatic memory_read(input logic [31:0] address, input int words);
    read_transaction(command_address(1'b1, 1'b0, 1'b1, address), words);
  endtask

  // Clock a transaction without checking what comes back
  task automatic blind_transaction(input logic [47:0] ca, input int clocks);
    begin_transaction(ca);
    if (ca[47])
      host_dq_enable = 1'b0;
    for (int clock = 0; clock < clocks; clock++)
      cycle(8'h00, 8'h00, 1'b0, 1'b0);
    #(7.0);
    end_transaction();
  endtask

  task automatic reset_pulse(input real low_ns, input real wait_ns);
    reset_n = 1'b0;
    #(low_ns);
    reset_n = 1'b1;
    #(wait_ns);
  endtask

  // Write a burst, overwrite two half words, read it back and compare
  task automatic burst_check(input logic [31:0] address, input int words);
    logic [15:0] value;
    write_words.delete();
    write_masks.delete();
    expected.delete();
    for (int word = 0; word < words; word++) begin
      write_words.push_back(16'($urandom));
      write_masks.push_back(2'b00);
      expected.push_back(write_words[word]);
    end
    memory_write(address);

    write_words.delete();
    write_masks.delete();
    write_words.push_back(16'h1111);
    write_words.push_back(16'h2222);
    write_masks.push_back(2'b10);
    write_masks.push_back(2'b01);
    value = expected[0];
    expected[0] = {value[15:8], 8'h11};
    value = expected[1];
    expected[1] = {8'h22, value[7:0]};
    memory_write(address);

    memory_read(address, words);
    for (int word = 0; word < words; word++) begin
      expect_word($sformatf("data: word %h", address + word), {captured[2 * word], captured[2 * word + 1]}, expected[word]);
      expect_word($sformatf("data: peek %h", address + word), memory.peek_word(64'(address + word)), expected[word]);
    end
  endtask

  // Normal operation

  task automatic run_normal();
    logic [15:0] value;
    reset_pulse(300.0, 500.0);

    $display("register reads and a latency change");
    register_read(32'h0, value);
    expect_word("register: ID0", value, 16'h0C81);
    register_read(32'h800, value);
    expect_word("register: CR0 default", value, 16'h8F1F);
    register_write(32'h800, 16'h8F0F);
    latency = 5;
    register_read(32'h800, value);
    expect_word("register: CR0 latency 5", value, 16'h8F0F);
    register_write(32'h800, 16'h8F1F);
    latency = 6;

    $display("burst write and read-back, tCKDS %0.3f ns", memory.current_tckds());
    burst_check(32'h0012_3450, 64);

    if (!memory.drift_on) begin
      memory.set_tckds(memory.tckds_ns < 3.25 ? 5.5 : 1.0);
      $display("burst write and read-back after set_tckds, tCKDS %0.3f ns", memory.tckds_ns);
    end
    burst_check(32'h002A_00F8, 48);

    $display("unwritten word");
    memory_read(32'h0030_0000, 1);
`ifdef VERILATOR
    expect_word("data: unwritten", {captured[0], captured[1]}, 16'hA5A5);
`else
    expect_word("data: unwritten", {captured[0], captured[1]}, 16'hxxxx);
`endif

    $display("reset restores CR0 and %s the array", memory.reset_keeps_array ? "keeps" : "loses");
    register_write(32'h800, 16'h8F0F);
    reset_pulse(250.0, 400.0);
    register_read(32'h800, value);
    expect_word("register: CR0 after reset", value, 16'h8F1F);
`ifdef VERILATOR
    expect_word("data: after reset", memory.peek_word(64'h002A_00FA), memory.reset_keeps_array ? expected[2] : 16'hA5A5);
`else
    expect_word("data: after reset", memory.peek_word(64'h002A_00FA), memory.reset_keeps_array ? expected[2] : 16'hxxxx);
`endif

    memory.report_statistics();
    if (memory.bytes_written != (corrupt_expected ? expected_written + 1 : expected_written)
        || memory.bytes_read != expected_read || memory.transactions != 14)
      fail($sformatf("statistics: %0d written, %0d read, %0d transactions", memory.bytes_written, memory.bytes_read,
                     memory.transactions));
  endtask

  // Read data eye

  // Probe each bit just inside and just outside its window after every data
  // edge of RWDS. A falling edge that the distortion moved is taken back to
  // the byte it belongs to.
  bit eye_probe = 1'b0;
  int eye_edges = 0;
  int eye_probes = 0;
  logic [7:0] eye_expected [$];

  function automatic real probe_time(input int probe, input real reference);
    return reference + memory.dq_skew_ns[probe / 4] + (probe % 4 < 2 ? memory.eye_open_ns
           : memory.eye_close_ns - memory.capture_hold_ns) + (probe % 2 == 0 ? -0.02 : 0.02);
  endfunction

  // Walk the 32 probes of one edge in time order. Icarus shares unpacked
  // arrays between concurrent calls of an automatic task, so the order is
  // found again at each step.
  task automatic probe_edge(input int edge_number, input real reference);
    logic [31:0] pending;
    int next;
    real elapsed;
    int b;
    logic level;
    logic want;
    logic [7:0] byte_value;
    byte_value = eye_expected[edge_number];
    pending = '1;
    elapsed = 0.0;
    while (pending != 0) begin
      next = -1;
      for (int probe = 0; probe < 32; probe++)
        if (pending[probe] && (next < 0 || probe_time(probe, reference) < probe_time(next, reference)))
          next = probe;
      pending[next] = 1'b0;
      #(probe_time(next, reference) - elapsed);
      elapsed = probe_time(next, reference);
      b = next / 4;
      level = dq[b];
      want = byte_value[b];
      eye_probes++;

      // Probes 1 and 2 of a bit fall inside its window
      if (memory.stuck_bit == b)
        want = 1'b0;
      else if (next % 4 == 0 || next % 4 == 3)
        want = memory.eye_inverts ? !want : 1'bx;
      if (level !== want)
        fail($sformatf("eye: edge %0d, DQ%0d reads %b %0.3f ns after its byte, %b expected", edge_number, b, level,
                       elapsed - reference, want));
    end
  endtask

  always @(rwds)
    if (eye_probe && capture_left > 0 && (rwds === 1'b0 || rwds === 1'b1)) begin
      fork
        probe_edge(eye_edges, rwds === 1'b0 ? -memory.rwds_dcd_ns : 0.0);
      join_none
      #0 eye_edges++;
    end

  task automatic run_eye();
    realtime rise;
    real high_ns;
    logic [15:0] value;
    reset_pulse(300.0, 500.0);
    write_words.delete();
    write_masks.delete();
    eye_expected.delete();
    for (int word = 0; word < 8; word++) begin
      value = 16'($urandom);
      write_words.push_back(value);
      write_masks.push_back(2'b00);
      eye_expected.push_back(value[15:8]);
      eye_expected.push_back(value[7:0]);
    end
    memory_write(32'h200);
    $display("eye: %0.3f to %0.3f ns less %0.3f ns, DQ skew %0.3f to %0.3f ns, RWDS distortion %0.3f ns",
             memory.eye_open_ns, memory.eye_close_ns, memory.capture_hold_ns, memory.dq_skew_ns[0],
             memory.dq_skew_ns[7], memory.rwds_dcd_ns);
    eye_probe = 1'b1;
    fork
      begin
        do @(posedge rwds); while (capture_left == 0);
        rise = $realtime;
        @(negedge rwds);
        high_ns = $realtime - rise;
      end
      memory_read(32'h200, 8);
    join
    eye_probe = 1'b0;
    #(10.0);
    if (eye_edges != 16 || eye_probes != 16 * 8 * 4)
      fail($sformatf("eye: %0d edges and %0d probes, 16 and 512 expected", eye_edges, eye_probes));
    if (!memory.drift_on && (high_ns < period_ns / 2.0 + memory.rwds_dcd_ns - 0.002
                             || high_ns > period_ns / 2.0 + memory.rwds_dcd_ns + 0.002))
      fail($sformatf("eye: RWDS high for %0.3f ns, distortion %0.3f ns", high_ns, memory.rwds_dcd_ns));
  endtask

  // Provoked errors, one case each

  task automatic run_fault();
    logic [15:0] value;
    reset_pulse(300.0, 500.0);
      if (case_name == "tcsm") begin
        expected_errors = 1;
        for (int word = 0; word < 420; word++) begin
          write_words.push_back(16'(word));
          write_masks.push_back(2'b00);
        end
        memory_write(32'h100);
      end
      else if (case_name == "tcshi") begin
        expected_errors = 1;
        gap_ns = 5.0;
        register_read(32'h800, value);
        gap_ns = 20.0;
        register_read(32'h800, value);
      end
      else if (case_name == "trwr") begin
        expected_errors = 1;
        register_write(32'h800, 16'h8FEF);
        latency = 3;
        memory_read(32'h100, 2);
      end
      else if (case_name == "trwr_cs_high") begin
        expected_errors = 1;
        register_read(32'h800, value);
        register_read(32'h800, value);
      end
      else if (case_name == "reset_transfer") begin
        expected_errors = 1;
        reset_n = 1'b0;
        #(100.0);
        blind_transaction(command_address(1'b1, 1'b1, 1'b1, 32'h800), 4);
        #(200.0);
        reset_n = 1'b1;
        #(500.0);
      end
      else if (case_name == "reset_during") begin
        expected_errors = 1;
        begin_transaction(command_address(1'b1, 1'b0, 1'b1, 32'h100));
        reset_n = 1'b0;
        cycle(8'h00, 8'h00, 1'b0, 1'b0);
        end_transaction();
        #(300.0);
        reset_n = 1'b1;
        #(500.0);
        register_read(32'h800, value);
        expect_word("register: CR0 after reset", value, 16'h8F1F);
      end
      else if (case_name == "reset_trh") begin
        expected_errors = 1;
        reset_pulse(350.0, 100.0);
        blind_transaction(command_address(1'b1, 1'b1, 1'b1, 32'h800), 4);
      end
      else if (case_name == "reset_trp") begin
        expected_errors = 2;
        reset_pulse(100.0, 250.0);
        blind_transaction(command_address(1'b1, 1'b1, 1'b1, 32'h800), 4);
      end
      else if (case_name == "contention") begin
        expected_errors = 1;
        for (int word = 0; word < 4; word++) begin
          write_words.push_back(16'h0000);
          write_masks.push_back(2'b00);
        end
        memory_write(32'h100);
        begin_transaction(command_address(1'b1, 1'b0, 1'b1, 32'h100));
        host_dq = 8'hFF;
        for (int clock = 0; clock < 2 * latency + 2; clock++)
          cycle(8'hFF, 8'hFF, 1'b0, 1'b0);
        #(7.0);
        end_transaction();
      end
      else if (case_name == "ca_short") begin
        expected_errors = 1;
        rise_times.delete();
        cs_n = 1'b0;
        host_dq_enable = 1'b1;
        #(period_ns / 4.0);
        cycle(8'hE0, 8'h00, 1'b0, 1'b0);
        cycle(8'h01, 8'h00, 1'b0, 1'b0);
        end_transaction();
        register_read(32'h800, value);
        expect_word("register: CR0 after a short command", value, 16'h8F1F);
      end
      else if (case_name == "register_no_data") begin
        expected_errors = 1;
        begin_transaction(command_address(1'b0, 1'b1, 1'b1, 32'h800));
        end_transaction();
      end
      else if (case_name == "write_half") begin
        expected_errors = 2;
        write_words.push_back(16'h1234);
        write_masks.push_back(2'b00);
        begin_transaction(command_address(1'b0, 1'b0, 1'b1, 32'h100));
        for (int clock = 0; clock < 2 * latency - 1; clock++)
          cycle(8'h00, 8'h00, 1'b0, 1'b0);
        host_rwds_enable = 1'b1;
        host_dq = 8'h12;
        host_rwds = 1'b0;
        #(period_ns / 4.0);
        ck = 1'b1;
        ck_n = 1'b0;
        #(period_ns / 4.0);
        end_transaction();
        ck = 1'b0;
        ck_n = 1'b1;
        #(gap_ns);
      end
      else if (case_name == "clock_idle") begin
        expected_errors = 1;
        ck = 1'b1;
        ck_n = 1'b0;
        #(period_ns / 4.0);
        cs_n = 1'b0;
        #(period_ns / 4.0);
        ck = 1'b0;
        ck_n = 1'b1;
        #(period_ns / 2.0);
        cs_n = 1'b1;
        #(gap_ns);
      end
      else if (case_name == "setup_hold") begin
        expected_errors = 4;
        begin_transaction(command_address(1'b0, 1'b0, 1'b1, 32'h100));
        for (int clock = 0; clock < 2 * latency - 1; clock++) begin
          if (clock == 1)
            host_rwds_enable = 1'b1;
          cycle(8'h00, 8'h00, 1'b0, 1'b0);
        end
        cycle(8'h12, 8'h34, 1'b0, 1'b0);
        skewed_cycle(8'h56, 8'h78, 1'b1, 1'b0, 0.5, period_ns / 4.0);
        skewed_cycle(8'h9A, 8'hBC, 1'b1, 1'b0, period_ns / 4.0, 0.5);
        end_transaction();
      end
      else if (case_name == "tckds_range") begin
        expected_errors = 3;
        memory.set_tckds(0.5);
      end
      else if (case_name == "drift_limits") begin
        expected_errors = 1;
      end
      else if (case_name == "eye_limits") begin
        expected_errors = 4;
      end
      else if (case_name == "command_errors") begin
        expected_errors = 6;
        blind_transaction(command_address(1'b1, 1'b0, 1'b1, 32'h100) | 48'h0000_0000_0100, 4);
        begin_transaction(command_address(1'b0, 1'b1, 1'b0, 32'h800));
        cycle(8'h8F, 8'h1F, 1'b0, 1'b0);
        end_transaction();
        blind_transaction(command_address(1'b1, 1'b1, 1'b1, 32'h5), 4);
        begin_transaction(command_address(1'b0, 1'b1, 1'b1, 32'h0));
        cycle(8'h12, 8'h34, 1'b0, 1'b0);
        end_transaction();
        blind_transaction(command_address(1'b1, 1'b0, 1'b0, 32'h100), 4);
        blind_transaction(command_address(1'b1, 1'b0, 1'b1, 32'h0040_0000), 4);
      end
      else if (case_name == "register_length") begin
        expected_errors = 2;
        read_transaction(command_address(1'b1, 1'b1, 1'b1, 32'h800), 2);
        begin_transaction(command_address(1'b0, 1'b1, 1'b1, 32'h800));
        cycle(8'h8F, 8'h1F, 1'b0, 1'b0);
        cycle(8'h8F, 8'h1F, 1'b0, 1'b0);
        end_transaction();
      end
      else if (case_name == "cr0_values") begin
        expected_errors = 4;
        register_write(32'h800, 16'h0F1F);
        register_write(32'h800, 16'h8E1F);
        register_write(32'h800, 16'h8F2F);
        register_write(32'h800, 16'h8F17);
      end
      else if (case_name == "burst_end") begin
        expected_errors = 1;
        for (int word = 0; word < 4; word++) begin
          write_words.push_back(16'hC000 + 16'(word));
          write_masks.push_back(2'b00);
        end
        memory_write(32'h003F_FFFE);
        expect_word("data: wrapped to word 0", memory.peek_word(64'h0), 16'hC002);
      end
`ifndef VERILATOR
      else if (case_name == "unknown") begin
        expected_errors = 3;
        begin_transaction(command_address(1'b1, 1'b1, 1'b1, 32'h800) | 48'h0000_0000_00x0);
        host_dq_enable = 1'b0;
        for (int clock = 0; clock < 4; clock++)
          cycle(8'h00, 8'h00, 1'b0, 1'b0);
        end_transaction();
        begin_transaction(command_address(1'b0, 1'b0, 1'b1, 32'h100));
        for (int clock = 0; clock < 2 * latency; clock++)
          cycle(8'h00, 8'h00, 1'b0, 1'b0);
        end_transaction();
      end
`endif
      else
        fail($sformatf("case: no case %s", case_name));
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    corrupt_expected = $test$plusargs("corrupt_expected");
    $display("hyperram_tb case %s", case_name);
    if (case_name == "normal")
      run_normal();
    else if (case_name == "eye")
      run_eye();
    else
      run_fault();

    if (memory.error_count != expected_errors)
      fail($sformatf("errors: the model reported %0d errors, %0d expected", memory.error_count, expected_errors));
    if (failures == 0)
      $display("PASS hyperram_tb case %s, %0d model errors as expected", case_name, memory.error_count);
    else
      $display("FAIL hyperram_tb case %s, %0d failures", case_name, failures);
    $finish;
  end

  // Stop a case that hangs
  initial begin
    #(1.0e6);
    fail("time-out");
    $display("FAIL hyperram_tb case %s, time-out", case_name);
    $finish;
  end

endmodule
