// Configuration packet receiver on lane 0's configuration bit
//
// Each marker frame of lane 0 carries one 64-bit packet, most significant bit first. We shift the
// 56 payload bits in while running the CRC-8 over them, then compare the last 8 bits with the CRC
// one at a time. A frame counts only if every word from its marker word on came while locked.

module config_rx (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        gear_valid,
  input  logic [1:0]  gear_lane,
  input  logic [5:0]  gear_frame_pos,
  input  logic        gear_cfg_bit,
  input  logic        locked,
  output logic        packet_valid,
  output logic [7:0]  packet_command,
  output logic [15:0] packet_address,
  output logic [31:0] packet_data,
  output logic        crc_error
);

  localparam logic [7:0] CRC_POLYNOMIAL = 8'h07;
  localparam logic [7:0] CRC_INITIAL = 8'hFF;
  localparam int PAYLOAD_BITS = 56;

  logic        stream_lost;
  logic        frame_word;
  logic        frame_first;
  logic        frame_payload;
  logic        frame_last;
  logic        frame_bit;
  logic        receiving;
  logic [55:0] payload;
  logic [7:0]  crc;
  logic [7:0]  crc_start;
  logic [7:0]  crc_update;
  logic        crc_differs;
  logic        mismatch;
  logic        nonzero;

  // Input register
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stream_lost <= 1'b1;
      frame_word <= 1'b0;
    end else begin
      stream_lost <= ~(gear_valid & locked);
      frame_word <= gear_valid & locked & (gear_lane == 2'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    frame_first <= gear_frame_pos == 6'd0;
    frame_payload <= gear_frame_pos < 6'(PAYLOAD_BITS);
    frame_last <= gear_frame_pos == 6'd63;
    frame_bit <= gear_cfg_bit;
  end

  // Serial CRC
  assign crc_start = {CRC_INITIAL[6:0], 1'b0} ^ ({8{CRC_INITIAL[7] ^ frame_bit}} & CRC_POLYNOMIAL);
  assign crc_update = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ frame_bit}} & CRC_POLYNOMIAL);
  assign crc_differs = crc[7] ^ frame_bit;

  // Frame state
  always_ff @(posedge core_clk) begin
    if (core_rst || stream_lost) begin
      receiving <= 1'b0;
    end else if (frame_word && frame_first) begin
      receiving <= 1'b1;
    end else if (frame_word && frame_last) begin
      receiving <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (frame_word && frame_first) begin
      crc <= crc_start;
      payload <= {payload[54:0], frame_bit};
      mismatch <= 1'b0;
      nonzero <= frame_bit;
    end else if (frame_word && receiving) begin
      if (frame_payload) begin
        crc <= crc_update;
        payload <= {payload[54:0], frame_bit};
      end else begin
        crc <= {crc[6:0], 1'b0};
        mismatch <= mismatch | crc_differs;
      end
      nonzero <= nonzero | frame_bit;
    end
  end

  // Packet out
  always_ff @(posedge core_clk) begin
    if (core_rst || stream_lost || !(frame_word && receiving && frame_last)) begin
      packet_valid <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      packet_valid <= ~(mismatch | crc_differs);
      crc_error <= (mismatch | crc_differs) & (nonzero | frame_bit);
    end
  end

  assign packet_command = payload[55:48];
  assign packet_address = payload[47:32];
  assign packet_data = payload[31:0];

endmodule
