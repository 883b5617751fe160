// USB host port

module host_port (
  input  logic        usb_clock,
  input  logic        usb_rst_n,
  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  output logic        usb_data_drive,
  output logic [7:0]  usb_data_release,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        bus_request,
  output logic        bus_write,
  output logic [23:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_acknowledge,
  input  logic [31:0] bus_read_data,
  input  logic        bus_error,

  output logic        usb_domain_rst_n,
  input  logic [10:0] upload_available,
  input  logic [31:0] upload_data,
  output logic        upload_take,

  output logic        usb_clock_lost,
  output logic [15:0] dropped_frames,
  output logic [15:0] clock_loss_count
);

  // Clock supervisor
  logic usb_hold;
  logic loss_event;

  host_supervisor supervisor (
    .usb_clock,
    .clk_core,
    .usb_hold,
    .loss_event
  );

  assign usb_clock_lost = usb_hold;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) clock_loss_count <= '0;
    else if (loss_event) clock_loss_count <= clock_loss_count + 1'b1;
  end

  // Reset sources
  // Both ends of the crossing are cleared by the OR of the two domains' sources.
  logic usb_source;
  logic crossing_clear;
  logic [1:0] usb_domain_stage;

  assign usb_source = usb_hold || !usb_rst_n;
  assign crossing_clear = usb_source || !core_rst_n;

  always_ff @(posedge usb_clock or posedge usb_source) begin
    if (usb_source) usb_domain_stage <= '0;
    else usb_domain_stage <= {usb_domain_stage[0], 1'b1};
  end

  assign usb_domain_rst_n = usb_domain_stage[1];

  // Reset of the USB pad registers
  // A flop of its own, released on the same edge as usb_domain_rst_n, drives only the
  // LSR of the pad registers, so that no inverter sits on that net.
  logic usb_pad_reset;

  always_ff @(posedge usb_clock or posedge usb_source) begin
    if (usb_source) usb_pad_reset <= 1'b1;
    else usb_pad_reset <= !usb_domain_stage[0];
  end

  // Bridge pins and frames
  logic        receive_valid;
  logic [7:0]  receive_data;
  logic        receive_ready;
  logic        send_valid;
  logic [7:0]  send_data;
  logic        send_last;
  logic        send_ready;
  logic        access_start;
  logic        access_write;
  logic [23:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        access_error;
  logic        frame_dropped;

  host_fifo fifo (
    .usb_clock,
    .usb_rst_n(usb_domain_rst_n),
    .usb_pad_reset,
    .usb_data_in,
    .usb_data_out,
    .usb_data_drive,
    .usb_data_release,
    .usb_rxf_n,
    .usb_txe_n,
    .usb_rd_n,
    .usb_wr_n,
    .usb_oe_n,
    .usb_siwu_n,
    .receive_valid,
    .receive_data,
    .receive_ready,
    .send_valid,
    .send_data,
    .send_last,
    .send_ready
  );

  host_frame frame (
    .usb_clock,
    .usb_rst_n(usb_domain_rst_n),
    .receive_valid,
    .receive_data,
    .receive_ready,
    .send_valid,
    .send_data,
    .send_last,
    .send_ready,
    .access_start,
    .access_write,
    .access_address,
    .access_write_data,
    .access_done,
    .access_read_data,
    .access_error,
    .upload_available,
    .upload_data,
    .upload_take,
    .frame_dropped
  );

  // Register crossing
  host_crossing crossing (
    .crossing_clear,
    .usb_clock,
    .usb_domain_rst_n,
    .access_start,
    .access_write,
    .access_address,
    .access_write_data,
    .access_done,
    .access_read_data,
    .access_error,
    .frame_dropped,
    .clk_core,
    .core_rst_n,
    .bus_request,
    .bus_write,
    .bus_address,
    .bus_write_data,
    .bus_acknowledge,
    .bus_read_data,
    .bus_error,
    .dropped_frames
  );

endmodule
