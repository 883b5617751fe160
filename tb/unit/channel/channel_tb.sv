// Channel unit bench against the model

module channel_tb;

  import awg_pkg::*;

  localparam int TableDepth = 280;
  localparam int TriggerConditions = 2;
  localparam int MaximumCycles = 1 << 16;
  localparam int MaximumEvents = 1 << 14;
  localparam int DrainCycles = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_phase = 1'b0;
  logic [15:0] idle_value = '0;
  logic command_commit = 1'b0;
  logic command_run = 1'b0;
  logic command_stop = 1'b0;
  logic memory_write = 1'b0;
  logic memory_table = 1'b0;
  logic [11:0] memory_address = '0;
  logic [63:0] memory_data = '0;
  logic [71:0] memory_flip = '0;
  logic [TriggerConditions-1:0] trigger = '0;

  logic committing;
  logic commit_passed;
  logic commit_failed;
  logic [8:0] commit_entry;
  logic [2:0] commit_reason;
  logic armed;
  logic playing;
  logic written_since_commit;
  logic refused;
  logic corrected;
  logic uncorrectable;
  logic table_error;
  logic [3:0][15:0] stream;
  logic event_valid;
  logic [2:0] event_code;
  logic [8:0] event_entry;
  logic [1:0] event_offset;
  logic [1:0] event_ecc;
  logic event_condition;

  awg_channel #(
    .TableDepth(TableDepth),
    .TriggerConditions(TriggerConditions)
  ) dut (
    .clock_enable(1'b1),
    .*
  );

  always #12.5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reg_phase <= ~reg_phase;
  end

  // Case data from the model
  logic [63:0] wave_payload [4096];
  logic [63:0] table_payload [TableDepth];
  logic [71:0] wave_flip [4096];
  logic [71:0] table_flip [TableDepth];
  logic [63:0] expected_stream [MaximumCycles];
  logic [TriggerConditions-1:0] trigger_taken [MaximumCycles];
  int event_cycle [MaximumEvents];
  int event_fields [MaximumEvents][5];
  int case_cycles;
  int event_count;
  int expected_commit;
  int expected_corrected;
  int expected_uncorrectable;
  int expected_table_error;

  task automatic read_case(string folder);
    int handle;
    int count;
    int kind;
    int address;
    logic [71:0] mask;
    logic [63:0] word;
    int time_value;
    int taken;
    int fields [9];
    string line;
    string name;

    $readmemh({folder, "/channel0_wave.hex"}, wave_payload);
    handle = $fopen({folder, "/channel0_table.hex"}, "r");
    if (handle == 0) $fatal(1, "no table file in %s", folder);
    count = 0;
    while ($fgets(line, handle) != 0) begin
      if (count >= TableDepth || $sscanf(line, "%h", word) != 1) $fatal(1, "bad table line %0d", count);
      table_payload[count] = word;
      count++;
    end
    $fclose(handle);
    if (count != TableDepth) $fatal(1, "table file has %0d entries, not %0d", count, TableDepth);
    foreach (wave_flip[index]) wave_flip[index] = '0;
    foreach (table_flip[index]) table_flip[index] = '0;

    handle = $fopen({folder, "/channel0_inject.txt"}, "r");
    if (handle == 0) $fatal(1, "no inject file in %s", folder);
    while ($fscanf(handle, "%d %d %h", kind, address, mask) == 3) begin
      if (kind == 0) wave_flip[address] = mask;
      else table_flip[address] = mask;
    end
    $fclose(handle);

    // Read the taken triggers of each condition
    foreach (trigger_taken[index]) trigger_taken[index] = '0;
    for (int condition = 0; condition < TriggerConditions; condition++) begin
      if (condition == 0) name = {folder, "/channel0_triggers.txt"};
      else name = $sformatf("%s/channel0_triggers_%0d.txt", folder, condition);
      handle = $fopen(name, "r");
      if (handle == 0) $fatal(1, "no trigger file of condition %0d in %s", condition, folder);
      while ($fscanf(handle, "%d %d", time_value, taken) == 2) begin
        trigger_taken[time_value][condition] = taken != 0;
      end
      $fclose(handle);
    end

    handle = $fopen({folder, "/channel0_stream.txt"}, "r");
    if (handle == 0) $fatal(1, "no stream file in %s", folder);
    count = 0;
    while ($fgets(line, handle) != 0) begin
      if ($sscanf(line, "%h", word) != 1) $fatal(1, "bad stream line %0d", count);
      expected_stream[count] = word;
      count++;
    end
    $fclose(handle);
    case_cycles = count;

    handle = $fopen({folder, "/events.txt"}, "r");
    if (handle == 0) $fatal(1, "no event file in %s", folder);
    event_count = 0;
    while ($fgets(line, handle) != 0) begin
      if ($sscanf(line, "%d %d %d %d %d %d %d", fields[0], fields[1], fields[2], fields[3], fields[4],
                  fields[5], fields[6]) != 7) begin
        $fatal(1, "bad event line %0d", event_count);
      end
      if (fields[1] == 0) begin
        event_cycle[event_count] = fields[0];
        for (int index = 0; index < 5; index++) event_fields[event_count][index] = fields[index+2];
        event_count++;
      end
    end
    $fclose(handle);

    handle = $fopen({folder, "/channels.txt"}, "r");
    if (handle == 0) $fatal(1, "no channel file in %s", folder);
    if ($fscanf(handle, "%d %h %d %h %d %d %d %d %d", fields[0], idle_value, fields[1], expected_commit,
                expected_corrected, expected_uncorrectable, fields[2], expected_table_error, fields[3]) != 9) begin
      $fatal(1, "bad channel line");
    end
    $fclose(handle);
    $display("channel: case %s, %0d cycles, %0d events", folder, case_cycles, event_count);
  endtask

  // Drive one register-side request in a reg_phase cycle
  task automatic wait_register_cycle();
    @(negedge clk);
    while (!reg_phase) @(negedge clk);
  endtask

  task automatic write_memory(bit to_table, int address, logic [63:0] data, logic [71:0] flip);
    wait_register_cycle();
    memory_write = 1'b1;
    memory_table = to_table;
    memory_address = 12'(address);
    memory_data = data;
    memory_flip = flip;
    @(negedge clk);
    memory_write = 1'b0;
    memory_flip = '0;
  endtask

  task automatic command(int code);
    wait_register_cycle();
    command_commit = code == 1;
    command_run = code == 2;
    command_stop = code == 3;
    @(negedge clk);
    command_commit = 1'b0;
    command_run = 1'b0;
    command_stop = 1'b0;
  endtask

  int errors = 0;

  task automatic fail(string message);
    if (errors < 20) $display("channel: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  initial begin
    string folder;
    int start_cycle;
    int base;
    int next_event;
    int corrected_count;
    int uncorrectable_count;
    int table_error_count;
    int commit_register;
    bit refused_seen;

    if (!$value$plusargs("case=%s", folder)) $fatal(1, "no +case=<folder>");
    read_case(folder);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Load both memories through the register side
    $display("channel: writing %0d table entries and 4096 waveform words", TableDepth);
    for (int index = 0; index < TableDepth; index++) begin
      write_memory(1'b1, index, table_payload[index], table_flip[index]);
    end
    for (int index = 0; index < 4096; index++) begin
      write_memory(1'b0, index, wave_payload[index], wave_flip[index]);
    end
    if (!written_since_commit) fail("written_since_commit not set after writes");

    // Commit and compare the result with the model
    command(1);
    start_cycle = cycle;
    if (!committing) fail("COMMIT did not start");
    while (committing) @(negedge clk);
    commit_register = commit_failed ? {13'd0, commit_reason, 7'd0, commit_entry} : 0;
    $display("channel: COMMIT %s after %0d cycles, result %08h", commit_passed ? "passed" : "failed",
             cycle - start_cycle, commit_register);
    if (commit_passed == commit_failed) fail("COMMIT neither passed nor failed");
    if (commit_register != expected_commit) begin
      fail($sformatf("COMMIT result %08h, model %08h", commit_register, expected_commit));
    end

    // Run, and take cycle 0 of the model as the cycle after arming
    command(2);
    refused_seen = refused;
    start_cycle = cycle;
    if (commit_passed) begin
      while (!armed && cycle - start_cycle < 100) @(negedge clk);
      if (!armed) fail("not armed 100 cycles after RUN");
      $display("channel: armed %0d cycles after RUN", cycle - start_cycle);
    end else if (!refused_seen) begin
      fail("RUN after a failed COMMIT was not refused");
    end
    base = cycle + 1;

    // Play, drive the taken triggers and check every word and event
    next_event = 0;
    corrected_count = 0;
    uncorrectable_count = 0;
    table_error_count = 0;
    while (cycle < base + case_cycles + DrainCycles) begin
      int n;

      @(negedge clk);
      n = cycle - base;
      trigger = n >= 0 && n < case_cycles ? trigger_taken[n] : '0;
      if (n < 0) continue;
      if (n < case_cycles) begin
        if (stream !== expected_stream[n]) begin
          fail($sformatf("W[%0d] = %h, model %h", n, stream, expected_stream[n]));
        end
        if (event_valid) begin
          if (next_event >= event_count || event_cycle[next_event] != n
              || event_fields[next_event][0] != int'(event_code)
              || event_fields[next_event][1] != int'(event_entry)
              || event_fields[next_event][2] != int'(event_offset)
              || event_fields[next_event][3] != int'(event_ecc)
              || event_fields[next_event][4] != int'(event_condition)) begin
            fail({$sformatf("event at %0d code %0d entry %0d offset %0d ecc %0d condition %0d, ", n,
                            event_code, event_entry, event_offset, event_ecc, event_condition),
                  $sformatf("model %0d: %0d %0d %0d %0d %0d", event_cycle[next_event],
                            event_fields[next_event][0], event_fields[next_event][1],
                            event_fields[next_event][2], event_fields[next_event][3],
                            event_fields[next_event][4])});
          end
          next_event++;
        end else if (next_event < event_count && event_cycle[next_event] == n) begin
          fail($sformatf("missing event at %0d", n));
          next_event++;
        end
        if (table_error) table_error_count++;
        corrected_count += int'(corrected);
        uncorrectable_count += int'(uncorrectable);

        // Add the pulses still waiting in the backlog for words already played
        if (n == case_cycles - 1) begin
          corrected_count += int'(dut.funnel.corrected_backlog);
          uncorrectable_count += int'(dut.funnel.uncorrectable_backlog);
        end
      end
    end

    if (next_event != event_count) fail($sformatf("%0d of %0d events seen", next_event, event_count));
    if (corrected_count != expected_corrected || uncorrectable_count != expected_uncorrectable) begin
      fail($sformatf("ECC pulses %0d corrected %0d uncorrectable, model %0d %0d", corrected_count,
                     uncorrectable_count, expected_corrected, expected_uncorrectable));
    end
    if ((table_error_count != 0) != (expected_table_error != 0)) begin
      fail($sformatf("%0d table error pulses, model flag %0d", table_error_count, expected_table_error));
    end
    $display("channel: %0d words, %0d events, %0d corrected and %0d uncorrectable words",
             case_cycles, event_count, corrected_count, uncorrectable_count);

    // Stop, and expect a stop record and idle words from D cycles later when playing
    begin
      bit was_playing;
      int stop_cycle;
      int seen;

      wait_register_cycle();
      was_playing = dut.sequencer.run_state == dut.sequencer.StatePlaying;
      stop_cycle = cycle;
      command_stop = 1'b1;
      seen = 0;
      for (int step = 0; step < 8; step++) begin
        @(negedge clk);
        command_stop = 1'b0;
        if (event_valid && (event_code == EventStop || cycle == stop_cycle + TriggerCutDelay)) begin
          seen++;
          if (event_code != EventStop || cycle != stop_cycle + TriggerCutDelay || event_offset != 0
              || event_condition != 1'b0) begin
            fail($sformatf("event code %0d at STOP + %0d", event_code, cycle - stop_cycle));
          end
        end
        if (cycle >= stop_cycle + TriggerCutDelay && stream != {4{idle_value[15:1], 1'b0}}) begin
          fail($sformatf("word %h at STOP + %0d is not idle", stream, cycle - stop_cycle));
        end
      end
      if (seen != int'(was_playing)) fail($sformatf("%0d stop records, playing %0d", seen, was_playing));
      if (armed || playing) fail("still armed or playing after STOP");
      $display("channel: STOP %s playback", was_playing ? "ended" : "found no");
    end

    // Check that writes are refused only while running
    write_memory(1'b0, 0, wave_payload[0], '0);
    @(negedge clk);
    if (refused) fail("write refused after STOP");

    // Write during a COMMIT, which must finish with the same result and refuse RUN
    command(1);
    repeat (20) @(negedge clk);
    write_memory(1'b0, 1, wave_payload[1], '0);
    if (refused) fail("write during COMMIT refused");
    while (committing) @(negedge clk);
    if (commit_register != (commit_failed ? {13'd0, commit_reason, 7'd0, commit_entry} : 0)) begin
      fail("COMMIT result changed by a write during it");
    end
    if (!written_since_commit) fail("written_since_commit clear after a write during COMMIT");
    command(2);
    if (!refused) fail("RUN not refused after a write during COMMIT");
    $display("channel: write during COMMIT accepted, RUN refused after it");

    if (errors != 0) $fatal(1, "channel: FAIL, %0d errors", errors);
    $display("channel: PASS");
    $finish;
  end

endmodule
