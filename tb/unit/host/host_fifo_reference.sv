// Fabric-register reference of host_fifo for the equivalence proof

module host_fifo_reference (
  input  logic       usb_clock,
  input  logic       usb_rst_n,

  input  logic [7:0] usb_data_in,
  output logic [7:0] usb_data_out,
  output logic       usb_data_drive,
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

  localparam int Depth = 4;

  typedef enum logic [1:0] {
    BusIdle,
    BusRead,
    BusWrite
  } bus_state_t;

  bus_state_t bus_state;

  // Input registers
  logic [7:0] data_captured;
  logic       rxf_captured;
  logic       txe_captured;
  logic       read_strobed;
  logic       taken_captured;

  always_ff @(posedge usb_clock or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      data_captured <= '0;
      rxf_captured <= 1'b1;
      txe_captured <= 1'b1;
      read_strobed <= 1'b0;
    end else begin
      data_captured <= usb_data_in;
      rxf_captured <= usb_rxf_n;
      txe_captured <= usb_txe_n;
      read_strobed <= !usb_rd_n;
    end
  end

  // Mark the byte that the bridge gave at the last edge
  assign taken_captured = read_strobed && !rxf_captured;

  // Receive buffer
  logic [7:0] receive_buffer [Depth];
  logic [1:0] receive_head;
  logic [1:0] receive_tail;
  logic [2:0] receive_count;
  logic       receive_pop;
  logic [2:0] receive_count_next;

  assign receive_valid = receive_count != 0;
  assign receive_data = receive_buffer[receive_head];
  assign receive_pop = receive_valid && receive_ready;
  assign receive_count_next = receive_count + {2'b0, taken_captured} - {2'b0, receive_pop};

  always_ff @(posedge usb_clock or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      receive_head <= '0;
      receive_tail <= '0;
      receive_count <= '0;
    end else begin
      if (taken_captured) receive_tail <= receive_tail + 1'b1;
      if (receive_pop) receive_head <= receive_head + 1'b1;
      receive_count <= receive_count_next;
    end
  end

  always_ff @(posedge usb_clock) begin
    if (taken_captured) receive_buffer[receive_tail] <= data_captured;
  end

  // Send buffer
  logic [8:0] send_buffer [Depth];
  logic [1:0] send_head;
  logic [1:0] send_tail;
  logic [2:0] send_count;
  logic       send_push;
  logic       send_pop;
  logic       send_pending;

  assign send_ready = send_count != 3'(Depth);
  assign send_push = send_valid && send_ready;
  assign send_pending = send_count != 0;

  always_ff @(posedge usb_clock or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      send_head <= '0;
      send_tail <= '0;
      send_count <= '0;
    end else begin
      if (send_push) send_tail <= send_tail + 1'b1;
      if (send_pop) send_head <= send_head + 1'b1;
      send_count <= send_count + {2'b0, send_push} - {2'b0, send_pop};
    end
  end

  always_ff @(posedge usb_clock) begin
    if (send_push) send_buffer[send_tail] <= {send_last, send_data};
  end

  // Bus direction and strobes
  // TXE# is used straight from the pin here, because the bridge takes a byte at
  // the same edge that the next byte must be chosen and a registered copy would
  // arrive one cycle late.
  logic last_written;
  logic byte_accepted;
  logic read_room;

  assign byte_accepted = !usb_wr_n && !usb_txe_n;
  assign send_pop = bus_state == BusWrite && send_pending && (usb_wr_n || byte_accepted)
                    && !last_written;
  assign read_room = receive_count_next + {2'b0, !usb_rd_n} < 3'(Depth);

  always_ff @(posedge usb_clock or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      bus_state <= BusIdle;
      usb_oe_n <= 1'b1;
      usb_rd_n <= 1'b1;
      usb_wr_n <= 1'b1;
      usb_siwu_n <= 1'b1;
      usb_data_drive <= 1'b0;
      usb_data_out <= '0;
      last_written <= 1'b0;
    end else begin
      usb_siwu_n <= 1'b1;

      case (bus_state)
        BusIdle: begin
          if (send_pending && !txe_captured) begin
            bus_state <= BusWrite;
            usb_data_drive <= 1'b1;
          end else if (!rxf_captured && read_room) begin
            bus_state <= BusRead;
            usb_oe_n <= 1'b0;
          end
        end

        BusRead: begin
          usb_rd_n <= !(!usb_oe_n && read_room);
          if (send_pending && !txe_captured) begin
            bus_state <= BusIdle;
            usb_oe_n <= 1'b1;
            usb_rd_n <= 1'b1;
          end
        end

        BusWrite: begin
          // Hold a refused byte until the bridge takes it
          if (usb_wr_n || byte_accepted) begin
            usb_wr_n <= !send_pop;
            if (send_pop) begin
              usb_data_out <= send_buffer[send_head][7:0];
              last_written <= send_buffer[send_head][8];
            end
          end

          // Leave after the last byte of a frame or when nothing is queued
          if ((usb_wr_n || byte_accepted) && !send_pop) begin
            bus_state <= BusIdle;
            usb_data_drive <= 1'b0;
            usb_wr_n <= 1'b1;
            usb_siwu_n <= !last_written;
            last_written <= 1'b0;
          end
        end

        default: bus_state <= BusIdle;
      endcase
    end
  end

endmodule
