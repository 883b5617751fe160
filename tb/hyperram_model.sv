// HyperRAM device model

`timescale 1ns / 1ps

// Delays come from reals and are never zero at run time
/* verilator lint_off ZERODLY */

module hyperram_model #(
  // Bus limits, assumed
  parameter real TCSM_NS = 4000.0,
  parameter real TCSHI_NS = 10.0,
  parameter real TRWR_NS = 40.0,
  parameter real TIS_NS = 1.0,
  parameter real TIH_NS = 1.0,

  // Reset limits: S80KS2562 256 Mb HYPERRAM data sheet, Hardware reset
  parameter real TRP_NS = 200.0,
  parameter real TRH_NS = 200.0,
  parameter real TRPH_NS = 400.0,

  // Register values: S27KL0641/S27KS0641 64 Mb HyperRAM data sheet, Register space
  parameter logic [15:0] CR0_DEFAULT = 16'h8F1F,
  parameter logic [15:0] ID0_VALUE = 16'h0C81,
  parameter logic [15:0] ID1_VALUE = 16'h0000,

  // CR1 default, assumed from the 256 Mb data sheet, Configuration register 1
  parameter logic [15:0] CR1_DEFAULT = 16'hFFC1
) (
  inout wire [7:0] dq,
  inout wire       rwds,
  input wire       cs_n,
  input wire       ck,
  input wire       ck_n,
  input wire       reset_n
);

  localparam longint unsigned WORDS = 4194304;
  localparam int PAGE_WORDS = 256;
  localparam int PAGES = 16384;

  // tCKDS range: 256 Mb data sheet, AC characteristics (tCKDS, tCKDSR)
  localparam real TCKDS_LOWEST_NS = 1.0;
  localparam real TCKDS_HIGHEST_NS = 5.5;

  // Unwritten words read as X where the simulator has four states
`ifdef VERILATOR
  localparam logic [15:0] UNWRITTEN = 16'hA5A5;
  localparam bit INVALID_INVERTS = 1'b1;
