// DCCA simulation model

`timescale 1ns / 1ps

module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  // Take CE while the clock is low, so the output never shortens a pulse
  logic enable = 1'b1;
  logic gated;

  always @(CLKI or CE) if (!CLKI) enable = CE;

  assign gated = CLKI & enable;

  // Delay the RWDS capture clock by the primary-clock insertion G
  // Only an instance whose path holds rwds_buffer takes +rwds_insertion_ns=<real>
  // (0 by default), so the shell's other clock buffers stay without delay.
  // A buffer without delay keeps the plain assignment, so its edges fall in
  // the same scheduling region as before.
  real  insertion_ns = 0.0;
  bit   delayed_path = 1'b0;
  logic delayed = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 11 <= path.len(); i++)
      if (path.substr(i, i + 10) == "rwds_buffer") void'($value$plusargs("rwds_insertion_ns=%f", insertion_ns));
    if (insertion_ns < 0.0) $fatal(1, "DCCA %m: insertion of %0.3f ns is not modelled", insertion_ns);
    delayed_path = insertion_ns > 0.0;
  end

  // Give each edge a process of its own, so that an insertion longer than a
  // pulse swallows nothing in Verilator either
  task automatic send_later(logic level);
    #(insertion_ns) delayed = level;
  endtask

  initial begin
    #0;
    forever begin
      if (delayed_path) begin
        fork
          send_later(gated);
        join_none
      end
      @(gated);
    end
  end

  assign CLKO = delayed_path ? delayed : gated;

endmodule
