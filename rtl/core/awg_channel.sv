// AWG channel

module awg_channel
  import awg_pkg::*;
  import awg_channel_pkg::*;
#(
  parameter int TableDepth = 280,
  parameter int TriggerConditions = 2
) (
  input  logic                             clk,
  input  logic                             clock_enable,
  input  logic                             rst_n,

  input  logic                             reg_phase,
  input  logic [SampleBits-1:0]            idle_value,
  input  logic                             command_commit,
  input  logic                             command_run,
  input  logic                             command_stop,
  input  logic                             memory_write,
  input  logic                             memory_table,
  input  logic [WaveAddressBits-1:0]       memory_address,
  input  logic [PayloadBits-1:0]           memory_data,
  input  logic [CodeBits-1:0]              memory_flip,
  input  logic [TriggerConditions-1:0]     trigger,

  output logic                             committing,
  output logic                             commit_passed,
  output logic                             commit_failed,
  output logic [EntryBits-1:0]             commit_entry,
  output logic [2:0]                       commit_reason,
  output logic                             armed,
  output logic                             playing,
  output logic                             written_since_commit,
  output logic                             refused,
  output logic                             corrected,
  output logic                             uncorrectable,
  output logic                             table_error,

  output logic [Lanes-1:0][SampleBits-1:0] stream,
  output logic                             event_valid,
  output logic [2:0]                       event_code,
  output logic [EntryBits-1:0]             event_entry,
  output logic [1:0]                       event_offset,
  output logic [1:0]                       event_ecc,
  output logic                             event_condition
);

  // Accept or refuse register-side requests
  logic commit_request;
  logic run_request;
  logic stop_request;
  logic write_request;
  logic commit_start;
  logic run_start;
  logic write_accept;
  logic engaged;

  assign commit_request = command_commit && reg_phase;
  assign run_request = command_run && reg_phase;
  assign stop_request = command_stop && reg_phase;
  assign write_request = memory_write && reg_phase;

  assign commit_start = commit_request && !engaged && !committing;
  assign run_start = run_request && !engaged && !committing && commit_passed && !written_since_commit;
  assign write_accept = write_request && !engaged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
      written_since_commit <= 1'b0;
    end else if (clock_enable) begin
      refused <= (commit_request && !commit_start) || (run_request && !run_start)
                 || (write_request && !write_accept);
      if (commit_start) written_since_commit <= 1'b0;
      else if (write_accept) written_since_commit <= 1'b1;
    end
  end

  // Encode host words and apply the injected flips
  logic [CodeBits-1:0] write_codeword;

  secded_encoder encoder (
    .data(memory_data),
    .codeword(write_codeword)
  );

  // Waveform memory
  logic sequencer_wave_read;
  logic [WaveAddressBits-1:0] sequencer_wave_address;
  logic commit_wave_read;
  logic [WaveAddressBits-1:0] commit_wave_address;
  logic wave_write;
  logic wave_enable;
  logic [WaveAddressBits-1:0] wave_address;
  logic [CodeBits-1:0] wave_codeword;

  assign wave_write = write_accept && !memory_table;
  assign wave_enable = clock_enable && (wave_write || sequencer_wave_read || commit_wave_read);

  always_comb begin
    if (wave_write) wave_address = memory_address;
    else if (sequencer_wave_read) wave_address = sequencer_wave_address;
    else wave_address = commit_wave_address;
  end

  sram_1rw #(
    .Words(WaveWords),
    .Bits(CodeBits)
  ) wave_memory (
    .clk,
    .enable(wave_enable),
    .write(wave_write),
    .address(wave_address),
    .write_data(write_codeword ^ memory_flip),
    .read_data(wave_codeword)
  );

  // Sequence table
  logic sequencer_table_read;
  logic [EntryBits-1:0] sequencer_table_address;
  logic commit_table_read;
  logic [EntryBits-1:0] commit_table_address;
  logic table_write;
  logic table_enable;
  logic [EntryBits-1:0] table_address;
  logic [CodeBits-1:0] table_codeword;
  logic [PayloadBits-1:0] table_payload;

  // A corrected table entry is not a played word, so no port counts it
  /* verilator lint_off UNUSEDSIGNAL */
  logic table_corrected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic table_uncorrectable;
  table_entry_t table_entry;

  assign table_write = write_accept && memory_table;
  assign table_enable = clock_enable && (table_write || sequencer_table_read || commit_table_read);

  always_comb begin
    if (table_write) table_address = memory_address[EntryBits-1:0];
    else if (sequencer_table_read) table_address = sequencer_table_address;
    else table_address = commit_table_address;
  end

  sram_1rw #(
    .Words(TableEntries),
    .Bits(CodeBits)
  ) table_memory (
    .clk,
    .enable(table_enable),
    .write(table_write),
    .address(table_address),
    .write_data(write_codeword ^ memory_flip),
    .read_data(table_codeword)
  );

  // Decode table reads for the sequencer and for COMMIT alike
  secded_decoder table_decoder (
    .codeword(table_codeword),
    .data(table_payload),
    .corrected(table_corrected),
    .uncorrectable(table_uncorrectable)
  );

  assign table_entry = table_payload;

  // History memory, port A shared by COMMIT writes and head reads
  logic history_a_read;
  logic [HistoryAddressBits-1:0] history_a_read_address;
  logic history_b_read;
  logic [HistoryAddressBits-1:0] history_b_address;
  logic history_write;
  logic [HistoryAddressBits-1:0] history_write_address;
  logic [CodeBits-1:0] history_write_codeword;
  logic [CodeBits-1:0] history_a_codeword;
  logic [CodeBits-1:0] history_b_codeword;

  sram_2p #(
    .Words(HistoryWords),
    .Bits(CodeBits)
  ) history_memory (
    .clk,
    .a_enable(clock_enable && (history_write || history_a_read)),
    .a_write(history_write),
    .a_address(history_write ? history_write_address : history_a_read_address),
    .a_write_data(history_write_codeword),
    .a_read_data(history_a_codeword),
    .b_enable(clock_enable && history_b_read),
    .b_address(history_b_address),
    .b_read_data(history_b_codeword)
  );

  // COMMIT
  awg_channel_commit #(
    .TableDepth(TableDepth),
    .TriggerConditions(TriggerConditions)
  ) commit (
    .clk,
    .clock_enable,
    .rst_n,
    .start(commit_start),
    .abort(stop_request),
    .stall(write_accept),
    .table_read(commit_table_read),
    .table_address(commit_table_address),
    .table_entry,
    .table_uncorrectable,
    .wave_read(commit_wave_read),
    .wave_address(commit_wave_address),
    .wave_codeword,
    .history_write,
    .history_address(history_write_address),
    .history_codeword(history_write_codeword),
    .busy(committing),
    .passed(commit_passed),
    .failed(commit_failed),
    .failing_entry(commit_entry),
    .reason(commit_reason)
  );

  // Sequencer
  word_control_t funnel_control;
  head_t funnel_head;

  awg_channel_sequencer #(
    .TriggerConditions(TriggerConditions)
  ) sequencer (
    .clk,
    .clock_enable,
    .rst_n,
    .run(run_start),
    .stop(stop_request),
    .trigger,
    .table_read(sequencer_table_read),
    .table_address(sequencer_table_address),
    .table_entry,
    .table_uncorrectable,
    .history_a_read,
    .history_a_address(history_a_read_address),
    .history_a_codeword,
    .history_b_read,
    .history_b_address,
    .history_b_codeword,
    .wave_read(sequencer_wave_read),
    .wave_address(sequencer_wave_address),
    .funnel_control,
    .funnel_head,
    .armed,
    .engaged,
    .playing
  );

  // Funnel
  awg_channel_funnel funnel (
    .clk,
    .clock_enable,
    .rst_n,
    .idle_value,
    .wave_codeword,
    .control(funnel_control),
    .head(funnel_head),
    .stream,
    .event_valid,
    .event_code,
    .event_entry,
    .event_offset,
    .event_ecc,
    .event_condition,
    .corrected,
    .uncorrectable,
    .table_error
  );

endmodule
