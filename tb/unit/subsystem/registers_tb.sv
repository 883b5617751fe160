// Register logic unit bench

module registers_tb;

  import awg_pkg::*;
  import awg_sub_pkg::*;

  localparam int TableDepth = 280;
  localparam int TriggerConditions = 2;
  localparam int NominalAccessCycles = 4;
  localparam logic [DataBits-1:0] ConfigValue = 32'h0086_1184;

  // Addresses outside the map, and channel registers that refuse writes
  localparam int UnmappedCount = 6;
  localparam int ReadOnlyCount = 5;

  function automatic logic [AddressBits-1:0] unmapped_global(int index);
    case (index)
      0: return 23'h000007;
      1: return 23'h00000C;
      2: return 23'h00000F;
      3: return 23'h000012;
      4: return 23'h000100;
      default: return 23'h00FFFF;
    endcase
  endfunction

  function automatic logic [15:0] unmapped_channel(int index);
    case (index)
      0: return 16'h000B;
      1: return 16'h00FF;
      2: return 16'h03FF;
      3: return 16'h1FFF;
      4: return 16'h4000;
      default: return 16'hFFFF;
    endcase
  endfunction

  function automatic logic [15:0] read_only_channel(int index);
    case (index)
      0: return OffsetStatus;
      1: return OffsetCommitResult;
      2: return OffsetCorrectedCount;
      3: return OffsetUncorrectableCount;
      default: return OffsetBoundaryCount;
    endcase
  endfunction

  logic clk;
  logic rst_n;
  logic reg_phase;
  logic clk_divided;
  logic divided_enable;
  logic reg_request;
  logic reg_write;
  logic [AddressBits-1:0] reg_address;
  logic [DataBits-1:0] reg_write_data;
  logic reg_acknowledge;
  logic [DataBits-1:0] reg_read_data;
  logic reg_error;
  channel_state_t [Channels-1:0] channel_state;
  channel_pulse_t [Channels-1:0] channel_pulse;
  channel_control_t [Channels-1:0] channel_control;
  logic [Channels-1:0] channel_enable;
  pin_config_t [TriggerPins-1:0] pin_config;
  trigger_config_t [Channels-1:0][TriggerConditions-1:0] trigger_config;
  logic [TriggerConditions-1:0][Channels-1:0] software_trigger;

  clock_divider divider (
    .clk,
    .rst_n,
    .clk_divided,
    .enable(divided_enable),
    .phase(reg_phase)
  );

  awg_registers #(
    .TableDepth(TableDepth),
    .TriggerConditions(TriggerConditions),
    .HistoryWordsUsed(1)
  ) dut (
    .enable(divided_enable),
    .*
  );

  initial begin
    clk = 1'b0;
    forever #12.5 clk = ~clk;
  end

  // Number the cycles from the last reset release, cycle 0 first
  int cycle;
  int AccessCycles;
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
      $display("registers: FAIL %s: got 0x%0h, expected 0x%0h", what, got, expected);
    end
  endtask

  // Channel responder: acts on register-side inputs in reg_phase cycles like a channel
  typedef struct {
    int cycle;
    int channel;
    string kind;
    logic is_table;
    logic [WaveAddressBits-1:0] address;
    logic [63:0] data;
    logic [71:0] flip;
  } seen_t;

  seen_t seen [$];
  logic [Channels-1:0] refuse_next;
  logic [Channels-1:0] refused_pulse;

  always @(posedge clk) begin
    refused_pulse = '0;
    if (rst_n && reg_phase) begin
      for (int channel = 0; channel < Channels; channel++) begin
        automatic channel_control_t control = channel_control[channel];
        if (control.command_commit) seen.push_back('{cycle, channel, "commit", 0, 0, 0, 0});
        if (control.command_run) seen.push_back('{cycle, channel, "run", 0, 0, 0, 0});
        if (control.command_stop) seen.push_back('{cycle, channel, "stop", 0, 0, 0, 0});
        if (control.memory_write) begin
          seen.push_back('{cycle, channel, "write", control.memory_table, control.memory_address,
                           control.memory_data, control.memory_flip});
        end
        if (refuse_next[channel] && (control.command_commit || control.command_run || control.memory_write)) begin
          refused_pulse[channel] = 1'b1;
        end
      end
    end
    for (int channel = 0; channel < Channels; channel++) channel_pulse[channel].refused <= refused_pulse[channel];
  end

  // Software trigger pulses, seen in reg_phase cycles
  logic [TriggerConditions*Channels-1:0] software_seen [$];

  always @(posedge clk) begin
    if (rst_n && reg_phase && software_trigger != '0) software_seen.push_back(software_trigger);
  end

  // Host side: change the port only at the end of reg_phase cycles, sample acknowledge only in them
  int last_latency;
  int last_start;

  task automatic wait_phase_end();
    do @(posedge clk); while (!phase_of_cycle);
  endtask

  // Expect no error response anywhere with +unlisted_without_error to see the bench fail
  bit unlisted_without_error;

  task automatic access(logic write, logic [AddressBits-1:0] address, logic [DataBits-1:0] data,
                        output logic [DataBits-1:0] read_data, input logic hold = 1'b0,
                        input logic error_expected = 1'b0);
    int start;
    if (!reg_request) wait_phase_end();
    start = cycle;
    last_start = start;
    reg_request <= 1'b1;
    reg_write <= write;
    reg_address <= address;
    reg_write_data <= data;
    do @(negedge clk); while (!(reg_phase && reg_acknowledge));
    read_data = reg_read_data;
    check($sformatf("error response at 0x%0h", address), reg_error, error_expected && !unlisted_without_error);
    if (reg_error) check($sformatf("read data with the error response at 0x%0h", address), reg_read_data, 0);
    @(posedge clk);
    last_latency = cycle - start;
    if (!hold) reg_request <= 1'b0;
  endtask

  // Let the channel act on the last write, two cycles after the acknowledge
  task automatic let_channel_act();
    repeat (2) @(posedge clk);
  endtask

  task automatic write_register(logic [AddressBits-1:0] address, logic [DataBits-1:0] data);
    logic [DataBits-1:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(logic [AddressBits-1:0] address, output logic [DataBits-1:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic expect_read(string what, logic [AddressBits-1:0] address, logic [DataBits-1:0] expected);
    logic [DataBits-1:0] data;
    read_register(address, data);
    check(what, data, expected);
  endtask

  // Accesses that must get the error response
  task automatic refused_read(logic [AddressBits-1:0] address);
    logic [DataBits-1:0] data;
    access(1'b0, address, '0, data, 1'b0, 1'b1);
    check($sformatf("refused read at 0x%0h", address), data, 0);
  endtask

  task automatic refused_write(logic [AddressBits-1:0] address, logic [DataBits-1:0] data);
    logic [DataBits-1:0] ignored;
    access(1'b1, address, data, ignored, 1'b0, 1'b1);
  endtask

  function automatic logic [AddressBits-1:0] channel_address(int channel, logic [15:0] offset);
    return AddressBits'((channel + 1) * 32'h10000 + offset);
  endfunction

  task automatic pulse(int channel, string kind, int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      case (kind)
        "corrected": channel_pulse[channel].corrected <= 1'b1;
        "uncorrectable": channel_pulse[channel].uncorrectable <= 1'b1;
        "table_error": channel_pulse[channel].table_error <= 1'b1;
        "boundary": channel_pulse[channel].boundary <= 1'b1;
        "armed_rise": channel_pulse[channel].armed_rise <= 1'b1;
        default: $fatal(1, "unknown pulse %s", kind);
      endcase
    end
    @(posedge clk);
    channel_pulse[channel].corrected <= 1'b0;
    channel_pulse[channel].uncorrectable <= 1'b0;
    channel_pulse[channel].table_error <= 1'b0;
    channel_pulse[channel].boundary <= 1'b0;
    channel_pulse[channel].armed_rise <= 1'b0;
  endtask

  // Release in mid-cycle, so the next edge is the first one out of reset
  task automatic reset_core(int cycles);
    #3 rst_n = 1'b0;
    reg_request = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
  endtask

  // Global registers and the port timing
  task automatic test_global();
    logic [DataBits-1:0] data;
    logic [DataBits-1:0] first;

    $display("registers: global registers");
    expect_read("ID", 23'h000000, IdValue);
    check("access latency in cycles", last_latency, AccessCycles);
    expect_read("CONFIG", 23'h000001, ConfigValue);
    expect_read("SCRATCH after reset", 23'h000002, 0);
    write_register(23'h000002, 32'hDEADBEEF);
    check("write latency in cycles", last_latency, AccessCycles);
    expect_read("SCRATCH", 23'h000002, 32'hDEADBEEF);
    expect_read("CHANNEL_ENABLE after reset", 23'h000006, 32'hF);
    expect_read("write-only SYNC_RUN reads 0", 23'h000003, 0);
    expect_read("write-only SYNC_TRIGGER reads 0", 23'h000004, 0);
    expect_read("write-only SYNC_STOP reads 0", 23'h000005, 0);

    // Unmapped addresses and writes to read-only registers get the error response
    $display("registers: error responses of the global block");
    for (int i = 0; i < UnmappedCount; i++) begin
      refused_read(unmapped_global(i));
      refused_write(unmapped_global(i), 32'h1234);
    end
    refused_read(23'h050000);
    refused_read(23'h7FFFFF);
    refused_write(23'h7FFFFF, 32'h1);
    refused_write(23'h000000, 32'h1);
    refused_write(23'h000001, 32'h1);
    refused_write(23'h000010, 32'h1);
    refused_write(23'h000011, 32'h1);
    expect_read("ID after a refused write", 23'h000000, IdValue);
    expect_read("CONFIG after a refused write", 23'h000001, ConfigValue);
    expect_read("SCRATCH after refused writes", 23'h000002, 32'hDEADBEEF);

    for (int pin = 0; pin < TriggerPins; pin++) write_register(23'h000008 + 23'(pin), 32'hFFFF_FFF0 | 32'(pin));
    for (int pin = 0; pin < TriggerPins; pin++) begin
      expect_read($sformatf("PIN_CONFIG %0d", pin), 23'h000008 + 23'(pin), 32'h0000_0F00 | 32'(pin));
      check($sformatf("pin %0d edge", pin), pin_config[pin].edge_select, pin);
      check($sformatf("pin %0d filter", pin), pin_config[pin].filter_length, 15);
    end

    // Back-to-back requests, the next one presented at the acknowledge
    access(1'b0, 23'h000000, '0, first, 1'b1);
    access(1'b0, 23'h000002, '0, data, 1'b1);
    check("back-to-back latency", last_latency, AccessCycles);
    access(1'b0, 23'h000001, '0, data);
    check("back-to-back first", first, IdValue);

    // The cycle counter reads the number of the cycle that performs the access
    read_register(23'h000010, data);
    check("CYCLE_LOW is the access cycle", data, cycle - 1);
    check("CYCLE_LOW is even", data[0], 0);
    expect_read("CYCLE_HIGH", 23'h000011, 0);
  endtask

  // Channel registers, commands and memory writes
  task automatic test_channel(int channel);

    $display("registers: channel %0d", channel);
    expect_read("TRIGGER_1 after reset", channel_address(channel, OffsetTrigger1), 0);
    write_register(channel_address(channel, OffsetTrigger), 32'hFF12_3456);
    expect_read("TRIGGER", channel_address(channel, OffsetTrigger), 32'h0012_3406);
    check("trigger source", trigger_config[channel][0].source, 6);
    check("trigger holdoff", trigger_config[channel][0].holdoff, 16'h1234);
    expect_read("TRIGGER_1 kept by a TRIGGER write", channel_address(channel, OffsetTrigger1), 0);
    write_register(channel_address(channel, OffsetTrigger1), 32'hFFAB_CDEB);
    expect_read("TRIGGER_1", channel_address(channel, OffsetTrigger1), 32'h00AB_CD03);
    check("trigger 1 source", trigger_config[channel][1].source, 3);
    check("trigger 1 holdoff", trigger_config[channel][1].holdoff, 16'hABCD);
    expect_read("TRIGGER kept by a TRIGGER_1 write", channel_address(channel, OffsetTrigger), 32'h0012_3406);
    check("trigger source kept", trigger_config[channel][0].source, 6);
    write_register(channel_address(channel, OffsetIdleValue), 32'hFFFF_8001);
    expect_read("IDLE_VALUE", channel_address(channel, OffsetIdleValue), 32'h8001);
    check("idle value port", channel_control[channel].idle_value, 16'h8001);
    expect_read("write-only TABLE reads 0", channel_address(channel, OffsetTable), 0);
    expect_read("write-only last TABLE word reads 0", channel_address(channel, OffsetTable + 16'(2 * TableDepth - 1)), 0);
    expect_read("write-only WAVE reads 0", channel_address(channel, OffsetWave), 0);
    expect_read("write-only last WAVE word reads 0", channel_address(channel, 16'h3FFF), 0);
    expect_read("write-only COMMAND reads 0", channel_address(channel, OffsetCommand), 0);
    expect_read("write-only STATUS_CLEAR reads 0", channel_address(channel, OffsetStatusClear), 0);

    // Unmapped offsets and read-only registers of the channel block
    for (int i = 0; i < UnmappedCount; i++) begin
      refused_read(channel_address(channel, unmapped_channel(i)));
      refused_write(channel_address(channel, unmapped_channel(i)), 32'h1);
    end
    refused_read(channel_address(channel, OffsetTable + 16'(2 * TableDepth)));
    refused_read(channel_address(channel, 16'h07FF));
    for (int i = 0; i < ReadOnlyCount; i++) refused_write(channel_address(channel, read_only_channel(i)), 32'hFFFF_FFFF);
    expect_read("STATUS after refused writes", channel_address(channel, OffsetStatus), 0);

    // Commands reach the channel in one reg_phase cycle, two cycles after the access
    seen.delete();
    for (int value = 0; value < 5; value++) begin
      write_register(channel_address(channel, OffsetCommand), 32'(value));
    end
    let_channel_act();
    check("commands seen", seen.size(), 3);
    foreach (seen[i]) begin
      check($sformatf("command %0d channel", i), seen[i].channel, channel);
    end
    if (seen.size() == 3) begin
      check("COMMIT first", int'(seen[0].kind == "commit"), 1);
      check("RUN second", int'(seen[1].kind == "run"), 1);
      check("STOP third", int'(seen[2].kind == "stop"), 1);
    end

    // Memory writes carry the staged low word
    seen.delete();
    write_register(channel_address(channel, OffsetTable + 16'd2 * 16'd37), 32'h1111_2222);
    write_register(channel_address(channel, OffsetTable + 16'd2 * 16'd37 + 16'd1), 32'h3333_4444);
    write_register(channel_address(channel, OffsetWave + 16'd2 * 16'd4095), 32'h5555_6666);
    write_register(channel_address(channel, OffsetWave + 16'd2 * 16'd4095 + 16'd1), 32'h7777_8888);

    // Entry 279 is the last mapped one, and the words of entry 280 and above write nothing
    write_register(channel_address(channel, OffsetTable + 16'(2 * (TableDepth - 1))), 32'hAAAA_BBBB);
    refused_write(channel_address(channel, OffsetTable + 16'd2 * 16'(TableDepth)), 32'h9999_9999);
    refused_write(channel_address(channel, OffsetTable + 16'd2 * 16'(TableDepth) + 16'd1), 32'h9999_9999);
    refused_write(channel_address(channel, 16'h07FF), 32'h9999_9999);
    write_register(channel_address(channel, OffsetTable + 16'(2 * (TableDepth - 1)) + 16'd1), 32'hCCCC_DDDD);
    let_channel_act();
    check("memory writes seen", seen.size(), 3);
    if (seen.size() == 3) begin
      check("table write kind", seen[0].is_table, 1);
      check("table write address", seen[0].address, 37);
      check("table write data", seen[0].data, 64'h3333_4444_1111_2222);
      check("table write flip", seen[0].flip != 0, 0);
      check("wave write kind", seen[1].is_table, 0);
      check("wave write address", seen[1].address, 4095);
      check("wave write data", seen[1].data, 64'h7777_8888_5555_6666);
      check("entry 279 write kind", seen[2].is_table, 1);
      check("entry 279 write address", seen[2].address, TableDepth - 1);
      check("entry 279 write data, low word not taken from entry 280", seen[2].data, 64'hCCCC_DDDD_AAAA_BBBB);
    end
  endtask

  // Error injection arms clear after an accepted write of their kind only
  task automatic test_inject(int channel);
    logic [71:0] mask;

    $display("registers: injection on channel %0d", channel);
    mask = '0;
    mask[71] = 1'b1;
    mask[3] = 1'b1;
    write_register(channel_address(channel, OffsetInject), {14'd0, 2'b01, 1'b1, 7'd3, 1'b0, 7'd71});
    expect_read("INJECT armed for waveform", channel_address(channel, OffsetInject),
                {14'd0, 2'b01, 1'b1, 7'd3, 1'b0, 7'd71});

    // A table write is not its kind
    seen.delete();
    write_register(channel_address(channel, OffsetTable + 16'd1), 32'h0);
    expect_read("INJECT kept after a table write", channel_address(channel, OffsetInject) , {14'd0, 2'b01, 1'b1, 7'd3, 1'b0, 7'd71});

    // A refused waveform write keeps the arm
    refuse_next[channel] = 1'b1;
    write_register(channel_address(channel, OffsetWave + 16'd1), 32'h0);
    let_channel_act();
    refuse_next[channel] = 1'b0;
    expect_read("INJECT kept after a refused write", channel_address(channel, OffsetInject),
                {14'd0, 2'b01, 1'b1, 7'd3, 1'b0, 7'd71});
    expect_read("REFUSED set by the channel", channel_address(channel, OffsetStatus), 32'h20);
    write_register(channel_address(channel, OffsetStatusClear), 32'h20);

    // The accepted write takes the flips and clears the arm
    write_register(channel_address(channel, OffsetWave + 16'd3), 32'h0);
    expect_read("INJECT cleared", channel_address(channel, OffsetInject), {14'd0, 2'b00, 1'b1, 7'd3, 1'b0, 7'd71});
    write_register(channel_address(channel, OffsetWave + 16'd5), 32'h0);
    let_channel_act();
    check("writes seen", seen.size(), 4);
    if (seen.size() == 4) begin
      check("table write without flips", seen[0].flip, 0);
      check("refused write with flips", seen[1].flip, mask);
      check("accepted write with flips", seen[2].flip, mask);
      check("next write without flips", seen[3].flip, 0);
    end

    // Arm for tables with one bit and check the next table write
    seen.delete();
    write_register(channel_address(channel, OffsetInject), {14'd0, 2'b10, 1'b0, 7'd9, 1'b0, 7'd64});
    write_register(channel_address(channel, OffsetTable + 16'd1), 32'h0);
    write_register(channel_address(channel, OffsetTable + 16'd1), 32'h0);
    let_channel_act();
    mask = '0;
    mask[64] = 1'b1;
    if (seen.size() == 2) begin
      check("table flip", seen[0].flip, mask);
      check("second table write without flips", seen[1].flip, 0);
    end else check("table writes seen", seen.size(), 2);
  endtask

  // Status, sticky bits and counters
  task automatic test_status(int channel);
    $display("registers: status and counters on channel %0d", channel);
    channel_state[channel] = '0;
    channel_state[channel].committing = 1'b1;
    channel_state[channel].written_since_commit = 1'b1;
    channel_state[channel].commit_failed = 1'b1;
    channel_state[channel].commit_entry = 9'h1A5;
    channel_state[channel].commit_reason = 3'd5;
    expect_read("STATUS levels", channel_address(channel, OffsetStatus), 32'h111);
    expect_read("COMMIT_RESULT", channel_address(channel, OffsetCommitResult), 32'h0005_01A5);
    channel_state[channel] = '0;
    channel_state[channel].commit_passed = 1'b1;
    channel_state[channel].armed = 1'b1;
    channel_state[channel].playing = 1'b1;
    expect_read("STATUS levels again", channel_address(channel, OffsetStatus), 32'h00E);
    channel_state[channel] = '0;

    pulse(channel, "corrected", 5);
    pulse(channel, "uncorrectable", 3);
    pulse(channel, "table_error", 1);
    pulse(channel, "boundary", 7);
    expect_read("CORRECTED_COUNT", channel_address(channel, OffsetCorrectedCount), 5);
    expect_read("UNCORRECTABLE_COUNT", channel_address(channel, OffsetUncorrectableCount), 3);
    expect_read("BOUNDARY_COUNT", channel_address(channel, OffsetBoundaryCount), 7);
    expect_read("STATUS sticky", channel_address(channel, OffsetStatus), 32'hC0);
    write_register(channel_address(channel, OffsetStatusClear), 32'h40);
    expect_read("STATUS after clearing bit 6", channel_address(channel, OffsetStatus), 32'h80);
    write_register(channel_address(channel, OffsetStatusClear), 32'hFFFF_FFFF);
    expect_read("STATUS after clearing all", channel_address(channel, OffsetStatus), 32'h0);
    expect_read("counters survive STATUS_CLEAR", channel_address(channel, OffsetCorrectedCount), 5);

    // Arming clears the boundary count
    pulse(channel, "armed_rise", 1);
    pulse(channel, "boundary", 2);
    expect_read("BOUNDARY_COUNT after arming", channel_address(channel, OffsetBoundaryCount), 2);
  endtask

  // SYNC registers, channel enable and refusals
  task automatic test_sync();
    logic [DataBits-1:0] data;

    $display("registers: channel sync and enable");
    seen.delete();
    write_register(23'h000003, 32'hB);
    let_channel_act();
    check("SYNC_RUN commands", seen.size(), 3);
    foreach (seen[i]) begin
      check($sformatf("SYNC_RUN %0d kind", i), int'(seen[i].kind == "run"), 1);
      check($sformatf("SYNC_RUN %0d cycle", i), seen[i].cycle, seen[0].cycle);
    end

    // Arming channels look busy until they show a state, so stop them
    write_register(23'h000005, 32'hF);
    let_channel_act();
    seen.delete();
    write_register(23'h000005, 32'h6);
    let_channel_act();
    check("SYNC_STOP commands", seen.size(), 2);
    if (seen.size() == 2) check("SYNC_STOP one cycle", seen[1].cycle, seen[0].cycle);

    software_seen.delete();
    write_register(23'h000004, 32'h5);
    write_register(23'h000004, 32'hA0);
    write_register(23'h000004, 32'hFFFF_FF3C);
    let_channel_act();
    check("SYNC_TRIGGER pulses", software_seen.size(), 3);
    if (software_seen.size() == 3) begin
      check("SYNC_TRIGGER condition 0 channels", software_seen[0], 8'h05);
      check("SYNC_TRIGGER condition 1 channels from bits 7:4", software_seen[1], 8'hA0);
      check("SYNC_TRIGGER both conditions, bits above 7 ignored", software_seen[2], 8'h3C);
    end

    // Disable channel 1 while channel 2 plays, so channel 2 is refused
    channel_state[2].playing = 1'b1;
    write_register(23'h000006, 32'h9);
    expect_read("CHANNEL_ENABLE keeps the busy channel", 23'h000006, 32'hD);
    check("enable port", channel_enable, 4'hD);
    expect_read("REFUSED on the busy channel", channel_address(2, OffsetStatus), 32'h28);
    expect_read("no REFUSED on the idle channel", channel_address(1, OffsetStatus), 32'h0);
    channel_state[2].playing = 1'b0;
    write_register(channel_address(2, OffsetStatusClear), 32'h20);

    // A disabled channel refuses commands and memory writes
    seen.delete();
    write_register(channel_address(1, OffsetCommand), 32'd1);
    write_register(channel_address(1, OffsetWave), 32'h1234);
    write_register(channel_address(1, OffsetWave + 16'd1), 32'h1234);
    write_register(23'h000003, 32'h2);
    let_channel_act();
    check("disabled channel gets nothing", seen.size(), 0);
    expect_read("REFUSED on the disabled channel", channel_address(1, OffsetStatus), 32'h20);
    write_register(channel_address(1, OffsetIdleValue), 32'h44);
    expect_read("disabled channel registers still written", channel_address(1, OffsetIdleValue), 32'h44);

    // RUN accepted by the channel keeps it busy until armed shows
    write_register(23'h000006, 32'hF);
    write_register(channel_address(3, OffsetCommand), 32'd2);
    write_register(23'h000006, 32'h7);
    expect_read("disable refused while arming", 23'h000006, 32'hF);
    channel_state[3].armed = 1'b1;
    repeat (8) @(posedge clk);
    channel_state[3].armed = 1'b0;
    write_register(23'h000006, 32'h7);
    expect_read("disable accepted once idle", 23'h000006, 32'h7);

    // RUN refused by the channel does not keep it busy
    write_register(23'h000006, 32'hF);
    refuse_next[3] = 1'b1;
    write_register(channel_address(3, OffsetCommand), 32'd2);
    let_channel_act();
    refuse_next[3] = 1'b0;
    write_register(23'h000006, 32'h7);
    expect_read("disable accepted after a refused RUN", 23'h000006, 32'h7);
    write_register(23'h000006, 32'hF);
    for (int channel = 0; channel < Channels; channel++) begin
      write_register(channel_address(channel, OffsetStatusClear), 32'hE0);
    end
  endtask

  // Core reset in mid-traffic, then an access in the first reg_phase cycle after it
  task automatic test_reset();
    logic [DataBits-1:0] data;

    $display("registers: core reset in mid-traffic");
    write_register(23'h000002, 32'hCAFE);
    write_register(channel_address(0, OffsetIdleValue), 32'h77);
    write_register(channel_address(0, OffsetTrigger1), 32'h0001_0002);
    wait_phase_end();
    reg_request <= 1'b1;
    reg_write <= 1'b1;
    reg_address <= 23'h000002;
    reg_write_data <= 32'h5555;
    @(posedge clk);
    reset_core(3);
    expect_read("SCRATCH cleared by reset", 23'h000002, 0);
    check("request raised at the end of cycle 0", last_start, -1);
    check("access latency after reset", last_latency, AccessCycles);
    expect_read("IDLE_VALUE cleared by reset", channel_address(0, OffsetIdleValue), 0);
    expect_read("TRIGGER_1 cleared by reset", channel_address(0, OffsetTrigger1), 0);
    check("trigger 1 port cleared by reset", trigger_config[0][1], 0);
    expect_read("CHANNEL_ENABLE back to 0xF", 23'h000006, 32'hF);
  endtask

  initial begin
    errors = 0;
    checks = 0;
    reg_request = 1'b0;

    // Expect a wrong access latency with +access_cycles=<cycles> to see the bench fail
    if (!$value$plusargs("access_cycles=%d", AccessCycles)) AccessCycles = NominalAccessCycles;
    unlisted_without_error = $test$plusargs("unlisted_without_error");
    reg_write = 1'b0;
    reg_address = '0;
    reg_write_data = '0;
    channel_state = '0;
    channel_pulse = '0;
    refuse_next = '0;

    // Give rst_n a falling edge, which alone clears the divided-clock flops
    rst_n = 1'b1;
    reset_core(3);

    test_global();
    for (int channel = 0; channel < Channels; channel++) test_channel(channel);
    test_inject(2);
    test_status(1);
    test_sync();
    test_reset();

    if (errors != 0) $fatal(1, "registers: FAIL, %0d of %0d checks", errors, checks);
    $display("registers: PASS, %0d checks", checks);
    $finish;
  end

endmodule
