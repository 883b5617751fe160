// Trigger conditioning unit bench

module trigger_tb;

  import awg_pkg::*;
  import awg_sub_pkg::*;

  localparam realtime Period = 25.0;
  localparam int Conditions = 2;

  logic clk;
  logic rst_n;
  logic reg_phase;
  logic [TriggerPins-1:0] trigger_pin;
  pin_config_t [TriggerPins-1:0] pin_config;
  logic [Conditions-1:0][Channels-1:0] software_trigger;
  trigger_config_t [Channels-1:0][Conditions-1:0] trigger_config;
  logic [Channels-1:0] channel_enable;
  logic [Channels-1:0][Conditions-1:0] trigger;

  awg_trigger #(
    .TriggerConditions(Conditions)
  ) dut (.*);

  // Clock edges are numbered from 1, edge n at time (n - 0.5) * Period
  int edge_count;
  int extra_latency;
  int errors;
  int checks;
  int taken [Channels][Conditions][$];

  initial begin
    clk = 1'b0;
    forever begin
      #(Period / 2) clk = 1'b1;
      #(Period / 2) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    reg_phase <= !reg_phase;
  end

  // Record the cycle of every taken trigger, cycle n starting at edge n
  always @(negedge clk) begin
    for (int channel = 0; channel < Channels; channel++) begin
      for (int condition = 0; condition < Conditions; condition++) begin
        if (trigger[channel][condition]) taken[channel][condition].push_back(edge_count);
      end
    end
  end

  task automatic check(string what, int got, int expected);
    checks++;
    if (got != expected) begin
      errors++;
      $display("trigger: FAIL %s: got %0d, expected %0d", what, got, expected);
    end
  endtask

  task automatic clear_taken();
    for (int channel = 0; channel < Channels; channel++) begin
      for (int condition = 0; condition < Conditions; condition++) taken[channel][condition].delete();
    end
  endtask

  // Wait until the given time after edge n
  task automatic at_edge(int n, realtime after);
    #((n - 0.5) * Period + after - $realtime);
  endtask

  task automatic settle();
    at_edge(edge_count + 40, 5.0);
  endtask

  // Change one pin at a time offset after edge k - 1 and return k, the edge that samples it
  task automatic drive_pin(int pin, logic level, realtime offset, output int sampled_edge);
    at_edge(edge_count + 1, offset);
    trigger_pin[pin] = level;
    sampled_edge = edge_count + 1;
  endtask

  task automatic configure_channel(int channel, trigger_source_t source, int holdoff, int condition = 0);
    trigger_config[channel][condition].source = source;
    trigger_config[channel][condition].holdoff = HoldoffBits'(holdoff);
  endtask

  task automatic configure_all(trigger_source_t source, int holdoff);
    for (int channel = 0; channel < Channels; channel++) begin
      for (int condition = 0; condition < Conditions; condition++) begin
        configure_channel(channel, source, holdoff, condition);
      end
    end
  endtask

  // Wait for the next cycle without reg_phase and return the edge that starts the reg_phase cycle after it
  task automatic next_phase(output int phase_edge);
    while (reg_phase) at_edge(edge_count + 1, 5.0);
    phase_edge = edge_count + 1;
  endtask

  // Latency of each filter length, edge select and arrival time, for the conditions set in used
  task automatic test_latency(logic [Conditions-1:0] used);
    int sampled_edge;
    int length;
    realtime offsets [3] = '{1.0, 12.5, 24.0};

    $display("trigger: latency for filter lengths 0 to 15, conditions %b on pin 0", used);
    configure_all(SourceNone, 16);
    for (int condition = 0; condition < Conditions; condition++) begin
      if (used[condition]) configure_channel(0, SourcePin0, 16, condition);
    end
    for (length = 0; length < 16; length++) begin
      int settle_cycles = length < 1 ? 1 : length;
      for (int select = 1; select <= 3; select++) begin
        foreach (offsets[i]) begin
          for (int rising = 0; rising < 2; rising++) begin
            logic expected_edge = select == 3 || (select == 1 && rising == 1) || (select == 2 && rising == 0);
            pin_config[0].filter_length = FilterBits'(length);
            pin_config[0].edge_select = 2'(select);
            settle();
            clear_taken();
            drive_pin(0, rising == 1, offsets[i], sampled_edge);
            settle();
            for (int condition = 0; condition < Conditions; condition++) begin
              string what = $sformatf("condition %0d length %0d select %0d rising %0d offset %0.1f", condition,
                                      length, select, rising, offsets[i]);
              if (expected_edge && used[condition]) begin
                check({what, " count"}, taken[0][condition].size(), 1);
                if (taken[0][condition].size() == 1) begin
                  check({what, " cycle"}, taken[0][condition][0] - sampled_edge,
                        settle_cycles + 2 + extra_latency);
                end
              end else begin
                check({what, " no trigger"}, taken[0][condition].size(), 0);
              end
            end
          end
        end
      end
    end
    $display("trigger: latency done, %0d errors so far", errors);
  endtask

  // Pulses one cycle shorter than the filter length are dropped
  task automatic test_glitch();
    int sampled_edge;

    $display("trigger: glitch filter");
    configure_all(SourceNone, 16);
    configure_channel(0, SourcePin0, 16);
    pin_config[0].edge_select = 2'd1;
    for (int length = 2; length < 16; length++) begin
      pin_config[0].filter_length = FilterBits'(length);

      // Drop a pulse of length - 1 cycles
      settle();
      clear_taken();
      drive_pin(0, 1'b1, 5.0, sampled_edge);
      at_edge(sampled_edge + length - 2, 5.0);
      trigger_pin[0] = 1'b0;
      settle();
      check($sformatf("glitch of %0d cycles at length %0d", length - 1, length), taken[0][0].size(), 0);

      // Pass a pulse of length cycles
      settle();
      clear_taken();
      drive_pin(0, 1'b1, 5.0, sampled_edge);
      at_edge(sampled_edge + length - 1, 5.0);
      trigger_pin[0] = 1'b0;
      settle();
      check($sformatf("pulse of %0d cycles at length %0d", length, length), taken[0][0].size(), 1);
    end
  endtask

  // Toggle pin 0 so that its conditioned edges fall at chosen spacings, on one condition
  task automatic test_holdoff(int condition);
    int first;
    int sampled_edge;

    $display("trigger: holdoff of condition %0d", condition);
    pin_config[0].edge_select = 2'd3;
    pin_config[0].filter_length = '0;
    configure_all(SourceNone, 16);

    for (int holdoff = 0; holdoff < 40; holdoff += 7) begin
      int effective = holdoff < MinimumHoldoff ? MinimumHoldoff : holdoff;
      configure_channel(0, SourcePin0, holdoff, condition);
      settle();
      clear_taken();
      drive_pin(0, !trigger_pin[0], 5.0, first);
      at_edge(first + effective - 2, 5.0);
      trigger_pin[0] = !trigger_pin[0];
      at_edge(first + effective - 1, 5.0);
      trigger_pin[0] = !trigger_pin[0];
      settle();
      check($sformatf("condition %0d holdoff %0d count", condition, holdoff), taken[0][condition].size(), 2);
      if (taken[0][condition].size() == 2) begin
        check($sformatf("condition %0d holdoff %0d spacing", condition, holdoff),
              taken[0][condition][1] - taken[0][condition][0], effective);
      end
    end

    // An ignored pulse does not restart the holdoff
    configure_channel(0, SourcePin0, 20, condition);
    settle();
    clear_taken();
    drive_pin(0, !trigger_pin[0], 5.0, first);
    at_edge(first + 9, 5.0);
    trigger_pin[0] = !trigger_pin[0];
    at_edge(first + 19, 5.0);
    trigger_pin[0] = !trigger_pin[0];
    settle();
    check($sformatf("condition %0d ignored pulse keeps the holdoff count", condition), taken[0][condition].size(), 2);
    if (taken[0][condition].size() == 2) begin
      check($sformatf("condition %0d ignored pulse spacing", condition),
            taken[0][condition][1] - taken[0][condition][0], 20);
    end

    // A disabled channel takes nothing and its holdoff runs on
    channel_enable[0] = 1'b0;
    settle();
    clear_taken();
    drive_pin(0, !trigger_pin[0], 5.0, sampled_edge);
    at_edge(sampled_edge + 3, 5.0);
    channel_enable[0] = 1'b1;
    settle();
    check($sformatf("condition %0d disabled channel takes nothing", condition), taken[0][condition].size(), 0);
    configure_channel(0, SourceNone, 16, condition);
  endtask

  // Sources, the software trigger and their meeting
  task automatic test_sources();
    int sampled_edge;
    int phase_edge;

    $display("trigger: sources and software trigger");
    for (int pin = 0; pin < TriggerPins; pin++) begin
      pin_config[pin].edge_select = 2'd1;
      pin_config[pin].filter_length = '0;
    end
    configure_all(SourceNone, 16);
    configure_channel(0, SourcePin1, 16);
    configure_channel(1, SourcePin2, 16);
    configure_channel(2, SourceAnyPin, 16);
    configure_channel(3, SourceNone, 16);

    // Pin 2 reaches channels 1 and 2 in the same cycle
    trigger_pin = '0;
    settle();
    clear_taken();
    drive_pin(2, 1'b1, 7.0, sampled_edge);
    settle();
    check("pin 2 on channel 0", taken[0][0].size(), 0);
    check("pin 2 on channel 1", taken[1][0].size(), 1);
    check("pin 2 on channel 2", taken[2][0].size(), 1);
    check("pin 2 on channel 3", taken[3][0].size(), 0);
    if (taken[1][0].size() == 1 && taken[2][0].size() == 1) begin
      check("pin 2 cycle on channel 1", taken[1][0][0], sampled_edge + 3);
      check("pin 2 cycle on channel 2", taken[2][0][0], sampled_edge + 3);
    end

    // Software on all channels, counted once in the reg_phase cycle
    configure_channel(0, SourceSoftware, 16);
    settle();
    clear_taken();
    next_phase(phase_edge);
    software_trigger[0] = '1;
    at_edge(phase_edge + 1, 5.0);
    software_trigger[0] = '0;
    settle();
    for (int channel = 0; channel < 3; channel++) begin
      check($sformatf("software on channel %0d", channel), taken[channel][0].size(), 1);
      if (taken[channel][0].size() == 1) begin
        check($sformatf("software cycle, channel %0d", channel), taken[channel][0][0], phase_edge + 1);
      end
      check($sformatf("software on channel %0d, condition 1 untouched", channel), taken[channel][1].size(), 0);
    end
    check("software on channel 3, source none", taken[3][0].size(), 0);

    // A pin edge and the software trigger in one cycle give one trigger
    configure_channel(1, SourcePin1, 16);
    trigger_pin = '0;
    settle();
    clear_taken();
    next_phase(phase_edge);
    phase_edge += 4;
    at_edge(phase_edge - 3, 7.0);
    trigger_pin[1] = 1'b1;
    at_edge(phase_edge - 1, 5.0);
    software_trigger[0] = '1;
    at_edge(phase_edge + 1, 5.0);
    software_trigger[0] = '0;
    settle();
    check("pin and software meet, count", taken[1][0].size(), 1);
    if (taken[1][0].size() == 1) check("pin and software meet, cycle", taken[1][0][0], phase_edge + 1);

    // Source 7 selects nothing, neither pin nor software
    configure_channel(2, trigger_source_t'(3'd7), 16);
    trigger_pin = '0;
    settle();
    clear_taken();
    drive_pin(3, 1'b1, 7.0, sampled_edge);
    next_phase(phase_edge);
    software_trigger[0] = '1;
    at_edge(phase_edge + 1, 5.0);
    software_trigger[0] = '0;
    settle();
    check("source 7 takes nothing", taken[2][0].size(), 0);
  endtask

  // Software triggers of condition 1 from SYNC_TRIGGER bits 7:4, alone and with bits 3:0
  task automatic test_software_conditions();
    int phase_edge;

    $display("trigger: software triggers of both conditions");
    configure_all(SourceSoftware, 16);
    configure_channel(3, SourceNone, 16, 1);
    settle();
    clear_taken();
    next_phase(phase_edge);
    software_trigger[1] = 4'b1111;
    at_edge(phase_edge + 1, 5.0);
    software_trigger[1] = '0;
    settle();
    for (int channel = 0; channel < Channels; channel++) begin
      check($sformatf("bits 7:4, channel %0d condition 0", channel), taken[channel][0].size(), 0);
      check($sformatf("bits 7:4, channel %0d condition 1", channel), taken[channel][1].size(), channel < 3);
      if (taken[channel][1].size() == 1) begin
        check($sformatf("bits 7:4, channel %0d cycle", channel), taken[channel][1][0], phase_edge + 1);
      end
    end

    // Bits c and c + 4 in one write give both conditions in one cycle
    settle();
    clear_taken();
    next_phase(phase_edge);
    software_trigger[0] = 4'b0101;
    software_trigger[1] = 4'b0110;
    at_edge(phase_edge + 1, 5.0);
    software_trigger = '0;
    settle();
    for (int channel = 0; channel < Channels; channel++) begin
      int expected_0 = channel == 0 || channel == 2;
      int expected_1 = channel == 1 || channel == 2;
      check($sformatf("bits 0101 and 0110, channel %0d condition 0", channel), taken[channel][0].size(),
            expected_0);
      check($sformatf("bits 0101 and 0110, channel %0d condition 1", channel), taken[channel][1].size(),
            expected_1);
      for (int condition = 0; condition < Conditions; condition++) begin
        if (taken[channel][condition].size() == 1) begin
          check($sformatf("bits 0101 and 0110, channel %0d condition %0d cycle", channel, condition),
                taken[channel][condition][0], phase_edge + 1);
        end
      end
    end
  endtask

  // One holdoff window for both conditions of a channel
  task automatic test_shared_window();
    int first;
    int edge_at;

    $display("trigger: holdoff window shared by the conditions");
    for (int pin = 0; pin < TriggerPins; pin++) begin
      pin_config[pin].edge_select = 2'd3;
      pin_config[pin].filter_length = '0;
    end
    trigger_pin = '0;
    configure_all(SourceNone, 16);

    // A taken trigger of condition 0 closes the window for condition 1, and the reverse
    for (int opener = 0; opener < Conditions; opener++) begin
      for (int holdoff = 16; holdoff <= 30; holdoff += 14) begin
        int other = 1 - opener;
        configure_channel(0, SourcePin0, 16, opener);
        configure_channel(0, SourcePin1, holdoff, other);
        settle();
        clear_taken();
        drive_pin(0, !trigger_pin[0], 5.0, first);
        at_edge(first + holdoff - 1, 5.0);
        trigger_pin[1] = !trigger_pin[1];
        at_edge(first + holdoff, 5.0);
        trigger_pin[1] = !trigger_pin[1];
        settle();
        check($sformatf("window opened by condition %0d, count of condition %0d, holdoff %0d", opener, other,
                        holdoff), taken[0][other].size(), 1);
        if (taken[0][opener].size() == 1 && taken[0][other].size() == 1) begin
          check($sformatf("window opened by condition %0d, spacing to condition %0d, holdoff %0d", opener, other,
                          holdoff), taken[0][other][0] - taken[0][opener][0], holdoff);
        end
      end
      configure_all(SourceNone, 16);
    end

    // One pin on both conditions gives both in one cycle and opens the window once
    configure_channel(0, SourcePin0, 16, 0);
    configure_channel(0, SourcePin0, 16, 1);
    configure_channel(1, SourcePin0, 16, 1);
    settle();
    clear_taken();
    drive_pin(0, !trigger_pin[0], 5.0, first);
    at_edge(first + 15, 5.0);
    trigger_pin[0] = !trigger_pin[0];
    at_edge(first + 16, 5.0);
    trigger_pin[0] = !trigger_pin[0];
    settle();
    for (int condition = 0; condition < Conditions; condition++) begin
      check($sformatf("both from one pin, condition %0d count", condition), taken[0][condition].size(), 2);
      if (taken[0][condition].size() == 2) begin
        check($sformatf("both from one pin, condition %0d first cycle", condition), taken[0][condition][0],
              first + 3);
        check($sformatf("both from one pin, condition %0d spacing", condition),
              taken[0][condition][1] - taken[0][condition][0], 16);
      end
    end
    check("both from one pin, channel 1 condition 1 count", taken[1][1].size(), 2);
    if (taken[1][1].size() == 2 && taken[0][1].size() == 2) begin
      check("both from one pin, channel 1 condition 1 cycle", taken[1][1][0], taken[0][1][0]);
    end

    // Different holdoffs judged against the same window: 20 for condition 0, 30 for condition 1
    configure_all(SourceNone, 16);
    configure_channel(0, SourcePin0, 20, 0);
    configure_channel(0, SourcePin0, 30, 1);
    settle();
    clear_taken();
    drive_pin(0, !trigger_pin[0], 5.0, first);
    at_edge(first + 25, 5.0);
    trigger_pin[0] = !trigger_pin[0];
    at_edge(first + 55, 5.0);
    trigger_pin[0] = !trigger_pin[0];
    settle();
    check("holdoffs 20 and 30, condition 0 count", taken[0][0].size(), 3);
    check("holdoffs 20 and 30, condition 1 count", taken[0][1].size(), 2);
    if (taken[0][0].size() == 3 && taken[0][1].size() == 2) begin
      edge_at = first + 3;
      check("holdoffs 20 and 30, first pulse on both", taken[0][1][0] - taken[0][0][0], 0);
      check("holdoffs 20 and 30, condition 0 alone after 26", taken[0][0][1] - edge_at, 26);
      check("holdoffs 20 and 30, condition 1 after 30 from the last taken", taken[0][1][1] - taken[0][0][1], 30);
      check("holdoffs 20 and 30, condition 0 with it", taken[0][0][2], taken[0][1][1]);
    end

    // An ignored candidate of condition 1 does not restart the window of condition 0
    configure_channel(0, SourcePin0, 20, 0);
    configure_channel(0, SourcePin1, 20, 1);
    settle();
    clear_taken();
    drive_pin(0, !trigger_pin[0], 5.0, first);
    at_edge(first + 9, 5.0);
    trigger_pin[1] = !trigger_pin[1];
    at_edge(first + 19, 5.0);
    trigger_pin[0] = !trigger_pin[0];
    settle();
    check("ignored condition 1, condition 1 count", taken[0][1].size(), 0);
    check("ignored condition 1, condition 0 count", taken[0][0].size(), 2);
    if (taken[0][0].size() == 2) check("ignored condition 1, spacing", taken[0][0][1] - taken[0][0][0], 20);
    configure_all(SourceNone, 16);
  endtask

  initial begin
    edge_count = 0;
    errors = 0;

    // Expect a wrong latency with +extra_latency=<cycles> to see the bench fail
    if (!$value$plusargs("extra_latency=%d", extra_latency)) extra_latency = 0;
    checks = 0;
    rst_n = 1'b0;
    reg_phase = 1'b1;
    trigger_pin = '0;
    pin_config = '0;
    software_trigger = '0;
    trigger_config = '0;
    channel_enable = '1;
    at_edge(3, 5.0);
    rst_n = 1'b1;

    test_latency(2'b01);
    test_latency(2'b10);
    test_latency(2'b11);
    test_glitch();
    test_holdoff(0);
    test_holdoff(1);
    test_sources();
    test_software_conditions();
    test_shared_window();

    if (errors != 0) $fatal(1, "trigger: FAIL, %0d of %0d checks", errors, checks);
    $display("trigger: PASS, %0d checks", checks);
    $finish;
  end

endmodule
