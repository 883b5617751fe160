// Trace path from the record writer to the host port

module trace_path #(
  parameter int SlotBits = 21
) (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        record_valid,
  input  logic [31:0] record_data,
  output logic        record_ready,
  output logic        hram_reset_seen,
  input  logic        control_request,
  input  logic        control_write,
  input  logic [3:0]  control_address,
  input  logic [31:0] control_write_data,
  output logic        control_acknowledge,
  output logic [31:0] control_read_data,
  output logic        control_error,
  output logic [21:0] write_pointer,

  input  logic        clk_hram,
  input  logic        hram_rst_n,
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
  input  logic [31:0] hram_capture,

  input  logic        usb_clock,
  input  logic        usb_rst_n,
  output logic [10:0] upload_available,
  output logic [31:0] upload_data,
  input  logic        upload_take
);

  // Crossing clears
  // Each is the OR of the reset sources of the two domains it joins, and the
  // upload FIFO is also cleared by a rewind.
  logic core_hram_clear;
  logic upload_clear;
  logic upload_rewind;

  assign core_hram_clear = !core_rst_n || !hram_rst_n;
  assign upload_clear = !hram_rst_n || !usb_rst_n || upload_rewind;

  // Record FIFO, core to HyperRAM domain
  logic        record_open_core;
  logic        record_open;
  logic [11:0] record_level;
  logic [31:0] record_head;
  logic        record_take;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] record_fill;
  /* verilator lint_on UNUSEDSIGNAL */

  // Size the record FIFO for the longest retrain pause at the worst legal rate
  trace_fifo #(
    .Words(2048),
    .ClockedReady(1'b1)
  ) record_fifo (
    .clear(core_hram_clear),
    .write_clock(clk_core),
    .write_rst_n(core_rst_n),
    .write_valid(record_valid),
    .write_data(record_data),
    .write_ready(record_ready),
    .write_open(record_open_core),
    .write_level(record_fill),
    .read_clock(clk_hram),
    .read_take(record_take),
    .read_data(record_head),
    .read_level(record_level),
    .read_open(record_open)
  );

  assign hram_reset_seen = !record_open_core;

  // Upload FIFO, HyperRAM to USB domain
  logic        upload_open;
  logic [10:0] upload_level;
  logic        upload_write;
  logic [31:0] upload_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        upload_room;
  logic        upload_usb_open;
  /* verilator lint_on UNUSEDSIGNAL */

  trace_fifo upload_fifo (
    .clear(upload_clear),
    .write_clock(clk_hram),
    .write_rst_n(hram_rst_n),
    .write_valid(upload_write),
    .write_data(upload_write_data),
    .write_ready(upload_room),
    .write_open(upload_open),
    .write_level(upload_level),
    .read_clock(usb_clock),
    .read_take(upload_take),
    .read_data(upload_data),
    .read_level(upload_available),
    .read_open(upload_usb_open)
  );

  // Control crossing
  logic        command_valid;
  logic        command_write;
  logic [3:0]  command_address;
  logic [31:0] command_write_data;
  logic        command_done;
  logic [31:0] command_read_data;
  logic        command_error;

  trace_control control (
    .crossing_clear(core_hram_clear),
    .clk_core,
    .core_rst_n,
    .control_request,
    .control_write,
    .control_address,
    .control_write_data,
    .control_acknowledge,
    .control_read_data,
    .control_error,
    .clk_hram,
    .command_valid,
    .command_write,
    .command_address,
    .command_write_data,
    .command_done,
    .command_read_data,
    .command_error
  );

  // Ring
  logic [21:0] ring_write_pointer;

  trace_ring #(
    .SlotBits(SlotBits)
  ) ring (
    .clk_hram,
    .hram_rst_n,
    .record_open,
    .record_level,
    .record_data(record_head),
    .record_take,
    .upload_open,
    .upload_level,
    .upload_write,
    .upload_data(upload_write_data),
    .upload_rewind,
    .command_valid,
    .command_write,
    .command_address,
    .command_write_data,
    .command_done,
    .command_read_data,
    .command_error,
    .write_pointer(ring_write_pointer),
    .hram_ready,
    .hram_request,
    .hram_request_write,
    .hram_request_slot,
    .hram_request_count,
    .hram_write_data,
    .hram_write_take,
    .hram_write_done,
    .hram_read_valid,
    .hram_read_data,
    .hram_read_done,
    .hram_read_timeout,
    .hram_retrain,
    .hram_retrain_slot,
    .hram_capture
  );

  // Write pointer crossing
  trace_pointer pointer (
    .clk_hram,
    .hram_rst_n,
    .ring_write_pointer,
    .crossing_clear(core_hram_clear),
    .clk_core,
    .write_pointer
  );

endmodule
