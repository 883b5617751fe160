// USB FIFO bridge model and host frame tasks

  // Bridge timing
  realtime usb_period = 16.667ns;
  realtime bridge_output_delay = 7.15ns;
  logic    usb_clock_running = 1'b1;

  // Bridge queues and stall controls
  byte unsigned to_device [$];
  byte unsigned to_host [$];
  int           rxf_stall_percent = 0;
  int           txe_stall_percent = 0;
  int           protocol_errors = 0;
  int           siwu_pulses = 0;
  bit           corrupt_response = 0;
  bit           bridge_check_enable = 1;

  // Optional held gap before a chosen byte, in edges between two taken bytes
  int           gap_after_byte = -1;
  int           gap_cycles = 0;
  int           taken_count = 0;
  longint       edge_count = 0;
  longint       last_take_edge = 0;
  longint       held_gap = 0;

  logic [7:0] bridge_data;
  logic       bridge_drive;

  initial begin
    usb_clock = 1'b0;
    forever begin
      #(usb_period / 2);
      if (usb_clock_running) usb_clock = !usb_clock;
      else usb_clock = 1'b0;
    end
  end

  // Drive each data pin from its own output and output-enable registers
  for (genvar i = 0; i < 8; i++) begin : g_pin
    assign usb_data_in[i] = bridge_drive ? bridge_data[i] : (!usb_data_release[i] ? usb_data_out[i] : 1'bz);
  end

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
    bridge_data = 8'h00;
    bridge_drive = 1'b0;
  end

  // Drive the data bus while OE# is low, after the output delay
  always @(usb_oe_n) begin
    if (usb_oe_n) bridge_drive <= #1ns 1'b0;
    else bridge_drive <= #(bridge_output_delay) 1'b1;
  end

  // Act on each rising edge with the pin values from before it
  logic prior_oe_n = 1'b1;
  logic prior_drive = 1'b0;

  always @(posedge usb_clock) begin
    logic rd_n, wr_n, oe_n, drive, siwu_n, rxf_n, txe_n;
    logic [7:0] data_out;
    rd_n = usb_rd_n;
    wr_n = usb_wr_n;
    oe_n = usb_oe_n;
    drive = usb_data_drive;
    siwu_n = usb_siwu_n;
    rxf_n = usb_rxf_n;
    txe_n = usb_txe_n;
    data_out = usb_data_out;

    // Check the FPGA side of the protocol
    if (bridge_check_enable) begin
      if (usb_data_release !== {8{!drive}}) begin
        $display("%t bridge: output enables %b differ from the drive copy %b", $realtime, usb_data_release, drive);
        protocol_errors++;
      end
      if (!rd_n && oe_n) begin
        $display("%t bridge: RD# low while OE# is high", $realtime);
        protocol_errors++;
      end
      if (!rd_n && prior_oe_n) begin
        $display("%t bridge: RD# low without OE# low in the cycle before", $realtime);
        protocol_errors++;
      end
      if (drive && !oe_n) begin
        $display("%t bridge: data driven by both sides", $realtime);
        protocol_errors++;
      end
      if (drive && !prior_oe_n) begin
        $display("%t bridge: FPGA drives in the cycle after OE# low", $realtime);
        protocol_errors++;
      end
      if (!oe_n && prior_drive) begin
        $display("%t bridge: OE# low in the cycle after the FPGA drove", $realtime);
        protocol_errors++;
      end
      if (!wr_n && !drive) begin
        $display("%t bridge: WR# low with the data bus released", $realtime);
        protocol_errors++;
      end
      if (!siwu_n) begin
        siwu_pulses++;
        if (!wr_n) begin
          $display("%t bridge: SIWU# and WR# low together", $realtime);
          protocol_errors++;
        end
      end
    end
    prior_oe_n = oe_n;
    prior_drive = drive;

    // Take a byte each way
    edge_count++;
    if (!rxf_n && !rd_n) begin
      void'(to_device.pop_front());
      if (taken_count == gap_after_byte) held_gap = edge_count - last_take_edge;
      last_take_edge = edge_count;
      taken_count++;
    end
    if (!txe_n && !wr_n) begin
      if (corrupt_response && to_host.size() == 3) to_host.push_back(data_out ^ 8'h10);
      else to_host.push_back(data_out);
    end

    // Update flags and data after the output delay
    #(bridge_output_delay);
    usb_rxf_n = to_device.size() == 0 || $urandom_range(99) < rxf_stall_percent
                || (taken_count == gap_after_byte && edge_count < last_take_edge + gap_cycles - 1);
    usb_txe_n = $urandom_range(99) < txe_stall_percent;
    bridge_data = to_device.size() != 0 ? to_device[0] : 8'hxx;
  end

  // Frame helpers
  function automatic logic [15:0] crc16(byte unsigned bytes [$]);
    logic [15:0] crc = 16'hFFFF;
    foreach (bytes[i]) begin
      for (int bit_number = 7; bit_number >= 0; bit_number--) begin
        logic feedback = crc[15] ^ bytes[i][bit_number];
        crc = {crc[14:0], 1'b0};
        if (feedback) crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  task automatic send_frame(input byte unsigned opcode, input byte unsigned tag,
                            input int words, input logic [23:0] address,
                            input logic [31:0] payload [$], input bit bad_crc = 0);
    byte unsigned body [$];
    logic [15:0] crc;
    body.push_back(opcode);
    body.push_back(tag);
    body.push_back(8'(words));
    body.push_back(address[7:0]);
    body.push_back(address[15:8]);
    body.push_back(address[23:16]);
    foreach (payload[i]) for (int k = 0; k < 4; k++) body.push_back(payload[i][8*k +: 8]);
    crc = crc16(body);
    if (bad_crc) crc = crc ^ 16'h0100;
    to_device.push_back(8'hA5);
    foreach (body[i]) to_device.push_back(body[i]);
    to_device.push_back(crc[7:0]);
    to_device.push_back(crc[15:8]);
  endtask

  // Wait for one response and check its framing
  int response_errors = 0;

  task automatic wait_bytes(input int count, input int timeout_cycles, output bit ok);
    int waited = 0;
    while (to_host.size() < count && waited < timeout_cycles) begin
      @(posedge usb_clock);
      waited++;
    end
    ok = to_host.size() >= count;
  endtask

  task automatic receive_response(input byte unsigned opcode, input byte unsigned tag,
                                  output byte unsigned status,
                                  output logic [31:0] payload [$],
                                  input int timeout_cycles = 20000);
    byte unsigned body [$];
    bit ok;
    int words;
    logic [15:0] crc;
    payload.delete();
    status = 8'hFF;
    wait_bytes(5, timeout_cycles, ok);
    if (!ok) begin
      $display("%t host: no response to opcode %0d tag %0d", $realtime, opcode, tag);
      response_errors++;
      return;
    end
    if (to_host[0] != 8'hA5 || to_host[1] != (opcode | 8'h80) || to_host[2] != tag) begin
      $display("%t host: bad response header %h %h %h", $realtime, to_host[0], to_host[1],
               to_host[2]);
      response_errors++;
    end
    status = to_host[3];
    words = to_host[4];
    if ((opcode == 8'h02 || opcode == 8'h04) && status < 2 && words == 0) words = 256;
    wait_bytes(5 + 4 * words + 2, timeout_cycles, ok);
    if (!ok) begin
      $display("%t host: response cut short", $realtime);
      response_errors++;
      to_host.delete();
      return;
    end
    void'(to_host.pop_front());
    for (int i = 0; i < 4 + 4 * words; i++) body.push_back(to_host.pop_front());
    for (int i = 0; i < words; i++)
      payload.push_back({body[4 + 4*i + 3], body[4 + 4*i + 2], body[4 + 4*i + 1], body[4 + 4*i]});
    crc[7:0] = to_host.pop_front();
    crc[15:8] = to_host.pop_front();
    if (crc != crc16(body)) begin
      $display("%t host: response CRC %h, expected %h", $realtime, crc, crc16(body));
      response_errors++;
    end
  endtask
