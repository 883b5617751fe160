// AWG subsystem

module awg_subsystem
  import awg_pkg::*;
  import awg_sub_pkg::*;
#(
  parameter int TableDepth = 280,
  parameter int TriggerConditions = 2
) (
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic                                                  scan_enable,
  input  logic [TriggerPins-1:0]                                trigger_pin,

  output logic                                                  reg_phase,
  input  logic                                                  reg_request,
  input  logic                                                  reg_write,
  input  logic [AddressBits-1:0]                                reg_address,
  input  logic [DataBits-1:0]                                   reg_write_data,
  output logic                                                  reg_acknowledge,
  output logic [DataBits-1:0]                                   reg_read_data,
  output logic                                                  reg_error,

  output logic [Channels-1:0][OutputSamples-1:0][SampleBits-1:0] sample,
  output logic [Channels-1:0][OutputSamples-1:0]                 marker,
  output logic [Channels-1:0]                                   event_valid,
  output logic [Channels-1:0][2:0]                              event_code,
  output logic [Channels-1:0][EntryBits-1:0]                    event_entry,
  output logic [Channels-1:0][1:0]                              event_offset,
  output logic [Channels-1:0][1:0]                              event_ecc,
  output logic [Channels-1:0]                                   event_condition
);

  // Divided clock for the registers
  logic clk_divided;
  logic divided_enable;

  clock_divider divider (
    .clk,
    .rst_n,
    .clk_divided,
    .enable(divided_enable),
    .phase(reg_phase)
  );

  // Registers
  channel_state_t [Channels-1:0] channel_state;
  channel_pulse_t [Channels-1:0] channel_pulse;
  channel_control_t [Channels-1:0] channel_control;
  logic [Channels-1:0] channel_enable;
  pin_config_t [TriggerPins-1:0] pin_config;
  trigger_config_t [Channels-1:0][TriggerConditions-1:0] trigger_config;
  logic [TriggerConditions-1:0][Channels-1:0] software_trigger;

  awg_registers #(
    .TableDepth(TableDepth),
    .TriggerConditions(TriggerConditions),
    .HistoryWordsUsed(awg_channel_pkg::HeadWords)
  ) registers (
    .clk,
    .rst_n,
    .reg_phase,
    .clk_divided,
    .enable(divided_enable),
    .reg_request,
    .reg_write,
    .reg_address,
    .reg_write_data,
    .reg_acknowledge,
    .reg_read_data,
    .reg_error,
    .channel_state,
    .channel_pulse,
    .channel_control,
    .channel_enable,
    .pin_config,
    .trigger_config,
    .software_trigger
  );

  // Triggers
  logic [Channels-1:0][TriggerConditions-1:0] trigger;

  awg_trigger #(
    .TriggerConditions(TriggerConditions)
  ) trigger_conditioning (
    .clk,
    .rst_n,
    .reg_phase,
    .trigger_pin,
    .pin_config,
    .software_trigger,
    .trigger_config,
    .channel_enable,
    .trigger
  );

  // Channels
  for (genvar channel = 0; channel < Channels; channel++) begin : g_channel
    logic clk_gated;
    logic gate_enable;
    logic running;
    logic live;
    logic armed_previous;
    logic [Lanes-1:0][SampleBits-1:0] stream;
    logic [Lanes-1:0][SampleBits-1:0] filter_input;
    logic refused;
    logic corrected;
    logic uncorrectable;
    logic table_error;
    logic channel_event;

    clock_gate gate (
      .clk,
      .enable_next(channel_enable[channel]),
      .scan_enable,
      .clk_gated,
      .enable(gate_enable)
    );

    // Follow the gate: running means the channel is clocked at the end of this
    // cycle, live means it was clocked at the start, so its outputs are fresh
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        running <= 1'b1;
        live <= 1'b1;
        armed_previous <= 1'b0;
      end else begin
        running <= channel_enable[channel];
        live <= running;
        armed_previous <= channel_state[channel].armed;
      end
    end

    awg_channel #(
      .TableDepth(TableDepth),
      .TriggerConditions(TriggerConditions)
    ) channel_unit (
      .clk(clk_gated),
      .clock_enable(gate_enable),
      .rst_n,
      .reg_phase,
      .idle_value(channel_control[channel].idle_value),
      .command_commit(channel_control[channel].command_commit),
      .command_run(channel_control[channel].command_run),
      .command_stop(channel_control[channel].command_stop),
      .memory_write(channel_control[channel].memory_write),
      .memory_table(channel_control[channel].memory_table),
      .memory_address(channel_control[channel].memory_address),
      .memory_data(channel_control[channel].memory_data),
      .memory_flip(channel_control[channel].memory_flip),
      .trigger(trigger[channel]),
      .committing(channel_state[channel].committing),
      .commit_passed(channel_state[channel].commit_passed),
      .commit_failed(channel_state[channel].commit_failed),
      .commit_entry(channel_state[channel].commit_entry),
      .commit_reason(channel_state[channel].commit_reason),
      .armed(channel_state[channel].armed),
      .playing(channel_state[channel].playing),
      .written_since_commit(channel_state[channel].written_since_commit),
      .refused,
      .corrected,
      .uncorrectable,
      .table_error,
      .stream,
      .event_valid(channel_event),
      .event_code(event_code[channel]),
      .event_entry(event_entry[channel]),
      .event_offset(event_offset[channel]),
      .event_ecc(event_ecc[channel]),
      .event_condition(event_condition[channel])
    );

    // Hide the frozen outputs of a stopped channel
    assign channel_pulse[channel].refused = live && refused;
    assign channel_pulse[channel].corrected = live && corrected;
    assign channel_pulse[channel].uncorrectable = live && uncorrectable;
    assign channel_pulse[channel].table_error = live && table_error;
    assign channel_pulse[channel].boundary = live && channel_event;
    assign channel_pulse[channel].armed_rise = live && channel_state[channel].armed && !armed_previous;
    assign event_valid[channel] = live && channel_event;
    assign filter_input = live ? stream : '0;

    // Interpolate
    awg_interpolator interpolator (
      .clk,
      .rst_n,
      .stream(filter_input),
      .sample(sample[channel]),
      .marker(marker[channel])
    );
  end

endmodule
