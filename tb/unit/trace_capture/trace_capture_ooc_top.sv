// Trace capture with registered ports

module trace_capture_ooc_top (
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic [3:0]       event_valid,
  input  logic [3:0][2:0]  event_code,
  input  logic [3:0][8:0]  event_entry,
  input  logic [3:0][1:0]  event_offset,
  input  logic [3:0][1:0]  event_ecc,
  input  logic [3:0]       event_condition,
  input  logic             capture_enable,
  input  logic             capture_start,
  input  logic             hram_reset_seen,
  output logic             record_valid,
  output logic [31:0]      record_data,
  input  logic             record_ready,
  output logic [3:0][31:0] dropped_count
);

  logic [3:0]       valid_q;
  logic [3:0][2:0]  code_q;
  logic [3:0][8:0]  entry_q;
  logic [3:0][1:0]  offset_q;
  logic [3:0][1:0]  ecc_q;
  logic [3:0]       condition_q;
  logic             enable_q;
  logic             start_q;
  logic             reset_seen_q;
  logic             ready_q;
  logic             record_valid_d;
  logic [31:0]      record_data_d;
  logic [3:0][31:0] dropped_count_d;

  // Register the inputs and outputs so that nextpnr times every path of the unit
  always_ff @(posedge clk_core) begin
    valid_q <= event_valid;
    code_q <= event_code;
    entry_q <= event_entry;
    offset_q <= event_offset;
    ecc_q <= event_ecc;
    condition_q <= event_condition;
    enable_q <= capture_enable;
    start_q <= capture_start;
    reset_seen_q <= hram_reset_seen;
    ready_q <= record_ready;
    record_valid <= record_valid_d;
    record_data <= record_data_d;
    dropped_count <= dropped_count_d;
  end

  trace_capture unit (
    .clk_core,
    .core_rst_n,
    .event_valid(valid_q),
    .event_code(code_q),
    .event_entry(entry_q),
    .event_offset(offset_q),
    .event_ecc(ecc_q),
    .event_condition(condition_q),
    .capture_enable(enable_q),
    .capture_start(start_q),
    .hram_reset_seen(reset_seen_q),
    .record_valid(record_valid_d),
    .record_data(record_data_d),
    .record_ready(ready_q),
    .dropped_count(dropped_count_d)
  );

endmodule
