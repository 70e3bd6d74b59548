// GAYAL-DPC top level: lanes, alignment, configuration, 24 slots in four channels and the ports
module gayal_dpc
  import gayal_dpc_pkg::*;
(
  input  logic          core_clk,
  input  logic          rst_core_n,
  input  logic          lane_clk0,
  input  logic          lane_clk1,
  input  logic          lane_clk2,
  input  logic          lane_clk3,
  input  logic [49:0]   lane_data0,
  input  logic [49:0]   lane_data1,
  input  logic [49:0]   lane_data2,
  input  logic [49:0]   lane_data3,
  input  logic          lane_rst_n0,
  input  logic          lane_rst_n1,
  input  logic          lane_rst_n2,
  input  logic          lane_rst_n3,
  output logic [191:0]  dac_code,
  output logic          dac_frame,
  input  logic          mute,
  output logic          stat_locked,
  output logic          stat_muted,
  output logic [3:0]    stat_lane_fault,
  output logic          stat_crc_err,
  output logic          stat_parity_err,
  input  logic          scan_en,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = 12'd0;

  // reset synchronizers
  logic core_rst;
  logic [3:0] lane_rst;
  logic [3:0] lane_rst_port_core;
  logic [3:0] lane_rst_applied_core;
  logic [3:0] lane_rst_core;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (rst_core_n),
    .rst         (core_rst)
  );

  reset_sync u_lane_reset_sync_0 (
    .clk         (lane_clk0),
    .rst_n_async (lane_rst_n0),
    .rst         (lane_rst[0])
  );

  reset_sync u_lane_reset_sync_1 (
    .clk         (lane_clk1),
    .rst_n_async (lane_rst_n1),
    .rst         (lane_rst[1])
  );

  reset_sync u_lane_reset_sync_2 (
    .clk         (lane_clk2),
    .rst_n_async (lane_rst_n2),
    .rst         (lane_rst[2])
  );

  reset_sync u_lane_reset_sync_3 (
    .clk         (lane_clk3),
    .rst_n_async (lane_rst_n3),
    .rst         (lane_rst[3])
  );

  reset_sync u_lane_reset_core_sync_0 (
    .clk         (core_clk),
    .rst_n_async (lane_rst_n0),
    .rst         (lane_rst_port_core[0])
  );

  reset_sync u_lane_reset_core_sync_1 (
    .clk         (core_clk),
    .rst_n_async (lane_rst_n1),
    .rst         (lane_rst_port_core[1])
  );

  reset_sync u_lane_reset_core_sync_2 (
    .clk         (core_clk),
    .rst_n_async (lane_rst_n2),
    .rst         (lane_rst_port_core[2])
  );

  reset_sync u_lane_reset_core_sync_3 (
    .clk         (core_clk),
    .rst_n_async (lane_rst_n3),
    .rst         (lane_rst_port_core[3])
  );

  // The lane side can apply its reset after the core has seen the port
  // released, when its clock stops during the reset. Its applied reset
  // reaches the core through a synchronizer of its own and holds the lane
  // in reset there too, ahead of the pointer clear that follows it.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_applied
    sync_cell u_sync (
      .clk (core_clk),
      .d   (lane_rst[lane]),
      .q   (lane_rst_applied_core[lane])
    );
  end

  assign lane_rst_core = lane_rst_port_core | lane_rst_applied_core;

  // mute pin
  logic mute_sampled;

  always_ff @(posedge core_clk) begin
    mute_sampled <= mute;
  end

  // lane buffers
  logic [3:0][2:0] rd_addr;
  logic [3:0][49:0] rd_word;
  logic [3:0][3:0] wr_gray_sync;

  lane_buffer u_lane_buffer_0 (
    .lane_clk     (lane_clk0),
    .lane_rst     (lane_rst[0]),
    .lane_data    (lane_data0),
    .core_clk     (core_clk),
    .rd_addr      (rd_addr[0]),
    .rd_word      (rd_word[0]),
    .wr_gray_sync (wr_gray_sync[0])
  );

  lane_buffer u_lane_buffer_1 (
    .lane_clk     (lane_clk1),
    .lane_rst     (lane_rst[1]),
    .lane_data    (lane_data1),
    .core_clk     (core_clk),
    .rd_addr      (rd_addr[1]),
    .rd_word      (rd_word[1]),
    .wr_gray_sync (wr_gray_sync[1])
  );

  lane_buffer u_lane_buffer_2 (
    .lane_clk     (lane_clk2),
    .lane_rst     (lane_rst[2]),
    .lane_data    (lane_data2),
    .core_clk     (core_clk),
    .rd_addr      (rd_addr[2]),
    .rd_word      (rd_word[2]),
    .wr_gray_sync (wr_gray_sync[2])
  );

  lane_buffer u_lane_buffer_3 (
    .lane_clk     (lane_clk3),
    .lane_rst     (lane_rst[3]),
    .lane_data    (lane_data3),
    .core_clk     (core_clk),
    .rd_addr      (rd_addr[3]),
    .rd_word      (rd_word[3]),
    .wr_gray_sync (wr_gray_sync[3])
  );

  // alignment and gearbox
  logic [47:0] gear_symbols;
  logic [5:0] gear_tail;
  logic gear_valid;
  logic [1:0] gear_lane;
  logic [5:0] gear_frame_pos;
  logic gear_cfg_bit;
  logic gear_frame;
  logic locked;
  logic [3:0] lane_fault;

  lane_align u_lane_align (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .lane_rst_core  (lane_rst_core),
    .wr_gray_sync   (wr_gray_sync),
    .rd_addr        (rd_addr),
    .rd_word        (rd_word),
    .gear_symbols   (gear_symbols),
    .gear_tail      (gear_tail),
    .gear_valid     (gear_valid),
    .gear_lane      (gear_lane),
    .gear_frame_pos (gear_frame_pos),
    .gear_cfg_bit   (gear_cfg_bit),
    .gear_frame     (gear_frame),
    .locked         (locked),
    .lane_fault     (lane_fault)
  );

  // configuration
  logic packet_valid;
  logic [7:0] packet_command;
  logic [15:0] packet_address;
  logic [31:0] packet_data;
  logic crc_error;
  logic config_mute;
  logic status_clear;
  write_bus_t [CHANNELS-1:0] channel_write;

  config_rx u_config_rx (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .gear_valid     (gear_valid),
    .gear_lane      (gear_lane),
    .gear_frame_pos (gear_frame_pos),
    .gear_cfg_bit   (gear_cfg_bit),
    .locked         (locked),
    .packet_valid   (packet_valid),
    .packet_command (packet_command),
    .packet_address (packet_address),
    .packet_data    (packet_data),
    .crc_error      (crc_error)
  );

  config_regs u_config_regs (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .packet_valid   (packet_valid),
    .packet_command (packet_command),
    .packet_address (packet_address),
    .packet_data    (packet_data),
    .config_mute    (config_mute),
    .status_clear   (status_clear),
    .channel_write  (channel_write)
  );

  // channel clock gates
  logic muted;
  logic slot_clock_enable;
  logic [CHANNELS-1:0] write_clock_enable;
  logic [CHANNELS-1:0] slot_clk;
  logic [CHANNELS-1:0] write_clk;

  // Every gate is held open during core reset so that the gated registers reset too.
  assign slot_clock_enable = ~muted | core_rst;

  for (genvar c = 0; c < CHANNELS; c++) begin : write_request
    assign write_clock_enable[c] = channel_write[c].table_write | channel_write[c].level_write | channel_write[c].coef_write | core_rst;
  end

  clock_gate u_chan_gate_0 (
    .clk         (core_clk),
    .enable      (slot_clock_enable),
    .scan_enable (scan_en),
    .gated_clk   (slot_clk[0])
  );

  clock_gate u_chan_gate_1 (
    .clk         (core_clk),
    .enable      (slot_clock_enable),
    .scan_enable (scan_en),
    .gated_clk   (slot_clk[1])
  );

  clock_gate u_chan_gate_2 (
    .clk         (core_clk),
    .enable      (slot_clock_enable),
    .scan_enable (scan_en),
    .gated_clk   (slot_clk[2])
  );

  clock_gate u_chan_gate_3 (
    .clk         (core_clk),
    .enable      (slot_clock_enable),
    .scan_enable (scan_en),
    .gated_clk   (slot_clk[3])
  );

  clock_gate u_write_gate_0 (
    .clk         (core_clk),
    .enable      (write_clock_enable[0]),
    .scan_enable (scan_en),
    .gated_clk   (write_clk[0])
  );

  clock_gate u_write_gate_1 (
    .clk         (core_clk),
    .enable      (write_clock_enable[1]),
    .scan_enable (scan_en),
    .gated_clk   (write_clk[1])
  );

  clock_gate u_write_gate_2 (
    .clk         (core_clk),
    .enable      (write_clock_enable[2]),
    .scan_enable (scan_en),
    .gated_clk   (write_clk[2])
  );

  clock_gate u_write_gate_3 (
    .clk         (core_clk),
    .enable      (write_clock_enable[3]),
    .scan_enable (scan_en),
    .gated_clk   (write_clk[3])
  );

  // channel write ports
  table_port_t table_port [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : write_port
    table_port_t port;

    always_ff @(posedge write_clk[c]) begin
      port.row <= channel_write[c].address[7:1];
      port.entry <= channel_write[c].entry;
    end

    assign table_port[c] = port;
  end

  // table index of each slot, from its symbol and the three before it
  logic [53:0] symbol_history;
  logic [SLOTS-1:0][7:0] index_next;

  assign symbol_history = {gear_symbols, gear_tail};

  for (genvar s = 0; s < SLOTS; s++) begin : index
    assign index_next[s] = {symbol_history[2*s +: 2], symbol_history[2*s+2 +: 2], symbol_history[2*s+4 +: 2], symbol_history[2*s+6 +: 2]};
  end

  // FIR links: products of the same word and of slot 0 of the next word straight from the
  // product registers, products of the previous word from the boundary hold
  carry_save_t [TAPS-1:0] product [SLOTS];
  carry_save_t [TAPS-1:0] product_held [SLOTS];
  carry_save_t [TAPS-1:0] tap_product [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : link
    for (genvar j = 0; j < TAPS; j++) begin : tap
      localparam int SOURCE = s + j - CENTER_TAP;

      if (SOURCE < 0) begin : previous_word
        assign tap_product[s][j] = product_held[SOURCE + SLOTS][j];
      end else if (SOURCE >= SLOTS) begin : next_word
        assign tap_product[s][j] = product[SOURCE - SLOTS][j];
      end else begin : same_word
        assign tap_product[s][j] = product[SOURCE][j];
      end
    end
  end

  // slots
  logic [SLOTS-1:0][7:0] slot_code;
  logic [SLOTS-1:0] slot_parity_error;

  // channel 0, west-most pair: slots 0, 1, 2, 21, 22, 23
  slot #(
    .SLOT (0)
  ) u_slot_0 (
    .clk           (slot_clk[0]),
    .write_clk     (write_clk[0]),
    .core_rst      (core_rst),
    .index_next    (index_next[0]),
    .write_bus     (channel_write[0]),
    .table_port    (table_port[0]),
    .product       (product[0]),
    .product_held  (product_held[0]),
    .tap_product   (tap_product[0]),
    .code          (slot_code[0]),
    .parity_error  (slot_parity_error[0])
  );

  slot #(
    .SLOT (1)
  ) u_slot_1 (
    .clk           (slot_clk[0]),
    .write_clk     (write_clk[0]),
    .core_rst      (core_rst),
    .index_next    (index_next[1]),
    .write_bus     (channel_write[0]),
    .table_port    (table_port[0]),
    .product       (product[1]),
    .product_held  (product_held[1]),
    .tap_product   (tap_product[1]),
    .code          (slot_code[1]),
    .parity_error  (slot_parity_error[1])
  );

  slot #(
    .SLOT (2)
  ) u_slot_2 (
    .clk           (slot_clk[0]),
    .write_clk     (write_clk[0]),
    .core_rst      (core_rst),
    .index_next    (index_next[2]),
    .write_bus     (channel_write[0]),
    .table_port    (table_port[0]),
    .product       (product[2]),
    .product_held  (product_held[2]),
    .tap_product   (tap_product[2]),
    .code          (slot_code[2]),
    .parity_error  (slot_parity_error[2])
  );

  slot #(
    .SLOT (21)
  ) u_slot_21 (
    .clk           (slot_clk[0]),
    .write_clk     (write_clk[0]),
    .core_rst      (core_rst),
    .index_next    (index_next[21]),
    .write_bus     (channel_write[0]),
    .table_port    (table_port[0]),
    .product       (product[21]),
    .product_held  (product_held[21]),
    .tap_product   (tap_product[21]),
    .code          (slot_code[21]),
    .parity_error  (slot_parity_error[21])
  );

  slot #(
    .SLOT (22)
  ) u_slot_22 (
    .clk           (slot_clk[0]),
    .write_clk     (write_clk[0]),
    .core_rst      (core_rst),
    .index_next    (index_next[22]),
    .write_bus     (channel_write[0]),
    .table_port    (table_port[0]),
    .product       (product[22]),
    .product_held  (product_held[22]),
    .tap_product   (tap_product[22]),
    .code          (slot_code[22]),
    .parity_error  (slot_parity_error[22])
  );

  slot #(
    .SLOT (23)
  ) u_slot_23 (
    .clk           (slot_clk[0]),
    .write_clk     (write_clk[0]),
    .core_rst      (core_rst),
    .index_next    (index_next[23]),
    .write_bus     (channel_write[0]),
    .table_port    (table_port[0]),
    .product       (product[23]),
    .product_held  (product_held[23]),
    .tap_product   (tap_product[23]),
    .code          (slot_code[23]),
    .parity_error  (slot_parity_error[23])
  );

  // channel 1, second pair: slots 3, 4, 5, 18, 19, 20
  slot #(
    .SLOT (3)
  ) u_slot_3 (
    .clk           (slot_clk[1]),
    .write_clk     (write_clk[1]),
    .core_rst      (core_rst),
    .index_next    (index_next[3]),
    .write_bus     (channel_write[1]),
    .table_port    (table_port[1]),
    .product       (product[3]),
    .product_held  (product_held[3]),
    .tap_product   (tap_product[3]),
    .code          (slot_code[3]),
    .parity_error  (slot_parity_error[3])
  );

  slot #(
    .SLOT (4)
  ) u_slot_4 (
    .clk           (slot_clk[1]),
    .write_clk     (write_clk[1]),
    .core_rst      (core_rst),
    .index_next    (index_next[4]),
    .write_bus     (channel_write[1]),
    .table_port    (table_port[1]),
    .product       (product[4]),
    .product_held  (product_held[4]),
    .tap_product   (tap_product[4]),
    .code          (slot_code[4]),
    .parity_error  (slot_parity_error[4])
  );

  slot #(
    .SLOT (5)
  ) u_slot_5 (
    .clk           (slot_clk[1]),
    .write_clk     (write_clk[1]),
    .core_rst      (core_rst),
    .index_next    (index_next[5]),
    .write_bus     (channel_write[1]),
    .table_port    (table_port[1]),
    .product       (product[5]),
    .product_held  (product_held[5]),
    .tap_product   (tap_product[5]),
    .code          (slot_code[5]),
    .parity_error  (slot_parity_error[5])
  );

  slot #(
    .SLOT (18)
  ) u_slot_18 (
    .clk           (slot_clk[1]),
    .write_clk     (write_clk[1]),
    .core_rst      (core_rst),
    .index_next    (index_next[18]),
    .write_bus     (channel_write[1]),
    .table_port    (table_port[1]),
    .product       (product[18]),
    .product_held  (product_held[18]),
    .tap_product   (tap_product[18]),
    .code          (slot_code[18]),
    .parity_error  (slot_parity_error[18])
  );

  slot #(
    .SLOT (19)
  ) u_slot_19 (
    .clk           (slot_clk[1]),
    .write_clk     (write_clk[1]),
    .core_rst      (core_rst),
    .index_next    (index_next[19]),
    .write_bus     (channel_write[1]),
    .table_port    (table_port[1]),
    .product       (product[19]),
    .product_held  (product_held[19]),
    .tap_product   (tap_product[19]),
    .code          (slot_code[19]),
    .parity_error  (slot_parity_error[19])
  );

  slot #(
    .SLOT (20)
  ) u_slot_20 (
    .clk           (slot_clk[1]),
    .write_clk     (write_clk[1]),
    .core_rst      (core_rst),
    .index_next    (index_next[20]),
    .write_bus     (channel_write[1]),
    .table_port    (table_port[1]),
    .product       (product[20]),
    .product_held  (product_held[20]),
    .tap_product   (tap_product[20]),
    .code          (slot_code[20]),
    .parity_error  (slot_parity_error[20])
  );

  // channel 2, third pair: slots 6, 7, 8, 15, 16, 17
  slot #(
    .SLOT (6)
  ) u_slot_6 (
    .clk           (slot_clk[2]),
    .write_clk     (write_clk[2]),
    .core_rst      (core_rst),
    .index_next    (index_next[6]),
    .write_bus     (channel_write[2]),
    .table_port    (table_port[2]),
    .product       (product[6]),
    .product_held  (product_held[6]),
    .tap_product   (tap_product[6]),
    .code          (slot_code[6]),
    .parity_error  (slot_parity_error[6])
  );

  slot #(
    .SLOT (7)
  ) u_slot_7 (
    .clk           (slot_clk[2]),
    .write_clk     (write_clk[2]),
    .core_rst      (core_rst),
    .index_next    (index_next[7]),
    .write_bus     (channel_write[2]),
    .table_port    (table_port[2]),
    .product       (product[7]),
    .product_held  (product_held[7]),
    .tap_product   (tap_product[7]),
    .code          (slot_code[7]),
    .parity_error  (slot_parity_error[7])
  );

  slot #(
    .SLOT (8)
  ) u_slot_8 (
    .clk           (slot_clk[2]),
    .write_clk     (write_clk[2]),
    .core_rst      (core_rst),
    .index_next    (index_next[8]),
    .write_bus     (channel_write[2]),
    .table_port    (table_port[2]),
    .product       (product[8]),
    .product_held  (product_held[8]),
    .tap_product   (tap_product[8]),
    .code          (slot_code[8]),
    .parity_error  (slot_parity_error[8])
  );

  slot #(
    .SLOT (15)
  ) u_slot_15 (
    .clk           (slot_clk[2]),
    .write_clk     (write_clk[2]),
    .core_rst      (core_rst),
    .index_next    (index_next[15]),
    .write_bus     (channel_write[2]),
    .table_port    (table_port[2]),
    .product       (product[15]),
    .product_held  (product_held[15]),
    .tap_product   (tap_product[15]),
    .code          (slot_code[15]),
    .parity_error  (slot_parity_error[15])
  );

  slot #(
    .SLOT (16)
  ) u_slot_16 (
    .clk           (slot_clk[2]),
    .write_clk     (write_clk[2]),
    .core_rst      (core_rst),
    .index_next    (index_next[16]),
    .write_bus     (channel_write[2]),
    .table_port    (table_port[2]),
    .product       (product[16]),
    .product_held  (product_held[16]),
    .tap_product   (tap_product[16]),
    .code          (slot_code[16]),
    .parity_error  (slot_parity_error[16])
  );

  slot #(
    .SLOT (17)
  ) u_slot_17 (
    .clk           (slot_clk[2]),
    .write_clk     (write_clk[2]),
    .core_rst      (core_rst),
    .index_next    (index_next[17]),
    .write_bus     (channel_write[2]),
    .table_port    (table_port[2]),
    .product       (product[17]),
    .product_held  (product_held[17]),
    .tap_product   (tap_product[17]),
    .code          (slot_code[17]),
    .parity_error  (slot_parity_error[17])
  );

  // channel 3, east-most pair: slots 9, 10, 11, 12, 13, 14
  slot #(
    .SLOT (9)
  ) u_slot_9 (
    .clk           (slot_clk[3]),
    .write_clk     (write_clk[3]),
    .core_rst      (core_rst),
    .index_next    (index_next[9]),
    .write_bus     (channel_write[3]),
    .table_port    (table_port[3]),
    .product       (product[9]),
    .product_held  (product_held[9]),
    .tap_product   (tap_product[9]),
    .code          (slot_code[9]),
    .parity_error  (slot_parity_error[9])
  );

  slot #(
    .SLOT (10)
  ) u_slot_10 (
    .clk           (slot_clk[3]),
    .write_clk     (write_clk[3]),
    .core_rst      (core_rst),
    .index_next    (index_next[10]),
    .write_bus     (channel_write[3]),
    .table_port    (table_port[3]),
    .product       (product[10]),
    .product_held  (product_held[10]),
    .tap_product   (tap_product[10]),
    .code          (slot_code[10]),
    .parity_error  (slot_parity_error[10])
  );

  slot #(
    .SLOT (11)
  ) u_slot_11 (
    .clk           (slot_clk[3]),
    .write_clk     (write_clk[3]),
    .core_rst      (core_rst),
    .index_next    (index_next[11]),
    .write_bus     (channel_write[3]),
    .table_port    (table_port[3]),
    .product       (product[11]),
    .product_held  (product_held[11]),
    .tap_product   (tap_product[11]),
    .code          (slot_code[11]),
    .parity_error  (slot_parity_error[11])
  );

  slot #(
    .SLOT (12)
  ) u_slot_12 (
    .clk           (slot_clk[3]),
    .write_clk     (write_clk[3]),
    .core_rst      (core_rst),
    .index_next    (index_next[12]),
    .write_bus     (channel_write[3]),
    .table_port    (table_port[3]),
    .product       (product[12]),
    .product_held  (product_held[12]),
    .tap_product   (tap_product[12]),
    .code          (slot_code[12]),
    .parity_error  (slot_parity_error[12])
  );

  slot #(
    .SLOT (13)
  ) u_slot_13 (
    .clk           (slot_clk[3]),
    .write_clk     (write_clk[3]),
    .core_rst      (core_rst),
    .index_next    (index_next[13]),
    .write_bus     (channel_write[3]),
    .table_port    (table_port[3]),
    .product       (product[13]),
    .product_held  (product_held[13]),
    .tap_product   (tap_product[13]),
    .code          (slot_code[13]),
    .parity_error  (slot_parity_error[13])
  );

  slot #(
    .SLOT (14)
  ) u_slot_14 (
    .clk           (slot_clk[3]),
    .write_clk     (write_clk[3]),
    .core_rst      (core_rst),
    .index_next    (index_next[14]),
    .write_bus     (channel_write[3]),
    .table_port    (table_port[3]),
    .product       (product[14]),
    .product_held  (product_held[14]),
    .tap_product   (tap_product[14]),
    .code          (slot_code[14]),
    .parity_error  (slot_parity_error[14])
  );

  // port and status
  logic parity_event;

  dac_out u_dac_out (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .mute_sampled      (mute_sampled),
    .config_mute       (config_mute),
    .locked            (locked),
    .gear_valid        (gear_valid),
    .gear_frame        (gear_frame),
    .slot_code         (slot_code),
    .slot_parity_error (slot_parity_error),
    .muted             (muted),
    .parity_event      (parity_event),
    .dac_code          (dac_code),
    .dac_frame         (dac_frame)
  );

  status u_status (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .locked          (locked),
    .muted           (muted),
    .lane_fault      (lane_fault),
    .crc_error       (crc_error),
    .parity_event    (parity_event),
    .clear           (status_clear),
    .stat_locked     (stat_locked),
    .stat_muted      (stat_muted),
    .stat_lane_fault (stat_lane_fault),
    .stat_crc_err    (stat_crc_err),
    .stat_parity_err (stat_parity_err)
  );

endmodule
