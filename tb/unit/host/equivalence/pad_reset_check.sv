// Pad reset check of host_port

module pad_reset_check (
  input logic        usb_clock,
  input logic        usb_rst_n,
  input logic        clk_core,
  input logic        core_rst_n
);

  host_port port (
    .usb_clock,
    .usb_rst_n,
    .usb_data_in('0),
    .usb_data_out(),
    .usb_data_drive(),
    .usb_data_release(),
    .usb_rxf_n(1'b1),
    .usb_txe_n(1'b1),
    .usb_rd_n(),
    .usb_wr_n(),
    .usb_oe_n(),
    .usb_siwu_n(),
    .clk_core,
    .core_rst_n,
    .bus_request(),
    .bus_write(),
    .bus_address(),
    .bus_write_data(),
    .bus_acknowledge(1'b0),
    .bus_read_data('0),
    .bus_error(1'b0),
    .usb_domain_rst_n(),
    .upload_available('0),
    .upload_data('0),
    .upload_take(),
    .usb_clock_lost(),
    .dropped_frames(),
    .clock_loss_count()
  );

  // Start in reset
  logic first_cycle = 1'b1;

  always_ff @(posedge usb_clock) first_cycle <= 1'b0;

  always_comb if (first_cycle) assume (!usb_rst_n);

endmodule

// Stand-in for host_fifo that requires its two resets to agree at every time
// The supervisor, the frame engine and the crossing are cut out, so the clock-loss hold is free.
module host_fifo (
  input  logic       usb_clock,
  input  logic       usb_rst_n,
  input  logic       usb_pad_reset,
  input  logic [7:0] usb_data_in,
  output logic [7:0] usb_data_out,
  output logic       usb_data_drive,
  output logic [7:0] usb_data_release,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,
  output logic       receive_valid,
  output logic [7:0] receive_data,
  input  logic       receive_ready,
  input  logic       send_valid,
  input  logic [7:0] send_data,
  input  logic       send_last,
  output logic       send_ready
);
  assign {usb_data_out, usb_data_drive, usb_data_release, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n} = '1;
  assign {receive_valid, receive_data, send_ready} = '0;

  always_comb assert (usb_pad_reset == !usb_rst_n);
endmodule
