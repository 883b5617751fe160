// Channel realignment funnel

module awg_channel_funnel
  import awg_pkg::*;
  import awg_channel_pkg::*;
(
  input  logic                              clk,
  input  logic                              clock_enable,
  input  logic                              rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SampleBits-1:0]             idle_value,
  input  logic [CodeBits-1:0]               wave_codeword,
  input  word_control_t                     control,
  /* verilator lint_on UNUSEDSIGNAL */
  input  head_t                             head,

  output logic [Lanes-1:0][SampleBits-1:0]  stream,
  output logic                              event_valid,
  output logic [2:0]                        event_code,
  output logic [EntryBits-1:0]              event_entry,
  output logic [1:0]                        event_offset,
  output logic [1:0]                        event_ecc,
  output logic                              event_condition,
  output logic                              corrected,
  output logic                              uncorrectable,
  output logic                              table_error
);

  localparam int BacklogBits = 8;

  // Decode the waveform word and hold it for the merge
  logic [PayloadBits-1:0] decoded_data;
  logic decoded_corrected;
  logic decoded_uncorrectable;
  logic [Lanes-1:0][SampleBits-1:0] body_word;
  logic body_corrected;
  logic body_uncorrectable;

  secded_decoder wave_decoder (
    .codeword(wave_codeword),
    .data(decoded_data),
    .corrected(decoded_corrected),
    .uncorrectable(decoded_uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      body_word <= decoded_data;
      body_corrected <= decoded_corrected;
      body_uncorrectable <= decoded_uncorrectable;
    end
  end

  // Merge the unconsumed samples, the body word and the head word
  logic [Lanes-1:0][SampleBits-1:0] previous;
  logic [Lanes-1:0][SampleBits-1:0] head_word;
  logic [Lanes-1:0][SampleBits-1:0] merged;
  logic [SampleBits-1:0] idle_sample;

  assign head_word = head.data;
  assign idle_sample = {idle_value[SampleBits-1:1], 1'b0};

  always_comb begin
    for (int lane = 0; lane < Lanes; lane++) begin
      logic [1:0] body_lane;
      logic [1:0] head_lane;

      body_lane = 2'(lane) - control.offset;
      head_lane = 2'(lane) - control.tail_lanes[1:0];
      if (lane < control.tail_lanes) begin
        merged[lane] = lane < control.offset ? previous[body_lane] : body_word[body_lane];
      end else if (control.head) begin
        merged[lane] = head_word[head_lane];
      end else begin
        merged[lane] = idle_sample;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      if (control.head) previous <= head_word;
      else if (control.read) previous <= body_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stream <= '0;
    else if (clock_enable) stream <= merged;
  end

  // Collect the ECC results of the pass, the tail word included
  logic [1:0] body_flags;
  logic [1:0] head_flags;
  logic [1:0] pass_flags;

  assign body_flags = control.read ? {body_uncorrectable, body_corrected} : 2'b00;
  assign head_flags = control.head ? {head.uncorrectable, head.corrected} : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_flags <= '0;
      event_valid <= 1'b0;
      event_code <= '0;
      event_entry <= '0;
      event_offset <= '0;
      event_ecc <= '0;
      event_condition <= 1'b0;
      table_error <= 1'b0;
    end else if (clock_enable) begin
      event_valid <= control.boundary;
      table_error <= control.boundary && control.table_error;
      if (control.boundary) begin
        pass_flags <= head_flags;
        event_code <= control.code;
        event_entry <= control.entry;
        event_offset <= control.tail_lanes[1:0];
        event_ecc <= pass_flags | body_flags;
        event_condition <= control.condition;
      end else begin
        pass_flags <= pass_flags | body_flags;
      end
    end
  end

  // Spread two errored words in one cycle over the following cycles
  logic [BacklogBits-1:0] corrected_backlog;
  logic [BacklogBits-1:0] uncorrectable_backlog;
  logic [BacklogBits:0] corrected_total;
  logic [BacklogBits:0] uncorrectable_total;

  assign corrected_total = {1'b0, corrected_backlog} + (BacklogBits+1)'(body_flags[0])
                           + (BacklogBits+1)'(head_flags[0]);
  assign uncorrectable_total = {1'b0, uncorrectable_backlog} + (BacklogBits+1)'(body_flags[1])
                               + (BacklogBits+1)'(head_flags[1]);

  function automatic logic [BacklogBits-1:0] drain(logic [BacklogBits:0] total);
    logic [BacklogBits:0] left;

    left = total == '0 ? total : total - 1'b1;
    return left[BacklogBits] ? '1 : left[BacklogBits-1:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_backlog <= '0;
      uncorrectable_backlog <= '0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else if (clock_enable) begin
      corrected <= corrected_total != '0;
      uncorrectable <= uncorrectable_total != '0;
      corrected_backlog <= drain(corrected_total);
      uncorrectable_backlog <= drain(uncorrectable_total);
    end
  end

endmodule
