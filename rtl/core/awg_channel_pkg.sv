// Channel types and sizes

package awg_channel_pkg;

  import awg_pkg::*;

  // Head words held per candidate, so the waveform reader starts at this word
  localparam int HeadWords = 1;

  localparam int TableEntries = 512;
  localparam int HistoryWords = HistoryEntries * HistoryWordsPerEntry;
  localparam int HistoryAddressBits = $clog2(HistoryWords);
  localparam int CodeBits = 72;
  localparam int PayloadBits = 64;
  localparam int PassBits = 12;
  localparam int WordCountBits = 13;

  // Decoded entry as held by the sequencer
  typedef struct packed {
    logic [EntryBits-1:0] index;
    logic bad;
    trigger_mode_t mode_1;
    trigger_mode_t mode_0;
    logic [WaveAddressBits-1:0] body_word;
    logic [WordCountBits-1:0] span;
    logic [WordCountBits-1:0] span_plus_one;
    logic [1:0] residue;
    logic [PassBits-1:0] passes;
    logic single_pass;
    logic [EntryBits-1:0] successor;
    logic [EntryBits-1:0] jump_target;
  } descriptor_t;

  // Control of one funnel word, decided four cycles ahead
  typedef struct packed {
    logic [2:0] tail_lanes;
    logic [1:0] offset;
    logic read;
    logic head;
    logic head_from_target;
    logic boundary;
    logic [2:0] code;
    logic [EntryBits-1:0] entry;
    logic condition;
    logic table_error;
  } word_control_t;

  // Decoded head word with its ECC result
  typedef struct packed {
    logic [PayloadBits-1:0] data;
    logic uncorrectable;
    logic corrected;
  } head_t;

  // Build a descriptor from a decoded table entry
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic descriptor_t make_descriptor(logic [EntryBits-1:0] index, logic bad,
                                                   table_entry_t entry);
    descriptor_t result;
    logic [13:0] remainder;

    // Split length - 4 into whole words and a residue
    remainder = entry.length_minus_one - 14'd3;
    result.index = index;
    result.bad = bad;
    result.mode_1 = entry.mode_1;
    result.mode_0 = entry.mode_0;
    result.body_word = entry.start_word + WaveAddressBits'(HeadWords);
    result.span = WordCountBits'(remainder >> 2);
    result.span_plus_one = WordCountBits'(remainder >> 2) + 1'b1;
    result.residue = remainder[1:0];
    result.passes = entry.passes;
    result.single_pass = entry.passes == PassBits'(1);
    result.successor = entry.successor;
    result.jump_target = entry.jump_target;
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
