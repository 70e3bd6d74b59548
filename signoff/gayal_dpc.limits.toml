# GAYAL-DPC sign-off limits, from the hand-off sheet

kind = "block"
kit = "asap7"

# ceiling at twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR drop is judged with 3 mW in each table macro
[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

# Gray pointer bound, source to first synchronizer stage
[timing]
max_delay_ns = 0.85

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["lane_clk*"]
modes = ["func"]
period_ns = 3.764706
uncertainty_ns = [0.010, 0.113]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.113]

# west lane ingress
[[timing.port]]
name = ["lane_data*"]
modes = ["func"]
input_ns = [0.0, 1.5]

# east DAC port
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.425]

# south control and status
[[timing.port]]
name = ["mute", "stat_*"]
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

# test access, as a share of the clock period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# 24 symbols per core cycle, from the workload run
[[goal]]
figure = "bench_symbols_per_cycle"
min = 24.0

# outline at 53% starting utilization, fixed at RTL freeze
# (222.48 x 140.40 um die, 218.16 x 136.08 um core, 1.6:1)
[[goal]]
figure = "die_area_um2"
max = 31250.0
