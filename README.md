# GAYAL-DPC

GAYAL-DPC is the interleaved-DAC mismatch precorrector of one line transmit
lane. It takes four asynchronous 265.625 MHz host lanes, deskews them on their
alignment markers and gears them to 24 PAM4 symbols per 1.0625 GHz core cycle.
Each symbol slot looks up a correction for the pattern of the symbols before
it in its own table macro, a per-phase FIR filters the result with the sample
before it, and 24 8-bit codes a cycle go to the 4-way interleaved DAC. The
block is built flat as `gayal_dpc` on ASAP7, with 24 `fakeregfile_128x64`
macros and about 57,000 cells at `TAPS` = 2 before the clock tree.

![Placed layout](runs/placed_layout.png)

The picture is the placement of the signed-off layout (p4-place-grid, drawn
the same by m1-make-signoff): macros light grey, lane buffers blue on the
west edge, DAC port registers red on the east edge, and the slots of the four
macro pairs in yellow, orange, violet and teal. runs/routed_layout.png shows
its routed GDS.

## Release 1.1.1

Release 1.1.1 is commit 8d2f3a9, signed off by m5-make-signoff and its
release run s7-release. It reports two lane faults that release 1.0.1 leaves
silent, on the existing `stat_lane_fault[3:0]`: a lane that shows no marker
for 288 cycles of search whatever reset holds it (review row R21), and a
lane that rejected lock windows blame four times (R17). Only a marker of a
lane that the core does not hold restarts the missing-marker count (R30),
which release 1.1 (commit a6d2ed4) got wrong. No port, pin, clock, mode,
throughput or latency changes, and the abstract LEF is the same file.

rtl/ and tb/ stay as released in 1.0.1, so `make` rebuilds the 1.0.1 layout,
and the change is kept as patches in eco/ that `make lane-fault-sources`
applies to a copy under build/lane_fault/. It is made as an ECO on the
signed-off 1.0.1 database (`make lane-fault-eco`, flow variant `lane_fault`)
and signed off with its own configuration, signoff/gayal_dpc_lane_fault.toml,
whose frozen table holds ports, pins, pin order, outline, placement and clock
tree to the 1.0.1 database. The ECO removes 117 cells and adds 493 (484 logic
cells, 8 flops on scan chain 0 and a hold buffer); sign-off counts 848 nets
rerouted.

![Release 1.1.1 ECO](runs/lane_fault_eco.png)

The picture shows what the ECO changed (m5-make-signoff): added cells red,
removed cells light blue, changed wires on M3 to M7 yellow, and the DRC
windows that hold a change outlined in blue, over the macros in grey.

m5-make-signoff ran the stages of `make signoff` from an empty build folder
on a new machine. Both configurations passed every check but the ECO's
rebuilt check, which failed until the release's twelve models were
committed (13cb0bf): release 1.0.1 on the rebuilt base gave SIGNOFF PASS (30
passed), and release 1.1.1 on the ECO layout at SS, TT and FF in both modes
31 passed, with lock, frozen, goals, faults (8 of 8) and record. Every own
check passed on each layout. The release run s7-release on that commit and
build gave SIGNOFF PASS, 32 passed, lock, rebuilt (13 of 13) and
record included. The commits after 13cb0bf change no file
that the sign-off reads.

Release 1.1 is commit a6d2ed4 (m4-make-signoff), release 1.0.1 commit
45163f6 (m2-make-signoff and the release run s5-release), and release 1.0
commit a0c925f (m1-make-signoff and s3-release).

## Targets and results

