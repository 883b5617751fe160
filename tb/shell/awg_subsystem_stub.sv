// Subsystem stand-in for the shell build

module awg_subsystem #(
  parameter int TableDepth = 280,
  parameter int TriggerConditions = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic [3:0]            trigger_pin,
  output logic                  reg_phase,
  input  logic                  reg_request,
  input  logic                  reg_write,
  input  logic [22:0]           reg_address,
  input  logic [31:0]           reg_write_data,
  output logic                  reg_acknowledge,
  output logic [31:0]           reg_read_data,
  output logic                  reg_error,
  output logic [3:0][7:0][15:0] sample,
  output logic [3:0][7:0]       marker,
  output logic [3:0]            event_valid,
  output logic [3:0][2:0]       event_code,
  output logic [3:0][8:0]       event_entry,
  output logic [3:0][1:0]       event_offset,
  output logic [3:0][1:0]       event_ecc,
  output logic [3:0]            event_condition
);

  logic [31:0] state;
  logic [31:0] scratch;
  logic [3:0]  trigger_sync [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 32'h1;
      scratch <= '0;
      reg_phase <= 1'b0;
      reg_acknowledge <= 1'b0;
      reg_read_data <= '0;
      trigger_sync[0] <= '0;
      trigger_sync[1] <= '0;
    end else begin
      trigger_sync[0] <= trigger_pin;
      trigger_sync[1] <= trigger_sync[0];
      state <= {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]} ^ {28'd0, trigger_sync[1]} ^ scratch;
      reg_phase <= !reg_phase;
      reg_acknowledge <= reg_phase && reg_request && !reg_acknowledge;
      if (reg_phase && reg_request && reg_write) scratch <= reg_write_data;
      reg_read_data <= reg_address == 23'd0 ? 32'h41574731 : scratch;
    end
  end

  assign reg_error = 1'b0;

  for (genvar c = 0; c < 4; c++) begin : channel
    for (genvar i = 0; i < 8; i++) begin : position
      always_ff @(posedge clk) begin
        sample[c][i] <= state[15:0] ^ 16'(c * 8 + i) ^ state[31:16];
        marker[c][i] <= state[c + i];
      end
    end
    assign event_valid[c] = state[c];
    assign event_code[c] = state[c +: 3];
    assign event_entry[c] = state[c +: 9];
    assign event_offset[c] = state[c +: 2];
    assign event_ecc[c] = state[c + 4 +: 2];
    assign event_condition[c] = state[c + 7];
  end

endmodule
