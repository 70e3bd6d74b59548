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

## Release 1.0

Release 1.0 is the design, flow, constraints, views and sign-off
configuration of commit a0c925f. From a fresh clone of that commit with an
empty build folder, `make signoff` built the layout to GDS, the ECO round and
the hand-off views, and gave SIGNOFF PASS with every own check passing (run
m1-make-signoff); `signoff run signoff/gayal_dpc.toml --release` then passed
on that build with nothing open (s3-release, recorded with m1). The commits
after a0c925f change only this README, the documents in doc/ and the run
records in runs/, none of which `make signoff` reads.

## Targets and results

The figures come from m1-make-signoff at commit a0c925f: the RTL frozen at
commit cb4cd51, routed and repaired by the scripted ECO round, judged by the
sign-off command in the same run. They equal those of the earlier
stage-by-stage build of the same files (r2-route, e2-eco, s2-signoff) to the
digits shown, and the record check found all 21 recorded figures within 2%
of runs/signoff.csv. Runs are recorded in [runs/](runs/README.rst). Figures
marked *estimate* rest on the table macro's typical-only timing view (paths
through the macros, and the standby ratio, whose activity comes from the same
simulation).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, symbols per core cycle | 24 | 24 | m1-make-signoff (bench workload) |
| Latency, buffer read to DAC port | 10 cycles at most | 9 cycles at all 48 locks of the bench runs | `scripts/latency.py`, m1 |
| Cells | about 50,000, at most 100,000 | 57,833 logic cells, 66,062 placed with tree, hold and tap cells | m1-make-signoff |
| Die area | 31,250 um2 at most | 31,054 um2 (221.18 x 140.40 um) | m1-make-signoff |
| Setup, routed and extracted, func, SS / TT / FF | met | +20.6 / +120.2 / +168.4 ps (*estimate* through the macros) | m1-make-signoff |
| Hold, func and shift, SS / TT / FF | met | +30.7 / +17.3 / +9.5 ps | m1-make-signoff |
| Setup in shift, SS | met | +434.1 ps | m1-make-signoff |
| Slew, capacitance, fanout, both modes, every corner | Liberty limits, 320 ps slew | no violation | m1-make-signoff |
| core_clk insertion and skew, SS, every sink with the macro clock pins | 350 ps, 80 ps | 325.1 ps, 68.8 ps | `scripts/clock_tree_report.tcl` on m1-make-signoff |
| core_clk insertion and skew, FF | 350 ps, 80 ps | 222.2 ps, 62.9 ps | `scripts/clock_tree_report.tcl` on m1-make-signoff |
| Lane clock insertion and skew, SS and FF | 350 ps, 80 ps | 126.1 ps, 19.8 ps at most | `scripts/clock_tree_report.tcl` on m1-make-signoff |
| Port register skew (sign-off clock check) | 47.06 ps | 43.0 ps | m1-make-signoff |
| Gray pointer spread, SS / FF | 150 ps | 33.2 / 16.4 ps | Gray-bus report, m1-make-signoff |
| Gray pointer source to first stage, SS / FF | 850 ps | 109.5 / 56.3 ps | Gray-bus report, m1-make-signoff |
| Static IR drop, worst rail | 2.5% | 0.85% (5.9 mV), with 3 mW in each macro | m1-make-signoff |
| DRC | no marker beyond a stock block's classes | 0 (the deck samples 69 of 345 windows) | m1-make-signoff |
| Router violations, LVS, equivalence, crossings | pass | 0, pass, pass, pass | m1-make-signoff |
| Core utilization | 53% at the floorplan | 52.3% placed, 55.6% routed | p4-place-grid, m1-make-signoff |
| SLVT share of cells | 25% at most | 10.0% | `scripts/vt_share.tcl` on m1-make-signoff |
| Standby power, muted against full workload, standard cells | 15% at most | 9.8% at TT (5.41 of 55.01 mW) (*estimate*) | standby-power report, m1-make-signoff |
| Total power at full workload, TT | none | 101.4 mW with 72 mW assumed in the macros | m1-make-signoff |
| Scan shift through all 12 chains | every bit | 64 of 64 bits on every chain | `scripts/scan_shift_sim.py` on m1-make-signoff |
| No control output unknown after reset | pass | pass | `scripts/fourstate_sim.sh`, m1 |
| Mutants caught, all modules | 26 of 30 | 29 of 30 | m1-make-signoff |
| Mutants caught, control logic | 14 of 20 | 20 of 20 | m1-make-signoff |
| Line and branch coverage | 90% | 100% of lines and branches | m1-make-signoff |