`else
  localparam logic [15:0] UNWRITTEN = 16'hxxxx;
  localparam bit INVALID_INVERTS = 1'b0;
`endif

  // Read data eye after each RWDS edge at the pins: tDSS and tDSH of 0.8 ns
  // and 0.1 ns of board skew, assumed, as the HyperRAM timing budget gives
  localparam real EYE_OPEN_NS = 0.9;
  localparam real EYE_CLOSE_NS = 4.1;
  localparam bit EYE_DEFAULT = 1'b1;

  // Hold of the FPGA's capture flops and LUT RAM in the speed-8 data. The
  // simulated flops have none, so the eye closes this much early in its place.
  localparam real CAPTURE_HOLD_NS = 0.232;

  // Results for the testbench
  int unsigned error_count = 0;
  longint unsigned bytes_written = 0;
  longint unsigned bytes_read = 0;
  longint unsigned transactions = 0;
  real cs_low_ns = 0.0;

  // Output delay settings
  real tckds_ns = 3.0;
  real tckds_min_ns = TCKDS_LOWEST_NS;
  real tckds_max_ns = TCKDS_HIGHEST_NS;
  real drift_ns_per_us = 0.0;
  bit drift_on = 1'b0;
  bit trwr_cs_high = 1'b0;
  bit reset_keeps_array = 1'b0;

  // Read data eye settings
  bit eye_on = EYE_DEFAULT;
  bit eye_inverts = INVALID_INVERTS;
  real eye_open_ns = EYE_OPEN_NS;
  real eye_close_ns = EYE_CLOSE_NS;
  real capture_hold_ns = CAPTURE_HOLD_NS;
  real dq_skew_ns [0:7];
  real rwds_dcd_ns = 0.0;
  int stuck_bit = -1;

  // Eye position against RWDS: a shift that the bench can move between reads, and an extra shift on
  // every second memory read, which makes a setting near an edge pass and fail on alternate reads
  real eye_shift_ns = 0.0;
  real eye_shift_next_ns = 0.0;
  real eye_alternate_ns = 0.0;
  real eye_offset_ns = 0.0;
  longint unsigned memory_reads = 0;
  logic [7:0] stuck_mask = 8'hFF;

  // Eye drift, linear in time from time zero or from the last move, applied at each memory read
  real eye_drift_ns_per_ms = 0.0;
  realtime eye_drift_origin = 0.0;
  bit eye_drift_reported = 1'b0;

  // Withheld read: one chosen memory read drives no RWDS data edges from a word on, as a lost strobe
  // would, so that the controller's read time-out fires
  longint unsigned withhold_target = 0;
  int unsigned withhold_from_word = 0;
  bit withholding = 1'b0;
  longint unsigned reads_withheld = 0;
  longint unsigned withheld_read = 0;
  realtime withheld_start_time = -1.0;
  realtime withheld_end_time = -1.0;

  // Pin drivers. dq_out is the byte as launched, dq_drive what the pins carry.
  logic [7:0] dq_out = 8'h00;
  logic [7:0] dq_drive = 8'h00;
  logic dq_enable = 1'b0;
  logic rwds_out = 1'b0;
  logic rwds_enable = 1'b0;

  assign dq = dq_enable ? dq_drive & stuck_mask : 8'bz;
  assign rwds = rwds_enable ? rwds_out : 1'bz;

  // Configuration registers
  logic [15:0] cr0 = CR0_DEFAULT;
  logic [15:0] cr1 = CR1_DEFAULT;

  // Sparse array: a fixed page table into one dynamic array of pages
  int page_slot [0:PAGES-1];
  logic [15:0] store [];
  int pages_used = 0;

  // Transaction state
  bit active = 1'b0;
  int unsigned edge_index = 0;
  logic [47:0] command = 48'h0;
  bit is_read = 1'b0;
  bit is_register = 1'b0;
  bit has_latency = 1'b0;
  int unsigned latency_clocks = 6;
  int unsigned first_data_edge = 0;
  longint unsigned word_address = 0;
  logic [15:0] word_buffer = 16'h0;
  logic [15:0] register_data = 16'h0;
  bit beyond_end_reported = 1'b0;
  bit long_register_reported = 1'b0;
  bit contention_reported = 1'b0;
  int unsigned transaction_id = 0;
  bit cs_rise_seen = 1'b0;
  realtime cs_fall_time = 0.0;
  realtime cs_rise_time = 0.0;
  realtime latency_start_time = 0.0;

  // Input timing state
  realtime dq_change_time = -1.0e9;
  realtime rwds_change_time = -1.0e9;
  realtime dq_sample_time = -1.0e9;
  realtime rwds_sample_time = -1.0e9;

  // Reset state
  logic reset_previous = 1'bx;
  bit reset_seen = 1'b0;
  realtime reset_fall_time = 0.0;
  realtime reset_rise_time = 0.0;

  // Output launch queue, in launch order
  real launch_due [$];
  logic [11:0] launch_state [$];
  int unsigned launch_generation = 0;
  event launch_added;
  realtime last_apply_time = 0.0;

  // Read data bytes of the transaction, the last four, for the eye
  realtime eye_start [0:3];
  logic [7:0] eye_byte [0:3];
  int unsigned eye_count = 0;
  real eye_wake_ns [0:23];
  int eye_wakes = 0;

  string instance_name = "hyperram_model";

  // Report a protocol error
  function automatic void report_error(input string message);
    realtime now;
    now = $realtime;
    error_count++;
    $display("HYPERRAM ERROR: %s (%s at %0.3f ns)", message, instance_name, now);
  endfunction

  // Print the rate counters
  task automatic report_statistics();
    real rate;
    rate = cs_low_ns > 0.0 ? real'(bytes_written + bytes_read) * 1000.0 / cs_low_ns : 0.0;
    $display("HYPERRAM STATISTICS: %0d transactions, %0d bytes written, %0d bytes read, CS# low %0.1f ns, %0.1f MB/s while CS# low, %0d errors",
             transactions, bytes_written, bytes_read, cs_low_ns, rate, error_count);
  endtask

  // Check a delay setting against the part's range
  function automatic bit tckds_in_range(input real value);
    return value >= TCKDS_LOWEST_NS && value <= TCKDS_HIGHEST_NS;
  endfunction

  // Fix the output delay and stop any drift
  task automatic set_tckds(input real value);
    if (!tckds_in_range(value))
      report_error($sformatf("tCKDS: %0.3f ns is outside %0.1f to %0.1f ns", value, TCKDS_LOWEST_NS, TCKDS_HIGHEST_NS));
    else begin
      tckds_ns = value;
      drift_on = 1'b0;
    end
  endtask

  // Sweep between the limits, starting at the minimum at time zero
  function automatic real current_tckds();
    realtime now;
    real span;
    real travel;
    real phase;
    if (!drift_on)
      return tckds_ns;
    now = $realtime;
    span = tckds_max_ns - tckds_min_ns;
    travel = drift_ns_per_us * now / 1000.0;
    phase = travel - 2.0 * span * $floor(travel / (2.0 * span));
    return phase <= span ? tckds_min_ns + phase : tckds_max_ns - (phase - span);
  endfunction

  initial
    instance_name = $sformatf("%m");

  // Report a shift that would open the window before the RWDS edge or close it past the next byte
  function automatic void check_eye_shift(input real shift);
    for (int alternate = 0; alternate < 2; alternate++)
      if (eye_open_ns + shift + alternate * eye_alternate_ns < 0.0
          || eye_close_ns + shift + alternate * eye_alternate_ns > 5.0)
        report_error($sformatf("eye: a shift of %0.3f ns%s moves the window to %0.3f to %0.3f ns, outside 0 to 5 ns",
                               shift + alternate * eye_alternate_ns, alternate != 0 ? " on alternate reads" : "",
                               eye_open_ns + shift + alternate * eye_alternate_ns,
                               eye_close_ns + shift + alternate * eye_alternate_ns));
  endfunction

  // Move the eye from the next memory read on, so that no burst sees two positions. A drift goes on
  // from the new position.
  task automatic move_eye(input real shift);
    check_eye_shift(shift);
    eye_shift_next_ns = shift;
    eye_drift_origin = $realtime;
    $display("HYPERRAM: read data eye moves to %0.3f ns from the next memory read, after %0d reads (%s at %0.3f ns)",
             shift, memory_reads, instance_name, $realtime);
  endtask

  // Withhold RWDS in the memory read that comes ahead reads from now (1 is the next), from word
  // from_word of the burst on. A later call replaces an armed one, and ahead 0 disarms it.
  task automatic withhold_read(input int unsigned ahead, input int unsigned from_word = 0);
    withhold_target = ahead == 0 ? 0 : memory_reads + 64'(ahead);
    withhold_from_word = from_word;
    withheld_start_time = -1.0;
    withheld_end_time = -1.0;
    $display("HYPERRAM: RWDS withheld from word %0d of memory read %0d, after %0d reads (%s at %0.3f ns)",
             from_word, withhold_target, memory_reads, instance_name, $realtime);
  endtask

  // Read the plusargs
  initial begin
    real value;
    int setting;
    for (int page = 0; page < PAGES; page++)
      page_slot[page] = -1;

    if ($value$plusargs("hram_tckds_ns=%f", value))
      tckds_ns = value;
    if ($value$plusargs("hram_tckds_min_ns=%f", value))
      tckds_min_ns = value;
    if ($value$plusargs("hram_tckds_max_ns=%f", value))
      tckds_max_ns = value;
    if ($value$plusargs("hram_tckds_drift_ns_per_us=%f", value))
      drift_ns_per_us = value;
    trwr_cs_high = $test$plusargs("hram_trwr_cs_high");
    reset_keeps_array = $test$plusargs("hram_reset_keeps_array");

    // Read data eye, per-bit skew, RWDS duty-cycle distortion and a stuck bit
    if ($value$plusargs("hram_eye=%d", setting))
      eye_on = setting != 0;
    if ($test$plusargs("hram_eye_invert"))
      eye_inverts = 1'b1;
    if ($value$plusargs("hram_eye_open_ns=%f", value))
      eye_open_ns = value;
    if ($value$plusargs("hram_eye_close_ns=%f", value))
      eye_close_ns = value;
    if ($value$plusargs("hram_eye_shift_ns=%f", value))
      eye_shift_ns = value;
    eye_shift_next_ns = eye_shift_ns;
    eye_offset_ns = eye_shift_ns;
    if ($value$plusargs("hram_eye_alternate_ns=%f", value))
      eye_alternate_ns = value;
    if ($value$plusargs("hram_eye_drift_ns_per_ms=%f", value))
      eye_drift_ns_per_ms = value;
    if ($value$plusargs("hram_capture_hold_ns=%f", value))
      capture_hold_ns = value;

    // Withheld read, counted from the first memory read after time zero
    if ($value$plusargs("hram_withhold_read=%d", setting) && setting > 0)
      withhold_target = 64'(setting);
    if ($value$plusargs("hram_withhold_word=%d", setting))
      withhold_from_word = setting;
    for (int b = 0; b < 8; b++) begin
      dq_skew_ns[b] = 0.0;
      if ($value$plusargs($sformatf("hram_dq%0d_skew_ns=%%f", b), value))
        dq_skew_ns[b] = value;
      if (dq_skew_ns[b] < 0.0 || dq_skew_ns[b] > 2.0)
        report_error($sformatf("eye: +hram_dq%0d_skew_ns=%0.3f is outside 0 to 2 ns", b, dq_skew_ns[b]));
    end
    if ($value$plusargs("hram_rwds_dcd_ns=%f", value))
      rwds_dcd_ns = value;
    if (rwds_dcd_ns < -1.0 || rwds_dcd_ns > 1.0)
      report_error($sformatf("eye: +hram_rwds_dcd_ns=%0.3f is outside -1 to 1 ns", rwds_dcd_ns));
    void'($value$plusargs("hram_dq_stuck_low=%d", stuck_bit));
    if (stuck_bit > 7)
      report_error($sformatf("eye: +hram_dq_stuck_low=%0d names no DQ bit", stuck_bit));
    else if (stuck_bit >= 0)
      stuck_mask[stuck_bit] = 1'b0;
    if (eye_open_ns < 0.0 || eye_close_ns - capture_hold_ns <= eye_open_ns || eye_close_ns > 5.0)
      report_error($sformatf("eye: %0.3f to %0.3f ns with %0.3f ns of hold is no window within 5 ns",
                             eye_open_ns, eye_close_ns, capture_hold_ns));
    check_eye_shift(eye_shift_ns);
    eye_wake_times();

    if (!tckds_in_range(tckds_ns))
      report_error($sformatf("tCKDS: +hram_tckds_ns=%0.3f is outside %0.1f to %0.1f ns", tckds_ns, TCKDS_LOWEST_NS, TCKDS_HIGHEST_NS));
    if (drift_ns_per_us < 0.0)
      report_error($sformatf("tCKDS: +hram_tckds_drift_ns_per_us=%0.3f is negative", drift_ns_per_us));
    else if (drift_ns_per_us > 0.0) begin
      if (!tckds_in_range(tckds_min_ns) || !tckds_in_range(tckds_max_ns) || tckds_min_ns >= tckds_max_ns)
        report_error($sformatf("tCKDS: drift limits %0.3f to %0.3f ns must rise within %0.1f to %0.1f ns",
                               tckds_min_ns, tckds_max_ns, TCKDS_LOWEST_NS, TCKDS_HIGHEST_NS));
      else
        drift_on = 1'b1;
    end

    if (drift_on)
      $display("HYPERRAM: tCKDS sweeps %0.3f to %0.3f ns at %0.3f ns/us (%s)", tckds_min_ns, tckds_max_ns, drift_ns_per_us, instance_name);
    else
      $display("HYPERRAM: tCKDS %0.3f ns (%s)", tckds_ns, instance_name);
    if (eye_on)
      $display("HYPERRAM: read data valid %0.3f to %0.3f ns after each RWDS edge, %0.3f ns less for the capture hold, %s outside, DQ skew %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f ns, RWDS falling edges %0.3f ns late%s, eye moved %0.3f ns and %0.3f ns more on every second read (%s)",
               eye_open_ns, eye_close_ns, capture_hold_ns, eye_inverts ? "inverted" : "X",
               dq_skew_ns[0], dq_skew_ns[1], dq_skew_ns[2], dq_skew_ns[3], dq_skew_ns[4], dq_skew_ns[5], dq_skew_ns[6],
               dq_skew_ns[7], rwds_dcd_ns, stuck_bit >= 0 ? $sformatf(", DQ%0d stuck low", stuck_bit) : "",
               eye_shift_ns, eye_alternate_ns, instance_name);
    else
      $display("HYPERRAM: read data eye off (%s)", instance_name);
    if (eye_drift_ns_per_ms != 0.0)
      $display("HYPERRAM: read data eye drifts %0.6f ns per ms from %0.3f ns at time zero (%s)",
               eye_drift_ns_per_ms, eye_shift_ns, instance_name);
  end

  // Array access

  function automatic int page_of(input logic [13:0] page, input bit allocate);
    int slot;
    if (page_slot[page] >= 0 || !allocate)
      return page_slot[page];

    // Grow the store by doubling, so that allocation stays cheap
    slot = pages_used;
    if ((pages_used + 1) * PAGE_WORDS > store.size())
      store = new[store.size() == 0 ? 64 * PAGE_WORDS : 2 * store.size()] (store);
    for (int word = 0; word < PAGE_WORDS; word++)
      store[slot * PAGE_WORDS + word] = UNWRITTEN;
    page_slot[page] = slot;
    pages_used++;
    return slot;
  endfunction

  function automatic logic [15:0] peek_word(input longint unsigned address);
    int slot;
    int index;
    if (address >= WORDS)
      return UNWRITTEN;
    slot = page_of(address[21:8], 1'b0);
    if (slot < 0)
      return UNWRITTEN;
    index = slot * PAGE_WORDS + int'(address[7:0]);
    return store[index];
  endfunction

  task automatic write_byte(input logic [21:0] address, input bit low_byte, input logic [7:0] value);
    int index;
    logic [15:0] word;
    index = page_of(address[21:8], 1'b1) * PAGE_WORDS + int'(address[7:0]);
    word = store[index];
    if (low_byte)
      word[7:0] = value;
    else
      word[15:8] = value;
    store[index] = word;
  endtask

  task automatic clear_array();
    for (int page = 0; page < PAGES; page++)
      page_slot[page] = -1;
    store.delete();
    pages_used = 0;
  endtask

  // Output launch

  // Queue a full output state for tCKDS after now. A due time never falls
  // before the one queued ahead of it, so a shorter tCKDS cannot reorder edges.
  // A read data byte goes out with its RWDS edge and opens an eye.
  task automatic launch(input bit dq_on, input logic [7:0] dq_value, input bit rwds_on, input logic rwds_value,
                        input bit data = 1'b0);
    realtime now;
    real due;
    now = $realtime;
    due = now + current_tckds();
    if (launch_due.size() > 0 && due < launch_due[launch_due.size() - 1])
      due = launch_due[launch_due.size() - 1];
    launch_due.push_back(due);
    launch_state.push_back({data, dq_on, dq_value, rwds_on, rwds_value});
    -> launch_added;
  endtask

  // Drop queued launches and release the pins now
  task automatic release_now();
    launch_generation++;
    launch_due.delete();
    launch_state.delete();
    dq_enable = 1'b0;
    rwds_enable = 1'b0;
    eye_count = 0;
  endtask

  always begin
    realtime now;
    int unsigned generation;
    logic [11:0] state;
    real eye_delay;
    if (launch_due.size() == 0)
      @(launch_added);
    else begin
      now = $realtime;
      generation = launch_generation;
      if (launch_due[0] > now)
        #(launch_due[0] - now);
      if (generation == launch_generation && launch_due.size() > 0) begin
        state = launch_state.pop_front();
        void'(launch_due.pop_front());
        now = $realtime;
        eye_delay = 0.0;

        // Move the falling data edges of RWDS against their bytes. A late
        // edge keeps RWDS high a while. For an early one every byte and every
        // rising edge is delayed instead, because no edge can leave before
        // its launch.
        if (state[11] && rwds_dcd_ns > 0.0 && state[0] == 1'b0) begin
          state[0] = rwds_out;
          rwds_out <= #(rwds_dcd_ns) 1'b0;
        end
        else if (state[11] && rwds_dcd_ns < 0.0) begin
          eye_delay = -rwds_dcd_ns;
          if (state[0] == 1'b1) begin
            state[0] = rwds_out;
            rwds_out <= #(eye_delay) 1'b1;
          end
        end

        {dq_enable, dq_out, rwds_enable, rwds_out} = state[10:0];
        last_apply_time = now;
        if (state[11] && eye_on) begin
          eye_start[eye_count % 4] = now + eye_delay;
          eye_byte[eye_count % 4] = dq_out;
          eye_count++;
          eye_update();
          fork
            eye_follow();
          join_none
        end
        else begin
          eye_count = 0;
          dq_drive = dq_out;
        end
      end
    end
  end

  // Wake at every change of the eye: the start of each bit's interval, its
  // opening and its closing, each moved by the bit's skew
  task automatic eye_wake_times();
    real candidate;
    real held;
    bit known;
    eye_wakes = 0;
    for (int b = 0; b < 8; b++)
      for (int point = 0; point < 3; point++) begin
        candidate = dq_skew_ns[b] + (point == 0 ? 0.0 : point == 1 ? eye_open_ns + eye_offset_ns
                                     : eye_close_ns + eye_offset_ns - capture_hold_ns);
        known = 1'b0;
        for (int index = 0; index < eye_wakes; index++)
          if (eye_wake_ns[index] > candidate - 1.0e-6 && eye_wake_ns[index] < candidate + 1.0e-6)
            known = 1'b1;
        if (!known && candidate > 1.0e-6) begin
          eye_wake_ns[eye_wakes] = candidate;
          eye_wakes++;
        end
      end

    // Sort them, few as they are
    for (int first = 0; first < eye_wakes; first++)
      for (int other = first + 1; other < eye_wakes; other++)
        if (eye_wake_ns[other] < eye_wake_ns[first]) begin
          held = eye_wake_ns[first];
          eye_wake_ns[first] = eye_wake_ns[other];
          eye_wake_ns[other] = held;
        end
  endtask

  task automatic eye_follow();
    int unsigned generation;
    real elapsed;
    generation = launch_generation;
    elapsed = 0.0;
    if (rwds_dcd_ns < 0.0)
      #(-rwds_dcd_ns);
    eye_update();
    for (int index = 0; index < eye_wakes; index++) begin
      #(eye_wake_ns[index] - elapsed);
      elapsed = eye_wake_ns[index];
      if (generation == launch_generation)
        eye_update();
    end
  endtask

  // Give each DQ bit the level of the newest byte whose interval has begun
  // for it: the byte inside the window, and outside it an invalid level, X
  // or the inverse of that byte's bit
  task automatic eye_update();
    realtime now;
    logic [7:0] value;
    int unsigned record;
    int unsigned oldest;
    bit found;
    real offset;
    now = $realtime;
    if (eye_count == 0)
      return;
    oldest = eye_count > 4 ? eye_count - 4 : 0;
    for (int b = 0; b < 8; b++) begin
      found = 1'b0;
      record = oldest;
      for (int unsigned candidate = oldest; candidate < eye_count; candidate++)
        if (eye_start[candidate % 4] + dq_skew_ns[b] <= now + 1.0e-6) begin
          record = candidate;
          found = 1'b1;
        end
      offset = now - eye_start[record % 4] - dq_skew_ns[b];
      if (found && offset > eye_open_ns + eye_offset_ns - 1.0e-6
          && offset < eye_close_ns + eye_offset_ns - capture_hold_ns - 1.0e-6)
        value[b] = eye_byte[record % 4][b];
      else
        value[b] = eye_inverts ? !eye_byte[record % 4][b] : 1'bx;
    end
    if (value !== dq_drive)
      last_apply_time = now;
    dq_drive = value;
  endtask

  // Contention: a pin that the model drives must carry the model's value. A
  // four-state simulator resolves a fight to X; Verilator ORs the drivers, so
  // there only a 1 from the master against a 0 of the model is seen.
  task automatic check_contention();
    realtime now;
    now = $realtime;
    if (contention_reported || now < last_apply_time + 0.01)
      return;
    if ((dq_enable && dq !== (dq_drive & stuck_mask)) || (rwds_enable && rwds !== rwds_out)) begin
      contention_reported = 1'b1;
      report_error($sformatf("contention: the model drives DQ %h RWDS %b, the pins carry DQ %h RWDS %b",
                             dq_enable ? dq_drive & stuck_mask : 8'hzz, rwds_enable ? rwds_out : 1'bz, dq, rwds));
    end
  endtask

  always begin
    @(launch_added);
    #(TCKDS_HIGHEST_NS + 0.01);
    if (active)
      check_contention();
  end

  // Input setup and hold

  always @(dq) begin
    realtime now;
    now = $realtime;
    dq_change_time = now;
    if (active && now - dq_sample_time < TIH_NS)
      report_error($sformatf("tIH: DQ changed %0.3f ns after the CK edge that sampled it", now - dq_sample_time));
  end

  always @(rwds) begin
    realtime now;
    now = $realtime;
    rwds_change_time = now;
    if (active && now - rwds_sample_time < TIH_NS)
      report_error($sformatf("tIH: RWDS changed %0.3f ns after the CK edge that sampled it", now - rwds_sample_time));
  end

  task automatic sample_dq(input realtime now);
    if (now - dq_change_time < TIS_NS)
      report_error($sformatf("tIS: DQ changed %0.3f ns before the CK edge that samples it", now - dq_change_time));
    dq_sample_time = now;
  endtask

  task automatic sample_rwds(input realtime now);
    if (now - rwds_change_time < TIS_NS)
      report_error($sformatf("tIS: RWDS changed %0.3f ns before the CK edge that samples it", now - rwds_change_time));
    rwds_sample_time = now;
  endtask

  // Transactions

  function automatic int unsigned latency_of(input logic [3:0] code);
    case (code)
      4'b0000: return 5;
      4'b0001: return 6;
      4'b1110: return 3;
      4'b1111: return 4;
      default: return 6;
    endcase
  endfunction

  always @(negedge cs_n) begin
    realtime now;
    now = $realtime;
    if (cs_n === 1'b0) begin
      transaction_id++;
      transactions++;
      if (reset_n !== 1'b1)
        report_error("reset: CS# asserted while RESET# is asserted");
      else begin
        if (reset_seen && now - reset_rise_time < TRH_NS)
          report_error($sformatf("tRH: CS# asserted %0.3f ns after RESET# rose", now - reset_rise_time));
        if (reset_seen && now - reset_fall_time < TRPH_NS)
          report_error($sformatf("tRPH: CS# asserted %0.3f ns after RESET# fell", now - reset_fall_time));
        if (cs_rise_seen && now - cs_rise_time < TCSHI_NS)
          report_error($sformatf("tCSHI: CS# high for %0.3f ns", now - cs_rise_time));
        if (trwr_cs_high && cs_rise_seen && now - cs_rise_time < TRWR_NS)
          report_error($sformatf("tRWR: CS# high for %0.3f ns with +hram_trwr_cs_high", now - cs_rise_time));

        // Refuse a start with CK high, because every later edge would be misread
        if (ck !== 1'b0)
          report_error("CK: CS# asserted while CK is not low");
        else begin
          active = 1'b1;
          edge_index = 0;
          cs_fall_time = now;
          beyond_end_reported = 1'b0;
          long_register_reported = 1'b0;
          contention_reported = 1'b0;
          dq_sample_time = -1.0e9;
          rwds_sample_time = -1.0e9;

          // Show the doubled latency on RWDS for every transaction
          launch(1'b0, 8'h00, 1'b1, 1'b1);
          fork
            watch_tcsm(transaction_id);
          join_none
        end
      end
    end
  end

  task automatic watch_tcsm(input int unsigned owner);
    #(TCSM_NS);
    if (active && owner == transaction_id)
      report_error($sformatf("tCSM: CS# low for more than %0.1f ns", TCSM_NS));
  endtask

  always @(posedge cs_n) begin
    realtime now;
    now = $realtime;
    if (withholding) begin
      withholding = 1'b0;
      withheld_end_time = now;
      $display("HYPERRAM: memory read %0d withheld RWDS from word %0d of %0d, CS# low from %0.3f to %0.3f ns (%s)",
               withheld_read, withhold_from_word, edge_index > first_data_edge ? (edge_index - first_data_edge) / 2 : 0,
               withheld_start_time, now, instance_name);
    end
    if (active) begin
      active = 1'b0;
      cs_low_ns += now - cs_fall_time;
      if (edge_index < 6)
        report_error($sformatf("CA: CS# rose after %0d command/address edges, 6 expected", edge_index));
      else if (is_register && !is_read && edge_index < 8)
        report_error("CA: CS# rose before the register write data word");
      else if (!is_read && edge_index > first_data_edge && (edge_index - first_data_edge) % 2 == 1)
        report_error("write: CS# rose after half a data word");
      if (ck !== 1'b0)
        report_error("CK: CS# rose while CK is not low");
      launch(1'b0, 8'h00, 1'b0, 1'b0);
    end
    cs_rise_time = now;
    cs_rise_seen = 1'b1;
  end

  always @(posedge ck)
    if (active)
      clock_edge(1'b1);

  always @(negedge ck)
    if (active)
      clock_edge(1'b0);

  task automatic clock_edge(input bit rising);
    realtime now;
    now = $realtime;
    check_contention();

    // Command and address, six edges from CK rising
    if (edge_index < 6) begin
      sample_dq(now);
      if ($isunknown(dq))
        report_error("CA: DQ unknown during command/address");
      command[47 - 8 * edge_index -: 8] = dq;
      if (edge_index == 4)
        latency_start_time = now;
      if (edge_index == 5)
        decode_command();
    end

    // Read-write recovery ends with the first latency count
    else if (has_latency && edge_index == 4 + 2 * latency_clocks) begin
      if (now - latency_start_time < TRWR_NS)
        report_error($sformatf("tRWR: first latency count of %0d clocks lasts %0.3f ns", latency_clocks, now - latency_start_time));
    end

    if (edge_index >= 6 && edge_index >= first_data_edge) begin
      if (is_read)
        read_edge(rising, edge_index - first_data_edge);
      else
        write_edge(rising, edge_index - first_data_edge);
    end
    edge_index++;
  endtask

  task automatic decode_command();
    logic [31:0] address;
    real offset;
    int unsigned errors;
    is_read = command[47];
    is_register = command[46];
    address = {command[44:16], command[2:0]};
    word_address = longint'(address);
    has_latency = is_read || !is_register;
    latency_clocks = latency_of(cr0[7:4]);
    first_data_edge = has_latency ? 4 + 4 * latency_clocks : 6;

    if (command[15:3] != 13'h0)
      report_error($sformatf("CA: reserved bits CA[15:3] are %h", command[15:3]));
    if (is_register) begin
      if (!is_read && !command[45])
        report_error("CA: register write with wrapped burst type");
      if (address != 32'h0 && address != 32'h1 && address != 32'h800 && address != 32'h801)
        report_error($sformatf("CA: no register at %h", address));
      else if (!is_read && address[11] == 1'b0)
        report_error("CA: write to an identification register");
    end
    else begin
      if (!command[45])
        report_error("CA: wrapped burst is not modelled, the burst runs linear");
      if (word_address >= WORDS)
        report_error($sformatf("CA: word address %h is beyond the 8 MB array", address));
    end

    // Place the eye of this read, moved and on every second memory read moved again
    if (is_read && !is_register) begin
      memory_reads++;
      eye_shift_ns = eye_shift_next_ns;

      // Drift the eye to this read's time in whole ps, because the eye's wake times resolve no finer
      // than the time precision and would otherwise miss its edges. Report the first read that the drift
      // takes outside 0 to 5 ns.
      if (eye_drift_ns_per_ms != 0.0) begin
        eye_shift_ns = eye_shift_next_ns + eye_drift_ns_per_ms * ($realtime - eye_drift_origin) / 1.0e6;
        eye_shift_ns = $floor(eye_shift_ns * 1000.0 + 0.5) / 1000.0;
        if (!eye_drift_reported) begin
          errors = error_count;
          check_eye_shift(eye_shift_ns);
          eye_drift_reported = error_count != errors;
        end
      end
      offset = eye_shift_ns + (memory_reads % 2 == 0 ? eye_alternate_ns : 0.0);
      if (offset != eye_offset_ns) begin
        eye_offset_ns = offset;
        eye_wake_times();
      end

      // Withhold this read's strobe when it is the one chosen
      if (memory_reads == withhold_target) begin
        withholding = 1'b1;
        withhold_target = 0;
        withheld_read = memory_reads;
        withheld_start_time = cs_fall_time;
        withheld_end_time = -1.0;
        reads_withheld++;
      end
    end

    // Drive RWDS low through the latency of a read, release it for a write
    if (is_read)
      launch(1'b0, 8'h00, 1'b1, 1'b0);
    else
      launch(1'b0, 8'h00, 1'b0, 1'b0);
  endtask

  function automatic logic [15:0] register_value(input logic [31:0] address);
    case (address)
      32'h0: return ID0_VALUE;
      32'h1: return ID1_VALUE;
      32'h800: return cr0;
      32'h801: return cr1;
      default: return 16'hxxxx;
    endcase
  endfunction

  // Bursts are linear, so an access past the last word wraps to word 0
  function automatic logic [21:0] array_address();
    if (word_address >= WORDS && !beyond_end_reported) begin
      beyond_end_reported = 1'b1;
      report_error($sformatf("burst: word %h runs past the end of the array", word_address));
    end
    return word_address[21:0];
  endfunction

  task automatic read_edge(input bit rising, input int unsigned byte_index);
    logic [21:0] address;
    if (rising) begin
      if (is_register) begin
        word_buffer = register_value(word_address[31:0]);
        if (byte_index >= 2) begin
          word_buffer = 16'hxxxx;
          if (!long_register_reported) begin
            long_register_reported = 1'b1;
            report_error("register: read longer than one word");
          end
        end
      end
      else begin
        address = array_address();
        word_buffer = peek_word(64'(address));
      end
    end

    // A withheld word keeps RWDS low and its bytes on DQ, so no capture edge reaches the FPGA
    if (withholding && byte_index / 2 >= withhold_from_word)
      launch(1'b1, rising ? word_buffer[15:8] : word_buffer[7:0], 1'b1, 1'b0);
    else begin
      launch(1'b1, rising ? word_buffer[15:8] : word_buffer[7:0], 1'b1, rising, 1'b1);
      if (!is_register)
        bytes_read++;
    end
    if (!rising)
      word_address++;
  endtask

  task automatic write_edge(input bit rising, input int unsigned byte_index);
    logic [21:0] address;
    realtime now;
    now = $realtime;
    sample_dq(now);

    // Register writes have no latency and no mask
    if (is_register) begin
      if (byte_index >= 2) begin
        if (!long_register_reported) begin
          long_register_reported = 1'b1;
          report_error("register: write longer than one word");
        end
      end
      else if (rising)
        register_data[15:8] = dq;
      else begin
        register_data[7:0] = dq;
        write_register(word_address[31:0], register_data);
      end
    end
    else begin
      sample_rwds(now);
      if ($isunknown(rwds))
        report_error("write: RWDS mask unknown");
      else if (rwds == 1'b0) begin
        address = array_address();
        write_byte(address, !rising, dq);
        bytes_written++;
      end
      if (!rising)
        word_address++;
    end
  endtask

  task automatic write_register(input logic [31:0] address, input logic [15:0] value);
    if (address == 32'h800) begin
      if (value[15] == 1'b0)
        report_error("CR0: deep power down is not modelled");
      if (value[11:8] != 4'hF)
        report_error($sformatf("CR0: reserved bits CR0[11:8] written %h", value[11:8]));
      if (value[7:4] != 4'b0000 && value[7:4] != 4'b0001 && value[7:4] != 4'b1110 && value[7:4] != 4'b1111)
        report_error($sformatf("CR0: reserved latency code %b, 6 clocks kept", value[7:4]));
      if (value[3] == 1'b0)
        report_error("CR0: variable latency is not modelled, latency stays doubled");
      cr0 = value;
    end
    else if (address == 32'h801)
      cr1 = value;
  endtask

  // Reset

  always @(reset_n) begin
    realtime now;
    now = $realtime;

    // A level that is not high counts as asserted. The first change at time
    // zero only settles the pin and is not a pulse.
    if (reset_n !== 1'b1 && reset_previous === 1'b1) begin
      reset_fall_time = now;
      reset_seen = 1'b1;
      if (active || cs_n === 1'b0)
        report_error("reset: RESET# asserted during a transfer");
      active = 1'b0;
      transaction_id++;
      release_now();
      cr0 = CR0_DEFAULT;
      cr1 = CR1_DEFAULT;

      // Clear the array, because the data sheets have the host assume it lost after a reset
      if (!reset_keeps_array)
        clear_array();
    end
    else if (reset_n === 1'b1 && reset_previous !== 1'b1 && now > 0.0) begin
      reset_rise_time = now;
      reset_seen = 1'b1;
      if (now - reset_fall_time < TRP_NS)
        report_error($sformatf("tRP: RESET# pulse of %0.3f ns", now - reset_fall_time));
    end
    reset_previous = reset_n;
  end

  // CK# is not checked against CK, because the model samples on CK alone
  wire unused_ck_n = ck_n;

endmodule
