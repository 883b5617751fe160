// Trace ring writer and read engine

module trace_ring #(
  parameter int SlotBits = 21
) (
  input  logic        clk_hram,
  input  logic        hram_rst_n,

  input  logic        record_open,
  input  logic [11:0] record_level,
  input  logic [31:0] record_data,
  output logic        record_take,

  input  logic        upload_open,
  input  logic [10:0] upload_level,
  output logic        upload_write,
  output logic [31:0] upload_data,
  output logic        upload_rewind,

  input  logic        command_valid,
  input  logic        command_write,
  input  logic [3:0]  command_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] command_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        command_done,
  output logic [31:0] command_read_data,
  output logic        command_error,

  output logic [21:0] write_pointer,

  input  logic        hram_ready,
  output logic        hram_request,
  output logic        hram_request_write,
  output logic [20:0] hram_request_slot,
  output logic [6:0]  hram_request_count,
  output logic [31:0] hram_write_data,
  input  logic        hram_write_take,
  input  logic        hram_write_done,
  input  logic        hram_read_valid,
  input  logic [31:0] hram_read_data,
  input  logic        hram_read_done,
  input  logic        hram_read_timeout,
  output logic        hram_retrain,
  output logic [20:0] hram_retrain_slot,
  // Bit 25 of the controller's status is reserved, and the ring shows its hold there
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hram_capture
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [21:0] RingRecords = 22'd1 << SlotBits;
  localparam logic [11:0] UploadWords = 12'd1024;
  localparam logic [8:0]  WriteWaitCycles = 9'd256;

  localparam logic [21:0] RetrainRoom = 22'd16;

  // Hold a retrain until the record FIFO can take the longest training pause
  // at the worst legal rate, or until the ring has no room for a whole write
  // burst beside the pattern
  localparam logic [11:0] RetrainLevel = 12'd720;
  localparam logic [21:0] HoldRoom = 22'd48;

  localparam logic [3:0] AddressStatus = 4'd1;
  localparam logic [3:0] AddressStatusClear = 4'd2;
  localparam logic [3:0] AddressReadPointer = 4'd3;
  localparam logic [3:0] AddressRewind = 4'd5;
  localparam logic [3:0] AddressCapture = 4'd6;
  localparam logic [3:0] AddressRetrain = 4'd12;

  // Ring pointers, positions modulo 2^22
  logic [21:0] write_position;
  logic [21:0] read_pointer;
  logic [21:0] upload_pointer;
  logic        ring_reset;
  logic        read_timeout_seen;

  // Command in its second cycle
  logic        command_pending;

  // Read capture retrain
  // A training runs from the reset release, and from an accepted retrain,
  // until the controller shows done or failed again. The controller clears
  // both in the cycle after it takes retrain, so the pending flag and the
  // retrain pulse cover the cycles before. Bursts go on while the retrain is
  // held.
  logic        retrain_pending;
  logic        retrain_held;
  logic        retrain_wanted;
  logic        training_running;
  logic        training_blocks;
  logic        capture_failed;

  assign training_running = retrain_pending || hram_retrain || hram_capture[31:30] == 2'b00;
  assign training_blocks = (retrain_pending && !retrain_held) || hram_retrain || hram_capture[31:30] == 2'b00;
  assign capture_failed = hram_capture[31];

  // Burst in progress
  logic        busy;
  logic        busy_write;
  logic        burst_clean;
  logic        last_was_read;
  logic [21:0] return_position;
  logic [6:0]  in_flight;

  // Stage 1 of the burst decision, registered from the pointers
  logic [21:0] ring_used;
  logic [21:0] upload_span;
  logic [11:0] record_count;
  logic [11:0] upload_used;
  logic [5:0]  boundary_count;
  logic [6:0]  read_boundary;
  logic [8:0]  record_age;

  // Stage 2, room and burst lengths
  // While a retrain is held or wanted, and after a failed training, the
  // writer keeps room for the pattern of the next retrain.
  logic [21:0] write_reserve;
  logic [21:0] ring_free;
  logic        record_whole;
  logic [5:0]  whole_count;
  logic [5:0]  partial_count;
  logic        span_left;
  logic [6:0]  span_count;
  logic [11:0] upload_taken;

  // Stage 3, the two candidate bursts
  logic        write_whole;
  logic        write_timed;
  logic [6:0]  write_count;
  logic        read_ready;
  logic [6:0]  read_count;

  // Hold issue for four cycles after any change of the pointers, so that
  // all three decision stages have been recomputed from the new values.
  logic [2:0]  settle;

  always_ff @(posedge clk_hram or negedge hram_rst_n) begin
    if (!hram_rst_n) begin
      ring_used <= '0;
      upload_span <= '0;
      record_count <= '0;
      upload_used <= '0;
      boundary_count <= '0;
      read_boundary <= '0;
      write_reserve <= '0;
      ring_free <= '0;
      record_whole <= 1'b0;
      whole_count <= '0;
      partial_count <= '0;
      span_left <= 1'b0;
      span_count <= '0;
      upload_taken <= '0;
      write_whole <= 1'b0;
      write_timed <= 1'b0;
      write_count <= '0;
      read_ready <= 1'b0;
      read_count <= '0;
    end else begin
      ring_used <= write_position - read_pointer;
      upload_span <= write_pointer - upload_pointer;
      record_count <= record_open ? record_level : '0;
      upload_used <= {1'b0, upload_level} + {5'd0, in_flight};
      boundary_count <= 6'd32 - {1'b0, write_position[4:0]};
      read_boundary <= 7'd64 - {1'b0, upload_pointer[5:0]};

      write_reserve <= retrain_wanted || retrain_pending || capture_failed ? RetrainRoom : '0;
      ring_free <= RingRecords - ring_used;
      record_whole <= record_count >= 12'(boundary_count);
      whole_count <= boundary_count;
      partial_count <= record_count < 12'(boundary_count) ? record_count[5:0] : boundary_count;
      span_left <= upload_span != 0;
      span_count <= upload_span < 22'(read_boundary) ? upload_span[6:0] : read_boundary;
      upload_taken <= upload_used;

      write_whole <= record_whole && ring_free >= 22'(whole_count) + write_reserve;
      write_timed <= record_age == WriteWaitCycles && partial_count != 0
                     && ring_free >= 22'(partial_count) + write_reserve;
      write_count <= 7'(partial_count);
      read_ready <= span_left && upload_taken + 12'(span_count) <= UploadWords;
      read_count <= span_count;
    end
  end

  // Choose a burst
  // A whole write burst goes first, otherwise writes and reads alternate.
  // After a failed training the writes go on, since they do not use the read
  // capture, but no upload read is made.
  logic issue_allowed;
  logic issue_write;
  logic issue_read;
  logic reads_allowed;

  assign issue_allowed = hram_ready && !busy && settle == 0 && !command_valid && !command_pending && !training_blocks;
  assign reads_allowed = upload_open && !capture_failed;

  always_comb begin
    issue_write = 1'b0;
    issue_read = 1'b0;
    if (issue_allowed) begin
      if (write_whole && record_open) issue_write = 1'b1;
      else if (write_timed && record_open && read_ready && reads_allowed) begin
        issue_write = last_was_read;
        issue_read = !last_was_read;
      end else if (write_timed && record_open) issue_write = 1'b1;
      else if (read_ready && reads_allowed) issue_read = 1'b1;
    end
  end

  // Present the burst to the controller from flops
  // The request reaches the controller one cycle after the issue, while
  // busy already holds off the next one, so that no path runs from the
  // command crossing through the issue decision into the controller.
  always_ff @(posedge clk_hram or negedge hram_rst_n) begin
    if (!hram_rst_n) begin
      hram_request <= 1'b0;
      hram_request_write <= 1'b0;
      hram_request_slot <= '0;
      hram_request_count <= '0;
    end else begin
      hram_request <= issue_write || issue_read;
      hram_request_write <= issue_write;
      hram_request_slot <= issue_write ? 21'(write_position[SlotBits-1:0])
                                       : 21'(upload_pointer[SlotBits-1:0]);
      hram_request_count <= issue_write ? write_count : read_count;
    end
  end

  // Take records from the FIFO as the controller sends them
  // A burst whose records were cleared from the FIFO by a core reset takes no
  // more, and its slots are written again by the next burst.
  assign record_take = busy_write && burst_clean && hram_write_take;
  assign hram_write_data = record_data;

  // Keep a returned record only while its position lies between the read
  // pointer and the upload pointer
  // Both offsets are taken in the cycle the record returns and compared in
  // the next. A command in between then acts as if the record had reached
  // the FIFO first, which the ring rules allow, because the data is already
  // back from the memory.
  logic        returned_valid;
  logic [31:0] returned_data;
  logic [21:0] returned_offset;
  logic [21:0] upload_offset;
  logic        staged_valid;
  logic        staged_keep;
  logic [31:0] staged_data;

  assign upload_write = staged_valid && staged_keep;
  assign upload_data = staged_data;

  // Answer trace register accesses in two cycles
  // The first registers the distances from the read pointer, and the second
  // checks ring_reset and the range and writes the pointers, so the check and
  // the write fall in one cycle. No burst starts while a command runs.
  logic        command_is_write;
  logic [3:0]  command_target;
  logic [21:0] command_pointer;
  logic        command_clear;
  logic        command_clear_timeout;
  logic        command_start;
  logic [3:0]  command_count;
  logic [21:0] command_offset;
  logic [21:0] written_offset;
  logic [21:0] uploaded_offset;
  logic [21:0] position_offset;
  logic        pointer_accepted;
  logic [21:0] read_pointer_next;
  logic [21:0] upload_pointer_next;

  logic        status_clear;
  logic        retrain_write;
  logic        retrain_room;
  logic        retrain_accepted;
  logic        retrain_refused;
  logic [31:0] capture_shown;

  assign pointer_accepted = !ring_reset && command_offset <= written_offset;
  assign status_clear = command_pending && command_is_write && command_target == AddressStatusClear;

  // Start a retrain only with bit 0 set, the training count that the host
  // read, no training running and room for the pattern beyond the write
  // position
  assign retrain_write = command_pending && command_is_write && command_target == AddressRetrain && command_start
                         && command_count == hram_capture[29:26] && !training_running;
  assign retrain_room = position_offset <= RingRecords - RetrainRoom;
  assign retrain_accepted = retrain_write && retrain_room;
  assign retrain_refused = retrain_write && !retrain_room;

  // Show done and failed only once the running training has ended, and the hold in bit 25
  assign capture_shown = {hram_capture[31:30] & {2{!training_running}}, hram_capture[29:26], retrain_held,
                          hram_capture[24:0]};

  always_comb begin
    read_pointer_next = read_pointer;
    upload_pointer_next = upload_pointer;

    if (command_pending && command_is_write) begin
      case (command_target)
        AddressReadPointer: begin
          if (pointer_accepted) begin
            read_pointer_next = command_pointer;
            if (command_offset > uploaded_offset) upload_pointer_next = command_pointer;
          end
        end
        AddressRewind: upload_pointer_next = read_pointer;
        default: ;
      endcase
    end

    // Rewind while the upload FIFO is cleared
    if (!upload_open) upload_pointer_next = read_pointer_next;
  end

  always_ff @(posedge clk_hram or negedge hram_rst_n) begin
    if (!hram_rst_n) begin
      command_pending <= 1'b0;
      command_is_write <= 1'b0;
      command_target <= '0;
      command_pointer <= '0;
      command_clear <= 1'b0;
      command_clear_timeout <= 1'b0;
      command_start <= 1'b0;
      command_count <= '0;
      command_offset <= '0;
      written_offset <= '0;
      uploaded_offset <= '0;
      position_offset <= '0;
      command_done <= 1'b0;
      command_read_data <= '0;
      command_error <= 1'b0;
    end else begin
      command_pending <= command_valid;
      command_is_write <= command_write;
      command_target <= command_address;
      command_pointer <= command_write_data[21:0];
      command_clear <= command_write_data[31];
      command_clear_timeout <= command_write_data[30];
      command_start <= command_write_data[0];
      command_count <= command_write_data[29:26];
      command_offset <= command_write_data[21:0] - read_pointer;
      written_offset <= write_pointer - read_pointer;
      uploaded_offset <= upload_pointer - read_pointer;
      position_offset <= write_position - read_pointer;

      command_done <= command_pending;
      command_read_data <= '0;
      command_error <= 1'b0;
      if (command_pending && !command_is_write && command_target == AddressStatus)
        command_read_data <= {ring_reset, read_timeout_seen, capture_shown[31], 7'd0, read_pointer};
      if (command_pending && !command_is_write && command_target == AddressCapture)
        command_read_data <= capture_shown;
      if (command_pending && command_is_write && command_target == AddressReadPointer)
        command_error <= !pointer_accepted;
      if (retrain_refused) command_error <= 1'b1;
    end
  end

  // Update the ring
  logic [SlotBits-4:0] pattern_group;

  assign pattern_group = write_position[SlotBits-1:3] + (SlotBits-3)'(write_position[2:0] != 3'd0);

  always_ff @(posedge clk_hram or negedge hram_rst_n) begin
    if (!hram_rst_n) begin
      write_position <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      upload_pointer <= '0;
      ring_reset <= 1'b1;
      read_timeout_seen <= 1'b0;
      busy <= 1'b0;
      busy_write <= 1'b0;
      burst_clean <= 1'b0;
      last_was_read <= 1'b0;
      return_position <= '0;
      in_flight <= '0;
      returned_valid <= 1'b0;
      returned_data <= '0;
      returned_offset <= '0;
      upload_offset <= '0;
      staged_valid <= 1'b0;
      staged_keep <= 1'b0;
      staged_data <= '0;
      record_age <= '0;
      settle <= 3'd4;
      upload_rewind <= 1'b0;
      retrain_pending <= 1'b0;
      retrain_held <= 1'b0;
      retrain_wanted <= 1'b0;
      hram_retrain <= 1'b0;
      hram_retrain_slot <= '0;
    end else begin
      upload_rewind <= 1'b0;
      if (settle != 0) settle <= settle - 1'b1;

      // Hold an accepted retrain while the record FIFO is above the level and
      // the ring has room
      hram_retrain <= 1'b0;
      if (retrain_accepted) begin
        retrain_pending <= 1'b1;
        retrain_held <= record_count > RetrainLevel && ring_free >= HoldRoom;
      end else if (retrain_held && (record_count <= RetrainLevel || ring_free < HoldRoom)) begin
        retrain_held <= 1'b0;
      end
      if (retrain_refused) retrain_wanted <= 1'b1;
      else if (retrain_accepted) retrain_wanted <= 1'b0;

      // Start the training once the burst in flight has ended, with the
      // pattern slots beyond the write position, rounded up to 8
      if (retrain_pending && !retrain_held && !busy && (hram_ready || capture_failed)) begin
        retrain_pending <= 1'b0;
        hram_retrain <= 1'b1;
        hram_retrain_slot <= 21'({pattern_group, 3'd0});
      end
      if (hram_retrain || hram_capture[31:30] == 2'b00) settle <= 3'd4;

      // Time the oldest record
      if (record_count == 0 || issue_write) record_age <= '0;
      else if (record_age != WriteWaitCycles) record_age <= record_age + 1'b1;

      // Commands
      read_pointer <= read_pointer_next;
      upload_pointer <= upload_pointer_next;
      if (command_valid || command_pending || !upload_open) settle <= 3'd4;
      if (status_clear && command_clear) ring_reset <= 1'b0;

      // Keep a read time-out until the host clears it, a new one winning
      if (hram_read_timeout) read_timeout_seen <= 1'b1;
      else if (status_clear && command_clear_timeout) read_timeout_seen <= 1'b0;
      if (command_pending && command_is_write && command_target == AddressRewind)
        upload_rewind <= 1'b1;

      // Start a burst
      if (issue_write) begin
        write_position <= write_position + 22'(write_count);
        busy <= 1'b1;
        busy_write <= 1'b1;
        burst_clean <= 1'b1;
        last_was_read <= 1'b0;
        settle <= 3'd4;
      end
      if (issue_read) begin
        upload_pointer <= upload_pointer + 22'(read_count);
        busy <= 1'b1;
        busy_write <= 1'b0;
        last_was_read <= 1'b1;
        settle <= 3'd4;
      end

      // Finish a write burst, publishing its records only now
      if (busy_write && !record_open) burst_clean <= 1'b0;
      if (busy_write && hram_write_done) begin
        if (burst_clean && record_open) write_pointer <= write_position;
        else write_position <= write_pointer;
        busy <= 1'b0;
        busy_write <= 1'b0;
        settle <= 3'd4;
      end

      // Collect read data
      returned_valid <= hram_read_valid;
      returned_data <= hram_read_data;
      returned_offset <= return_position - read_pointer;
      upload_offset <= upload_pointer - read_pointer;
      staged_valid <= returned_valid;
      staged_keep <= returned_offset < upload_offset;
      staged_data <= returned_data;
      if (issue_read) return_position <= upload_pointer;
      else if (hram_read_valid) return_position <= return_position + 1'b1;
      if (issue_read) in_flight <= read_count;
      else if (staged_valid) in_flight <= in_flight - 1'b1;
      if (!busy_write && busy && hram_read_done) begin
        busy <= 1'b0;
        settle <= 3'd4;
      end
    end
  end

endmodule
