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

The figures come from commit 43d75e4 (RTL) and the runs named beside them.
Runs are recorded in [runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, symbols per core cycle | 24 | 24 | `make test`, bench workload run at 3881901 |
| Latency, buffer read to DAC port | 10 cycles at most | 9 cycles at all 31 locks of the relock runs | `scripts/latency.py` at 7f63ae2 |
| Cells | about 50,000, at most 100,000 | 58,327 after placement, buffers included | p3-place-taps2-norout |
| Core utilization | 53% | 52.9% | p3-place-taps2-norout |
| core_clk at SS, func, placed (ideal clock) | WNS -47 ps or better | +73.2 ps, TNS 0 | p3-place-taps2-norout |
| Lane clocks at SS, func, placed | met | +164.0 ps worst | p3-place-taps2-norout |
| SLVT share of cells | 25% at most | 6.6% | p3-place-taps2-norout |
| Mutants caught, all modules | 26 of 30 | 29 of 30 | `make test` at 3881901 |
| Mutants caught, control logic | 14 of 20 | 20 of 20 | `make test` at 3881901 |
| Line and branch coverage | 90% | 100% of lines and branches | `signoff --only coverage` at 3881901 |
| Clock insertion and skew per domain | 350 ps, 80 ps | not measured yet | |
| Setup and hold after routing, SS and FF, both modes | met | not measured yet | |
| Static IR drop | 2.5% | not measured yet | |
| Standby power, muted against full workload, standard cells | 15% at most | 8.1% at TT with placement parasitics | `scripts/standby_power.py` on p3-place-taps2-norout |

## Status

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

Open:

- Clock tree, routing, GDS and the full sign-off run in both modes at SS and
  FF. The design is not signed off.
- Own scripts still to run on the routed and extracted design: scan shift
  simulation, clock insertion and skew, Gray pointer timing and standby
  power. They have run on the placed design or the first clock tree.
- Review rows R17 and R18 leave a diagnostic and a design fix unbuilt, and
  the bench has no exact-edge checks yet for some lock-fall causes (R15, R20).
- RTL freeze is not declared.

## Building and testing

The project needs the installed `signoff` command (the sign-off), OpenROAD
flow scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

    make test        # the test command that CI runs

`make test` runs the lane buffer depth budget, the model self-test, the
four-state reset simulation, the latency check, the sign-off checks lock,
design, bench and mutants, and the flow from an empty
folder through global placement with its checks, followed by the early
sign-off checks and the floorplan check. It ends with a line
`N passed, N failed`. The flow stages are `make synth`, `floorplan` and
`place`, and `make image` draws the placed layout.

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
