// Equivalence miter of host_fifo and its fabric-register reference

module host_fifo_equivalence (
  input logic       usb_clock,
  input logic       usb_rst_n,
  input logic [7:0] usb_data_in,
  input logic       usb_rxf_n,
  input logic       usb_txe_n,
  input logic       receive_ready,
  input logic       send_valid,
  input logic [7:0] send_data,
  input logic       send_last
);

  // Reference outputs
  logic [7:0] reference_data_out;
  logic       reference_data_drive;
  logic       reference_rd_n, reference_wr_n, reference_oe_n, reference_siwu_n;
  logic       reference_receive_valid;
  logic [7:0] reference_receive_data;
  logic       reference_send_ready;

  host_fifo_reference reference (
    .usb_clock,
    .usb_rst_n,
    .usb_data_in,
    .usb_data_out(reference_data_out),
    .usb_data_drive(reference_data_drive),
    .usb_rxf_n,
    .usb_txe_n,
    .usb_rd_n(reference_rd_n),
    .usb_wr_n(reference_wr_n),
    .usb_oe_n(reference_oe_n),
    .usb_siwu_n(reference_siwu_n),
    .receive_valid(reference_receive_valid),
    .receive_data(reference_receive_data),
    .receive_ready,
    .send_valid,
    .send_data,
    .send_last,
    .send_ready(reference_send_ready)
  );

  // Candidate outputs
  logic [7:0] candidate_data_out;
  logic [7:0] candidate_data_release;
  logic       candidate_rd_n, candidate_wr_n, candidate_oe_n, candidate_siwu_n;
  logic       candidate_receive_valid;
  logic [7:0] candidate_receive_data;
  logic       candidate_send_ready;

  // The pad registers' reset is asserted with usb_rst_n and released on the same edge, as in host_port
  host_fifo candidate (
    .usb_clock,
    .usb_rst_n,
    .usb_pad_reset(!usb_rst_n),
    .usb_data_in,
    .usb_data_out(candidate_data_out),
    .usb_data_drive(),
    .usb_data_release(candidate_data_release),
    .usb_rxf_n,
    .usb_txe_n,
    .usb_rd_n(candidate_rd_n),
    .usb_wr_n(candidate_wr_n),
    .usb_oe_n(candidate_oe_n),
    .usb_siwu_n(candidate_siwu_n),
    .receive_valid(candidate_receive_valid),
    .receive_data(candidate_receive_data),
    .receive_ready,
    .send_valid,
    .send_data,
    .send_last,
    .send_ready(candidate_send_ready)
  );

  // Data pins as a value and a released flag each
  logic [7:0] reference_released;
  logic [7:0] candidate_released;

  assign reference_released = {8{!reference_data_drive}};
`ifdef PLANT_TRISTATE_POLARITY
  assign candidate_released = ~candidate_data_release;
`else
  assign candidate_released = candidate_data_release;
`endif

  // Start in reset
  logic first_cycle = 1'b1;

  always_ff @(posedge usb_clock) first_cycle <= 1'b0;

  // Compare the pins and the buffer ports
  always_comb begin
    if (first_cycle) assume (!usb_rst_n);

    assert (candidate_rd_n == reference_rd_n);
    assert (candidate_wr_n == reference_wr_n);
    assert (candidate_oe_n == reference_oe_n);
    assert (candidate_siwu_n == reference_siwu_n);
    assert (candidate_released == reference_released);
    for (int pin = 0; pin < 8; pin++)
      if (!reference_released[pin]) assert (candidate_data_out[pin] == reference_data_out[pin]);
    assert (candidate_receive_valid == reference_receive_valid);
    if (reference_receive_valid) assert (candidate_receive_data == reference_receive_data);
    assert (candidate_send_ready == reference_send_ready);
  end

endmodule
