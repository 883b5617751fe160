// Frame engine testbench

`timescale 1ps / 1ps

module host_frame_tb;

  logic        usb_clock;
  logic        usb_rst_n;
  logic [7:0]  usb_data_in;
  logic [7:0]  usb_data_out;
  logic        usb_pad_reset;
  logic        usb_data_drive;
  logic [7:0]  usb_data_release;
  logic        usb_rxf_n;
  logic        usb_txe_n;
  logic        usb_rd_n;
  logic        usb_wr_n;
  logic        usb_oe_n;
  logic        usb_siwu_n;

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
  logic [10:0] upload_available;
  logic [31:0] upload_data;
  logic        upload_take;
  logic        frame_dropped;

  `include "host_bridge.svh"

  // Release the pad registers on the same edge as the rest of host_fifo, as host_port does
  assign usb_pad_reset = !usb_rst_n;

  host_fifo fifo (.*);
  host_frame frame (.*);

  // Register model behind the engine
  localparam logic [23:0] ErrorAddress = 24'h00DEAD;
  logic [31:0] registers [logic [23:0]];
  int accesses = 0;
  int drops = 0;

  always @(posedge usb_clock) if (frame_dropped) drops++;

  // Upload FIFO model, first word on upload_data
  logic [31:0] upload_queue [$];
  int          upload_underflows = 0;

  always @(posedge usb_clock) begin
    if (upload_take) begin
      if (upload_queue.size() == 0) upload_underflows++;
      else void'(upload_queue.pop_front());
    end
  end

  always @* begin
    upload_available = upload_queue.size() > 2047 ? 11'd2047 : 11'(upload_queue.size());
    upload_data = upload_queue.size() != 0 ? upload_queue[0] : 32'hXXXXXXXX;
  end

  task automatic fill_upload(input int count, input logic [31:0] first);
    for (int i = 0; i < count; i++) upload_queue.push_back(first + 32'(i));
  endtask

  initial begin
    access_done = 1'b0;
    access_read_data = '0;
    access_error = 1'b0;
    forever begin
      @(posedge usb_clock);
      #1ps;
      access_done = 1'b0;
      access_error = 1'b0;
      if (access_start) begin
        logic        write;
        logic [23:0] address;
        logic [31:0] data;
        write = access_write;
        address = access_address;
        data = access_write_data;
        repeat ($urandom_range(6)) @(posedge usb_clock);
        #1ps;
        accesses++;
        if ($test$plusargs("trace_access")) $display("%t access write=%0d address=%h data=%h", $realtime, write, address, data);
        access_error = address == ErrorAddress;
        if (write && !access_error) registers[address] = data;
        access_read_data = registers.exists(address) ? registers[address] : $urandom;
        access_done = 1'b1;
      end
    end
  end

  // Checks
  int failures = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("%t FAIL %s", $realtime, message);
      failures++;
    end
  endtask

  task automatic write_burst(input byte unsigned tag, input logic [23:0] address,
                             input logic [31:0] words [$], output byte unsigned status);
    logic [31:0] payload [$];
    send_frame(8'h01, tag, words.size(), address, words);
    receive_response(8'h01, tag, status, payload);
    check(payload.size() == 0, "write response carries no payload");
  endtask

  task automatic read_burst(input byte unsigned tag, input logic [23:0] address, input int count,
                            output byte unsigned status, output logic [31:0] words [$]);
    logic [31:0] none [$];
    send_frame(8'h02, tag, count, address, none);
    receive_response(8'h02, tag, status, words);
  endtask

  initial begin
    byte unsigned status;
    logic [31:0] words [$];
    logic [31:0] readback [$];
    logic [31:0] none [$];
    byte unsigned check_bytes [$];
    int count_before;

    if ($test$plusargs("corrupt_response")) corrupt_response = 1;

    usb_rst_n = 1'b1;
    #1ns usb_rst_n = 1'b0;
    repeat (4) @(posedge usb_clock);
    usb_rst_n = 1'b1;

    $display("CRC-16/CCITT-FALSE check value");
    check_bytes = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    check(crc16(check_bytes) == 16'h29B1, "CRC of 123456789 is 0x29B1");

    $display("single write and read");
    write_burst(8'h11, 24'h000002, '{32'hCAFE0001}, status);
    check(status == 0, "write status 0");
    check(registers[24'h000002] == 32'hCAFE0001, "register written");
    read_burst(8'h12, 24'h000002, 1, status, readback);
    check(status == 0 && readback.size() == 1 && readback[0] == 32'hCAFE0001, "read back");
    repeat (4) @(posedge usb_clock);
    check(siwu_pulses >= 2, "SIWU# pulsed after each response");

    $display("burst of 5 with stalls on both flags");
    rxf_stall_percent = 30;
    txe_stall_percent = 30;
    words = '{32'h01020304, 32'h05060708, 32'h090A0B0C, 32'h0D0E0F10, 32'h11121314};
    write_burst(8'h21, 24'h000100, words, status);
    check(status == 0, "burst write status 0");
    read_burst(8'h22, 24'h000100, 5, status, readback);
    check(status == 0 && readback == words, "burst read matches");

    $display("burst of 256 words with a wrapping address");
    words.delete();
    for (int i = 0; i < 256; i++) words.push_back($urandom);
    write_burst(8'h31, 24'hFFFF80, words, status);
    check(status == 0, "256-word write status 0");
    check(registers[24'hFFFFFF] == words[127] && registers[24'h000000] == words[128],
          "address wraps at 24 bits");
    read_burst(8'h32, 24'hFFFF80, 0, status, readback);
    check(status == 0 && readback == words, "256-word read matches");
    rxf_stall_percent = 0;
    txe_stall_percent = 0;

    $display("access error inside a burst");
    registers[24'h00DEAC] = 32'h0000AAAA;
    registers[24'h00DEAE] = 32'h0000BBBB;
    read_burst(8'h41, 24'h00DEAC, 3, status, readback);
    check(status == 1, "status 1 on an access error");
    check(readback.size() == 3 && readback[0] == 32'h0000AAAA && readback[1] == 0
          && readback[2] == 32'h0000BBBB, "failed word reads as 0, others complete");

    $display("corrupted frame, then resynchronisation");
    count_before = drops;
    send_frame(8'h01, 8'h51, 1, 24'h000003, '{32'h0BADF00D}, 1);
    to_device.push_back(8'h00);
    to_device.push_back(8'h5A);
    write_burst(8'h52, 24'h000003, '{32'h600DF00D}, status);
    check(status == 0 && registers[24'h000003] == 32'h600DF00D, "frame after the bad one");
    check(drops == count_before + 1, "bad frame counted once");

    $display("unknown opcode is dropped at its second byte");
    count_before = drops;
    to_device.push_back(8'hA5);
    to_device.push_back(8'h07);
    write_burst(8'h53, 24'h000004, '{32'h44444444}, status);
    check(status == 0 && registers[24'h000004] == 32'h44444444, "frame after the unknown opcode");
    check(drops == count_before + 1, "unknown opcode counted once");

    $display("trace read of fewer records than available");
    count_before = accesses;
    fill_upload(10, 32'h7A000000);
    send_frame(8'h03, 8'h61, 4, 24'h000000, none);
    receive_response(8'h03, 8'h61, status, readback);
    check(status == 0 && readback.size() == 4, $sformatf("trace read of 4 gave %0d records", readback.size()));
    check(readback.size() == 4 && readback[0] == 32'h7A000000 && readback[3] == 32'h7A000003,
          "trace records in FIFO order");
    check(upload_queue.size() == 6, "four records taken");

    $display("trace read of more records than available, with stalls");
    rxf_stall_percent = 30;
    txe_stall_percent = 30;
    send_frame(8'h03, 8'h62, 16, 24'h000000, none);
    wait (to_host.size() != 0);
    fill_upload(5, 32'h7B000000);
    receive_response(8'h03, 8'h62, status, readback);
    check(status == 0 && readback.size() == 6, $sformatf("trace read answered %0d of 6 records", readback.size()));
    check(readback.size() == 6 && readback[0] == 32'h7A000004 && readback[5] == 32'h7A000009,
          "records after the first read follow on");
    check(upload_queue.size() == 5, "records arriving during the response are left");
    rxf_stall_percent = 0;
    txe_stall_percent = 0;
    upload_queue.delete();

    $display("trace read with no records");
    send_frame(8'h03, 8'h63, 8, 24'h000000, none);
    receive_response(8'h03, 8'h63, status, readback);
    check(status == 0 && readback.size() == 0, "empty trace read has length 0 and status 0");

    $display("trace read of 256 records is answered with 255");
    fill_upload(300, 32'h7C000000);
    send_frame(8'h03, 8'h64, 0, 24'h000000, none);
    receive_response(8'h03, 8'h64, status, readback);
    check(status == 0 && readback.size() == 255, $sformatf("trace read of 256 gave %0d records", readback.size()));
    check(readback.size() == 255 && readback[254] == 32'h7C0000FE, "last of 255 records");
    check(upload_queue.size() == 45, "255 records taken");
    upload_queue.delete();
    check(accesses == count_before, "trace reads make no register access");
    check(upload_underflows == 0, "no take from an empty upload FIFO");

    $display("window read through the register path");
    for (int i = 0; i < 5; i++) registers[24'h810010 + 24'(i)] = 32'h57000000 + 32'(i);
    send_frame(8'h04, 8'h65, 5, 24'h000010, none);
    receive_response(8'h04, 8'h65, status, readback);
    check(status == 0 && readback.size() == 5, "window read of 5 words");
    check(readback.size() == 5 && readback[0] == 32'h57000000 && readback[4] == 32'h57000004,
          "window words from 0x810010 on");
    check(accesses == count_before + 5, "one access per window word");

    $display("window read with an access error");
    registers[24'h00DEAC] = 32'h0000AAAA;
    send_frame(8'h04, 8'h66, 3, 24'h7FDEAC, none);
    receive_response(8'h04, 8'h66, status, readback);
    check(status == 1 && readback.size() == 3 && readback[0] == 32'h0000AAAA && readback[1] == 0,
          "window read with an error word has status 1");

    $display("window read of 256 words with a wrapping address");
    for (int i = 0; i < 256; i++) registers[24'hFFFF80 + 24'(i)] = 32'h58000000 + 32'(i);
    send_frame(8'h04, 8'h67, 0, 24'h7EFF80, none);
    receive_response(8'h04, 8'h67, status, readback);
    check(status == 0 && readback.size() == 256, "window read of 256 words");
    check(readback.size() == 256 && readback[127] == 32'h5800007F && readback[128] == 32'h58000080,
          "window address wraps at 24 bits");

    $display("inter-byte gap of 65,536 cycles is accepted");
    taken_count = 0;
    gap_after_byte = 2;
    gap_cycles = 65536;
    send_frame(8'h02, 8'h71, 1, 24'h000006, none);
    receive_response(8'h02, 8'h71, status, readback, 80000);
    check(held_gap == 65536, $sformatf("gap at the pins was %0d cycles", held_gap));
    check(status == 0 && readback.size() == 1, "frame with a 65,536-cycle gap answered");

    $display("inter-byte gap of 65,537 cycles drops the frame");
    count_before = drops;
    taken_count = 0;
    gap_cycles = 65537;
    send_frame(8'h02, 8'h72, 1, 24'h000006, none);
    repeat (65537 + 100) @(posedge usb_clock);
    gap_after_byte = -1;
    check(held_gap == 65537, $sformatf("gap at the pins was %0d cycles", held_gap));
    check(drops == count_before + 1, "late frame dropped and counted");
    repeat (100) @(posedge usb_clock);
    check(to_host.size() == 0, "no response to the late frame");
    to_device.delete();
    write_burst(8'h73, 24'h000005, '{32'h55555555}, status);
    check(status == 0 && registers[24'h000005] == 32'h55555555, "next frame after the time-out");

    repeat (20) @(posedge usb_clock);
    check(to_host.size() == 0, "no stray response bytes");
    check(protocol_errors == 0, "bridge protocol kept");
    check(response_errors == 0, "responses well formed");
    if (failures == 0) $display("PASS host_frame_tb");
    else $display("FAIL host_frame_tb, %0d failures", failures);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL host_frame_tb, time-out");
    $finish;
  end

endmodule
