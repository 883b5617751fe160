// Register and configuration logic

module awg_registers
  import awg_pkg::*;
  import awg_sub_pkg::*;
#(
  parameter int TableDepth = 280,
  parameter int TriggerConditions = 2,
  parameter int HistoryWordsUsed = 1
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            reg_phase,
  input  logic                            clk_divided,
  input  logic                            enable,

  input  logic                            reg_request,
  input  logic                            reg_write,
  input  logic [AddressBits-1:0]          reg_address,
  input  logic [DataBits-1:0]             reg_write_data,
  output logic                            reg_acknowledge,
  output logic [DataBits-1:0]             reg_read_data,
  output logic                            reg_error,

  input  channel_state_t [Channels-1:0]   channel_state,
  input  channel_pulse_t [Channels-1:0]   channel_pulse,
  output channel_control_t [Channels-1:0] channel_control,
  output logic [Channels-1:0]             channel_enable,

  output pin_config_t [TriggerPins-1:0]   pin_config,
  output trigger_config_t [Channels-1:0][TriggerConditions-1:0] trigger_config,
  output logic [TriggerConditions-1:0][Channels-1:0] software_trigger
);

  localparam logic [DataBits-1:0] ConfigValue = {
    7'd0,
    4'(TriggerCutDelay),
    3'(HistoryWordsUsed),
    2'(TriggerConditions),
    12'(TableDepth),
    4'(Channels)
  };

  // The divided-clock flops sample the port and the channel outputs only
  // through copies taken at the end of cycles without reg_phase. In silicon
  // the divided clock is a flop output, so a core-clock value that changed on
  // the same edge would be captured new in simulation and old on the FPGA.

  // Capture the request
  logic request;
  logic request_write;
  logic [AddressBits-1:0] request_address;
  logic [DataBits-1:0] request_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else if (!reg_phase) begin
      request <= reg_request;
      request_write <= reg_write;
      request_address <= reg_address;
      request_data <= reg_write_data;
    end
  end

  // Capture channel state and sum the pulses of each divided-clock cycle
  channel_state_t [Channels-1:0] state;
  channel_count_t [Channels-1:0] count;

  function automatic logic [1:0] add_pulses(logic first, logic second);
    return {1'b0, first} + {1'b0, second};
  endfunction

  for (genvar channel = 0; channel < Channels; channel++) begin : g_capture
    channel_pulse_t held;
    channel_pulse_t pulse;

    assign pulse = channel_pulse[channel];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[channel] <= '0;
        held <= '0;
        count[channel] <= '0;
      end else if (reg_phase) begin
        held <= pulse;
      end else begin
        state[channel] <= channel_state[channel];
        count[channel].refused <= add_pulses(held.refused, pulse.refused);
        count[channel].corrected <= add_pulses(held.corrected, pulse.corrected);
        count[channel].uncorrectable <= add_pulses(held.uncorrectable, pulse.uncorrectable);
        count[channel].table_error <= add_pulses(held.table_error, pulse.table_error);
        count[channel].boundary <= add_pulses(held.boundary, pulse.boundary);
        count[channel].armed_rise <= add_pulses(held.armed_rise, pulse.armed_rise);
      end
    end
  end

  // Decode the access
  logic access;
  logic read_access;
  logic write_access;
  logic [6:0] block;
  logic [15:0] offset;
  logic global_write;

  assign access = request && !reg_acknowledge;
  assign read_access = access && !request_write;
  assign write_access = access && request_write;
  assign block = request_address[AddressBits-1:16];
  assign offset = request_address[15:0];
  assign global_write = write_access && block == '0;

  // Global registers
  logic [DataBits-1:0] scratch;
  logic [63:0] cycle_count;
  logic [DataBits-1:0] cycle_high;
  logic [Channels-1:0] busy;
  logic [DataBits-1:0] global_read;

  always_ff @(posedge clk_divided or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
      cycle_count <= '0;
      cycle_high <= '0;
      channel_enable <= '1;
      software_trigger <= '0;
    end else if (enable) begin
      cycle_count <= cycle_count + 64'd2;
      software_trigger <= '0;

      if (read_access && block == '0 && offset == OffsetCycleLow) cycle_high <= cycle_count[63:32];

      if (global_write) begin
        case (offset)
          OffsetScratch: scratch <= request_data;
          OffsetSyncTrigger: software_trigger <= request_data[TriggerConditions*Channels-1:0];
          OffsetChannelEnable: channel_enable <= request_data[Channels-1:0] | (channel_enable & busy);
          default: ;
        endcase
      end
    end
  end

  // Pin configuration
  logic [DataBits-1:0] pin_read [TriggerPins];

  for (genvar pin = 0; pin < TriggerPins; pin++) begin : g_pin
    always_ff @(posedge clk_divided or negedge rst_n) begin
      if (!rst_n) begin
        pin_config[pin] <= '0;
      end else if (enable && global_write && offset == OffsetPinConfig + 16'(pin)) begin
        pin_config[pin].edge_select <= request_data[1:0];
        pin_config[pin].filter_length <= request_data[11:8];
      end
    end

    assign pin_read[pin] = {20'd0, pin_config[pin].filter_length, 6'd0, pin_config[pin].edge_select};
  end

  logic pin_selected;
  logic [1:0] pin_index;
  logic [DataBits-1:0] cycle_low;

  assign pin_selected = offset[15:2] == OffsetPinConfig[15:2];
  assign pin_index = offset[1:0];
  assign cycle_low = cycle_count[31:0];

  always_comb begin
    case (offset)
      OffsetId: global_read = IdValue;
      OffsetConfig: global_read = ConfigValue;
      OffsetScratch: global_read = scratch;
      OffsetChannelEnable: global_read = DataBits'(channel_enable);
      OffsetCycleLow: global_read = cycle_low;
      OffsetCycleHigh: global_read = cycle_high;
      default: global_read = pin_selected ? pin_read[pin_index] : '0;
    endcase
  end

  // Channel registers
  function automatic logic [DataBits-1:0] saturating_add(logic [DataBits-1:0] value, logic [1:0] increment);
    logic [DataBits:0] sum;
    sum = {1'b0, value} + (DataBits+1)'(increment);
    return sum[DataBits] ? '1 : sum[DataBits-1:0];
  endfunction

  logic [DataBits-1:0] channel_read [Channels];

  for (genvar channel = 0; channel < Channels; channel++) begin : g_channel
    logic selected;
    logic channel_write;
    logic table_hit;
    logic wave_hit;
    logic high_word;
    logic commit_request;
    logic run_request;
    logic stop_request;
    logic memory_request;
    logic refused_here;

    logic [6:0] inject_bit_a;
    logic [6:0] inject_bit_b;
    logic inject_b_enable;
    logic [1:0] inject_arm;
    logic [1:0] inject_issued;
    logic [1:0] inject_waiting;
    logic [1:0] inject_consumed;
    logic [1:0] inject_arm_now;
    logic [MemoryFlipBits-1:0] inject_mask;
    logic [DataBits-1:0] table_low;
    logic [DataBits-1:0] wave_low;
    logic sticky_refused;
    logic sticky_uncorrectable;
    logic sticky_table_error;
    logic arming;
    logic [DataBits-1:0] corrected_count;
    logic [DataBits-1:0] uncorrectable_count;
    logic [DataBits-1:0] boundary_count;

    assign selected = block == 7'(channel + 1);
    assign channel_write = write_access && selected;
    assign table_hit = offset >= OffsetTable && offset < OffsetTable + 16'(2 * TableDepth);
    assign wave_hit = offset[15:13] == OffsetWave[15:13];
    assign high_word = offset[0];

    // Collect the commands from COMMAND and the SYNC registers
    assign commit_request = channel_write && offset == OffsetCommand && request_data == CommandCommit;
    assign run_request = (channel_write && offset == OffsetCommand && request_data == CommandRun)
                         || (global_write && offset == OffsetSyncRun && request_data[channel]);
    assign stop_request = (channel_write && offset == OffsetCommand && request_data == CommandStop)
                          || (global_write && offset == OffsetSyncStop && request_data[channel]);
    assign memory_request = channel_write && (table_hit || wave_hit);

    // Treat RUN as engaged until the channel shows armed, playing or a refusal
    assign busy[channel] = state[channel].committing || state[channel].armed || state[channel].playing
                           || (arming && count[channel].refused == '0);

    // Refuse commands and memory writes while the clock is off, and a disable while busy
    assign refused_here = (!channel_enable[channel] && (commit_request || run_request || stop_request
                                                       || memory_request))
                          || (global_write && offset == OffsetChannelEnable && channel_enable[channel]
                              && !request_data[channel] && busy[channel]);

    // Release an injection arm two divided cycles after its write unless the channel refused it
    assign inject_consumed = count[channel].refused == '0 ? inject_waiting : 2'b00;
    assign inject_arm_now = inject_arm & ~inject_consumed;

    always_comb begin
      inject_mask = MemoryFlipBits'(1) << inject_bit_a;
      if (inject_b_enable) inject_mask |= MemoryFlipBits'(1) << inject_bit_b;
    end

    always_ff @(posedge clk_divided or negedge rst_n) begin
      if (!rst_n) begin
        channel_control[channel] <= '0;
        inject_bit_a <= '0;
        inject_bit_b <= '0;
        inject_b_enable <= 1'b0;
        inject_arm <= '0;
        inject_issued <= '0;
        inject_waiting <= '0;
        table_low <= '0;
        wave_low <= '0;
        sticky_refused <= 1'b0;
        sticky_uncorrectable <= 1'b0;
        sticky_table_error <= 1'b0;
        arming <= 1'b0;
        corrected_count <= '0;
        uncorrectable_count <= '0;
        boundary_count <= '0;
      end else if (enable) begin
        channel_control[channel].command_commit <= 1'b0;
        channel_control[channel].command_run <= 1'b0;
        channel_control[channel].command_stop <= 1'b0;
        channel_control[channel].memory_write <= 1'b0;
        inject_issued <= '0;
        inject_waiting <= inject_issued;
        inject_arm <= inject_arm_now;

        // Issue commands to a running channel
        if (channel_enable[channel]) begin
          channel_control[channel].command_commit <= commit_request;
          channel_control[channel].command_run <= run_request;
          channel_control[channel].command_stop <= stop_request;
        end

        if (channel_enable[channel] && run_request) arming <= 1'b1;
        else if (state[channel].armed || state[channel].playing || count[channel].refused != '0
                 || (channel_enable[channel] && stop_request)) arming <= 1'b0;

        // Stage the low words and write on the high words
        if (memory_request && channel_enable[channel]) begin
          if (!high_word) begin
            if (table_hit) table_low <= request_data;
            else wave_low <= request_data;
          end else begin
            channel_control[channel].memory_write <= 1'b1;
            channel_control[channel].memory_table <= table_hit;
            channel_control[channel].memory_address <= table_hit ? WaveAddressBits'(offset[9:1])
                                                                 : offset[12:1];
            channel_control[channel].memory_data <= {request_data, table_hit ? table_low : wave_low};
            channel_control[channel].memory_flip <= inject_arm_now[table_hit] ? inject_mask : '0;
            inject_issued <= {table_hit && inject_arm_now[1], !table_hit && inject_arm_now[0]};
          end
        end

        // Write the configuration registers
        if (channel_write) begin
          case (offset)
            OffsetIdleValue: channel_control[channel].idle_value <= request_data[15:0];
            OffsetInject: begin
              inject_bit_a <= request_data[6:0];
              inject_bit_b <= request_data[14:8];
              inject_b_enable <= request_data[15];
              inject_arm <= request_data[17:16];
            end
            default: ;
          endcase
        end

        // Keep the sticky status bits, a new event winning over a clear
        sticky_refused <= (sticky_refused && !(channel_write && offset == OffsetStatusClear && request_data[5]))
                          || count[channel].refused != '0 || refused_here;
        sticky_uncorrectable <= (sticky_uncorrectable
                                 && !(channel_write && offset == OffsetStatusClear && request_data[6]))
                                || count[channel].uncorrectable != '0;
        sticky_table_error <= (sticky_table_error
                               && !(channel_write && offset == OffsetStatusClear && request_data[7]))
                              || count[channel].table_error != '0;

        // Count played words and boundaries
        corrected_count <= saturating_add(corrected_count, count[channel].corrected);
        uncorrectable_count <= saturating_add(uncorrectable_count, count[channel].uncorrectable);
        if (count[channel].armed_rise != '0) boundary_count <= DataBits'(count[channel].boundary);
        else boundary_count <= boundary_count + DataBits'(count[channel].boundary);
      end
    end

    // Read the channel registers
    logic [DataBits-1:0] status_value;
    logic [DataBits-1:0] commit_value;
    logic [DataBits-1:0] trigger_value [TriggerConditions];
    logic [DataBits-1:0] idle_value;
    logic [DataBits-1:0] inject_value;

    assign status_value = {
      23'd0,
      state[channel].commit_failed,
      sticky_table_error,
      sticky_uncorrectable,
      sticky_refused,
      state[channel].written_since_commit,
      state[channel].playing,
      state[channel].armed,
      state[channel].commit_passed,
      state[channel].committing
    };
    assign commit_value = {13'd0, state[channel].commit_reason, 7'd0, state[channel].commit_entry};

    // Keep the source and holdoff of each trigger condition
    for (genvar condition = 0; condition < TriggerConditions; condition++) begin : g_trigger
      always_ff @(posedge clk_divided or negedge rst_n) begin
        if (!rst_n) begin
          trigger_config[channel][condition] <= '0;
        end else if (enable && channel_write && offset == trigger_offset(condition)) begin
          trigger_config[channel][condition].source <= trigger_source_t'(request_data[2:0]);
          trigger_config[channel][condition].holdoff <= request_data[23:8];
        end
      end

      assign trigger_value[condition] = {8'd0, trigger_config[channel][condition].holdoff, 5'd0,
                                         trigger_config[channel][condition].source};
    end

    assign idle_value = {16'd0, channel_control[channel].idle_value};
    assign inject_value = {14'd0, inject_arm, inject_b_enable, inject_bit_b, 1'b0, inject_bit_a};

    always_comb begin
      case (offset)
        OffsetStatus: channel_read[channel] = status_value;
        OffsetCommitResult: channel_read[channel] = commit_value;
        OffsetIdleValue: channel_read[channel] = idle_value;
        OffsetInject: channel_read[channel] = inject_value;
        OffsetCorrectedCount: channel_read[channel] = corrected_count;
        OffsetUncorrectableCount: channel_read[channel] = uncorrectable_count;
        OffsetBoundaryCount: channel_read[channel] = boundary_count;
        default: channel_read[channel] = '0;
      endcase
      for (int condition = 0; condition < TriggerConditions; condition++) begin
        if (offset == trigger_offset(condition)) channel_read[channel] = trigger_value[condition];
      end
    end
  end

  // Answer the access
  logic [DataBits-1:0] read_value;

  always_comb begin
    read_value = '0;
    if (block == '0) read_value = global_read;
    for (int channel = 0; channel < Channels; channel++) begin
      if (block == 7'(channel + 1)) read_value = channel_read[channel];
    end
  end

  // Check the address against the map
  // An unmapped address and a write to a read-only register get the error
  // response and change nothing. A write-only register reads as 0 without one.
  logic global_mapped;
  logic global_read_only;
  logic channel_mapped;
  logic channel_read_only;
  logic refused_address;
  logic memory_offset;

  assign memory_offset = (offset >= OffsetTable && offset < OffsetTable + 16'(2 * TableDepth))
                         || offset[15:13] == OffsetWave[15:13];

  always_comb begin
    global_read_only = 1'b0;
    case (offset)
      OffsetId, OffsetConfig, OffsetCycleLow, OffsetCycleHigh: begin
        global_mapped = 1'b1;
        global_read_only = 1'b1;
      end
      OffsetScratch, OffsetSyncRun, OffsetSyncTrigger, OffsetSyncStop, OffsetChannelEnable: global_mapped = 1'b1;
      default: global_mapped = pin_selected;
    endcase
  end

  always_comb begin
    channel_read_only = 1'b0;
    case (offset)
      OffsetStatus, OffsetCommitResult, OffsetCorrectedCount, OffsetUncorrectableCount, OffsetBoundaryCount: begin
        channel_mapped = 1'b1;
        channel_read_only = 1'b1;
      end
      OffsetCommand, OffsetStatusClear, OffsetIdleValue, OffsetInject: channel_mapped = 1'b1;
      default: channel_mapped = memory_offset;
    endcase
    for (int condition = 0; condition < TriggerConditions; condition++) begin
      if (offset == trigger_offset(condition)) channel_mapped = 1'b1;
    end
  end

  always_comb begin
    if (block == '0) refused_address = !global_mapped || (request_write && global_read_only);
    else if (block <= 7'(Channels)) refused_address = !channel_mapped || (request_write && channel_read_only);
    else refused_address = 1'b1;
  end

  always_ff @(posedge clk_divided or negedge rst_n) begin
    if (!rst_n) begin
      reg_acknowledge <= 1'b0;
      reg_read_data <= '0;
      reg_error <= 1'b0;
    end else if (enable) begin
      reg_acknowledge <= access;
      reg_error <= access && refused_address;
      if (access) reg_read_data <= request_write || refused_address ? '0 : read_value;
    end
  end

endmodule
