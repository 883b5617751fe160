// Host driver for the USB frame protocol

`timescale 1ns / 1ps

module host_driver;

  localparam byte unsigned Sync = 8'hA5;
  localparam byte unsigned OpcodeWrite = 8'h01;
  localparam byte unsigned OpcodeRead = 8'h02;
  localparam byte unsigned OpcodeTrace = 8'h03;
  localparam byte unsigned OpcodeWindow = 8'h04;

  realtime response_timeout = 10ms;
  int unsigned max_attempts = 3;
  byte unsigned next_tag = 8'h00;

  // Counters that a test checks at its end
  int unsigned frames_sent = 0;
  int unsigned retries = 0;
  int unsigned bad_crc = 0;
  int unsigned stale_tags = 0;
  int unsigned malformed = 0;
  int unsigned failed = 0;
  bit verbose = 1'b0;

  function automatic logic [15:0] crc16(input byte unsigned bytes[$], input int first, input int last);
    logic [15:0] crc = 16'hFFFF;
    for (int i = first; i <= last; i++) begin
      crc ^= {bytes[i], 8'h00};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  // Build a request frame
  function automatic void build_frame(input byte unsigned opcode, input byte unsigned tag,
                                      input int unsigned address, input int unsigned count,
                                      input logic [31:0] payload[$], output byte unsigned frame[$]);
    logic [15:0] crc;
    frame = {Sync, opcode, tag, byte'(count & 8'hFF),
             byte'(address), byte'(address >> 8), byte'(address >> 16)};
    foreach (payload[i])
      for (int k = 0; k < 4; k++) frame.push_back(byte'(payload[i] >> (8 * k)));
    crc = crc16(frame, 1, frame.size() - 1);
    frame.push_back(crc[7:0]);
    frame.push_back(crc[15:8]);
  endfunction

  // Wait for one byte from the bridge or the deadline
  task automatic take_byte(input realtime deadline, output byte unsigned value, output bit ok);
    while (usb_bridge.host_available() == 0) begin
      if ($realtime >= deadline) begin
        ok = 1'b0;
        return;
      end
      #10ns;
    end
    value = usb_bridge.host_take();
    ok = 1'b1;
  endtask

  // Parse responses until one carries the expected tag
  task automatic receive(input byte unsigned opcode, input byte unsigned tag, input realtime deadline,
                         output byte unsigned status, output logic [31:0] data[$], output bit ok,
                         input int unsigned request_count = 0);
    byte unsigned frame[$];
    byte unsigned value;
    int unsigned words;
    logic [15:0] crc;

    forever begin
      // Hunt for the sync byte
      do begin
        take_byte(deadline, value, ok);
        if (!ok) return;
      end while (value != Sync);

      frame = {value};
      for (int i = 0; i < 4; i++) begin
        take_byte(deadline, value, ok);
        if (!ok) return;
        frame.push_back(value);
      end
      // A full 256-word register or window read answers with a length byte of 0
      words = frame[4];
      if (words == 0 && (opcode == OpcodeRead || opcode == OpcodeWindow) && frame[1] == (opcode | 8'h80)
          && frame[2] == tag && frame[3] != 2 && (request_count == 256 || request_count == 0 && opcode == OpcodeRead))
        words = 256;
      for (int i = 0; i < 4 * words + 2; i++) begin
        take_byte(deadline, value, ok);
        if (!ok) return;
        frame.push_back(value);
      end

      crc = crc16(frame, 1, frame.size() - 3);
      if (crc != {frame[frame.size() - 1], frame[frame.size() - 2]}) begin
        bad_crc++;
        $display("%t host: response CRC %h, expected %h", $realtime,
                 {frame[frame.size() - 1], frame[frame.size() - 2]}, crc);
        continue;
      end
      if (frame[2] != tag) begin
        stale_tags++;
        $display("%t host: response tag %0d while waiting for %0d", $realtime, frame[2], tag);
        continue;
      end
      if (frame[1] != (opcode | 8'h80)) begin
        malformed++;
        $display("%t host: response opcode %h to opcode %h", $realtime, frame[1], opcode);
        continue;
      end

      status = frame[3];
      data = {};
      for (int i = 0; i < words; i++)
        data.push_back({frame[5 + 4 * i + 3], frame[5 + 4 * i + 2], frame[5 + 4 * i + 1], frame[5 + 4 * i]});
      ok = 1'b1;
      return;
    end
  endtask

  // Send a request and retry it after the response timeout
  task automatic transaction(input byte unsigned opcode, input int unsigned address, input int unsigned count,
                             input logic [31:0] payload[$], output byte unsigned status,
                             output logic [31:0] data[$], output bit ok);
    byte unsigned frame[$];
    byte unsigned tag = next_tag;
    next_tag++;
    build_frame(opcode, tag, address, count, payload, frame);

    for (int attempt = 0; attempt < max_attempts; attempt++) begin
      if (attempt != 0) begin
        retries++;
        $display("%t host: no response to tag %0d, sending again", $realtime, tag);
      end
      usb_bridge.host_send(frame);
      frames_sent++;
      receive(opcode, tag, $realtime + response_timeout, status, data, ok, count == 0 ? 256 : count);
      if (ok) begin
        if ((opcode == OpcodeRead || opcode == OpcodeWindow) && status != 2 && data.size() != count
            || opcode == OpcodeTrace && data.size() > count) begin
          malformed++;
          $display("%t host: read of %0d words returned %0d", $realtime, count, data.size());
        end
        return;
      end
    end
    failed++;
    $display("%t host: tag %0d failed after %0d attempts", $realtime, tag, max_attempts);
  endtask

  task automatic write(input int unsigned address, input logic [31:0] payload[$], output byte unsigned status);
    logic [31:0] unused[$];
    bit ok;
    transaction(OpcodeWrite, address, payload.size(), payload, status, unused, ok);
    if (!ok) status = 8'hFF;
    if (verbose) $display("%t host: write %06h x%0d status %0d", $realtime, address, payload.size(), status);
  endtask

  task automatic read(input int unsigned address, input int unsigned count,
                      output logic [31:0] data[$], output byte unsigned status);
    logic [31:0] none[$];
    bit ok;
    transaction(OpcodeRead, address, count, none, status, data, ok);
    if (!ok) status = 8'hFF;
    if (verbose) $display("%t host: read %06h x%0d status %0d", $realtime, address, count, status);
  endtask

  // Trace read of up to count records, sent once because a lost one calls for a resynchronization
  task automatic trace_read(input int unsigned count, output logic [31:0] records[$], output byte unsigned status);
    logic [31:0] none[$];
    bit ok;
    int unsigned saved = max_attempts;
    max_attempts = 1;
    transaction(OpcodeTrace, 0, count, none, status, records, ok);
    max_attempts = saved;
    if (!ok) begin
      status = 8'hFF;
      records = {};
      failed--;
    end
    if (verbose) $display("%t host: trace read %0d, %0d records, status %0d", $realtime, count, records.size(), status);
  endtask

  task automatic window_read(input int unsigned address, input int unsigned count, output logic [31:0] data[$],
                             output byte unsigned status);
    logic [31:0] none[$];
    bit ok;
    transaction(OpcodeWindow, address, count, none, status, data, ok);
    if (!ok) status = 8'hFF;
    if (verbose) $display("%t host: window read %0d x%0d status %0d", $realtime, address, count, status);
  endtask

  // Trace registers of the interface specification
  localparam int unsigned TraceStatus = 24'h800011;
  localparam int unsigned TraceStatusClear = 24'h800012;
  localparam int unsigned TraceReadPointer = 24'h800013;
  localparam int unsigned TraceWritePointer = 24'h800014;
  localparam int unsigned TraceRewind = 24'h800015;
  localparam int unsigned PositionMask = 32'h3FFFFF;

  // Records found valid, with their ring epoch and position, and records still to be validated
  typedef struct {
    int unsigned epoch;
    int unsigned position;
    logic [31:0] word;
  } trace_record_t;
  trace_record_t trace_valid[$];
  trace_record_t trace_pending[$];
  int unsigned trace_epoch = 0;
  int unsigned trace_next = 0;
  int unsigned trace_read_pointer = 0;
  bit trace_synchronized = 1'b0;

  // Counters of the procedure, for the case to check
  int unsigned trace_resyncs = 0;
  int unsigned trace_ring_resets = 0;
  int unsigned trace_refused_pointers = 0;
  int unsigned trace_lost_frames = 0;
  int unsigned trace_repeated = 0;
  int unsigned trace_changed = 0;
  int unsigned trace_frames = 0;
  int unsigned trace_read_timeouts = 0;
  int unsigned trace_discarded = 0;
  int unsigned trace_fill_discarded = 0;
  byte unsigned trace_ack_status = 0;

  // Setting this reads TRACE_STATUS before every read-pointer write, because only its read time-out bit
  // tells the all-ones fill of a timed-out upload read from records
  bit trace_status_before_ack = 1'b0;

  // Clearing this plants a host that drops the records below a read pointer that an unanswered write moved
  bit trace_keep_below = 1'b1;

  // Positions found valid since the last ring reset or skip form one run
  int unsigned run_first_index = 0;
  int unsigned run_first_position = 0;
  int unsigned run_epoch = 0;
  bit run_restart = 1'b1;

  function automatic bit trace_seen(input int unsigned position, output logic [31:0] word);
    int unsigned offset = (position - run_first_position) & PositionMask;
    if (run_epoch != trace_epoch || offset >= trace_valid.size() - run_first_index) return 1'b0;
    word = trace_valid[run_first_index + offset].word;
    return 1'b1;
  endfunction

  function automatic void trace_validate();
    foreach (trace_pending[i]) trace_valid.push_back(trace_pending[i]);
    trace_pending = {};
  endfunction

  // Step 1: rewind, read TRACE_STATUS and clear ring_reset until it reads clear
  task automatic trace_resync(input realtime deadline, output bit ok);
    logic [31:0] data[$];
    logic [31:0] one[$];
    byte unsigned status;
    int unsigned saved_failed = failed;
    trace_resyncs++;
    trace_synchronized = 1'b0;
    ok = 1'b0;
    while ($realtime < deadline) begin
      one = {32'h1};
      write(TraceRewind, one, status);
      if (status == 0) begin
        read(TraceStatus, 1, data, status);
        if (status == 0 && data.size() == 1) begin
          if (!data[0][31]) begin
            trace_read_pointer = data[0] & PositionMask;

            // Keep the records below a read pointer that an unanswered write has moved
            foreach (trace_pending[i])
              if (trace_keep_below
                  && ((trace_read_pointer - trace_pending[i].position) & PositionMask) - 1 < 32'h20_0000)
                trace_valid.push_back(trace_pending[i]);
              else if (data[0][30]) begin
                trace_discarded++;
                if (trace_pending[i].word === 32'hFFFF_FFFF) trace_fill_discarded++;
              end
            trace_pending = {};

            // Clear a read time-out and rewind again, so that no fill of the timed-out read stays
            if (data[0][30]) begin
              one = {32'h4000_0000};
              write(TraceStatusClear, one, status);
              trace_read_timeouts++;
              $display("%t host: read time-out seen, records from position %0d discarded", $realtime,
                       trace_read_pointer);
              continue;
            end
            trace_next = trace_read_pointer;
            trace_synchronized = 1'b1;
            if (run_restart || run_epoch != trace_epoch || trace_valid.size() == run_first_index) begin
              run_first_index = trace_valid.size();
              run_first_position = trace_next;
              run_epoch = trace_epoch;
              run_restart = 1'b0;
            end
            ok = 1'b1;
            failed = saved_failed;
            if (verbose) $display("%t host: trace resynchronized at position %0d, epoch %0d", $realtime,
                                  trace_next, trace_epoch);
            return;
          end
          trace_pending = {};
          one = {32'h8000_0000};
          write(TraceStatusClear, one, status);
          trace_ring_resets++;
          trace_epoch++;
          $display("%t host: ring reset seen, epoch %0d begins", $realtime, trace_epoch);
          continue;
        end
      end
      if (status == 8'hFF) trace_lost_frames++;
      #1us;
    end
    $display("%t host: trace resynchronization did not finish", $realtime);
  endtask

  // Count the positions of the current epoch below trace_next that no valid record holds
  // The count assumes that the epoch's ring was read from position 0 with no skip.
  function automatic int unsigned trace_missing();
    bit held[int unsigned];
    int unsigned missing = 0;
    foreach (trace_valid[i])
      if (trace_valid[i].epoch == trace_epoch) held[trace_valid[i].position] = 1'b1;
    for (int unsigned position = 0; position < trace_next; position++)
      if (!held.exists(position)) missing++;
    return missing;
  endfunction

  // Step 2: one trace read frame, keeping records not yet valid and checking re-read ones
  task automatic trace_fetch(input int unsigned count, output int unsigned received, output bit ok);
    logic [31:0] records[$];
    logic [31:0] earlier;
    byte unsigned status;
    trace_read(count, records, status);
    trace_frames++;
    received = records.size();
    ok = status == 0;
    if (!ok) begin
      trace_lost_frames++;
      received = 0;
      return;
    end
    foreach (records[i]) begin
      if (trace_seen(trace_next, earlier)) begin
        trace_repeated++;
        if (earlier !== records[i]) begin
          trace_changed++;
          $display("%t host: record at position %0d read again as %h, first read %h", $realtime, trace_next,
                   records[i], earlier);
        end
      end else trace_pending.push_back('{epoch: trace_epoch, position: trace_next, word: records[i]});
      trace_next = (trace_next + 1) & PositionMask;
    end
  endtask

  // Step 4: acknowledge what was received, and validate it when the write is accepted
  task automatic trace_acknowledge(output bit ok);
    logic [31:0] one[$];
    byte unsigned status;
    int unsigned saved_failed;
    if (trace_status_before_ack) begin
      trace_check_status(ok);
      trace_ack_status = 8'hFE;
      if (!ok) return;
    end
    saved_failed = failed;
    one = {trace_next};
    write(TraceReadPointer, one, status);
    trace_ack_status = status;
    ok = status == 0;
    if (status == 8'hFF) begin
      failed = saved_failed;
      trace_lost_frames++;
    end
    if (ok) begin
      trace_validate();
      trace_read_pointer = trace_next;
    end else begin
      trace_refused_pointers++;
      trace_synchronized = 1'b0;
      $display("%t host: read-pointer write of %0d answered with status %0d", $realtime, trace_next, status);
    end
  endtask

  // Step 3: validate through a clear ring_reset
  task automatic trace_check_status(output bit ok);
    logic [31:0] data[$];
    byte unsigned status;
    int unsigned saved_failed = failed;
    read(TraceStatus, 1, data, status);
    ok = status == 0 && data.size() == 1 && !data[0][31] && !data[0][30];
    if (status == 8'hFF) begin
      failed = saved_failed;
      trace_lost_frames++;
    end
    if (ok) trace_validate();
    else trace_synchronized = 1'b0;
  endtask

  // Free the ring up to a position without reading it, so that the next run starts there
  task automatic trace_skip(input int unsigned position, output bit ok);
    logic [31:0] one[$];
    byte unsigned status;
    trace_pending = {};
    one = {position & PositionMask};
    write(TraceReadPointer, one, status);
    ok = status == 0;
    run_restart = 1'b1;
    trace_synchronized = 1'b0;
    if (!ok) trace_refused_pointers++;
  endtask

  task automatic trace_write_pointer(output int unsigned value, output bit ok);
    logic [31:0] data[$];
    byte unsigned status;
    read(TraceWritePointer, 1, data, status);
    ok = status == 0 && data.size() == 1;
    value = ok ? data[0] & PositionMask : 0;
  endtask

  // Follow the ring with the host procedure, until the deadline or until the upload reaches a position
  task automatic trace_follow(input realtime deadline, input bit until_position, input int unsigned position,
                              input int unsigned frame_records, input int unsigned frames_per_ack);
    int unsigned received;
    int unsigned frames = 0;
    bit ok;
    while ($realtime < deadline) begin
      if (!trace_synchronized) begin
        trace_resync(deadline, ok);
        if (!ok) return;
      end
      if (until_position && trace_next == position && trace_pending.size() == 0) return;
      if (until_position) begin
        automatic int unsigned left = (position - trace_next) & PositionMask;
        trace_fetch(left < frame_records ? left : frame_records, received, ok);
      end else trace_fetch(frame_records, received, ok);
      if (!ok) begin
        trace_synchronized = 1'b0;
        continue;
      end
      frames++;
      if (received == 0 || frames % frames_per_ack == 0
          || until_position && trace_next == position) begin
        if (trace_pending.size() != 0) begin
          trace_acknowledge(ok);
          if (!ok) continue;
        end
        if (received == 0) #2us;
      end
    end
    if (trace_pending.size() != 0 && trace_synchronized) begin
      trace_acknowledge(ok);
    end
  endtask

endmodule
