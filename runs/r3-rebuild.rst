r3-rebuild and s4-signoff
=========================

The released layout rebuilt from an empty build folder on a new machine
(r3-rebuild), its hand-off views written with the late and early timing
models, and the sign-off command with the project's own checks run on it
(s4-signoff), for release 1.0.1.

What was run
------------

In the working checkout, with ``build/`` a link to an empty folder:

1. ``make eco`` at commit 42e9f36, whose flow inputs are those of release
   1.0 (the later change to flow/eco.tcl is a comment): synthesis,
   floorplan, placement, clock tree, global and detailed routing, the final
   report and GDS, and the scripted ECO round, on 8 threads
   (``NUM_CORES`` = 8). It took 2 h 37 min, with other jobs beside it. The
   stage times were 16 s (synthesis), 3 min 42 s (floorplan), 14 min 46 s
   (placement), 13 min 47 s (clock tree), 19 min 53 s (global route),
   45 min 29 s (detailed route) and 9 min 19 s (final report), then the ECO
   round with its report and GDS.
2. ``make views`` and ``make update-views`` with the timing models of commit
   1a99882, then again with the shift-mode fix of the next commit (section
   "Timing models").
3. ``make -o eco -o views signoff`` at commit 1a99882: the sign-off command
   with the full-load power window, sign-off's power check over the standby
   window, and the project's own checks. It took 43 min 40 s.
4. ``make critical-paths`` (section "Critical paths") and draws of the DRC
   deck (section "DRC draws").

Not run: ``make signoff`` from a fresh clone at one commit. One was started
at commit 1a99882 and stopped after placement, once the shift models of
that commit were found to lack 13 scan ports; a fresh-clone run takes about
3 h 15 min, and release 1.0.1 waits for it.

Sign-off
--------

The sign-off command's last lines in s4-signoff::

    PASS  power        7 of 7 items passed, 1222 s
            note: activity is counted from 67290 to 69737 ns of the run's 83474.8
    PASS  drc          3 of 3 items passed, 1307 s
    PASS  ir           2 of 2 items passed, 1425 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gayal_dpc: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt check passed 13 of 13 items (the LEF and the twelve models of
1a99882). The project's own checks on the same layout::

    CLOCK_TREE PASS       core_clk 325.1 ps, skew 68.8 ps at SS; 222.2 ps, 62.9 ps at FF
    POINTER_TIMING PASS
    VT_SHARE PASS
    SCAN_SHIFT PASS       12 chains, 64 of 64 pattern bits on each
    FOURSTATE PASS        three lane conditions, 3,197 cycles each
    LATENCY PASS          9 core cycles at every one of 48 locks
    STANDBY_POWER PASS    sign-off's recorded activity: standby 4.876 mW against
                          workload 44.269 mW: 11.0% (limit 15%); propagated: 9.8%

Against m1-make-signoff
-----------------------

