// Trigger conditioning

module awg_trigger
  import awg_pkg::*;
  import awg_sub_pkg::*;
#(
  parameter int TriggerConditions = 2
) (
  input  logic                                                    clk,
  input  logic                                                    rst_n,
  input  logic                                                    reg_phase,
  input  logic [TriggerPins-1:0]                                  trigger_pin,
  input  pin_config_t [TriggerPins-1:0]                           pin_config,
  input  logic [TriggerConditions-1:0][Channels-1:0]              software_trigger,
  input  trigger_config_t [Channels-1:0][TriggerConditions-1:0]   trigger_config,
  input  logic [Channels-1:0]                                     channel_enable,
  output logic [Channels-1:0][TriggerConditions-1:0]              trigger
);

  // Synchronize the pins
  logic [TriggerPins-1:0] pin_meta;
  logic [TriggerPins-1:0] pin_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_meta <= '0;
      pin_sync <= '0;
    end else begin
      pin_meta <= trigger_pin;
      pin_sync <= pin_meta;
    end
  end

  // Filter glitches and pick the edges
  logic [TriggerPins-1:0] pin_event;

  for (genvar pin = 0; pin < TriggerPins; pin++) begin : g_pin
    logic level;
    logic [FilterBits-1:0] run_length;
    logic [FilterBits-1:0] length;
    logic settled;
    logic edge_seen;

    // Take a new level once it has held for the filter length, lengths 0 and 1 alike
    assign length = pin_config[pin].filter_length;
    assign settled = length == '0 || run_length >= length - 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        level <= 1'b0;
        run_length <= '0;
        edge_seen <= 1'b0;
      end else begin
        edge_seen <= 1'b0;
        if (pin_sync[pin] == level) begin
          run_length <= '0;
        end else if (settled) begin
          level <= pin_sync[pin];
          run_length <= '0;
          edge_seen <= pin_sync[pin] ? pin_config[pin].edge_select[0] : pin_config[pin].edge_select[1];
        end else begin
          run_length <= run_length + 1'b1;
        end
      end
    end

    assign pin_event[pin] = edge_seen;
  end

  // Select each condition's source and apply the holdoff window that the conditions share
  for (genvar channel = 0; channel < Channels; channel++) begin : g_channel
    logic [HoldoffBits-1:0] elapsed;
    logic [TriggerConditions-1:0] take;

    for (genvar condition = 0; condition < TriggerConditions; condition++) begin : g_condition
      trigger_source_t source;
      logic [HoldoffBits-1:0] holdoff;
      logic pin_candidate;
      logic software_candidate;

      assign source = trigger_config[channel][condition].source;

      assign pin_candidate = source == SourceAnyPin ? |pin_event
                           : source >= SourcePin0 && source <= SourcePin3 ? pin_event[2'(source - SourcePin0)]
                           : 1'b0;

      // Count the software trigger once, in the reg_phase cycle of its two-cycle pulse
      assign software_candidate = software_trigger[condition][channel] && reg_phase
                                  && source != SourceNone && source <= SourceAnyPin;

      assign holdoff = trigger_config[channel][condition].holdoff < HoldoffBits'(MinimumHoldoff)
                       ? HoldoffBits'(MinimumHoldoff) : trigger_config[channel][condition].holdoff;

      // Take a trigger only when the gate lets the channel see it
      assign take[condition] = (pin_candidate || software_candidate) && elapsed >= holdoff - 1'b1
                               && channel_enable[channel];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        elapsed <= '1;
        trigger[channel] <= '0;
      end else begin
        trigger[channel] <= take;
        if (|take) elapsed <= '0;
        else if (elapsed != '1) elapsed <= elapsed + 1'b1;
      end
    end
  end

endmodule
