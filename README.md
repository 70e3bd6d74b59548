# GAYAL-DPC

GAYAL-DPC is the interleaved-DAC mismatch precorrector of one line transmit
lane. It takes four asynchronous 265.625 MHz host lanes, deskews them on their
alignment markers and gears them to 24 PAM4 symbols per 1.0625 GHz core cycle.
Each symbol slot looks up a correction for the pattern of the symbols before
it in its own table macro, a per-phase FIR filters the result with the sample
before it, and 24 8-bit codes a cycle go to the 4-way interleaved DAC. The
block is built flat as `gayal_dpc` on ASAP7, with 24 `fakeregfile_128x64`
macros and about 58,000 cells at `TAPS` = 2.

![Placed layout](runs/placed_layout.png)

The picture is the placed design of run p3-place-taps2-norout: macros light
grey, lane buffers blue on the west edge, DAC port registers red on the east
edge, and the slots of the four macro pairs in yellow, orange, violet and teal.

## Targets and results

The figures come from the RTL of commit 43d75e4 and the runs named beside
them. Runs are recorded in [runs/](runs/README.rst). The design is not
signed off: the first full sign-off run, s1-signoff on the routed layout of
r1-route, is OPEN with the misses below listed in signoff/pending.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, symbols per core cycle | 24 | 24 | s1-signoff (bench workload) |
| Latency, buffer read to DAC port | 10 cycles at most | 9 cycles at all 31 locks of the relock runs | `scripts/latency.py` at 7f63ae2 |
| Cells | about 50,000, at most 100,000 | 58,327 placed, 68,765 routed with tree and hold buffers | p3-place-taps2-norout, r1-route |
| core_clk at SS, func, placed (ideal clock) | WNS -47 ps or better | +73.2 ps, TNS 0 | p3-place-taps2-norout |
| Setup at SS, routed and extracted, func | met | +14.5 ps | s1-signoff |
| Hold at FF, routed and extracted, func | met | +9.0 ps | s1-signoff |
| Hold in shift, routed | met | +8.9 ps at FF after the ECO round (-24.5 ps before) | e1-eco (`--only timing,electrical`) |
| Slew | 320 ps | 360 ps on 5 pins of one net after the ECO round (miss) | e1-eco |
| core_clk insertion and skew, SS, all sinks with macro pins | 350 ps, 80 ps | 329.5 ps, 86.5 ps (skew misses) | `scripts/clock_tree_report.tcl` on r1-route |
| core_clk insertion and skew, FF | 350 ps, 80 ps | 222.7 ps, 79.3 ps | `scripts/clock_tree_report.tcl` on r1-route |
| Lane clock insertion and skew | 350 ps, 80 ps | 93 to 118 ps, 9 ps at most | r1-route |
| Gray pointer spread and source to first stage, SS | 150 ps, 850 ps | 33.1 ps, 217.8 ps | `scripts/pointer_timing.tcl` on r1-route |
| Static IR drop | 2.5% | 3.31% on VSS, 3.22% on VDD (miss) | s1-signoff |
| DRC | no class beyond a stock block's | 106 markers in M6.W.2 and V7.M7.EN.1 at the grid's via stacks (miss) | s1-signoff |
| LVS, equivalence, crossings | pass | pass | s1-signoff |
| Core utilization | 53% at the floorplan | 52.9% placed, 56.2% routed | p3-place-taps2-norout, r1-route |
| SLVT share of cells | 25% at most | 7.9% | `scripts/vt_share.tcl` on r1-route |
| Standby power, muted against full workload, standard cells | 15% at most | 9.6% at TT (5.33 of 55.75 mW) | `scripts/standby_power.py` on r1-route, extracted |
| Scan shift through all 12 chains | every bit | 64 of 64 bits on every chain | `scripts/scan_shift_sim.py` on r1-route |
| Mutants caught, all modules | 26 of 30 | 29 of 30 | s1-signoff |
| Mutants caught, control logic | 14 of 20 | 20 of 20 | s1-signoff |
| Line and branch coverage | 90% | 100% of lines and branches | s1-signoff |

## Status

The RTL is frozen at commit 43d75e4. None of the misses of the first full
sign-off run asks for an RTL change: they lie in the power grid, the clock
tree hook, the scan port constraints and slew repair. From here on an RTL
change needs a reason from a report, a review row or a failing test, and CI
runs coverage with the other function checks.

Closed:

- Specification, interface, integration notes and the review table with rows
  R1 to R20 in doc/.
- Reference model with its self-test at `TAPS` = 2, 3 and 4.
- Full-size RTL with all 24 macros and 4 lanes. `TAPS` is 2, from the cell
  counts of the first synthesis (57,968, 70,710 and 84,493 cells at 2, 3 and
  4 taps).
- Testbench of ten runs. `signoff run signoff/gayal_dpc.toml --only
  lock,design,bench,mutants` passes, and so does coverage.
- Constraints for `func` and `shift`, and the flow through detailed placement
  on the designed floorplan, within the placement target.
- A first full pass: clock tree, routing with no violations from the router,
  GDS, and the full sign-off run in both modes at SS, TT and FF.

Open:

- The sign-off misses: IR drop and DRC markers at the grid's via stacks
  (s1-signoff), and 5 slew pins on one net (e1-eco), all in signoff/pending.
  The ECO round e1-eco cleared the shift-mode hold and the unbuffered scan
  ports, and has been checked for timing and electrical rules only. The
  sign-off configuration now reads the ECO's layout. The clock tree misses the 80 ps skew at SS by
  6.5 ps, and its builder moved the channel clock gates towards their
  registers, so they do not sit at the first branch as the specification
  plans.
- Review rows R17 and R18 leave a lane diagnostic and a late lane reset
  fix unbuilt.
- The bench has no exact-edge checks yet for some lock-fall causes (R15,
  R20).

## Building and testing

The project needs the installed `signoff` command (the sign-off), OpenROAD
flow scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

    make test        # the test command that CI runs

`make test` runs the lane buffer depth budget, the model self-test, the
four-state reset simulation, the latency check, the sign-off checks lock,
design, bench, mutants and coverage, and the flow from an empty
folder through global placement with its checks, followed by the early
sign-off checks and the floorplan check. It ends with a line
`N passed, N failed`. The flow stages are `make synth`, `floorplan` and
`place`, then `make cts`, `route`, `final` (GDS) and `eco`, the scripted
ECO round on the routed layout. `make signoff` builds through the ECO and runs the sign-off command and the project's own checks on the
final layout, and `make views` writes the hand-off views (GDS, LEF, Liberty,
netlist, SPEF, SDC) to build/views. `make image` draws the placed layout.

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
| doc/ | Specification, interface, integration notes, design review |
| runs/ | Run table, run records and the layout picture |
