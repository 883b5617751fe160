// HyperRAM read capture training testbench

`timescale 1ns / 1ps

module hram_training_tb #(
  parameter int RwdsDelaySteps = 64
);

  localparam int Slots = 2097152;

  // Capture window and delay settings of the HyperRAM timing budget
  localparam real WindowOpenNs = 0.90;
  localparam real WindowCloseNs = 3.868;
  localparam real RwdsStepPs = 25.0;
  localparam int SettingStride = 4;
  localparam int LastSetting = 124;

  // Configuration write, pattern write, TrainReads reads at each of 32
  // settings and TrainReads verify reads. A failed sweep ends without the
  // verify reads.
  localparam int TrainReads = 4;
  localparam int TrainingTransactions = 2 + 33 * TrainReads;

  // Limits of the training time in clk_hram cycles: the first training from the
  // release to ready, and a retrain from retrain to ready
  localparam int FirstTrainingCycles = 6900;
  localparam int RetrainCycles = 6700;

  // Pattern slots of the retrain, a multiple of 8 away from slots 0 to 7
  localparam int RetrainSlot = 4096;

  // Clocks and reset
  logic clk_hram = 1'b0;
  logic clk_hram_90;
  logic hram_rst_n = 1'b0;

  always #5 clk_hram = !clk_hram;
  assign #2.5 clk_hram_90 = clk_hram;

  // Controller ports
  logic        ready;
  logic        request = 1'b0;
  logic        request_write = 1'b0;
  logic [20:0] request_slot = '0;
  logic [6:0]  request_count = '0;
  logic [31:0] write_data;
  logic        write_take;
  logic        write_done;
  logic        read_valid;
  logic [31:0] read_data;
  logic        read_done;
  logic        read_timeout;
  logic [31:0] capture_status;
  logic        retrain = 1'b0;
  logic [20:0] retrain_slot = '0;

  wire  [7:0]  hram_dq;
  wire         hram_rwds;
  wire         hram_cs_n;
  logic        hram_ck;
  logic        hram_ck_n;
  logic        hram_reset_n;

  pullup (hram_cs_n);
  pulldown (hram_rwds);

  hram_controller #(
    .RwdsDelaySteps(RwdsDelaySteps)
  ) dut (
    .clk_hram,
    .clk_hram_90,
    .hram_rst_n,
    .ready,
    .request,
    .request_write,
    .request_slot,
    .request_count,
    .write_data,
    .write_take,
    .write_done,
    .read_valid,
    .read_data,
    .read_done,
    .read_timeout,
    .retrain,
    .retrain_slot,
    .capture_status,
    .hram_dq,
    .hram_rwds,
    .hram_cs_n,
    .hram_ck,
    .hram_ck_n,
    .hram_reset_n
  );

  hyperram_model memory (
    .dq(hram_dq),
    .rwds(hram_rwds),
    .cs_n(hram_cs_n),
    .ck(hram_ck),
    .ck_n(hram_ck_n),
    .reset_n(hram_reset_n)
  );

  // Results
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("hram_training_tb: ERROR %s at %0.1f ns", message, $realtime);
  endtask

  // Training pattern as the specification lists it
  function automatic logic [7:0] pattern_byte(input int index);
    case (index)
      0: return 8'h55;
      1: return 8'h33;
      2: return 8'h0F;
      3: return 8'h01;
      4: return 8'h02;
      5: return 8'h04;
      6: return 8'h08;
      7: return 8'h10;
      8: return 8'h20;
      9: return 8'h40;
      10: return 8'h80;
      11: return 8'h5A;
      12: return 8'h3C;
      13: return 8'h69;
      14: return 8'h96;
      default: return 8'hC3;
    endcase
  endfunction

  function automatic logic [31:0] pattern_record(input int slot);
    logic [7:0] first;
    logic [7:0] second;
    first = pattern_byte(2 * slot);
    second = pattern_byte(2 * slot + 1);
    return {first, ~first, second, ~second};
  endfunction

  // Prediction of the passing settings
  // O = d + G - q with no routes. Every bit must see its byte at both edges:
  // a bit's skew moves its window later, and the distortion moves the
  // falling-edge capture against its byte.
  real insertion_ns = 0.0;
  real step_ps = 25.0;
  string expectation = "pass";
  int predicted_first = -1;
  int predicted_last = -1;
  int predicted_centre = -1;
  int prediction_offset = 0;

  task automatic predict();
    real d_ns;
    real skew_low;
    real skew_high;
    real lowest_q;
    real highest_q;
    real q;
    d_ns = RwdsDelaySteps * RwdsStepPs / 1000.0;
    skew_low = memory.dq_skew_ns[0];
    skew_high = memory.dq_skew_ns[0];
    for (int b = 1; b < 8; b++) begin
      if (memory.dq_skew_ns[b] < skew_low) skew_low = memory.dq_skew_ns[b];
      if (memory.dq_skew_ns[b] > skew_high) skew_high = memory.dq_skew_ns[b];
    end
    // Every setting has reads at both eye positions, so only the part common to both passes
    lowest_q = d_ns + insertion_ns - WindowCloseNs - skew_low + (memory.rwds_dcd_ns > 0.0 ? memory.rwds_dcd_ns : 0.0)
               - memory.eye_shift_next_ns - (memory.eye_alternate_ns < 0.0 ? memory.eye_alternate_ns : 0.0);
    highest_q = d_ns + insertion_ns - WindowOpenNs - skew_high + (memory.rwds_dcd_ns < 0.0 ? memory.rwds_dcd_ns : 0.0)
                - memory.eye_shift_next_ns - (memory.eye_alternate_ns > 0.0 ? memory.eye_alternate_ns : 0.0);
    predicted_first = -1;
    predicted_last = -1;
    for (int setting = 0; setting <= LastSetting; setting += SettingStride) begin
      q = setting * step_ps / 1000.0;

      // A stuck bit fails every setting, because the pattern toggles every bit
      if (q >= lowest_q && q <= highest_q && memory.stuck_bit < 0) begin
        if (predicted_first < 0) predicted_first = setting;
        predicted_last = setting;
      end
    end

    // Shift the prediction to show the comparison failing
    if (predicted_first >= 0) begin
      predicted_first += prediction_offset;
      predicted_last += prediction_offset;
      predicted_centre = predicted_first + SettingStride * ((predicted_last - predicted_first) / (2 * SettingStride));
    end
    $display("hram_training_tb: d %0.3f ns, G %0.3f ns, step %0.3f ps, DQ skew %0.3f to %0.3f ns, RWDS distortion %0.3f ns, tCKDS %0.3f ns, eye moved %0.3f ns and %0.3f ns more on alternate reads",
             d_ns, insertion_ns, step_ps, skew_low, skew_high, memory.rwds_dcd_ns, memory.tckds_ns,
             memory.eye_shift_next_ns, memory.eye_alternate_ns);
    $display("hram_training_tb: q from %0.3f to %0.3f ns passes, predicted first %0d, last %0d, centre %0d",
             lowest_q, highest_q, predicted_first, predicted_last, predicted_centre);
  endtask

  // Isolation from the ring during training
  // Every ring-facing output stays low until ready first rises after a
  // release, ready rises only with done or failed shown, never both, and the
  // status reads neither done nor failed until training ends. After a failure
  // no read output may appear, because the controller takes write requests
  // only.
  bit   ready_seen = 1'b0;
  bit   training_ended = 1'b0;
  int   cycle = 0;
  int   released_at = 0;
  int   ended_at = 0;
  int   transactions_since_release = 0;
  int   training_transactions = TrainingTransactions;
  bit   retraining = 1'b0;
  logic [31:0] ended_status = '0;
  bit   status_change_seen = 1'b0;

  always @(posedge clk_hram) cycle <= cycle + 1;

  always @(negedge hram_cs_n) if (hram_rst_n) transactions_since_release++;

  always @(posedge clk_hram) begin
    if (hram_rst_n === 1'b1) begin
      if (!ready_seen && (write_take || write_done || read_valid || read_done || read_timeout))
        fail($sformatf("ring-facing output before ready first rose: take %b done %b valid %b read_done %b timeout %b",
                       write_take, write_done, read_valid, read_done, read_timeout));
      if (ready && capture_status[31:30] !== 2'b01 && capture_status[31:30] !== 2'b10)
        fail($sformatf("ready with HRAM_CAPTURE %h, training neither done nor failed", capture_status));

      // A failed sweep ends without its verify reads
      if (ready && !ready_seen && transactions_since_release
          < training_transactions - (capture_status[31] === 1'b1 ? TrainReads : 0))
        fail($sformatf("ready rose after %0d transactions, training takes %0d", transactions_since_release,
                       training_transactions));
      if (capture_status[31] === 1'b1 && (read_valid || read_done || read_timeout))
        fail($sformatf("read output after a failed training: valid %b read_done %b timeout %b", read_valid,
                       read_done, read_timeout));
      if (!training_ended && !retrain && capture_status[31:30] != 2'b00) begin
        if (transactions_since_release < training_transactions - TrainReads)
          fail($sformatf("HRAM_CAPTURE %h after %0d transactions, a sweep takes %0d", capture_status,
                         transactions_since_release, training_transactions - TrainReads));
        training_ended <= 1'b1;
        ended_at <= cycle;
        ended_status <= capture_status;
      end
      if (training_ended && capture_status !== ended_status && !status_change_seen) begin
        fail($sformatf("HRAM_CAPTURE changed from %h to %h after training", ended_status, capture_status));
        status_change_seen <= 1'b1;
      end
      if (capture_status[31:30] === 2'b11)
        fail("HRAM_CAPTURE shows training done and failed");
      if (ready) ready_seen <= 1'b1;
    end
  end

  // Tempt the controller with requests while it trains
  // The ring may present a request at any time, and the controller must
  // leave it until training has passed.
  bit tempting = 1'b0;

  always @(negedge clk_hram)
    if (tempting && capture_status[31:30] == 2'b00) begin
      request = 1'($urandom_range(0, 1));
      request_write = 1'($urandom_range(0, 1));
      request_slot = 21'($urandom_range(0, 64));
      request_count = 7'($urandom_range(1, 64));
    end
    else if (tempting)
      request = 1'b0;

  // Plant a ready or a record take in mid-training to show the checks failing
  string plant = "";

  initial begin
    void'($value$plusargs("plant=%s", plant));
    if (plant == "ready" || plant == "ready_done" || plant == "take" || plant == "status") begin
      wait (hram_rst_n === 1'b1);
      repeat (1000) @(negedge clk_hram);
      $display("hram_training_tb: planting a %s pulse at %0.1f ns", plant, $realtime);
      if (plant == "ready" || plant == "ready_done") force ready = 1'b1;
      if (plant == "take") force write_take = 1'b1;
      if (plant == "status" || plant == "ready_done") force capture_status = 32'h4000_0000;
      @(negedge clk_hram);
      release ready;
      release write_take;
      release capture_status;
    end
  end

  // Plant a read taken after a failure, as a read_valid pulse while the bench offers reads
  bit offering_reads = 1'b0;

  initial begin
    #1;
    if (plant == "read_after_failure") begin
      wait (offering_reads);
      repeat (100) @(negedge clk_hram);
      $display("hram_training_tb: planting a read_valid pulse after the failure at %0.1f ns", $realtime);
      force read_valid = 1'b1;
      @(negedge clk_hram);
      release read_valid;
    end
  end

  // Plant a done status in the cycle after the first retrain is taken
  initial begin
    #1;
    if (plant == "retrain_status") begin
      @(posedge retrain);
      @(posedge clk_hram);
      #1 force capture_status = 32'h4000_0000;
      @(negedge clk_hram);
      #1 release capture_status;
    end
  end

  // Release the reset and wait for the end of training
  task automatic train(input string label);
    int guard;
    @(negedge clk_hram);
    transactions_since_release = 0;
    ready_seen = 1'b0;
    training_ended = 1'b0;
    tempting = 1'b1;
    hram_rst_n = 1'b1;
    released_at = cycle;
    guard = 0;
    while (!training_ended) begin
      @(negedge clk_hram);
      if (++guard > 20000) begin
        fail("training did not end within 200 us");
        break;
      end
    end
    tempting = 1'b0;
    request = 1'b0;
    repeat (4) @(negedge clk_hram);
    $display("hram_training_tb: %s: HRAM_CAPTURE %h, centre %0d, first %0d, last %0d, no edge %b, done %b, failed %b, %0d cycles after the release, %0d transactions",
             label, ended_status, ended_status[6:0], ended_status[14:8], ended_status[22:16], ended_status[24],
             ended_status[30], ended_status[31], ended_at - released_at, transactions_since_release);
    if (ended_status[30] && ended_at - released_at > FirstTrainingCycles)
      fail($sformatf("first training ended %0d cycles after the release, at most %0d", ended_at - released_at,
                     FirstTrainingCycles));
  endtask

  task automatic domain_reset();
    hram_rst_n = 1'b0;
    repeat (5) @(posedge clk_hram);
  endtask

  // Compare the training result with the prediction
  int exact = 0;
  int retrain_limit = RetrainCycles;
  int kept_setting = 0;
  int expected_count = 1;

  task automatic judge(input string wanted);
    int first;
    int last;
    int centre;
    int tolerance;
    first = int'(ended_status[14:8]);
    last = int'(ended_status[22:16]);
    centre = int'(ended_status[6:0]);
    tolerance = exact != 0 ? 0 : SettingStride;
    if (int'(ended_status[29:26]) != expected_count % 16)
      fail($sformatf("training count %0d, %0d expected", ended_status[29:26], expected_count % 16));
    if (wanted == "fail") begin
      if (ended_status[31:30] !== 2'b10)
        fail($sformatf("HRAM_CAPTURE %h, training failed expected", ended_status));
      if (predicted_first >= 0)
        fail($sformatf("the prediction passes settings %0d to %0d in a run that must fail", predicted_first,
                       predicted_last));

      // A failed training keeps the setting that passed last and shows no run as 127
      else if (first != 127 || last != 127 || ended_status[24] !== 1'b0 || centre != kept_setting)
        fail($sformatf("failed HRAM_CAPTURE %h: first %0d, last %0d, no edge %b, setting %0d; 127, 127, 0 and %0d expected",
                       ended_status, first, last, ended_status[24], centre, kept_setting));
      return;
    end
    if (ended_status[31:30] !== 2'b01) begin
      fail($sformatf("HRAM_CAPTURE %h, training done expected", ended_status));
      return;
    end
    if (predicted_first < 0) begin
      fail("the prediction passes no setting, yet training passed");
      return;
    end
    if (first < predicted_first - tolerance || first > predicted_first + tolerance)
      fail($sformatf("first passing setting %0d, %0d predicted", first, predicted_first));
    if (last < predicted_last - tolerance || last > predicted_last + tolerance)
      fail($sformatf("last passing setting %0d, %0d predicted", last, predicted_last));
    if (centre < predicted_centre - tolerance || centre > predicted_centre + tolerance)
      fail($sformatf("trained setting %0d, %0d predicted", centre, predicted_centre));
    if (centre != first + SettingStride * ((last - first) / (2 * SettingStride)))
      fail($sformatf("trained setting %0d is not the centre of %0d to %0d", centre, first, last));
    if (ended_status[24] !== (wanted == "no_edge"))
      fail($sformatf("no edge found reads %b, %b expected", ended_status[24], wanted == "no_edge"));
    kept_setting = centre;
    checks++;
  endtask

  // Retrain without a reset, with the pattern at RetrainSlot
  // Done and failed must read 0 from the cycle after retrain is taken, ready must
  // drop, a second retrain pulse during the training must be ignored, and the
  // training must end within RetrainCycles with one transaction fewer than the
  // first training, since it writes no CR0.
  task automatic run_retrain(input string label);
    int guard;
    int started;
    int ready_at;
    while (!ready && ended_status[31] !== 1'b1) @(negedge clk_hram);
    @(negedge clk_hram);
    training_transactions = TrainingTransactions - 1;
    retrain = 1'b1;
    retrain_slot = 21'(RetrainSlot);
    started = cycle;
    @(negedge clk_hram);
    transactions_since_release = 0;
    ready_seen = 1'b0;
    training_ended = 1'b0;
    status_change_seen = 1'b0;
    tempting = 1'b1;
    retrain = 1'b0;
    retrain_slot = 21'($urandom_range(0, 255) * 8);
    if (capture_status[31:30] !== 2'b00)
      fail($sformatf("HRAM_CAPTURE %h in the cycle after retrain was taken, done and failed must read 0", capture_status));
    if (ready) fail("ready still high in the cycle after retrain was taken");

    // A retrain pulse in mid-training is ignored
    repeat (1500) @(negedge clk_hram);
    retrain = 1'b1;
    @(negedge clk_hram);
    retrain = 1'b0;
    ready_at = -1;
    guard = 0;
    while (!training_ended || (ended_status[30] && ready_at < 0)) begin
      @(negedge clk_hram);
      if (ready && ready_at < 0) ready_at = cycle;
      if (++guard > 20000) begin
        fail("retrain did not end within 200 us");
        break;
      end
    end
    tempting = 1'b0;
    request = 1'b0;
    repeat (4) @(negedge clk_hram);
    expected_count++;
    $display("hram_training_tb: %s: HRAM_CAPTURE %h, centre %0d, first %0d, last %0d, done %b, failed %b, ready %0d cycles after retrain, %0d transactions",
             label, ended_status, ended_status[6:0], ended_status[14:8], ended_status[22:16], ended_status[30],
             ended_status[31], ready_at < 0 ? -1 : ready_at - started, transactions_since_release);
    if (ended_status[30] && ready_at - started > retrain_limit)
      fail($sformatf("retrain took %0d cycles to ready, at most %0d", ready_at - started, retrain_limit));
    if (ended_status[30] && transactions_since_release != TrainingTransactions - 1)
      fail($sformatf("retrain made %0d transactions, %0d expected", transactions_since_release,
                     TrainingTransactions - 1));
  endtask

  // Bursts on the ring side after training
  logic [31:0] write_records [64];
  logic [31:0] read_records [64];
  int          write_index = 0;
  int          read_index = 0;

  assign write_data = write_records[write_index % 64];

  always @(posedge clk_hram) begin
    if (write_take) write_index <= write_index + 1;
    if (read_valid) begin
      read_records[read_index % 64] <= read_data;
      read_index <= read_index + 1;
    end
  end

  task automatic issue(input bit write, input int slot, input int count);
    int guard;
    guard = 0;
    while (!ready) begin
      @(negedge clk_hram);
      if (++guard > 10000) begin
        fail("ready did not return");
        return;
      end
    end
    request = 1'b1;
    request_write = write;
    request_slot = 21'(slot);
    request_count = 7'(count);
    @(negedge clk_hram);
    request = 1'b0;
  endtask

  // Wait for write_done or read_done
  task automatic wait_done(input bit write);
    int guard;
    guard = 0;
    while (write ? !write_done : !read_done) begin
      @(negedge clk_hram);
      if (++guard > 5000) begin
        fail(write ? "write_done never came" : "read_done never came");
        return;
      end
    end
    @(negedge clk_hram);
  endtask

  logic [31:0] wanted [64];

  task automatic burst_write(input int slot, input int count);
    for (int record = 0; record < count; record++) begin
      write_records[record] = $urandom;
      wanted[record] = write_records[record];
    end
    write_index = 0;
    issue(1'b1, slot, count);
    wait_done(1'b1);
  endtask

  task automatic burst_read(input int slot, input int count);
    read_index = 0;
    issue(1'b0, slot, count);
    wait_done(1'b0);
    if (read_index != count) fail($sformatf("%0d records in a read of %0d", read_index, count));
    for (int record = 0; record < count; record++) begin
      checks++;
      if (read_records[record] !== wanted[record])
        fail($sformatf("slot %0d reads %h, %h expected", slot + record, read_records[record], wanted[record]));
    end
  endtask

  // Read the pattern that training left, then round trips of 1 to 64 records
  task automatic traffic(input int pattern_slot = 0);
    for (int slot = 0; slot < 8; slot++) wanted[slot] = pattern_record(slot);
    burst_read(pattern_slot, 8);
    burst_write(100, 64);
    burst_read(100, 64);
    burst_write(Slots - 33, 33);
    burst_read(Slots - 33, 33);
    burst_write(4093, 1);
    burst_read(4093, 1);
    for (int burst = 0; burst < 6; burst++) begin
      burst_write(8192 + 32 * burst, 32);
      burst_read(8192 + 32 * burst, 32);
    end
    $display("hram_training_tb: %0d records read back at the trained setting", checks);
  endtask

  // After a retrain the slots of the first pattern keep the records written over them, and the
  // retrain's pattern lies in its own slots
  logic [31:0] kept_records [8];

  task automatic fill_first_slots();
    burst_write(0, 8);
    for (int slot = 0; slot < 8; slot++) kept_records[slot] = wanted[slot];
  endtask

  task automatic check_slots_after_retrain();
    for (int slot = 0; slot < 8; slot++) wanted[slot] = kept_records[slot];
    burst_read(0, 8);
    for (int slot = 0; slot < 8; slot++) wanted[slot] = pattern_record(slot);
    burst_read(RetrainSlot, 8);
  endtask

  // After a failed training ready rises again, a read request is never taken
  // and a write request is, with its records in the memory
  logic [31:0] failed_records [$];
  int          failed_slots [$];
  int          failed_writes = 0;

  task automatic stay_failed();
    int falls;
    int guard;
    int slot;
    int count;
    int written;
    logic [31:0] stored;

    // Wait for ready
    guard = 0;
    while (!ready && guard < 100) begin
      @(negedge clk_hram);
      guard++;
    end
    if (!ready) fail("ready did not rise within 100 cycles of a failed training");

    // Offer only reads
    falls = transactions_since_release;
    offering_reads = 1'b1;
    for (int cycles = 0; cycles < 2000; cycles++) begin
      request = 1'($urandom_range(0, 1));
      request_write = 1'b0;
      request_slot = 21'($urandom_range(0, 4095));
      request_count = 7'($urandom_range(1, 64));
      @(negedge clk_hram);
      if (!ready) begin
        fail("ready fell while a failed controller was offered reads");
        break;
      end
    end
    request = 1'b0;
    offering_reads = 1'b0;
    if (transactions_since_release != falls)
      fail($sformatf("%0d transactions for read requests after a failed training", transactions_since_release - falls));

    // Write two bursts, away from the slots that the other steps use
    written = 0;
    for (int burst = 0; burst < 2; burst++) begin
      slot = 16384 + 64 * failed_writes + (burst == 0 ? 0 : 37);
      count = burst == 0 ? 32 : 5;
      falls = transactions_since_release;
      burst_write(slot, count);
      if (transactions_since_release != falls + 1)
        fail($sformatf("a write of %0d records after a failed training made %0d transactions", count,
                       transactions_since_release - falls));
      if (plant == "failed_write" && burst == 1) memory.write_byte(22'(2 * slot), 1'b0, 8'h5A ^ wanted[0][31:24]);
      for (int record = 0; record < count; record++) begin
        stored = {memory.peek_word(64'(2 * (slot + record))), memory.peek_word(64'(2 * (slot + record) + 1))};
        checks++;
        if (stored !== wanted[record])
          fail($sformatf("slot %0d holds %h after a write in the failed state, %h written", slot + record, stored,
                         wanted[record]));
        failed_slots.push_back(slot + record);
        failed_records.push_back(wanted[record]);
        written++;
      end
    end
    failed_writes++;
    if (capture_status[31:30] !== 2'b10)
      fail($sformatf("HRAM_CAPTURE %h after writes in the failed state, failed expected", capture_status));
    $display("hram_training_tb: %0d records written after the failed training and found in the memory", written);
  endtask

  // Read the records written in the failed state back once a retrain has passed
  task automatic check_failed_writes();
    for (int index = 0; index < failed_slots.size(); index++) begin
      wanted[0] = failed_records[index];
      burst_read(failed_slots[index], 1);
    end
    if (failed_slots.size() != 0)
      $display("hram_training_tb: %0d records written in the failed state read back after the passed retrain",
               failed_slots.size());
    failed_slots = {};
    failed_records = {};
  endtask

  string retrain_expectation = "";
  real retrain_shift_ns = 0.0;
  real recover_shift_ns = 0.0;

  initial begin
    void'($value$plusargs("rwds_insertion_ns=%f", insertion_ns));
    void'($value$plusargs("delayf_step_ps=%f", step_ps));
    void'($value$plusargs("expect=%s", expectation));
    void'($value$plusargs("prediction_offset=%d", prediction_offset));
    if (expectation != "pass" && expectation != "fail" && expectation != "no_edge") begin
      fail($sformatf("+expect=%s is not pass, fail or no_edge", expectation));
      expectation = "pass";
    end
    void'($value$plusargs("exact=%d", exact));
    void'($value$plusargs("retrain_limit=%d", retrain_limit));
    void'($value$plusargs("retrain_expect=%s", retrain_expectation));
    void'($value$plusargs("retrain_eye_shift_ns=%f", retrain_shift_ns));
    void'($value$plusargs("recover_eye_shift_ns=%f", recover_shift_ns));
    #1;
    if (!memory.eye_on) fail("the HyperRAM model's read data eye is off");
    predict();

    // Train from power-up, check the result and use the memory
    repeat (3) @(posedge clk_hram);
    train("power-up");
    judge(expectation);
    if (expectation == "fail") stay_failed();
    else traffic();

    // Train again after a domain reset, which must give the same result
    domain_reset();
    expected_count = 1;
    kept_setting = 0;
    train("after a domain reset");
    judge(expectation);
    if (expectation == "fail") stay_failed();
    else traffic();

    // Retrain without a reset, with the eye moved, then once more at the position the run gives
    if (retrain_expectation == "") retrain_expectation = expectation;
    if (expectation != "fail") fill_first_slots();
    memory.move_eye(retrain_shift_ns);
    predict();
    run_retrain("retrain");
    judge(retrain_expectation);
    if (retrain_expectation == "fail") stay_failed();
    else begin
      check_slots_after_retrain();
      traffic(RetrainSlot);
    end
    if (retrain_expectation == "fail" || recover_shift_ns != retrain_shift_ns) begin
      memory.move_eye(recover_shift_ns);
      predict();
      run_retrain("retrain after the eye moved back");
      judge(expectation);
      if (expectation == "fail") stay_failed();
      else begin
        check_failed_writes();
        traffic(RetrainSlot);
      end
    end

    repeat (20) @(posedge clk_hram);
    memory.report_statistics();
    if (memory.error_count != 0) fail($sformatf("%0d HyperRAM model errors", memory.error_count));
    if (errors == 0) $display("PASS hram_training_tb");
    else $display("FAIL hram_training_tb (%0d errors)", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    fail("time-out");
    $display("FAIL hram_training_tb (%0d errors)", errors);
    $finish;
  end

endmodule
