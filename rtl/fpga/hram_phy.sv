// HyperRAM I/O cells and read capture

module hram_phy #(
  parameter int RwdsDelaySteps = 64
) (
  input  logic        clk_hram,
  input  logic        clk_hram_90,
  input  logic        hram_rst_n,

  // Controller side, clk_hram
  input  logic        clock_enable,
  input  logic        select,
  input  logic        memory_reset,
  input  logic [15:0] write_word,
  input  logic        write_drive,
  input  logic        mask_drive,
  input  logic        capture_enable,
  input  logic        delay_load,
  input  logic        delay_move,
  output logic        read_word_valid,
  output logic [15:0] read_word,

  // Pins
  inout  wire  [7:0]  hram_dq,
  inout  wire         hram_rwds,
  output wire         hram_cs_n,
  output logic        hram_ck,
  output logic        hram_ck_n,
  output logic        hram_reset_n
);

  // Output cell latency beyond the ODDRX1F model that the fabric timing covers, in clk_hram cycles
  localparam int ExtraCellCycles = 2;

  logic output_reset;

  assign output_reset = !hram_rst_n;

  // Drive CK and CK# from clk_hram, one cycle after the word they belong to
  // CK is low whenever no word is due, so it idles low with CS# high.
  logic clock_pulse;

  always_ff @(posedge clk_hram or negedge hram_rst_n) begin
    if (!hram_rst_n) clock_pulse <= 1'b0;
    else clock_pulse <= clock_enable;
  end

  ODDRX1F ck_register (
    .SCLK(clk_hram),
    .RST(output_reset),
    .D0(clock_pulse),
    .D1(1'b0),
    .Q(hram_ck)
  );

  ODDRX1F ck_n_register (
    .SCLK(clk_hram),
    .RST(1'b0),
    .D0(!clock_pulse),
    .D1(1'b1),
    .Q(hram_ck_n)
  );

  // Send CS# through an output cell on clk_hram, so it has the latency of CK
  // The cell can only reset to 0, which would select the memory. A domain
  // reset therefore releases the pin to its pull-up at once, and the pin is
  // driven again once the cell has shifted out high levels for every latency
  // up to ExtraCellCycles. The controller holds RESET# high until then.
  logic                       cs_out;
  logic [ExtraCellCycles+1:0] cs_hold;

  ODDRX1F cs_register (
    .SCLK(clk_hram),
    .RST(1'b0),
    .D0(!select),
    .D1(!select),
    .Q(cs_out)
  );

  // Release CS# and hold RESET# high from configuration on
  initial begin
    cs_hold = '1;
    hram_reset_n = 1'b1;
  end

  always_ff @(posedge clk_hram or negedge hram_rst_n) begin
    if (!hram_rst_n) begin
      cs_hold <= '1;
      hram_reset_n <= 1'b1;
    end else begin
      cs_hold <= {cs_hold[ExtraCellCycles:0], 1'b0};
      hram_reset_n <= !memory_reset;
    end
  end

  assign hram_cs_n = cs_hold[ExtraCellCycles+1] ? 1'bz : cs_out;

  // Move the outgoing word to the falling edge of clk_hram_90
  // The falling edge comes 7.5 ns after the clk_hram edge that launched the
  // word, and the rising edge that loads the output registers 5 ns later. The
  // high byte leaves while clk_hram_90 is low, centred on the next CK rising
  // edge, and the low byte leaves in the following high phase, centred on the
  // CK falling edge after it, so the low byte is held for one more cycle.
  logic [15:0] staged_word;
  logic [7:0]  staged_low;
  logic        staged_drive;
  logic        staged_mask;
  logic [ExtraCellCycles:0] drive_history;
  logic [ExtraCellCycles:0] mask_history;

  always_ff @(negedge clk_hram_90 or negedge hram_rst_n) begin
    if (!hram_rst_n) begin
      staged_word <= '0;
      staged_low <= '0;
      staged_drive <= 1'b0;
      staged_mask <= 1'b0;
      drive_history <= '0;
      mask_history <= '0;
    end else begin
      staged_word <= write_word;
      staged_low <= staged_word[7:0];
      staged_drive <= write_drive;
      staged_mask <= mask_drive;
      drive_history <= {drive_history[ExtraCellCycles-1:0], staged_drive};
      mask_history <= {mask_history[ExtraCellCycles-1:0], staged_mask};
    end
  end

  // Hold each output buffer on from its first byte at the cell model's latency
  // to its last byte at ExtraCellCycles more
  // The enables are fabric flops and cannot follow the cell latency, so they
  // are widened at the end, where the memory never drives. They rise 5 ns
  // before the first byte of the model, still after the memory has released
  // the pins of the transaction before.
  logic dq_release;
  logic rwds_release;

  always_ff @(posedge clk_hram_90 or negedge hram_rst_n) begin
    if (!hram_rst_n) begin
      dq_release <= 1'b1;
      rwds_release <= 1'b1;
    end else begin
      dq_release <= !(staged_drive || drive_history != '0);
      rwds_release <= !(staged_mask || mask_history != '0);
    end
  end

  // Drive the DQ delay controls straight from flops
  // A LUT between these flops and the delay cells could glitch, and a glitch
  // on MOVE is a step. LOADN is low, which holds the delay at zero steps,
  // while the domain is in reset. DIRECTION is tied to 0 (more delay), because
  // the delay only ever moves up from a load, and Yosys folds a flop with a
  // constant input into that constant.
  logic delay_loadn;
  logic delay_step;

  always_ff @(posedge clk_hram or negedge hram_rst_n) begin
    if (!hram_rst_n) begin
      delay_loadn <= 1'b0;
      delay_step <= 1'b0;
    end else begin
      delay_loadn <= !delay_load;
      delay_step <= delay_move;
    end
  end

  // DQ output registers, pads and trained input delays
  logic [7:0] dq_out;
  logic [7:0] dq_in;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : dq_lane
    ODDRX1F dq_register (
      .SCLK(clk_hram_90),
      .RST(output_reset),
      .D0(staged_low[bit_index]),
      .D1(staged_word[8 + bit_index]),
      .Q(dq_out[bit_index])
    );

    assign hram_dq[bit_index] = dq_release ? 1'bz : dq_out[bit_index];

    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(
      .DEL_MODE("USER_DEFINED"),
      .DEL_VALUE(0)
    ) dq_delay (
      .A(hram_dq[bit_index]),
      .LOADN(delay_loadn),
      .MOVE(delay_step),
      .DIRECTION(1'b0),
      .Z(dq_in[bit_index]),
      .CFLAG()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Drive RWDS low as the write mask, so every byte is written
  assign hram_rwds = rwds_release ? 1'bz : 1'b0;

  // Delay RWDS and put it on the primary clock network as the capture clock
  logic rwds_delayed;
  logic rwds_clock;

  DELAYG #(
    .DEL_MODE("USER_DEFINED"),
    .DEL_VALUE(RwdsDelaySteps)
  ) rwds_delay (
    .A(hram_rwds),
    .Z(rwds_delayed)
  );

  DCCA rwds_buffer (.CLKI(rwds_delayed), .CE(1'b1), .CLKO(rwds_clock));

  // Hold the capture domain in reset while RWDS is quiet
  // capture_enable rises during the initial latency, while the memory holds
  // RWDS low, and falls after the last word of a read has left the FIFO, so
  // the reset never changes near an RWDS edge. A twin flop blocks the FIFO
  // writes on the RWDS edges of the command and of write transactions, and
  // clears the read side, so the reset net drives reset pins only.
  logic capture_reset;
  logic capture_block;

  always_ff @(posedge clk_hram or negedge hram_rst_n) begin
    if (!hram_rst_n) begin
      capture_reset <= 1'b1;
      capture_block <= 1'b1;
    end else begin
      capture_reset <= !capture_enable;
      capture_block <= !capture_enable;
    end
  end

  // Capture the first byte of a word on the RWDS rising edge and write the
  // whole word on the falling edge
  localparam int Depth = 8;

  logic [7:0]  rise_byte;
  logic [15:0] slot [Depth];
  logic [3:0]  write_count;
  logic [3:0]  write_gray;

  always_ff @(posedge rwds_clock) rise_byte <= dq_in;

  always_ff @(negedge rwds_clock) begin
    if (!capture_block) slot[write_count[2:0]] <= {rise_byte, dq_in};
  end

  always_ff @(negedge rwds_clock or posedge capture_reset) begin
    if (capture_reset) begin
      write_count <= '0;
      write_gray <= '0;
    end else begin
      write_count <= write_count + 1'b1;
      write_gray <= (write_count + 1'b1) ^ ((write_count + 1'b1) >> 1);
    end
  end

  // Bring the Gray write pointer into clk_hram and read one word per cycle
  logic [3:0] write_gray_near;
  logic [3:0] write_gray_far;
  logic [3:0] read_count;
  logic [3:0] read_gray;

  assign read_gray = read_count ^ (read_count >> 1);

  always_ff @(posedge clk_hram or negedge hram_rst_n) begin
    if (!hram_rst_n) begin
      write_gray_near <= '0;
      write_gray_far <= '0;
      read_count <= '0;
      read_word_valid <= 1'b0;
      read_word <= '0;
    end else if (capture_block) begin
      write_gray_near <= '0;
      write_gray_far <= '0;
      read_count <= '0;
      read_word_valid <= 1'b0;
    end else begin
      write_gray_near <= write_gray;
      write_gray_far <= write_gray_near;
      read_word_valid <= write_gray_far != read_gray;
      if (write_gray_far != read_gray) begin
        read_word <= slot[read_count[2:0]];
        read_count <= read_count + 1'b1;
      end
    end
  end

endmodule
