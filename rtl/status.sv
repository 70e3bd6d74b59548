// Status port registers and sticky flags
module status (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       locked,
  input  logic       muted,
  input  logic [3:0] lane_fault,
  input  logic       crc_error,
  input  logic       parity_event,
  input  logic       clear,
  output logic       stat_locked,
  output logic       stat_muted,
  output logic [3:0] stat_lane_fault,
  output logic       stat_crc_err,
  output logic       stat_parity_err
);

  // A flag set in the cycle of a clear stays set.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stat_locked <= 1'b0;
      stat_muted <= 1'b1;
      stat_lane_fault <= 4'd0;
      stat_crc_err <= 1'b0;
      stat_parity_err <= 1'b0;
    end else begin
      stat_locked <= locked;
      stat_muted <= muted;
      stat_lane_fault <= lane_fault | (stat_lane_fault & {4{~clear}});
      stat_crc_err <= crc_error | (stat_crc_err & ~clear);
      stat_parity_err <= parity_event | (stat_parity_err & ~clear);
    end
  end

endmodule
