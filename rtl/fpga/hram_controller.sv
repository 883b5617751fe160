// HyperRAM controller

module hram_controller #(
  parameter int RwdsDelaySteps = 64,
  parameter int TrainReads = 4
) (
  input  logic        clk_hram,
  input  logic        clk_hram_90,
  input  logic        hram_rst_n,

  // Bursts
  output logic        ready,
  input  logic        request,
  input  logic        request_write,
  input  logic [20:0] request_slot,
  input  logic [6:0]  request_count,
  input  logic [31:0] write_data,
  output logic        write_take,
  output logic        write_done,
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic        read_done,
  output logic        read_timeout,

  // Read capture training, HRAM_CAPTURE
  input  logic        retrain,
  input  logic [20:0] retrain_slot,
  output logic [31:0] capture_status,

  // Pins
  inout  wire  [7:0]  hram_dq,
  inout  wire         hram_rwds,
  output wire         hram_cs_n,
  output logic        hram_ck,
  output logic        hram_ck_n,
  output logic        hram_reset_n
);

  // Memory timing in clk_hram cycles
  localparam int ResetHoldCycles = 8;
  localparam int ResetLowCycles = 100;
  localparam int ResetWaitCycles = 100;
  localparam int LatencyCycles = 12;
  localparam int DataStep = 2 + LatencyCycles;
  localparam int RecoveryCycles = 4;
  localparam int CaptureOpenStep = 10;
  localparam int ReadTimeoutCycles = 32;

  // Read capture training: 32 settings of the DQ delay, 4 steps apart, each
  // read back TrainReads times from the 8 pattern slots
  localparam logic [6:0] PatternRecords = 7'd8;
  localparam logic [6:0] SettingStride = 7'd4;
  localparam logic [6:0] LastSetting = 7'd124;
  localparam int ReadIndexBits = TrainReads > 1 ? $clog2(TrainReads) : 1;
  localparam logic [ReadIndexBits-1:0] LastRead = ReadIndexBits'(TrainReads - 1);

  // Configuration register 0: normal power, default drive, latency code 6 (0001), fixed latency, legacy wrap
  localparam logic [15:0] Configuration0 = 16'h8F1F;
  localparam logic [47:0] Configuration0Command = 48'h6000_0100_0000;

  // PHY
  logic        clock_enable;
  logic        select;
  logic        memory_reset;
  logic [15:0] write_word;
  logic        write_drive;
  logic        mask_drive;
  logic        capture_enable;
  logic        delay_load;
  logic        delay_move;
  logic        read_word_valid;
  logic [15:0] read_word;

  hram_phy #(
    .RwdsDelaySteps(RwdsDelaySteps)
  ) phy (
    .clk_hram,
    .clk_hram_90,
    .hram_rst_n,
    .clock_enable,
    .select,
    .memory_reset,
    .write_word,
    .write_drive,
    .mask_drive,
    .capture_enable,
    .delay_load,
    .delay_move,
    .read_word_valid,
    .read_word,
    .hram_dq,
    .hram_rwds,
    .hram_cs_n,
    .hram_ck,
    .hram_ck_n,
    .hram_reset_n
  );

  typedef enum logic [3:0] {
    StateResetPulse,
    StateResetWait,
    StateIdle,
    StateBurst,
    StateClose,
    StateDrain,
    StateFill,
    StateTrain,
    StateMove,
    StateFailed
  } state_t;

  typedef enum logic [2:0] {
    TrainWrite,
    TrainSweep,
    TrainJudge,
    TrainCentre,
    TrainVerify,
    TrainCheck
  } train_step_t;

  state_t      state;
  logic [7:0]  wait_count;
  logic [2:0]  recovery;

  // Transaction in progress
  logic        reading;
  logic        register_write;
  logic [47:0] command;
  logic [7:0]  step;
  logic [7:0]  data_start;
  logic [7:0]  data_end;
  logic [6:0]  record_count;
  logic [15:0] low_word;

  // Read assembly
  logic [6:0]  records_seen;
  logic        second_word;
  logic [15:0] first_word;
  logic [5:0]  drain_count;
  logic        filling;

  // Training
  logic        training;
  train_step_t train_step;
  logic [20:0] pattern_slot;
  logic [6:0]  setting;
  logic [ReadIndexBits-1:0] read_index;
  logic        setting_failed;
  logic [6:0]  run_span;
  logic        best_found;
  logic [6:0]  best_first;
  logic [6:0]  best_last;
  logic [6:0]  best_span;
  logic [6:0]  moves_left;
  logic [1:0]  move_cycle;
  logic [6:0]  centre_next;
  logic        edge_missing;

  // Keep the span of the open run and of the best run in flops
  // run_span is the span that the current setting gives its run if it
  // passes, so the judge compares two flops instead of two differences.
  assign centre_next = best_first + {best_span[6:3], 2'b00};
  assign edge_missing = best_first == '0 && best_last == LastSetting;

  // Result shown in HRAM_CAPTURE
  // Every field changes only when a training ends, except done and failed,
  // which clear when a training starts.
  logic [6:0]  result_setting;
  logic [6:0]  result_first;
  logic [6:0]  result_last;
  logic        result_no_edge;
  logic [3:0]  result_count;
  logic        result_done;
  logic        result_failed;

  // Take a record at every high word of a write burst
  // Training writes its own pattern, so the ring sees no take.
  logic data_step;
  logic record_step;

  assign data_step = step >= data_start && step < data_end;
  assign record_step = state == StateBurst && !reading && !register_write && recovery == '0
                       && data_step && (step[0] == data_start[0]);
  assign write_take = record_step && !training;

  // Idle is reached only through a passed training
  assign ready = state == StateIdle || state == StateFailed;

  // Pattern of the training reads
  // Word i is Ai followed by its complement, so every bit toggles between
  // the two bytes of every word and a capture of the byte before fails. A0
  // is neither 00h nor FFh, the levels that DQ can rest at before the first
  // byte of a read.
  function automatic logic [31:0] pattern_record(logic [2:0] index);
    case (index)
      3'd0: return 32'h55AA_33CC;
      3'd1: return 32'h0FF0_01FE;
      3'd2: return 32'h02FD_04FB;
      3'd3: return 32'h08F7_10EF;
      3'd4: return 32'h20DF_40BF;
      3'd5: return 32'h807F_5AA5;
      3'd6: return 32'h3CC3_6996;
      default: return 32'h9669_C33C;
    endcase
  endfunction

  logic [31:0] burst_data;

  assign burst_data = training ? pattern_record(records_seen[2:0]) : write_data;

  assign capture_status = {result_failed, result_done, result_count, 1'b0, result_no_edge, 1'b0, result_last,
                           1'b0, result_first, 1'b0, result_setting};

  // Build the command and address of a linear burst at a record slot
  // The 16-bit word address is twice the slot. Its bits 31:3 go to CA[44:16]
  // and bits 2:0 to CA[2:0].
  function automatic logic [47:0] burst_command(logic read, logic [20:0] slot);
    logic [31:0] word_address;
    word_address = {10'b0, slot, 1'b0};
    return {read, 1'b0, 1'b1, word_address[31:3], 13'b0, word_address[2:0]};
  endfunction

  // Start a linear burst of whole records
  task automatic start_burst(input logic read, input logic [20:0] slot, input logic [6:0] count);
    reading <= read;
    register_write <= 1'b0;
    command <= burst_command(read, slot);
    record_count <= count;
    data_start <= 8'(DataStep);
    data_end <= 8'(DataStep) + {count, 1'b0};
    step <= '0;
    records_seen <= '0;
    second_word <= 1'b0;
    state <= StateBurst;
  endtask

  // Start a retrain with the pattern at the given slots
  task automatic start_training(input logic [20:0] slot);
    training <= 1'b1;
    train_step <= TrainWrite;
    pattern_slot <= slot;
    setting <= '0;
    read_index <= '0;
    run_span <= '0;
    best_found <= 1'b0;
    best_first <= '0;
    best_last <= '0;
    best_span <= '0;
    delay_load <= 1'b1;
    result_done <= 1'b0;
    result_failed <= 1'b0;
    state <= StateTrain;
  endtask

  always_ff @(posedge clk_hram or negedge hram_rst_n) begin
    if (!hram_rst_n) begin
      state <= StateResetPulse;
      wait_count <= '0;
      recovery <= '0;
      reading <= 1'b0;
      register_write <= 1'b0;
      command <= '0;
      step <= '0;
      data_start <= '0;
      data_end <= '0;
      record_count <= '0;
      low_word <= '0;
      clock_enable <= 1'b0;
      select <= 1'b0;
      memory_reset <= 1'b0;
      write_word <= '0;
      write_drive <= 1'b0;
      mask_drive <= 1'b0;
      capture_enable <= 1'b0;
      write_done <= 1'b0;
      read_valid <= 1'b0;
      read_data <= '0;
      read_done <= 1'b0;
      read_timeout <= 1'b0;
      records_seen <= '0;
      second_word <= 1'b0;
      first_word <= '0;
      drain_count <= '0;
      filling <= 1'b0;
      delay_load <= 1'b1;
      delay_move <= 1'b0;
      training <= 1'b1;
      train_step <= TrainWrite;
      pattern_slot <= '0;
      setting <= '0;
      read_index <= '0;
      setting_failed <= 1'b0;
      run_span <= '0;
      best_found <= 1'b0;
      best_first <= '0;
      best_last <= '0;
      best_span <= '0;
      moves_left <= '0;
      move_cycle <= '0;
      result_setting <= '0;
      result_first <= '0;
      result_last <= '0;
      result_no_edge <= 1'b0;
      result_count <= '0;
      result_done <= 1'b0;
      result_failed <= 1'b0;
    end else begin
      write_done <= 1'b0;
      read_valid <= 1'b0;
      read_done <= 1'b0;
      read_timeout <= 1'b0;
      if (recovery != '0) recovery <= recovery - 1'b1;

      case (state)
        // Pulse RESET# for tRP, then wait tRPH before the first command
        // RESET# stays high for the first cycles, until the PHY drives CS# from
        // its output cell again after the pull-up has held it during the reset.
        StateResetPulse: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 8'(ResetHoldCycles - 1)) memory_reset <= 1'b1;
          if (wait_count == 8'(ResetHoldCycles + ResetLowCycles - 1)) begin
            memory_reset <= 1'b0;
            wait_count <= '0;
            state <= StateResetWait;
          end
        end

        StateResetWait: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 8'(ResetWaitCycles - 1)) begin
            reading <= 1'b0;
            register_write <= 1'b1;
            command <= Configuration0Command;
            data_start <= 8'd3;
            data_end <= 8'd4;
            step <= '0;
            state <= StateBurst;
          end
        end

        // Take a retrain or one request, ignoring a record count outside 1 to 64
        StateIdle: begin
          if (retrain) start_training(retrain_slot);
          else if (request && request_count != '0 && request_count <= 7'd64)
            start_burst(!request_write, request_slot, request_count);
        end

        // Send one step of the transaction per cycle once tRWR has passed
        StateBurst: begin
          if (recovery == '0) begin
            step <= step + 1'b1;
            select <= 1'b1;
            clock_enable <= step < data_end;
            if (step < 8'd3) begin
              write_word <= step == 8'd0 ? command[47:32] : step == 8'd1 ? command[31:16] : command[15:0];
              write_drive <= 1'b1;
            end else if (register_write) begin
              write_word <= Configuration0;
              write_drive <= data_step;
            end else if (reading) begin
              write_word <= '0;
              write_drive <= 1'b0;
            end else begin
              write_word <= record_step ? burst_data[31:16] : low_word;
              write_drive <= 1'b1;
            end
            if (record_step) begin
              low_word <= burst_data[15:0];
              records_seen <= records_seen + 1'b1;
            end
            mask_drive <= !reading && !register_write && step + 8'd2 >= data_start && step < data_end;
            if (reading && step == 8'(CaptureOpenStep)) capture_enable <= 1'b1;

            // Keep CS# low for two clocks without CK after the data
            // The spare clock holds the last read byte on DQ well past the RWDS
            // edge that captures it, before CS# lets the memory release the bus.
            if (step >= data_end) begin
              clock_enable <= 1'b0;
              write_drive <= 1'b0;
              mask_drive <= 1'b0;
            end
            if (step == data_end + 8'd1) state <= StateClose;
          end
        end

        // Let CS# rise, then start tRWR
        // CS# rises at the next edge, so the count is one short of tRWR.
        StateClose: begin
          select <= 1'b0;
          write_word <= '0;
          recovery <= 3'(RecoveryCycles - 1);
          drain_count <= '0;
          state <= StateDrain;
        end

        // Finish the burst once CS# is high and every read word has arrived
        StateDrain: begin
          drain_count <= drain_count + 1'b1;
          if (!reading) begin
            if (drain_count == 6'd1) begin
              if (!register_write && !training) write_done <= 1'b1;
              if (training) state <= StateTrain;
              else if (result_failed) state <= StateFailed;
              else state <= StateIdle;
            end
          end else if (records_seen == record_count) begin
            read_done <= !training;
            capture_enable <= 1'b0;
            if (training) state <= StateTrain;
            else if (result_failed) state <= StateFailed;
            else state <= StateIdle;
          end else if (drain_count == 6'(ReadTimeoutCycles)) begin
            capture_enable <= 1'b0;
            filling <= 1'b0;
            if (training) setting_failed <= 1'b1;
            state <= StateFill;
          end
        end

        // Give all ones for every record that RWDS did not deliver in time
        // read_timeout marks the first of them, because an all-ones record is
        // also a legal extension record.
        StateFill: begin
          if (records_seen == record_count) begin
            read_done <= !training;
            if (training) state <= StateTrain;
            else if (result_failed) state <= StateFailed;
            else state <= StateIdle;
          end else begin
            read_valid <= !training;
            read_data <= '1;
            read_timeout <= !filling && !training;
            filling <= 1'b1;
            records_seen <= records_seen + 1'b1;
          end
        end

        // Train the DQ input delay on the pattern, one step per visit
        StateTrain: begin
          case (train_step)
            // Write the pattern to its 8 slots
            TrainWrite: begin
              start_burst(1'b0, pattern_slot, PatternRecords);
              train_step <= TrainSweep;
            end

            // Release the load that has held the delay at zero steps since the
            // start, then make the first read of the current setting
            TrainSweep, TrainVerify: begin
              if (delay_load) begin
                moves_left <= '0;
                move_cycle <= '0;
                state <= StateMove;
              end else begin
                start_burst(1'b1, pattern_slot, PatternRecords);
                setting_failed <= 1'b0;
                read_index <= '0;
                if (train_step == TrainSweep) train_step <= TrainJudge;
                else train_step <= TrainCheck;
              end
            end

            // Read the setting again until TrainReads reads are made, then keep
            // the longest run of passing settings, the first of equal runs
            TrainJudge: begin
              if (read_index != LastRead) begin
                start_burst(1'b1, pattern_slot, PatternRecords);
                read_index <= read_index + 1'b1;
              end else begin
                if (!setting_failed) begin
                  if (!best_found || run_span > best_span) begin
                    best_first <= setting - run_span;
                    best_last <= setting;
                    best_span <= run_span;
                  end
                  best_found <= 1'b1;
                  run_span <= run_span + SettingStride;
                end else begin
                  run_span <= '0;
                end

                if (setting != LastSetting) begin
                  setting <= setting + SettingStride;
                  moves_left <= SettingStride;
                  move_cycle <= '0;
                  train_step <= TrainSweep;
                  state <= StateMove;
                end else begin
                  train_step <= TrainCentre;
                end
              end
            end

            // Fail without a passing setting, otherwise load the centre of the run
            // First and last then read 127, which is no setting.
            TrainCentre: begin
              if (!best_found) begin
                result_first <= '1;
                result_last <= '1;
                result_no_edge <= 1'b0;
                result_count <= result_count + 1'b1;
                result_failed <= 1'b1;
                training <= 1'b0;
                state <= StateFailed;
              end else begin
                moves_left <= centre_next;
                delay_load <= 1'b1;
                move_cycle <= '0;
                train_step <= TrainVerify;
                state <= StateMove;
              end
            end

            // Pass when every verify read at the centre passes
            // A failure shows the run it found and keeps the setting that
            // last passed.
            TrainCheck: begin
              if (read_index != LastRead) begin
                start_burst(1'b1, pattern_slot, PatternRecords);
                read_index <= read_index + 1'b1;
              end else begin
                result_first <= best_first;
                result_last <= best_last;
                result_no_edge <= edge_missing;
                result_count <= result_count + 1'b1;
                training <= 1'b0;
                if (setting_failed) begin
                  result_failed <= 1'b1;
                  state <= StateFailed;
                end else begin
                  result_setting <= centre_next;
                  result_done <= 1'b1;
                  state <= StateIdle;
                end
              end
            end

            default: train_step <= TrainWrite;
          endcase
        end

        // Load the delay for four cycles, then send one MOVE pulse per four
        // cycles, two high and two low
        StateMove: begin
          move_cycle <= move_cycle + 1'b1;
          delay_move <= !delay_load && moves_left != '0 && (move_cycle == 2'd1 || move_cycle == 2'd2);
          if (move_cycle == 2'd3) begin
            if (delay_load) delay_load <= 1'b0;
            else if (moves_left != '0) moves_left <= moves_left - 1'b1;
            if (delay_load ? moves_left == '0 : moves_left <= 7'd1) state <= StateTrain;
          end
        end

        // Stay here after a failed training until a retrain, taking write
        // requests only, because a read would use the failed capture
        StateFailed: begin
          if (retrain) start_training(retrain_slot);
          else if (request && request_write && request_count != '0 && request_count <= 7'd64)
            start_burst(1'b0, request_slot, request_count);
        end

        default: state <= StateResetPulse;
      endcase

      // Pair the read words into records, first word in bits 31:16
      // A training record is compared with the pattern instead, and an
      // unknown word in simulation takes the failing branch.
      if (reading && capture_enable && read_word_valid && records_seen != record_count) begin
        second_word <= !second_word;
        if (!second_word) begin
          first_word <= read_word;
        end else begin
          read_valid <= !training;
          read_data <= {first_word, read_word};
          records_seen <= records_seen + 1'b1;
          if ({first_word, read_word} == pattern_record(records_seen[2:0])) setting_failed <= setting_failed;
          else setting_failed <= 1'b1;
        end
      end
    end
  end

endmodule