## Status

Signed off and released as 1.0 (section "Release 1.0"): `make signoff` from
an empty build folder gives SIGNOFF PASS at SS, TT and FF in both modes with
nothing pending, the release run passes, and the project's own checks pass
on the same layout (m1-make-signoff).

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
  report, built from the signed-off layout; the committed LEF and models
  equal those of m1-make-signoff's rebuild.
- `make signoff` from an empty build folder (3 h 12 min on 8 threads) and
  the release run, both at commit a0c925f (m1-make-signoff).

Open, and listed rather than hidden (none of them is a sign-off miss):

- One mutant survives: a channel gate held open while muted. Nothing at the
  ports shows it, and the bench may only watch the ports ("GAYAL-DPC design
  review", section "Surviving mutant").
- Review row R17 stays a deviation (a lane left outside the lock window
  after repeated attempts has no fault bit), and so does R21 (a lane whose
  clock stops inside its reset is held, not flagged missing).
- The Liberty models carry one delay per arc, from the late analysis, so at
  the outputs they show up to 54.5 ps more hold slack than the flat block
  ("GAYAL-DPC integration notes", section "Timing models").
- The DRC deck samples 69 of 345 windows a run. Three draws were run on the
  grid (pg1-grid-m7) and five on the final layout (m1-make-signoff), all
  with 0 markers; the draws may overlap, so not every window is known to be
  checked.

## Building and testing

The project needs the installed `signoff` command (the sign-off), OpenROAD
flow scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, OpenSTA,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy.

    make test        # the test command that CI runs

`make test` runs the lane buffer depth budget, the model self-test, the
four-state reset simulation, the latency check, the sign-off checks lock,
design, bench, mutants and coverage, and the flow from an empty folder
through global placement with its checks, followed by the early sign-off
checks and the floorplan check. It ends with a line `N passed, N failed`.

The flow stages are `make synth`, `floorplan` and `place`, then `make cts`,
`route`, `final` (GDS) and `eco`, the scripted ECO round on the routed
layout. `make signoff` builds through the ECO round and the hand-off views
and runs the sign-off command and the project's own checks on the final
layout: clock tree, pointer timing, Vt share, scan shift, standby power,
four-state reset and latency. `make views` writes the hand-off views (GDS,
LEF, Liberty for `func` and `shift` at SS, TT and FF, netlist, SPEF, SDC) to
build/views and reads each model back against the flat block, and
`make update-views` copies the LEF and the models to views/.
`make gray-bus-report RUN=...` and `make standby-power-report RUN=...` write
doc/gray_bus_report.rst and doc/standby_power_report.rst. `make image` and
`make routed-image` draw the layout pictures.

## Contents

| Folder | What it holds |
|---|---|
| rtl/ | The RTL, one module per file |
| models/ | Behavioural model of the table macro |
| tb/ | Reference model, its self-test and the testbench |
| constraints/ | SDC by clock and interface for `func` and `shift` |
| flow/ | ORFS configuration and hook scripts |
| scripts/ | The project's own checks and reports |
| signoff/ | Sign-off configuration and the locked limits |
| doc/ | Specification, interface, integration notes, design review, hand-off reports |
| views/ | LEF and Liberty models of the hand-off, generated by `make update-views` |
| runs/ | Run table, run records and the layout pictures |