The layout figures are those of release 1.0 but for detailed routing's last
digits. Power and IR drop are now judged over the full-load window of the
workload run (67,290 to 69,737 ns, 2,447 ns), where m1-make-signoff took the
whole run (83,475 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - m1-make-signoff
     - s4-signoff on r3-rebuild
   * - Wire length, vias
     - 384,928.3 um, 630,293
     - 384,927.0 um, 630,292
   * - Setup slack func SS / TT / FF
     - +20.6 / +120.2 / +168.4 ps
     - +20.6 / +120.2 / +168.4 ps
   * - Hold slack FF, both modes; setup in shift at SS
     - +9.5 ps; +434.1 ps
     - +9.5 ps; +434.1 ps
   * - core_clk latency, port register skew
     - 264.4 ps, 43.0 ps
     - 264.4 ps, 43.0 ps
   * - Cells: synthesized, logic, placed
     - 64,627, 57,833, 66,062
     - 64,627, 57,833, 66,062
   * - Power at TT
     - 101.4 mW (whole run)
     - 188.2 mW (full-load window)
   * - of which standard cells, macros
     - 
     - 44.3 mW, 143.9 mW (71.9 mW of their view and 72 mW assumed)
   * - Static IR drop, VSS / VDD
     - 0.85% / 0.75%
     - 1.40% (9.8 mV) / 0.95% (6.7 mV)
   * - Standby ratio, standard cells
     - 9.8% (propagated activity)
     - 11.0% (sign-off's recorded activity), 9.8% propagated
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass

The power over the window was recorded into runs/signoff.csv with
``signoff run signoff/gayal_dpc.toml --only power -D variant=base --record``
on the layout before the ECO round (188.17 mW); the record check of
s4-signoff found it within 2% of the ECO layout's 188.17 mW.

Timing models
-------------

``make views`` wrote a late and an early model for each mode and corner and
read each pair back with ``-max`` and ``-min`` against the flat block:
0 of 804 port checks in ``func`` and 0 of 826 in ``shift`` more than 2 ps
optimistic, at SS, TT and FF, the largest difference 0.05 ps. The same
check on the single models of release 1.0 failed, as it must::

    func SS: 804 port slacks compared, 603 more than 2.0 ps optimistic
    TIMING_MODEL FAIL: the models show more slack than the flat block at 603 port checks
    shift SS: 826 port slacks compared, 621 more than 2.0 ps optimistic

with up to +53.8 ps of hold on ``dac_code``, +54.5 ps on ``stat_lane_fault``
and +20.7 ps of setup on ``mute`` at SS.

Reading the critical paths in shift mode showed a gap that this check could
not see: OpenSTA passes no rising edge through a clock gate whose SE pin is
held at 1, and shift holds ``scan_en`` high, so in the project's own
sessions the registers behind the channel and write gates were untimed.
Scan chains 1 to 7 start and end there, so ``scan_in[1]`` to ``scan_in[6]``
and ``scan_out[1]`` to ``scan_out[7]`` were untimed in the flat block and had
no arcs in the shift models, of release 1.0 as of 1a99882, while sign-off
times them (its worst shift hold, +9.5 ps at FF, is ``scan_in[2]``). The
read-back passed because both sides were untimed. The next commit moves the
shift case from the port to the scan flops' SE pins in those sessions
(flow/shift_case.tcl), so the gates pass the clock, and the read-back now
fails when a port that carries data in the mode is untimed in the flat
block; on the old figures it fails with
``13 ports are untimed in the flat block in shift mode``. With the fix the
shift models have arcs on all 24 scan ports and read back within 2 ps at
852 port checks. The views' session has no port driver, so its hold figure
for ``scan_in[2]`` at FF is 8.9 ps, against sign-off's 9.5 ps with the
SDC's driving cell.

Critical paths
--------------

From ``make critical-paths`` on this layout, at the corners that limit.

**Worst setup, func at SS, +20.6 ps.** From ``table_port[129]`` (an
``SDFHx1`` on the write-gated branch, clocked at 286.4 ps) to
``u_slot_1.u_table.u_macro/wdata_in[12]``, captured on the falling edge,
half a cycle later::

    286.4  table_port[129]/CLK
    444.0  table_port[129]/QN     157.6 ps, 18.4 fF, slew 234.1 ps
    526.9  _059492_/Y (INVx4)      82.3 ps, fanout 7, 32.6 fF
    614.8  place6157/Y (BUFx2)     72.9 ps
    618.4  u_slot_1.u_table.u_macro/wdata_in[12]   data arrival
    695.3  u_slot_1.u_table.u_macro/wclk (470.6 ps edge + 224.7 ps insertion)
    639.0  required: -28.0 uncertainty, +21.7 pessimism removed, -50.0 setup
     20.6  slack

The path is limited by the scan flop's drive: every scan flop is an
``SDFHx1``, because the scan swap takes x1 and the flow keeps ``SDF*`` out of
the resizer's reach, and this one drives 18.4 fF with a 234 ps slew into an
inverter that feeds 7 loads; then by the half cycle and the macro's 50 ps
setup time (its typical view). A faster grade would gain most by an
``SDFHx2`` to ``SDFHx4`` on this register (a master swap in the ECO round,
no new routing) and by splitting the inverter's seven loads, which would
shorten the 332 ps from clock to pin by several tens of ps.

**Worst hold, func and shift at FF, +9.5 ps.** From ``scan_in[2]``, with the
port's minimum budget of 0 ps after its reference register (155.3 ps), through four
buffers (two of them hold buffers) to ``u_slot_0.addend[7]/SI``, clocked
at 174.2 ps behind channel gate 0; data arrives at 198.7 ps against 189.2 ps
required (10.0 ps uncertainty, 5.0 ps hold). The margin is set by the
difference in insertion between the reference register and the chain's
first flop, both on the channel-gate-0 branch, and by the zero minimum
budget. More margin would come from a further hold buffer at the port or a
positive minimum budget from the tester; a faster grade changes neither.
In both modes the worst hold of each lane clock is +16.9 to
+18.7 ps, on the lane buffers' inputs and registers. (Before the shift fix
of the section "Timing models", the project's own shift session gave +17.7 ps
here, because it left the registers behind the clock gates untimed.)

**core_clk sinks at SS.** The latest is
``u_lane_align.gear_symbols[36]/CLK`` at 325.1 ps (limit 350 ps): 21.6 ps
to the port's pin, 69.5 ps through two delay buffers at the root of the
ungated branch with their wires (they balance it against the gated
branches), six BUFx12, BUFx8 and BUFx16f stages of 26 to 39 ps each, and
38.5 ps of wire into ``clkbuf_leaf_38_core_clk_regs``, whose driver (the
BUFx16f) carries 51 fF and leaves a 119 ps slew at the leaf's input. The earliest is
``u_slot_12.u_table.u_macro/rclk`` at 256.3 ps: two tree stages, channel
gate 3 (31.8 ps), three more stages and the macro's read-clock driver
(BUFx8, 37.9 ps into 25 fF). The skew of 68.8 ps (limit 80 ps) is the
difference of the two. A faster grade would gain insertion by splitting the
51 fF net of the long leaf and taking out one of the root's delay buffers,
which the balance then needs on the gated branches instead.

DRC draws
---------

The deck checks a draw of 69 of the die's 345 windows a run. The union of
the windows that the draws covered comes from the window GDS files in each
run's drc folder (``scripts/drc_windows.py``, which places each file on the
die's grid of windows by the extents of its layers, counts only finished
draws whose check passed, and fails on a file that holds the whole die).
40 draws ran on this layout: the default draw of s4-signoff and the seeds
1 to 30 and 41 to 49 (``signoff run signoff/gayal_dpc.toml --only drc
--seed N --out build/signoff/drc_seed_N``, at low priority beside other
runs). Each found 0 markers in the judged rules, with 58,021 to 62,277
markers in the rule classes that stock blocks break too. Together they
covered 291 of the 345 windows; runs/drc_windows.tsv lists the windows of
each draw (written by ``scripts/drc_windows.py --list``). Taken in the
list's order, the new windows a draw fell from 40 at the second draw to 3 or
fewer from the 19th on; independent draws of a fifth of the windows would
have covered about 345 after 40, so the draws favour some windows. The 54
windows that no draw checked lie mostly on the die's top and bottom
rows of windows (y below 20 um and above 110 um) and in the window columns
7, 12 and 17 (x from 70 to 80, 120 to 130 and 170 to 180 um; windows are
10 um squares counted from the die's south-west corner); by column and row:

    (0,0) (0,12) (0,13) (0,14) (1,1) (1,11) (1,14) (2,1) (2,11) (2,13)
    (3,0) (3,1) (3,14) (4,1) (4,12) (4,14) (5,1) (5,13) (5,14) (6,0)
    (6,13) (6,14) (7,1) (7,2) (7,6) (7,8) (7,10) (7,12) (7,13) (7,14)
    (8,0) (8,14) (9,14) (10,0) (11,0) (12,4) (12,7) (12,8) (12,10) (12,12)
    (17,0) (17,2) (17,3) (17,4) (17,7) (17,10) (17,11) (17,12) (18,0)
    (19,14) (20,14) (21,13) (21,14) (22,3)

With 40 draws run, further draws stopped; these windows stay unchecked by
the deck, and the README lists them as open.
