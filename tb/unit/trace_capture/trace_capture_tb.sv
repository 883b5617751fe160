// Trace capture unit testbench

module trace_capture_tb;

  logic             clk_core;
  logic             core_rst_n = 1'b0;
  logic [3:0]       event_valid = '0;
  logic [3:0][2:0]  event_code = '0;
  logic [3:0][8:0]  event_entry = '0;
  logic [3:0][1:0]  event_offset = '0;
  logic [3:0][1:0]  event_ecc = '0;
  logic [3:0]       event_condition = '0;
  logic             capture_enable = 1'b0;
  logic             capture_start = 1'b0;
  logic             hram_reset_seen = 1'b0;
  logic             record_valid;
  logic [31:0]      record_data;
  logic             record_ready = 1'b1;
  logic [3:0][31:0] dropped_count;

  trace_capture dut (.*);

  initial begin
    clk_core = 1'b0;
    forever #9.375 clk_core = !clk_core;
  end

  // Play the stimulus and log what the unit offers
  // Inputs change at the falling edge, so cycle n is the clock period whose
  // rising edge at its end samples the values driven for it.
  string      stimulus_name;
  string      log_name;
  int         stimulus;
  int         log_file;
  int         fields;
  int         cycle;
  logic [3:0] valid_mask;
  logic [3:0] control;
  logic [16:0] channel_fields [4];

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("log=%s", log_name)) begin
      $display("FAIL trace_capture_tb: give +stimulus= and +log=");
      $fatal(1);
    end
    stimulus = $fopen(stimulus_name, "r");
    log_file = $fopen(log_name, "w");
    if (stimulus == 0 || log_file == 0) begin
      $display("FAIL trace_capture_tb: cannot open %s or %s", stimulus_name, log_name);
      $fatal(1);
    end

    // Release reset between two rising edges
    repeat (4) @(negedge clk_core);
    core_rst_n = 1'b1;

    cycle = 0;
    forever begin
      @(negedge clk_core);
      fields = $fscanf(stimulus, "%h %h %h %h %h %h\n", control, valid_mask,
                       channel_fields[0], channel_fields[1], channel_fields[2], channel_fields[3]);
      if (fields != 6) break;

      // Drive the cycle
      capture_start = control[0];
      capture_enable = control[1];
      hram_reset_seen = control[2];
      record_ready = control[3];
      event_valid = valid_mask;
      for (int c = 0; c < 4; c++)
        {event_code[c], event_entry[c], event_offset[c], event_ecc[c], event_condition[c]} = channel_fields[c];

      // Log after the inputs have settled
      #1;
      if (capture_start) $fwrite(log_file, "S %0d\n", cycle);
      if (hram_reset_seen) $fwrite(log_file, "H %0d\n", cycle);
      for (int c = 0; c < 4; c++) begin
        if (event_valid[c])
          $fwrite(log_file, "E %0d %0d %05h %0d %0d\n", cycle, c, channel_fields[c], capture_enable,
                  dut.queue_refused[c]);
      end
      if (dut.offer_attempt)
        $fwrite(log_file, "A %0d %08h %0d %0d\n", cycle, record_data, record_valid, record_ready);
      else if (record_valid)
        $fwrite(log_file, "X %0d valid without an attempt\n", cycle);
      cycle++;
    end

    for (int c = 0; c < 4; c++) $fwrite(log_file, "D %0d %0d\n", c, dropped_count[c]);
    $fwrite(log_file, "END %0d\n", cycle);
    $fclose(log_file);
    $display("trace_capture_tb: %0d cycles played", cycle);
    $finish;
  end

endmodule
