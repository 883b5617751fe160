// Channel COMMIT engine

module awg_channel_commit
  import awg_pkg::*;
  import awg_channel_pkg::*;
#(
  parameter int TableDepth = 280,
  parameter int TriggerConditions = 2
) (
  input  logic                          clk,
  input  logic                          clock_enable,
  input  logic                          rst_n,

  input  logic                          start,
  input  logic                          abort,
  input  logic                          stall,

  output logic                          table_read,
  output logic [EntryBits-1:0]          table_address,
  input  table_entry_t                  table_entry,
  input  logic                          table_uncorrectable,

  output logic                          wave_read,
  output logic [WaveAddressBits-1:0]    wave_address,
  input  logic [CodeBits-1:0]           wave_codeword,

  output logic                          history_write,
  output logic [HistoryAddressBits-1:0] history_address,
  output logic [CodeBits-1:0]           history_codeword,

  output logic                          busy,
  output logic                          passed,
  output logic                          failed,
  output logic [EntryBits-1:0]          failing_entry,
  output logic [2:0]                    reason
);

  localparam logic [EntryBits-1:0] LastEntry = EntryBits'(TableDepth - 1);
  localparam logic [EntryBits:0] ScanEnd = (EntryBits+1)'(TableDepth);
  localparam int IndexBits = $clog2(TableDepth);

  typedef enum logic [2:0] {
    StateIdle,
    StateScan,
    StateRead,
    StateWait,
    StateCheck,
    StateCopy
  } commit_state_t;

  commit_state_t state;
  logic [EntryBits-1:0] entry;
  logic [EntryBits:0] scan_entry;
  logic scan_data;
  logic entry_zero_uncorrectable;
  logic entry_zero_valid;
  logic [TableDepth-1:0] referable;
  table_entry_t checked;
  logic checked_bad;
  logic [2:0] copy_count;
  logic advance;

  assign advance = !stall;

  // Check one decoded entry in the order of the specification
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] entry_fault(table_entry_t candidate, logic [TableDepth-1:0] known);
    logic [WaveAddressBits:0] last_word;
    logic [1:0] references;
    logic [EntryBits-1:0] reference [2];

    last_word = {1'b0, candidate.start_word} + (WaveAddressBits+1)'(candidate.length_minus_one[13:2]);
    references = '0;
    reference[0] = candidate.successor;
    reference[1] = candidate.jump_target;
    references[0] = candidate.successor != EndOfSequence;
    references[1] = candidate.mode_0 != ModeNone
                    || (TriggerConditions > 1 && candidate.mode_1 != ModeNone);

    if (candidate.length_minus_one < 14'(MinimumLength - 1)) return CommitBadLength;
    if (last_word[WaveAddressBits]) return CommitOutsideMemory;
    if (candidate.reserved != '0 || candidate.mode_0 == ModeReserved) return CommitReservedField;
    if (TriggerConditions < 2 && candidate.mode_1 != ModeNone) return CommitReservedField;
    if (TriggerConditions > 1 && candidate.mode_1 == ModeReserved) return CommitReservedField;
    for (int index = 0; index < 2; index++) begin
      if (references[index]) begin
        if (reference[index] > LastEntry) return CommitBadIndex;
        if (!known[reference[index][IndexBits-1:0]]) return CommitInvalidTarget;
      end
    end
    return CommitPass;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [2:0] fault;

  assign fault = entry_fault(checked, referable);

  // Drive the memories from the state
  always_comb begin
    table_read = 1'b0;
    table_address = state == StateScan ? scan_entry[EntryBits-1:0] : entry;
    wave_read = 1'b0;
    wave_address = checked.start_word + WaveAddressBits'(copy_count);
    history_write = 1'b0;
    history_address = {entry, copy_count[1:0] - 2'd1};
    history_codeword = wave_codeword;
    if (advance) begin
      case (state)
        StateScan: table_read = scan_entry != ScanEnd;
        StateRead: table_read = 1'b1;
        StateCopy: begin
          wave_read = copy_count < 3'd4;
          history_write = copy_count != 3'd0;
        end
        default: ;
      endcase
    end
  end

  // Hold the entry under check
  always_ff @(posedge clk) begin
    if (clock_enable && advance && state == StateWait) begin
      checked <= table_entry;
      checked_bad <= table_uncorrectable;
    end
  end

  // Step through the scan, the checks and the copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= StateIdle;
      busy <= 1'b0;
      passed <= 1'b0;
      failed <= 1'b0;
      failing_entry <= '0;
      reason <= CommitPass;
      scan_data <= 1'b0;
      scan_entry <= '0;
      entry_zero_uncorrectable <= 1'b0;
      entry_zero_valid <= 1'b0;
      entry <= '0;
      copy_count <= '0;
      referable <= '0;
    end else if (clock_enable) begin
      if (abort) begin
        state <= StateIdle;
        busy <= 1'b0;
        scan_data <= 1'b0;
      end else if (start) begin
        state <= StateScan;
        busy <= 1'b1;
        passed <= 1'b0;
        failed <= 1'b0;
        failing_entry <= '0;
        reason <= CommitPass;
        scan_entry <= '0;
        scan_data <= 1'b0;
      end else if (advance) begin
        case (state)

          // Note which entries a reference may name, and judge entry 0 once the scan ends
          StateScan: begin
            scan_data <= table_read;
            if (table_read) scan_entry <= scan_entry + 1'b1;
            // Shift the flags in scan order, so entry e ends in bit e. Every bit is
            // written before a check reads it, so a new COMMIT needs no clear.
            if (scan_data) begin
              referable <= {table_uncorrectable || table_entry.valid, referable[TableDepth-1:1]};
              if (scan_entry == (EntryBits+1)'(1)) begin
                entry_zero_uncorrectable <= table_uncorrectable;
                entry_zero_valid <= table_entry.valid;
              end
              if (!table_read) begin
                entry <= '0;
                if (entry_zero_uncorrectable || !entry_zero_valid) begin
                  state <= StateIdle;
                  busy <= 1'b0;
                  failed <= 1'b1;
                  reason <= entry_zero_uncorrectable ? CommitUncorrectable : CommitEntryZeroInvalid;
                end else begin
                  state <= StateRead;
                end
              end
            end
          end

          StateRead: state <= StateWait;

          StateWait: state <= StateCheck;

          // Fail on the first fault, copy the head of a good entry
          StateCheck: begin
            copy_count <= '0;
            if (checked_bad || !checked.valid) begin
              if (entry == LastEntry) begin
                state <= StateIdle;
                busy <= 1'b0;
                passed <= 1'b1;
              end else begin
                entry <= entry + 1'b1;
                state <= StateRead;
              end
            end else if (fault != CommitPass) begin
              state <= StateIdle;
              busy <= 1'b0;
              failed <= 1'b1;
              failing_entry <= entry;
              reason <= fault;
            end else begin
              state <= StateCopy;
            end
          end

          StateCopy: begin
            copy_count <= copy_count + 1'b1;
            if (copy_count == 3'd4) begin
              if (entry == LastEntry) begin
                state <= StateIdle;
                busy <= 1'b0;
                passed <= 1'b1;
              end else begin
                entry <= entry + 1'b1;
                state <= StateRead;
              end
            end
          end

          default: ;
        endcase
      end
    end
  end

endmodule
