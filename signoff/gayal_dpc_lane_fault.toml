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
# The 117 cells of the old cones of the 40 changed registers, which feed
# nothing else and leave with them, and the 8 new flops of the blame counts,
# which join the clock tree at the leaf of their neighbours.
except = [
    "_063420_", "_063421_", "_063422_", "_063423_", "_063424_", "_063425_",
    "_063426_", "_063427_", "_063428_", "_063429_", "_063430_", "_063431_",
    "_063432_", "_063433_", "_063434_", "_063435_", "_063436_", "_063437_",
    "_063438_", "_063439_", "_063440_", "_063486_", "_063487_", "_063488_",
    "_063489_", "_063490_", "_063491_", "_063494_", "_063495_", "_063496_",
    "_063497_", "_063498_", "_063499_", "_063500_", "_063501_", "_063502_",
    "_063503_", "_063504_", "_063505_", "_063506_", "_063507_", "_063508_",
    "_063509_", "_063510_", "_063511_", "_063512_", "_063513_", "_063597_",
    "_063598_", "_063599_", "_063600_", "_063601_", "_063602_", "_063603_",
    "_063604_", "_063605_", "_063606_", "_063607_", "_063608_", "_063609_",
    "_063610_", "_063611_", "_063612_", "_063613_", "_063614_", "_063615_",
    "_063616_", "_063694_", "_063695_", "_063696_", "_063697_", "_063698_",
    "_063699_", "_063700_", "_063701_", "_063702_", "_063703_", "_063704_",
    "_063705_", "_063706_", "_063707_", "_063708_", "_063709_", "_063710_",
    "_063711_", "_063712_", "_063792_", "_063793_", "_063794_", "_063795_",
    "_063796_", "_063797_", "_063798_", "_063799_", "_063800_", "_063801_",
    "_063802_", "_063803_", "_063804_", "_063805_", "_063806_", "_063807_",
    "_063808_", "_063809_", "_063810_", "_063811_", "_101594_", "_101595_",
    "_101596_", "_102571_", "_102572_", "_102780_", "_102781_", "_102833_",
    "_102834_", "_103054_", "_103055_",
    "u_lane_align.g_lane*.rejected_count*",
]
reason = "a functional ECO replaces the logic cones of the changed registers and adds their new flops"

# Size of the ECO, from the netlist comparison (make lane-fault-compare): the
# old cones hold 117 cells that feed nothing else, the new cones of the 48
# changed and new registers 485 logic cells and 8 flops, to which repair may
# add up to 25 buffers. The 674 nets that those cells touch are rerouted, and
# the detailed router may move up to a third as many neighbouring nets.
[[goal]]
figure = "cells_removed"
max = 117

[[goal]]
figure = "cells_added"
max = 518

[[goal]]
figure = "nets_rerouted"
max = 900

# hand-off views kept in the repository, rebuilt by make lane-fault-views:
# the ECO keeps release 1.0.1's LEF, and release 1.1's timing models are kept
# in views/lane_fault/ (make update-lane-fault-views)
[[rebuilt]]
committed = "views/gayal_dpc.lef"
built = "build/views_lane_fault/gayal_dpc.lef"

[[rebuilt]]
committed = "views/lane_fault/gayal_dpc_*.lib"
built = "build/views_lane_fault/gayal_dpc_*.lib"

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
name = "lane_fault_missing_restart_held"
build = "make --no-print-directory lane-fault-sources LANE_FAULT_EXTRA=tests/cases/faults/lane_fault_missing_restart_held.patch"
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
