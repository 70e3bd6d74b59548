# GAYAL-DPC release 1.1 sign-off configuration: the lane-fault ECO on the 1.0.1 layout
include = "signoff/gayal_dpc.limits.toml"
design = "eco/design.json"
patience = 4

# the flow's FLOW_VARIANT, and the bench run and window whose activity gives
# power and IR drop: full load by default, standby with
# -D power_run=test=standby -D power_from=standby_start_ns -D power_to=standby_end_ns
[vars]
variant = "lane_fault"
power_run = "test=workload"
power_from = "workload_start_ns"
power_to = "workload_end_ns"

# The final netlist is compared with the patched RTL's synthesis
[files]
synth = "build/flow/results/asap7/gayal_dpc/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/gayal_dpc/$variant/6_final.odb"
gds = "build/flow/results/asap7/gayal_dpc/$variant/6_final.gds"

# Power and IR drop are judged over the full-load window that the bench
# prints, not over the whole run, most of which loads tables and locks lanes
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# crossings into core_clk
# Synthesis merges the top bit of the Gray register with the top bit of the
# binary count, which are equal, and may keep either name.
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_buffer_*.write_gray*", "u_lane_buffer_*.write_count[3]"]
reason = "Gray write pointer of each lane buffer, one bit a lane write, into a two-flop sync_cell on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_reset_sync_*"]
reason = "applied reset of each lane side, one bit, into a two-flop sync_cell on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_lane_buffer_*.words*"]
reason = "buffer words are read on core_clk only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "lane_rst_n*"]
modes = ["func"]
reason = "asynchronous reset ports, each reaching only reset_sync chains"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the RTL ties the scan outputs low"

# The ECO's layout keeps the 1.0.1 database's ports, pins, outline,
# placement and clock tree. Only the cells of the old cones leave, and only
# the new flops join the clock tree.
[frozen]
start = "build/flow/results/asap7/gayal_dpc/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "a functional ECO replaces the logic cones of the changed registers and adds their new flops"

# hand-off views kept in the repository, rebuilt by make lane-fault-views
[[rebuilt]]
committed = "views/gayal_dpc.lef"
built = "build/views_lane_fault/gayal_dpc.lef"

# planted faults in the changed logic, each caught by the bench
[[fault]]
name = "lane_fault_held_blames"
build = "make --no-print-directory lane-fault-sources LANE_FAULT_EXTRA=tests/cases/faults/lane_fault_held_blames.patch"
fails = "bench"

[[fault]]
name = "lane_fault_lock_keeps_count"
build = "make --no-print-directory lane-fault-sources LANE_FAULT_EXTRA=tests/cases/faults/lane_fault_lock_keeps_count.patch"
fails = "bench"

[[fault]]
name = "lane_fault_missing_eligible"
build = "make --no-print-directory lane-fault-sources LANE_FAULT_EXTRA=tests/cases/faults/lane_fault_missing_eligible.patch"
fails = "bench"

[[fault]]
name = "lane_fault_missing_held"
build = "make --no-print-directory lane-fault-sources LANE_FAULT_EXTRA=tests/cases/faults/lane_fault_missing_held.patch"
fails = "bench"

[[fault]]
name = "lane_fault_sides_swapped"
build = "make --no-print-directory lane-fault-sources LANE_FAULT_EXTRA=tests/cases/faults/lane_fault_sides_swapped.patch"
fails = "bench"

[[fault]]
name = "lane_fault_third_blame"
build = "make --no-print-directory lane-fault-sources LANE_FAULT_EXTRA=tests/cases/faults/lane_fault_third_blame.patch"
fails = "bench"

[[fault]]
name = "lane_fault_two_two"
build = "make --no-print-directory lane-fault-sources LANE_FAULT_EXTRA=tests/cases/faults/lane_fault_two_two.patch"
fails = "bench"