The figures are those of release 1.1.1, from m5-make-signoff on the ECO
layout: sign-off's report of the configuration signoff/gayal_dpc_lane_fault.toml
and the own checks on the same layout. The record of m5-make-signoff sets
them beside release 1.1's from m4-make-signoff. Runs are recorded in [runs/](runs/README.rst). Figures
marked *estimate* rest on the table macro's typical-only timing view (paths
through the macros, and the standby ratio, whose activity comes from the same
simulation).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, symbols per core cycle | 24 | 24 | m5-make-signoff (bench workload) |
| Latency, buffer read to DAC port | 10 cycles at most | 9 cycles at all 48 locks of the bench runs | `scripts/latency.py`, m5-make-signoff |
| Cells | about 50,000, at most 100,000 | 64,691 cells in the synthesized netlist of the patched RTL (`synth_cells`), 57,863 of them with buffers and ties left out (`logic_cells`, the figure that the limit judges); 66,438 placed in the ECO layout, clock tree and repair buffers included, fill, decap and taps left out (`placed_cells`) | m5-make-signoff |
| Die area | 31,250 um2 at most | 31,054 um2 (221.18 x 140.40 um) | m5-make-signoff |
| Setup, routed and extracted, func, SS / TT / FF | met | +20.1 / +120.2 / +168.4 ps (*estimate* through the macros) | m5-make-signoff |
| Hold, func and shift, SS / TT / FF | met | +30.7 / +17.7 / +9.6 ps | m5-make-signoff |
| Setup in shift, SS | met | +434.9 ps | m5-make-signoff |
| Slew, capacitance, fanout, both modes, every corner | Liberty limits, 320 ps slew | no violation | m5-make-signoff |
| core_clk insertion and skew, SS, every sink with the macro clock pins | 350 ps, 80 ps | 325.1 ps, 68.8 ps | `scripts/clock_tree_report.tcl` on m5-make-signoff |
| core_clk insertion and skew, FF | 350 ps, 80 ps | 222.2 ps, 62.9 ps | `scripts/clock_tree_report.tcl` on m5-make-signoff |
| Lane clock insertion and skew, SS and FF | 350 ps, 80 ps | 126.5 ps, 20.1 ps at most | `scripts/clock_tree_report.tcl` on m5-make-signoff |
| Port register skew (sign-off clock check) | 47.06 ps | 42.9 ps | m5-make-signoff |
| Gray pointer spread, SS / FF | 150 ps | 33.2 / 16.4 ps | `scripts/pointer_timing.tcl` on m5-make-signoff |
| Gray pointer source to first stage, SS / FF | 850 ps | 109.5 / 56.3 ps | `scripts/pointer_timing.tcl` on m5-make-signoff |
| Static IR drop, worst rail | 2.5% | 1.40% (9.8 mV) on VSS, 0.95% on VDD, at the full-load window's 188.2 mW, with about 6 mW in each macro (its own 3.0 mW and the 3 mW assumed) | m5-make-signoff |
| DRC | no marker beyond a stock block's classes | 0 in the default draw; 0 in seven distinct draws of the ECO layout (the default and seeds 4, 6, 10, 18, 35 and 45), which covered 223 of the 345 windows and 36 of the 37 windows that hold a change of the ECO | m5-make-signoff |
| Router violations, LVS, equivalence, crossings | pass | 0, pass, pass, pass | m5-make-signoff |
| Frozen since the 1.0.1 database (ports, pins, pin order, outline, placement, clock tree) | no change but the listed cells | pass | m5-make-signoff |
| ECO size | the goals: 117 removed, 518 added, 900 nets at most | 117 cells removed, 493 added, 848 nets rerouted | m5-make-signoff |
| Core utilization | 53% at the floorplan | 52.3% placed (p4-place-grid), 55.8% in the ECO layout | m5-make-signoff |
| SLVT share of cells | 25% at most | 10.1% | `scripts/vt_share.tcl` on m5-make-signoff |
| Standby power, muted against full workload, standard cells | 15% at most | 11.1% at TT (4.93 of 44.33 mW, sign-off's recorded activity); the propagated estimate gives 9.9% (5.47 of 55.07 mW) (*estimate*) | `scripts/standby_power.py` on m5-make-signoff |
| Total power at full workload, TT | none | 188.2 mW over the full-load window: 44.3 mW in the standard cells, 71.9 mW of the macros' own view and 72 mW assumed on top of it | m5-make-signoff |
| Scan shift through all 12 chains | every bit | 64 of 64 bits on every chain, chain 0 at 863 flops | `scripts/scan_shift_sim.py` on m5-make-signoff |
| No control output unknown after reset | pass | pass | `scripts/fourstate_sim.sh`, m5-make-signoff |
| Mutants caught, all modules | 26 of 30 | 29 of 30 | m5-make-signoff |
| Mutants caught, control logic | 14 of 20 | 20 of 20 | m5-make-signoff |
| Planted faults in the changed logic | each caught | 8 of 8 | m5-make-signoff |
| Line and branch coverage | 90% | 100% of lines and branches | m5-make-signoff |

## Status

Released as 1.1.1 (commit 8d2f3a9, m5-make-signoff and s7-release):
both sign-off configurations passed with nothing pending, and every own
check passed on both layouts. Release 1.1 is commit a6d2ed4
(m4-make-signoff), release 1.0.1 commit 45163f6 (m2-make-signoff), release
1.0 commit a0c925f (m1-make-signoff). The figures of this README come from
m5-make-signoff. `make test` (CI) passed on a clean clone of ecfb317 with an
empty HOME: 8 passed, 0 failed, in 12 min 35 s on a machine that was also
running DRC draws.

The RTL is frozen at commit cb4cd51, which passes the lane side's applied
reset to the core through a synchronizer of its own (review row R18). Any
later RTL change needs a reason from a report, a review row or a failing
test.

Closed:

- Specification, interface, integration notes and the review table with
  rows R1 to R25 in doc/. Rows R21 to R25 come from a review of the plan as
  changed for the applied-reset synchronizer and the power grid.
- Testbench of eleven runs, with every lock fall and core reset checked at
  its exact edge, the late lane reset from write counts 15 and 14, and the
  shortest core reset.
- The flow from RTL to GDS with the power grid that joins adjacent layers
  (pg1-grid-m7), scan ports timed on their own clocks and buffered at
  stitching, chains reordered on the built tree (sc1-scan-order), clock
  gates fixed at the first branch with balancing at the slow corner
  (c3-cts-first-branch), and a scripted ECO round that repairs from the
  extracted parasitics (e2-eco).
- Hand-off views (`make views`), the Gray-bus report and the standby-power
  report, built from the signed-off layout. The timing models come as a
  late and an early model for each mode and corner and read back within
  2 ps of the flat block at every port, in setup and hold; the single
  models of release 1.0 fail that check (up to 54.5 ps of hold optimism).
  The committed LEF and models are those of r3-rebuild at commit f430ccb,
  and m2-make-signoff wrote the same files.
- Power and IR drop over the workload's full-load window (188.2 mW,
  1.40%), and the standby ratio from sign-off's recorded activity (11.0%).
