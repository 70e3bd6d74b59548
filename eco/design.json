{
  "top": "gayal_dpc",
  "files": [
    "build/lane_fault/rtl/gayal_dpc_pkg.sv",
    "build/lane_fault/rtl/sync_cell.sv",
    "build/lane_fault/rtl/reset_sync.sv",
    "build/lane_fault/rtl/clock_gate.sv",
    "build/lane_fault/rtl/lane_buffer.sv",
    "build/lane_fault/rtl/lane_align.sv",
    "build/lane_fault/rtl/config_rx.sv",
    "build/lane_fault/rtl/config_regs.sv",
    "build/lane_fault/rtl/table_ram.sv",
    "build/lane_fault/rtl/slot.sv",
    "build/lane_fault/rtl/dac_out.sv",
    "build/lane_fault/rtl/status.sv",
    "build/lane_fault/rtl/gayal_dpc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "lane_clk0", "period_ns": 3.764706, "target_ns": 3.764706},
    {"port": "lane_clk1", "period_ns": 3.764706, "target_ns": 3.764706},
    {"port": "lane_clk2", "period_ns": 3.764706, "target_ns": 3.764706},
    {"port": "lane_clk3", "period_ns": 3.764706, "target_ns": 3.764706}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane_rst_n0", "active": "low", "sync": false},
    {"port": "lane_rst_n1", "active": "low", "sync": false},
    {"port": "lane_rst_n2", "active": "low", "sync": false},
    {"port": "lane_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gayal_dpc_tb",
    "files": ["build/lane_fault/tb/gayal_dpc_model_pkg.sv", "build/lane_fault/tb/gayal_dpc_tb.sv"],
    "inc": [],
    "timescale": "1ps/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=skew", "+test=resets", "+test=lane_stop", "+test=config",
                 "+test=table_rw", "+test=mute", "+test=parity", "+test=slip", "+test=standby",
                 "+test=fault_edges", "+test=lane_fault"]
  },
  "spec": "doc/specification.rst",
  "model": "build/lane_fault/tb/gayal_dpc_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
