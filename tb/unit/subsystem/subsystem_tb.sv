// Subsystem smoke bench

module subsystem_tb;

  import awg_pkg::*;
  import awg_sub_pkg::*;

  logic clk;
  logic rst_n;
  logic scan_enable;
  logic [TriggerPins-1:0] trigger_pin;
  logic reg_phase;
  logic reg_request;
  logic reg_write;
  logic [AddressBits-1:0] reg_address;
  logic [DataBits-1:0] reg_write_data;
  logic reg_acknowledge;
  logic [DataBits-1:0] reg_read_data;
  logic reg_error;
  logic [Channels-1:0][OutputSamples-1:0][SampleBits-1:0] sample;
  logic [Channels-1:0][OutputSamples-1:0] marker;
  logic [Channels-1:0] event_valid;
  logic [Channels-1:0][2:0] event_code;
  logic [Channels-1:0][EntryBits-1:0] event_entry;
  logic [Channels-1:0][1:0] event_offset;
  logic [Channels-1:0][1:0] event_ecc;
  logic [Channels-1:0] event_condition;

  awg_subsystem dut (.*);

  initial begin
    clk = 1'b0;
    forever #12.5 clk = ~clk;
  end

  int cycle;
  int errors;
  int checks;
  logic phase_of_cycle;

  always @(negedge clk) phase_of_cycle <= reg_phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) cycle <= -1;
    else cycle <= cycle + 1;
  end

  task automatic check(string what, longint got, longint expected);
    checks++;
    if (got != expected) begin
      errors++;
      $display("subsystem: FAIL %s: got %0d (0x%0h), expected %0d (0x%0h)", what, got, got, expected, expected);
    end
  endtask

  // Waveform sample of word w, lane l, with a marker on every fifth sample
  function automatic logic [SampleBits-1:0] wave_sample(int w, int l);
    int index = 4 * w + l;
    return SampleBits'((index * 2 * 97) % 65536) | SampleBits'(index % 5 == 0);
  endfunction

  // Record every cycle for the model check and the event checks
  typedef struct {
    int cycle;
    int channel;
    logic [2:0] code;
    logic [EntryBits-1:0] entry;
    logic [1:0] offset;
    logic condition;
    logic [SampleBits-1:0] first;
  } event_t;

  event_t events [$];
  int taken [Channels][2][$];
  int dump;

  for (genvar channel = 0; channel < Channels; channel++) begin : g_monitor
    always @(negedge clk) begin
      if (rst_n && dump != 0) begin
        $fwrite(dump, "%0d %0d %h %h %h\n", cycle, channel, dut.g_channel[channel].filter_input,
                sample[channel], marker[channel]);
      end
      if (rst_n && event_valid[channel]) begin
        events.push_back('{cycle, channel, event_code[channel], event_entry[channel], event_offset[channel],
                           event_condition[channel], dut.g_channel[channel].stream[event_offset[channel]]});
      end
      for (int condition = 0; condition < 2; condition++) begin
        if (rst_n && dut.trigger[channel][condition]) taken[channel][condition].push_back(cycle);
      end
    end
  end

  // Host side of the register port
  int last_start;

  task automatic wait_phase_end();
    do @(posedge clk); while (!phase_of_cycle);
  endtask

  task automatic access(logic write, logic [AddressBits-1:0] address, logic [DataBits-1:0] data,
                        output logic [DataBits-1:0] read_data);
    wait_phase_end();
    last_start = cycle + 1;
    reg_request <= 1'b1;
    reg_write <= write;
    reg_address <= address;
    reg_write_data <= data;
    do @(negedge clk); while (!(reg_phase && reg_acknowledge));
    read_data = reg_read_data;
    @(posedge clk);
    reg_request <= 1'b0;
  endtask

  task automatic write_register(logic [AddressBits-1:0] address, logic [DataBits-1:0] data);
    logic [DataBits-1:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(logic [AddressBits-1:0] address, output logic [DataBits-1:0] data);
    access(1'b0, address, '0, data);
  endtask

  function automatic logic [AddressBits-1:0] channel_address(int channel, logic [15:0] offset);
    return AddressBits'((channel + 1) * 32'h10000 + offset);
  endfunction

  task automatic wait_status(int channel, int bit_number, string what);
    logic [DataBits-1:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_register(channel_address(channel, OffsetStatus), status);
      if (status[bit_number]) return;
    end
    errors++;
    $display("subsystem: FAIL channel %0d never showed %s, STATUS 0x%0h", channel, what, status);
  endtask

  // Load the same waveform and table into every channel and commit them
  task automatic load();
    table_entry_t entry;

    $display("subsystem: loading four channels through the register port");
    for (int channel = 0; channel < Channels; channel++) begin
      write_register(channel_address(channel, OffsetIdleValue), 32'h0A00 + 32'(channel) * 32'h100);
      for (int w = 0; w < 48; w++) begin
        write_register(channel_address(channel, OffsetWave + 16'(2 * w)), {wave_sample(w, 1), wave_sample(w, 0)});
        write_register(channel_address(channel, OffsetWave + 16'(2 * w + 1)), {wave_sample(w, 3), wave_sample(w, 2)});
      end

      // Entry 0 plays 70 samples twice, entry 1 plays 65 samples and ends
      entry = '0;
      entry.valid = 1'b1;
      entry.start_word = 12'd0;
      entry.length_minus_one = 14'd69;
      entry.passes = 12'd2;
      entry.successor = 9'd1;
      write_register(channel_address(channel, OffsetTable), entry[31:0]);
      write_register(channel_address(channel, OffsetTable + 16'd1), entry[63:32]);
      entry.start_word = 12'd20;
      entry.length_minus_one = 14'd64;
      entry.passes = 12'd1;
      entry.successor = EndOfSequence;
      write_register(channel_address(channel, OffsetTable + 16'd2), entry[31:0]);
      write_register(channel_address(channel, OffsetTable + 16'd3), entry[63:32]);
      write_register(channel_address(channel, OffsetCommand), CommandCommit);
    end
    for (int channel = 0; channel < Channels; channel++) wait_status(channel, 1, "commit passed");
  endtask

  task automatic clear_taken();
    for (int channel = 0; channel < Channels; channel++) begin
      for (int condition = 0; condition < 2; condition++) taken[channel][condition].delete();
    end
  endtask

  // Check the boundary events of one run of the sequence on a channel
  task automatic check_run(int channel, int start_cycle, int start_condition = 0);
    int expected_codes [4] = '{EventStart, EventLoop, EventSuccessor, EventEnd};
    int expected_offsets [4] = '{0, 2, 0, 1};
    int expected_words [3] = '{0, 0, 20};
    int found = 0;

    foreach (events[i]) begin
      if (events[i].channel != channel || events[i].cycle < start_cycle) continue;
      if (found < 4) begin
        check($sformatf("channel %0d event %0d code", channel, found), events[i].code, expected_codes[found]);
        check($sformatf("channel %0d event %0d offset", channel, found), events[i].offset,
              expected_offsets[found]);
        check($sformatf("channel %0d event %0d condition", channel, found), events[i].condition,
              found == 0 ? start_condition : 0);
        if (found < 3) begin
          check($sformatf("channel %0d event %0d first sample in its funnel word", channel, found),
                events[i].first, wave_sample(expected_words[found], 0) & 16'hFFFF);
        end
      end
      found++;
    end
    check($sformatf("channel %0d events", channel), found, 4);
  endtask

  initial begin
    logic [DataBits-1:0] data;
    int pin_edge;
    int first_event [Channels];
    int disable_cycle;
    string path;

    errors = 0;
    checks = 0;
    scan_enable = 1'b0;
    trigger_pin = '0;
    reg_request = 1'b0;
    reg_write = 1'b0;
    reg_address = '0;
    reg_write_data = '0;
    if (!$value$plusargs("dump=%s", path)) $fatal(1, "no +dump=<file>");
    dump = $fopen(path, "w");
    if (dump == 0) $fatal(1, "cannot write %s", path);

    // Reset with a falling edge and release in mid-cycle
    rst_n = 1'b1;
    #3 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;

    read_register(23'h000000, data);
    check("ID", data, IdValue);
    load();

    // Arm all channels on pin 0 and start them with one pin edge
    $display("subsystem: pin trigger on all channels");
    write_register(23'h000008, 32'h0000_0001);
    for (int channel = 0; channel < Channels; channel++) begin
      write_register(channel_address(channel, OffsetTrigger), 32'h0000_1002);
    end
    write_register(23'h000003, 32'hF);
    for (int channel = 0; channel < Channels; channel++) wait_status(channel, 2, "armed");
    @(negedge clk);
    #5 trigger_pin[0] = 1'b1;
    pin_edge = cycle + 1;
    repeat (200) @(posedge clk);

    for (int channel = 0; channel < Channels; channel++) begin
      check($sformatf("channel %0d pin trigger taken", channel), taken[channel][0].size(), 1);
      check($sformatf("channel %0d condition 1 not taken", channel), taken[channel][1].size(), 0);
      if (taken[channel][0].size() >= 1) begin
        check($sformatf("channel %0d taken cycle", channel), taken[channel][0][0], pin_edge + 3);
      end
      check_run(channel, pin_edge);
      foreach (events[i]) begin
        if (events[i].channel == channel) begin
          first_event[channel] = events[i].cycle;
          break;
        end
      end
      check($sformatf("channel %0d start event at t + 4", channel), first_event[channel], pin_edge + 7);
    end

    // Stop channel 3's clock, its samples settle to zero 15 cycles after the request
    $display("subsystem: channel 3 clock gate");
    write_register(23'h000006, 32'h7);
    disable_cycle = last_start;
    while (cycle < disable_cycle + 30) begin
      @(negedge clk);
      if (cycle == disable_cycle + 14) check("channel 3 filter decay in cycle 14", sample[3] != '0, 1);
      if (cycle >= disable_cycle + 15) begin
        check($sformatf("channel 3 samples zero in cycle %0d", cycle - disable_cycle), sample[3], 0);
        check($sformatf("channel 3 markers zero in cycle %0d", cycle - disable_cycle), marker[3], 0);
      end
    end

    // Restart channels 0 to 2 with the software trigger, refused on channel 3
    $display("subsystem: software trigger on channels 0 to 2");
    write_register(23'h000003, 32'hF);
    for (int channel = 0; channel < 3; channel++) wait_status(channel, 2, "armed");
    read_register(channel_address(3, OffsetStatus), data);
    check("channel 3 refused RUN", data[5], 1);
    clear_taken();
    events.delete();
    write_register(23'h000004, 32'hF);
    pin_edge = last_start;
    repeat (200) @(posedge clk);
    for (int channel = 0; channel < 3; channel++) begin
      check($sformatf("channel %0d software trigger taken", channel), taken[channel][0].size(), 1);
      if (taken[channel][0].size() >= 1) begin
        check($sformatf("channel %0d software taken cycle", channel), taken[channel][0][0], pin_edge + 4);
      end
      check_run(channel, pin_edge);
    end
    check("channel 3 takes no software trigger", taken[3][0].size(), 0);

    // Start channels 0 to 2 on condition 1 from pin 1, with the latency of condition 0
    $display("subsystem: pin trigger of condition 1 on channels 0 to 2");
    write_register(23'h000009, 32'h0000_0001);
    for (int channel = 0; channel < 3; channel++) begin
      write_register(channel_address(channel, OffsetTrigger1), 32'h0000_1003);
      read_register(channel_address(channel, OffsetTrigger1), data);
      check($sformatf("channel %0d TRIGGER_1", channel), data, 32'h0000_1003);
    end
    write_register(23'h000003, 32'h7);
    for (int channel = 0; channel < 3; channel++) wait_status(channel, 2, "armed");
    clear_taken();
    events.delete();
    @(negedge clk);
    #5 trigger_pin[1] = 1'b1;
    pin_edge = cycle + 1;
    repeat (200) @(posedge clk);
    for (int channel = 0; channel < 3; channel++) begin
      check($sformatf("channel %0d pin 1 taken on condition 0", channel), taken[channel][0].size(), 0);
      check($sformatf("channel %0d pin 1 taken on condition 1", channel), taken[channel][1].size(), 1);
      if (taken[channel][1].size() >= 1) begin
        check($sformatf("channel %0d condition 1 taken cycle", channel), taken[channel][1][0], pin_edge + 3);
      end
      check_run(channel, pin_edge, 1);
      foreach (events[i]) begin
        if (events[i].channel == channel) begin
          check($sformatf("channel %0d condition 1 start event at t + 4", channel), events[i].cycle,
                pin_edge + 7);
          break;
        end
      end
    end

    // SYNC_TRIGGER bits 0 and 4 start channel 0 on both conditions, bit 5 channel 1 on condition 1
    $display("subsystem: software triggers of both conditions");
    write_register(23'h000003, 32'h7);
    for (int channel = 0; channel < 3; channel++) wait_status(channel, 2, "armed");
    clear_taken();
    events.delete();
    write_register(23'h000004, 32'h31);
    pin_edge = last_start;
    repeat (200) @(posedge clk);
    check("channel 0 condition 0 taken", taken[0][0].size(), 1);
    check("channel 0 condition 1 taken", taken[0][1].size(), 1);
    if (taken[0][0].size() == 1 && taken[0][1].size() == 1) begin
      check("channel 0 both conditions in one cycle", taken[0][1][0], taken[0][0][0]);
      check("channel 0 software taken cycle", taken[0][0][0], pin_edge + 4);
    end
    check("channel 1 condition 0 taken", taken[1][0].size(), 0);
    check("channel 1 condition 1 taken", taken[1][1].size(), 1);
    if (taken[1][1].size() == 1) check("channel 1 software taken cycle", taken[1][1][0], pin_edge + 4);
    check("channel 2 takes nothing", taken[2][0].size() + taken[2][1].size(), 0);
    check_run(0, pin_edge, 0);
    check_run(1, pin_edge, 1);
    read_register(channel_address(2, OffsetStatus), data);
    check("channel 2 still armed", data[2], 1);
    write_register(23'h000005, 32'h4);

    $fclose(dump);
    $display("subsystem: disable request in cycle %0d", disable_cycle);
    if (errors != 0) $fatal(1, "subsystem: FAIL, %0d of %0d checks", errors, checks);
    $display("subsystem: PASS, %0d checks, dump in %s", checks, path);
    $finish;
  end

endmodule