- `make signoff` from an empty build folder and the release run, at commit
  a0c925f for release 1.0 (m1-make-signoff, 3 h 12 min on 8 threads) and at
  commit 45163f6 for release 1.0.1 (m2-make-signoff, 4 h 1 min on 8 threads
  with DRC draws beside it), the second with the critical paths in its
  record.

Release 1.1.1, closed:

- The rule for both lane faults, at exact edges, in the specification
  (section "Lock") and the interface (sections "Lock", "Resets" and "Status
  outputs"), and the integration notes' section "Release 1.1.1", which also
  gives the high phase that ``core_clk`` needs at the pin (451 ps).
- A review of the changed plan with failing cases worked through a short
  simulation of the patched RTL: rows R26 to R29, of which R26 (held lanes
  made the rejected-window count blame healthy lanes) changed the RTL. R16,
  R17 and R21 are fixed in release 1.1 and name their tests. R30, a marker
  of a held lane that restarted the missing-marker count, is fixed in
  release 1.1.1, and a review of the mended rule gave rows R31 to R33, of
  which R32 and R33 corrected the documents. R31 and R34 are listed below.
- The RTL, reference model and bench patches (eco/). On the patched copy the
  twelve bench runs pass with every missing-marker and rejected-window bit
  judged at its exact edge, including `+test=lane_fault` (R17, R21, R30's
  two cases with four reset edges, a lane clock stopped from power-up,
  eight lane-side states and the negatives), mutants 29 of 30 and 20 of 20
  with the same survivor, 100% of lines and branches, and the eight faults
  planted in the changed logic are each caught (sign-off's fault check, 8
  of 8).
- The ECO on the routed 1.0.1 database as a scripted stage
  (flow/lane_fault_eco.tcl, runs l1-lane-fault-eco and m5-make-signoff): 117
  cells removed, 484 logic cells, 8 flops and 1 hold buffer added, 731 nets
  rerouted by the ECO's count (848 by sign-off's), the 8 new flops on scan
  chain 0 (855 to 863 flops).
- Its sign-off with frozen, goals and faults, the own checks on the ECO
  layout, the views (the LEF is release 1.0.1's; twelve timing models in
  views/lane_fault/, each pair read back within 2 ps), and the release run
  (m5-make-signoff, s7-release).
- DRC draws over the windows that hold a change: seven distinct draws, 0
  judged markers, 36 of the 37 changed windows checked
  (runs/eco_drc_windows_m5.tsv, runs/drc_windows_m5.tsv); the last one is
  listed below.

Open, and listed rather than hidden (none of them is a sign-off miss of
release 1.0.1 or 1.1.1):

- One mutant survives: a channel gate held open while muted. Nothing at the
  ports shows it, and the bench may only watch the ports ("GAYAL-DPC design
  review", section "Surviving mutant").
- One window that holds a change of the release 1.1.1 ECO, (2,1) at x 19.2 to
  28.8 um and y 9.4 to 18.7 um, was checked by no draw of sign-off's DRC
  check. Reason, tool: the check's draw never reaches it (no seed from 1 to 150, the last
  30 read again on this layout), and it takes no window by name. In its place the
  flow's KLayout deck, run on the window before and after the ECO by
  `scripts/eco_window_drc.py`, finds no marker that the ECO added (run
  record m5-make-signoff, section "DRC draws").
