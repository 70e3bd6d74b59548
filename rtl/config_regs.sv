// Configuration registers and the write tree to the slot channels.
//
// A decoded packet sets the mute bit or clears the status flags at the next edge. Table,
// level and coefficient writes are registered once here and then copied once per channel,
// so every channel sees a write on the same edge. The per-channel copy also opens that
// channel's write gate, and the write-port registers and the slot copies load one edge later.
module config_regs
  import gayal_dpc_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst,
  input  logic                       packet_valid,
  input  logic [7:0]                 packet_command,
  input  logic [15:0]                packet_address,
  input  logic [31:0]                packet_data,
  output logic                       config_mute,
  output logic                       status_clear,
  output write_bus_t [CHANNELS-1:0]  channel_write
);

  // command decode
  logic table_command;
  logic level_command;
  logic coef_command;
  logic mute_command;

  assign table_command = packet_valid && packet_command == COMMAND_TABLE;
  assign level_command = packet_valid && packet_command == COMMAND_LEVEL;
  assign coef_command = packet_valid && packet_command == COMMAND_COEF && int'(packet_address[1:0]) < TAPS;
  assign mute_command = packet_valid && packet_command == COMMAND_MUTE;
  assign status_clear = packet_valid && packet_command == COMMAND_CLEAR;

  // phases written
  logic [3:0] table_phases;
  logic [3:0] register_phases;

  assign table_phases = packet_address[10] ? 4'b1111 : 4'b0001 << packet_address[9:8];
  assign register_phases = packet_address[4] ? 4'b1111 : 4'b0001 << packet_address[3:2];

  // entry with parity
  logic [7:0] parity;
  write_bus_t request_next;

  for (genvar g = 0; g < 8; g++) begin : parity_group
    assign parity[g] = ^packet_data[3*g +: 3];
  end

  // Address bit 15 inverts parity bit 0, which makes a later read of the entry fail its check.
  assign request_next.table_write = table_command;
  assign request_next.level_write = level_command;
  assign request_next.coef_write = coef_command;
  assign request_next.phases = table_command ? table_phases : register_phases;
  assign request_next.address = packet_address[7:0];
  assign request_next.entry = {parity ^ {7'd0, packet_address[15]}, packet_data[23:0]};

  // request register
  write_bus_t request;

  always_ff @(posedge core_clk) begin
    request <= request_next;
    if (core_rst) begin
      request.table_write <= 1'b0;
      request.level_write <= 1'b0;
      request.coef_write <= 1'b0;
    end
  end

  // channel copies
  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    write_bus_t copy;

    always_ff @(posedge core_clk) begin
      copy <= request;
      if (core_rst) begin
        copy.table_write <= 1'b0;
        copy.level_write <= 1'b0;
        copy.coef_write <= 1'b0;
      end
    end

    assign channel_write[c] = copy;
  end

  // mute bit
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      config_mute <= 1'b1;
    end else if (mute_command) begin
      config_mute <= packet_data[0];
    end
  end

endmodule
