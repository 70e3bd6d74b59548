// Four-state reset harness with the table macros unknown and mute held high
`timescale 1ps/1fs

module fourstate_tb;

  localparam realtime CORE_HALF = 470.588;
  localparam realtime LANE_HALF = 1882.353;
  localparam realtime LANE_STEP = 950.0;

  // Registers take their reset values at the third core edge after rst_core_n falls and the
  // port shows the mute code from the fourth, so checking starts after that edge.
  localparam int CHECK_FROM = 4;
  localparam int CORE_RELEASE = 40;
  localparam int LANE_RELEASE = 60;
  localparam int CORE_PULSE = 1600;
  localparam int LANE_PULSE = 2300;
  localparam int CYCLES = 3200;

  logic core_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic [3:0] lane_clk = '0;
  logic [3:0] lane_rst_n = '0;
  logic [49:0] lane_data [4];
  logic mute = 1'b1;
  logic [191:0] dac_code;
  logic dac_frame;
  logic stat_locked;
  logic stat_muted;
  logic [3:0] stat_lane_fault;
  logic stat_crc_err;
  logic stat_parity_err;
  logic [11:0] scan_out;

  gayal_dpc dut (
    .core_clk        (core_clk),
    .rst_core_n      (rst_core_n),
    .lane_clk0       (lane_clk[0]),
    .lane_clk1       (lane_clk[1]),
    .lane_clk2       (lane_clk[2]),
    .lane_clk3       (lane_clk[3]),
    .lane_data0      (lane_data[0]),
    .lane_data1      (lane_data[1]),
    .lane_data2      (lane_data[2]),
    .lane_data3      (lane_data[3]),
    .lane_rst_n0     (lane_rst_n[0]),
    .lane_rst_n1     (lane_rst_n[1]),
    .lane_rst_n2     (lane_rst_n[2]),
    .lane_rst_n3     (lane_rst_n[3]),
    .dac_code        (dac_code),
    .dac_frame       (dac_frame),
    .mute            (mute),
    .stat_locked     (stat_locked),
    .stat_muted      (stat_muted),
    .stat_lane_fault (stat_lane_fault),
    .stat_crc_err    (stat_crc_err),
    .stat_parity_err (stat_parity_err),
    .scan_en         (1'b0),
    .scan_in         (12'd0),
    .scan_out        (scan_out)
  );

  // run selection
  string lanes;

  initial begin
    if (!$value$plusargs("lanes=%s", lanes)) begin
      lanes = "quiet";
    end
    if (lanes != "quiet" && lanes != "idle" && lanes != "unknown") begin
      $display("FOURSTATE RUN FAIL: unknown +lanes=%s", lanes);
      $finish;
    end
  end

  // clocks
  initial begin
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  for (genvar n = 0; n < 4; n++) begin : lane_clock
    initial begin
      #(LANE_STEP * n);
      forever #(LANE_HALF) lane_clk[n] = ~lane_clk[n];
    end
  end

  // Host lanes. A quiet lane sends zero words and an unknown lane sends X. An idle lane sends
  // zero symbols and configuration bits, with the marker in the first word of every 64, all
  // lanes in step.
  for (genvar n = 0; n < 4; n++) begin : host
    logic [5:0] position = '0;

    initial begin
      lane_data[n] = '0;
    end

    always @(negedge lane_clk[n]) begin
      if (lanes == "unknown") begin
        lane_data[n] <= 'x;
      end else begin
        lane_data[n] <= {1'b0, lanes == "idle" && position == 6'd0, 48'd0};
      end
      position <= position + 6'd1;
    end
  end

  // resets, applied away from the core edge
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      @(posedge core_clk);
    end
    #100;
  endtask

  initial begin
    wait_cycle(CORE_RELEASE);
    rst_core_n = 1'b1;
    for (int n = 0; n < 4; n++) begin
      wait_cycle(LANE_RELEASE + 10 * n);
      lane_rst_n[n] = 1'b1;
    end
    wait_cycle(CORE_PULSE);
    rst_core_n = 1'b0;
    wait_cycle(CORE_PULSE + 20);
    rst_core_n = 1'b1;
    wait_cycle(LANE_PULSE);
    lane_rst_n[2] = 1'b0;
    wait_cycle(LANE_PULSE + 16);
    lane_rst_n[2] = 1'b1;
  end

  // output checks at the falling core edge
  int checked = 0;
  int errors = 0;
  int lock_rises = 0;
  logic locked_before = 1'b0;

  task automatic check_known(input string name, input logic unknown);
    if (unknown) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: %s is unknown", cycle, name);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (cycle >= CHECK_FROM) begin
      checked++;
      check_known("stat_locked", $isunknown(stat_locked));
      check_known("stat_muted", $isunknown(stat_muted));
      check_known("stat_lane_fault", $isunknown(stat_lane_fault));
      check_known("stat_crc_err", $isunknown(stat_crc_err));
      check_known("stat_parity_err", $isunknown(stat_parity_err));
      check_known("dac_frame", $isunknown(dac_frame));
      check_known("dac_code", $isunknown(dac_code));
      if (dac_code !== {24{8'h80}}) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: dac_code is %h while muted", cycle, dac_code);
        end
      end
      if (stat_locked === 1'b1 && locked_before !== 1'b1) begin
        lock_rises++;
      end
      locked_before = stat_locked;
    end
  end

  // verdict
  initial begin
    wait_cycle(CYCLES);
    $display("lanes=%s: outputs checked from core edge %0d after rst_core_n fell to edge %0d, through the core reset at %0d and the lane 2 reset at %0d",
             lanes, CHECK_FROM, CYCLES, CORE_PULSE, LANE_PULSE);
    $display("lanes=%s: %0d cycles checked, %0d lock rises, stat_lane_fault %b at the end", lanes, checked, lock_rises, stat_lane_fault);
    if (errors > 0) begin
      $display("FOURSTATE RUN FAIL: %0d unknown or unmuted outputs with lanes %s", errors, lanes);
    end else if (lanes == "idle" && lock_rises < 2) begin
      $display("FOURSTATE RUN FAIL: the idle lanes locked %0d times, expected a lock before and after the core reset", lock_rises);
    end else begin
      $display("FOURSTATE RUN PASS lanes=%s", lanes);
    end
    $finish;
  end

endmodule
