// Subsystem register map and types

package awg_sub_pkg;

  import awg_pkg::*;

  localparam int TriggerPins = 4;
  localparam int HoldoffBits = 16;
  localparam int FilterBits = 4;
  localparam int AddressBits = 23;
  localparam int DataBits = 32;
  localparam int MemoryDataBits = 64;
  localparam int MemoryFlipBits = 72;

  localparam logic [DataBits-1:0] IdValue = 32'h41574731;

  // Global registers, block 0
  localparam logic [15:0] OffsetId = 16'h0000;
  localparam logic [15:0] OffsetConfig = 16'h0001;
  localparam logic [15:0] OffsetScratch = 16'h0002;
  localparam logic [15:0] OffsetSyncRun = 16'h0003;
  localparam logic [15:0] OffsetSyncTrigger = 16'h0004;
  localparam logic [15:0] OffsetSyncStop = 16'h0005;
  localparam logic [15:0] OffsetChannelEnable = 16'h0006;
  localparam logic [15:0] OffsetPinConfig = 16'h0008;
  localparam logic [15:0] OffsetCycleLow = 16'h0010;
  localparam logic [15:0] OffsetCycleHigh = 16'h0011;

  // Channel registers, block c + 1
  localparam logic [15:0] OffsetCommand = 16'h0000;
  localparam logic [15:0] OffsetStatus = 16'h0001;
  localparam logic [15:0] OffsetStatusClear = 16'h0002;
  localparam logic [15:0] OffsetCommitResult = 16'h0003;
  localparam logic [15:0] OffsetTrigger = 16'h0004;
  localparam logic [15:0] OffsetIdleValue = 16'h0005;
  localparam logic [15:0] OffsetInject = 16'h0006;
  localparam logic [15:0] OffsetCorrectedCount = 16'h0007;
  localparam logic [15:0] OffsetUncorrectableCount = 16'h0008;
  localparam logic [15:0] OffsetBoundaryCount = 16'h0009;
  localparam logic [15:0] OffsetTrigger1 = 16'h000A;
  localparam logic [15:0] OffsetTable = 16'h0400;
  localparam logic [15:0] OffsetWave = 16'h2000;

  // TRIGGER register of each condition
  function automatic logic [15:0] trigger_offset(int condition);
    return condition == 0 ? OffsetTrigger : OffsetTrigger1;
  endfunction

  // COMMAND values
  localparam logic [DataBits-1:0] CommandCommit = 32'd1;
  localparam logic [DataBits-1:0] CommandRun = 32'd2;
  localparam logic [DataBits-1:0] CommandStop = 32'd3;

  typedef struct packed {
    logic [FilterBits-1:0] filter_length;
    logic [1:0] edge_select;
  } pin_config_t;

  typedef struct packed {
    logic [HoldoffBits-1:0] holdoff;
    trigger_source_t source;
  } trigger_config_t;

  // Channel state as the register logic sees it
  typedef struct packed {
    logic committing;
    logic commit_passed;
    logic commit_failed;
    logic [EntryBits-1:0] commit_entry;
    logic [2:0] commit_reason;
    logic armed;
    logic playing;
    logic written_since_commit;
  } channel_state_t;

  // Channel pulses, one bit per core cycle
  typedef struct packed {
    logic refused;
    logic corrected;
    logic uncorrectable;
    logic table_error;
    logic boundary;
    logic armed_rise;
  } channel_pulse_t;

  // Channel pulses summed over one divided-clock cycle
  typedef struct packed {
    logic [1:0] refused;
    logic [1:0] corrected;
    logic [1:0] uncorrectable;
    logic [1:0] table_error;
    logic [1:0] boundary;
    logic [1:0] armed_rise;
  } channel_count_t;

  // Register-side inputs of one channel
  typedef struct packed {
    logic [SampleBits-1:0] idle_value;
    logic command_commit;
    logic command_run;
    logic command_stop;
    logic memory_write;
    logic memory_table;
    logic [WaveAddressBits-1:0] memory_address;
    logic [MemoryDataBits-1:0] memory_data;
    logic [MemoryFlipBits-1:0] memory_flip;
  } channel_control_t;

endpackage
