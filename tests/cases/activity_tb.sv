// Switching activity of the design over one window of a testbench run
`timescale 1ps/1ps

module activity_tb;

  gayal_dpc_tb bench ();

  // A second instance takes the same inputs as the bench's own and is the one traced, because
  // tracing the bench itself stops the simulator's compiler with an internal error. Its outputs
  // must follow those of the bench's instance exactly.
  logic [191:0] dac_code;
  logic dac_frame;
  logic stat_locked;
  logic stat_muted;
  logic [3:0] stat_lane_fault;
  logic stat_crc_err;
  logic stat_parity_err;
  logic [11:0] scan_out;

  // The inputs are copied by a process of this module, because tracing a signal that the bench's
  // clock processes write, or any alias of one, also stops the compiler.
  logic core_clk;
  logic rst_core_n;
  logic [3:0] lane_clk;
  logic [49:0] lane_data[4];
  logic [3:0] lane_rst_n;
  logic mute;
  logic scan_en;
  logic [11:0] scan_in;

  function automatic void copy_inputs();
    core_clk = bench.core_clk;
    rst_core_n = bench.rst_core_n;
    for (int n = 0; n < 4; n++) begin
      lane_clk[n] = bench.lane_clk[n];
      lane_data[n] = bench.lane_data[n];
    end
    lane_rst_n = bench.lane_rst_n;
    mute = bench.mute;
    scan_en = bench.scan_en;
    scan_in = bench.scan_in;
  endfunction

  initial begin
    copy_inputs();
    forever begin
      @(bench.core_clk or bench.rst_core_n or bench.lane_clk[0] or bench.lane_clk[1] or bench.lane_clk[2]
        or bench.lane_clk[3] or bench.lane_data[0] or bench.lane_data[1] or bench.lane_data[2]
        or bench.lane_data[3] or bench.lane_rst_n or bench.mute or bench.scan_en or bench.scan_in);
      copy_inputs();
    end
  end

  gayal_dpc dut (
      .core_clk(core_clk),
      .rst_core_n(rst_core_n),
      .lane_clk0(lane_clk[0]),
      .lane_clk1(lane_clk[1]),
      .lane_clk2(lane_clk[2]),
      .lane_clk3(lane_clk[3]),
      .lane_data0(lane_data[0]),
      .lane_data1(lane_data[1]),
      .lane_data2(lane_data[2]),
      .lane_data3(lane_data[3]),
      .lane_rst_n0(lane_rst_n[0]),
      .lane_rst_n1(lane_rst_n[1]),
      .lane_rst_n2(lane_rst_n[2]),
      .lane_rst_n3(lane_rst_n[3]),
      .dac_code(dac_code),
      .dac_frame(dac_frame),
      .mute(mute),
      .stat_locked(stat_locked),
      .stat_muted(stat_muted),
      .stat_lane_fault(stat_lane_fault),
      .stat_crc_err(stat_crc_err),
      .stat_parity_err(stat_parity_err),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  longint mismatches = 0;

  always @(negedge bench.core_clk) begin
    if ({dac_code, dac_frame, stat_locked, stat_muted, stat_lane_fault, stat_crc_err, stat_parity_err, scan_out}
        !== {bench.dac_code, bench.dac_frame, bench.stat_locked, bench.stat_muted, bench.stat_lane_fault,
             bench.stat_crc_err, bench.stat_parity_err, bench.scan_out}) begin
      if (mismatches == 0) $display("ACTIVITY FAIL: traced instance differs from the bench's at %0d ns", $time / 1000);
      mismatches++;
    end
  end

  // The window comes from the figures of an earlier run of the same test, and the run stops at
  // its end. Without the plusargs the test runs to its end as usual.
  longint from_ns;
  longint to_ns;
  string file;

  initial begin
    if ($value$plusargs("activity_file=%s", file)) begin
      if (!$value$plusargs("activity_from_ns=%d", from_ns) || !$value$plusargs("activity_to_ns=%d", to_ns)
          || to_ns <= from_ns) begin
        $display("ACTIVITY FAIL: +activity_from_ns and +activity_to_ns must give a window");
        $finish;
      end
      #(from_ns * 1000);
      $dumpfile(file);
      $dumpvars(0, dut);
      #((to_ns - from_ns) * 1000);
      if (mismatches == 0) $display("ACTIVITY WINDOW %0d %0d", from_ns, to_ns);
      $finish;
    end
  end

endmodule
