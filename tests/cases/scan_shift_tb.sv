// Scan shift through the twelve chains of a gate netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam real HALF = 5.0;
  localparam int CHAINS = 12;
  localparam int WINDOW = 64;
  localparam int DEPTH = 4096;

  logic clock = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic [191:0] dac_code;
  logic dac_frame;
  logic stat_locked;
  logic stat_muted;
  logic [3:0] stat_lane_fault;
  logic stat_crc_err;
  logic stat_parity_err;

  // The tester drives every clock port with one shift clock.
  gayal_dpc dut (
    .core_clk        (clock),
    .rst_core_n      (1'b0),
    .lane_clk0       (clock),
    .lane_clk1       (clock),
    .lane_clk2       (clock),
    .lane_clk3       (clock),
    .lane_data0      (50'd0),
    .lane_data1      (50'd0),
    .lane_data2      (50'd0),
    .lane_data3      (50'd0),
    .lane_rst_n0     (1'b0),
    .lane_rst_n1     (1'b0),
    .lane_rst_n2     (1'b0),
    .lane_rst_n3     (1'b0),
    .dac_code        (dac_code),
    .dac_frame       (dac_frame),
    .mute            (1'b0),
    .stat_locked     (stat_locked),
    .stat_muted      (stat_muted),
    .stat_lane_fault (stat_lane_fault),
    .stat_crc_err    (stat_crc_err),
    .stat_parity_err (stat_parity_err),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // expected length and polarity of each chain
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;

  initial begin
    int flops;
    int inverted;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), flops) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), inverted)) begin
        $display("SCAN RUN FAIL: no length or polarity given for chain %0d", chain);
        $finish;
      end
      length[chain] = flops;
      invert[chain] = inverted;
      if (length[chain] < 1 || length[chain] + WINDOW >= DEPTH) begin
        $display("SCAN RUN FAIL: chain %0d length %0d is out of range", chain, length[chain]);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  end

  // Pattern bits from one 32-bit LFSR per chain. Bit n is shifted in at rising edge n.
  logic pattern [CHAINS][DEPTH];

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1357_9bdf ^ (32'(chain) << 20);
      for (int n = 0; n < DEPTH; n++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][n] = state[0];
      end
      scan_in[chain] = pattern[chain][1];
    end
  end

  // shift
  int edges = 0;
  int errors [CHAINS];
  int shown [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      shown[chain] = 0;
    end
  end

  always begin
    #(HALF) clock = 1'b1;
    edges++;
    #(HALF) clock = 1'b0;
  end

  // After rising edge m the last flop of a chain of L holds the bit shifted in at edge m - L + 1.
  always @(negedge clock) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges >= length[chain] && edges < length[chain] + WINDOW) begin
        if (scan_out[chain] !== (pattern[chain][edges - length[chain] + 1] ^ invert[chain][0])) begin
          errors[chain]++;
          if (errors[chain] <= 3) begin
            $display("chain %0d: scan_out %b after %0d shifts, expected %b", chain, scan_out[chain],
                     edges, pattern[chain][edges - length[chain] + 1] ^ invert[chain][0]);
          end
        end
        shown[chain]++;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] <= pattern[chain][edges + 1];
    end
  end

  // verdict
  initial begin
    string failed;
    #1;
    wait (edges == longest + WINDOW + 1);
    @(negedge clock);
    failed = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d of %0d pattern bits right at scan_out", chain, length[chain],
               shown[chain] - errors[chain], WINDOW);
      if (errors[chain] > 0 || shown[chain] != WINDOW) begin
        failed = {failed, $sformatf(" %0d", chain)};
      end
    end
    if (failed != "") begin
      $display("SCAN RUN FAIL: chains%s", failed);
    end else begin
      $display("SCAN RUN PASS");
    end
    $finish;
  end

endmodule