- Two weaknesses of the lane search found by review are not fixed, because
  release 1.1.1 changes only the missing-marker count: a pointer jump seen
  in the cycle that ends at `R - 1` or `R` is not caught, and lock rises
  with the lane one word off until its next marker position (R31), and in
  the cycle in which a jump first shows, the lane still counts as eligible
  (R34). Both need a lane clock outside its specification, and the
  interface gives the first.
- The timing models' setup and hold constraints are single values, so they
  do not follow the transition of the chip's input edge at the pin
  ("GAYAL-DPC integration notes", section "Timing models").
- The DRC deck checks 69 of 345 windows a draw. On the layout of release
  1.0.1, 40 draws (r3-rebuild) found 0 markers and covered 291 windows
  together (runs/drc_windows.tsv); the other 54, most of them on the die's top and
  bottom rows of windows, were checked by no draw, and the draws stopped at
  40 (run record r3-rebuild, section "DRC draws").

## Building and testing

The project needs the installed `signoff` command (the sign-off), OpenROAD
flow scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, OpenSTA,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy.

    make test        # the test command that CI runs

`make test` runs the lane buffer depth budget, the model self-test, the
timing model self-test on a small block, the four-state reset simulation, the latency check, the sign-off checks lock,
design, bench, mutants and coverage, the same sign-off checks on release
1.1.1's patched copy, and the flow from an empty folder through global
placement with its checks, followed by the early sign-off checks and the
floorplan check. It ends with a line `N passed, N failed`.

The flow stages are `make synth`, `floorplan` and `place`, then `make cts`,
`route`, `final` (GDS) and `eco`, the scripted ECO round on the routed
layout. `make signoff` builds through the ECO round and the hand-off views
and runs the sign-off command, with power and IR drop over the workload's
full-load window, then sign-off's power check over the standby window, and
the project's own checks on the final layout: clock tree, pointer timing,
Vt share, scan shift, four-state reset and latency beside the sign-off
command, and standby power last. `make views` writes the hand-off views
(GDS, LEF, a late and an early Liberty model for `func` and `shift` at SS,
TT and FF, netlist, SPEF, SDC) to build/views and reads each pair back
against the flat block, as the chip reads it; `make update-views` copies the
LEF and the models to views/. `make gray-bus-report RUN=...` and
`make standby-power-report RUN=...` write doc/gray_bus_report.rst and
doc/standby_power_report.rst, `make critical-paths` writes the limiting
paths of the final layout to build/views/critical, and `make image` and
`make routed-image` draw the layout pictures.
`scripts/drc_windows.py` counts the windows that several draws of the DRC
deck checked together, and `scripts/eco_drc_windows.py` lists the windows
that hold a change of an ECO (from the GDS before and after) and fails while
any of them is unchecked by the listed draws; `scripts/eco_window_drc.py`
runs the flow's KLayout deck on one such window before and after the ECO
and fails on any marker that the ECO added.

Release 1.1.1 has its own stages: `make lane-fault-sources` (the patched
copy), `lane-fault-synth` (its synthesis with the release's script),
`lane-fault-compare` (the changed registers and their new cones, from a
functional comparison with the released netlist), `lane-fault-eco` (the ECO
on the 1.0.1 database, its report and GDS) and `lane-fault-views`. `make
signoff` builds release 1.0.1 with its views, runs its sign-off beside the
ECO stage and the ECO's views, and then runs the ECO's sign-off
(signoff/gayal_dpc_lane_fault.toml) with the same own checks on the ECO's
layout. `make update-lane-fault-views` copies release 1.1.1's timing models to
views/lane_fault/ (the LEF stays release 1.0.1's, which it checks), and
`scripts/compare_models.py` gives the largest change of each model between
two releases.

## Contents

| Folder | What it holds |
|---|---|
| rtl/ | The RTL, one module per file |
| models/ | Behavioural model of the table macro |
| tb/ | Reference model, its self-test and the testbench |
| eco/ | Release 1.1.1: patches to the RTL, reference model and testbench, and the patched copy's design description |
| tests/cases/ | Inputs the project's checks use, with the faults planted in release 1.1.1's changed logic |
| constraints/ | SDC by clock and interface for `func` and `shift` |
| flow/ | ORFS configuration and hook scripts |
| scripts/ | The project's own checks and reports |
| signoff/ | Sign-off configuration and the locked limits |
| doc/ | Specification, interface, integration notes, design review, hand-off reports |
| views/ | LEF and Liberty models of the hand-off, generated by `make update-views` (release 1.0.1) and, in views/lane_fault/, the Liberty models of release 1.1.1, generated by `make update-lane-fault-views` |
| runs/ | Run table, run records and the layout pictures |
