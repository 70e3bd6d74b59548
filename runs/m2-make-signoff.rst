m2-make-signoff
===============

``make signoff`` from an empty build folder at one commit, for release
1.0.1, and the release run on its result (s5-release).

What was run
------------

A fresh clone of commit 45163f6, with ``build/`` a link to an empty folder,
and one command::

    make signoff

It built synthesis, floorplan, placement, clock tree, global and detailed
routing, the final report and GDS, the scripted ECO round and the hand-off
views with their read-back, then ran the sign-off command with power and IR
drop over the full-load window, sign-off's power check over the standby
window and the project's own checks on the final layout. It took 4 h 1 min
on 8 threads (``NUM_CORES`` = 8). For its first 2 h 47 min, two lines of DRC
draws on the r3-rebuild layout ran beside it at low priority (section "DRC
draws"); detailed routing and the ECO round took about half as long again as
in m1-make-signoff, and the other stages about as long. Stage times, from
the results' time stamps:

.. list-table::
   :header-rows: 1

   * - Stage
     - m1-make-signoff
     - m2-make-signoff
   * - Synthesis
     - 3 min 48 s
     - 5 min 30 s
   * - Floorplan with macros, taps and grid
     - 3 min 34 s
     - 4 min 46 s
   * - Placement
     - 15 min 45 s
     - 16 min 45 s
   * - Clock tree with hold repair
     - 12 min 10 s
     - 13 min 10 s
   * - Global route
     - 18 min 0 s
     - 19 min 40 s
   * - Detailed route
     - 40 min 2 s
     - 61 min 50 s
   * - Final report and GDS
     - 7 min 56 s
     - 12 min 25 s
   * - ECO round with its report and GDS
     - 29 min
     - 41 min 11 s
   * - Hand-off views and their read-back
     - 14 min
     - 29 min 36 s (twelve models, written one corner a session)
   * - Sign-off command, with the own checks beside it
     - 16 min, then 25 min
     - 21 min 18 s
   * - Sign-off's power check over the standby window
     - 
     - 7 min 5 s
   * - Standby-power check
     - 
     - 7 min 41 s

Then, in the same folder, the release run (s5-release)::

    signoff run signoff/gayal_dpc.toml --release --out build/signoff/release

and, beside it, a run that wrote the figures of this layout to
runs/signoff.csv (the sign-off command takes ``--record`` only in a run of
its own)::

    signoff run signoff/gayal_dpc.toml --record --out build/signoff/record

and ``make critical-paths`` (section "Critical paths"). Last,
``make standby-power-report RUN=m2-make-signoff`` and
``make gray-bus-report RUN=m2-make-signoff`` wrote the two reports in doc/
again from this layout; only the run's name and commit changed in them.

Sign-off
--------

``make signoff`` exited 0. The sign-off command's last lines::

    PASS  drc          3 of 3 items passed, 1141 s
    PASS  mutants      2 of 2 items passed, 1163 s
    PASS  ir           2 of 2 items passed, 1265 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gayal_dpc: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt check passed 13 of 13 items: the committed LEF and twelve
timing models match those that this run wrote. The record check compared
the figures with runs/signoff.csv (written on the r3-rebuild layout before
its ECO round) and found all 21 within 2%.

The release run s5-release took 35 min (beside the record run) and gave the
same verdict with the release bars, ``"release": true`` and nothing left
unrun in its report; its record check also found all 21 figures within 2%::

    SIGNOFF PASS gayal_dpc: 30 passed; not applicable: frozen, antenna, levels, faults

The record run, beside it, wrote this layout's figures to runs/signoff.csv: of the
recorded values only the wire length's last digit changed (384,927 to
384,928 um).

The project's own checks on the same layout::

    CLOCK_TREE PASS       core_clk 325.1 ps, skew 68.8 ps at SS; 222.2 ps, 62.9 ps at FF
    POINTER_TIMING PASS   spread 33.2 ps SS, 16.4 ps FF; source to first stage 109.5 / 56.3 ps
    VT_SHARE PASS         SLVT 10.0% of 66,062 cells, utilization 55.6%
    SCAN_SHIFT PASS       12 chains, 8,471 scan flops, 64 of 64 pattern bits on each
    FOURSTATE PASS        three lane conditions, 3,197 cycles each
    LATENCY PASS          9 core cycles at every one of 48 locks
    STANDBY_POWER PASS    sign-off's recorded activity: standby 4.876 mW against
                          workload 44.269 mW: 11.0% (limit 15%)

The views' read-back, as the chip reads each pair (setup from the late
model, hold from the early one)::

    func SS: 804 port slacks compared, 0 more than 2.0 ps optimistic
    func TT: 804 port slacks compared, 0 more than 2.0 ps optimistic
    func FF: 804 port slacks compared, 0 more than 2.0 ps optimistic
    shift SS: 852 port slacks compared, 0 more than 2.0 ps optimistic
    shift TT: 852 port slacks compared, 0 more than 2.0 ps optimistic
    shift FF: 852 port slacks compared, 0 more than 2.0 ps optimistic

Against s4-signoff and m1-make-signoff
--------------------------------------

Of the sign-off command's 127 figures, 24 differ from those of s4-signoff
(r3-rebuild), all by detailed routing's last digits or the bench's run time;
the figures that the README gives are the same to the digits shown.

.. list-table::
   :header-rows: 1

   * - Figure
     - m1-make-signoff (release 1.0)
     - s4-signoff (r3-rebuild)
     - m2-make-signoff
   * - Wire length
     - 384,928.3 um
     - 384,927.0 um
     - 384,927.6 um
   * - Vias
     - 630,293
     - 630,292
     - 630,294
   * - Setup slack func SS / TT / FF
     - +20.6 / +120.2 / +168.4 ps
     - +20.6 / +120.2 / +168.4 ps
     - +20.6 / +120.2 / +168.4 ps
   * - Hold slack SS / TT / FF, both modes
     - +30.7 / +17.3 / +9.5 ps
     - +30.7 / +17.3 / +9.5 ps
     - +30.7 / +17.3 / +9.5 ps
   * - Setup slack in shift, SS
     - +434.1 ps
     - +434.1 ps
     - +434.1 ps
   * - core_clk latency, port register skew
     - 264.4 ps, 43.0 ps
     - 264.4 ps, 43.0 ps
     - 264.4 ps, 43.0 ps
   * - Cells: synthesized, logic, placed
     - 64,627, 57,833, 66,062
     - 64,627, 57,833, 66,062
     - 64,627, 57,833, 66,062
   * - Power at TT
     - 101.4 mW (whole workload run)
     - 188.2 mW (full-load window)
     - 188.2 mW (full-load window)
   * - Static IR drop, worst rail
     - 0.85% (whole run)
     - 1.40% (9.8 mV) on VSS
     - 1.40% (9.8 mV) on VSS
   * - Standby ratio, standard cells
     - 9.8% (propagated activity)
     - 11.0% (sign-off's recorded activity)
     - 11.0% (sign-off's recorded activity)
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass

Critical paths
--------------

From ``make critical-paths`` on this layout (build/views/critical), at the
corners that limit. Its four reports equal those of r3-rebuild line for line
but for the path of the parasitics file.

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
of release 1.0.1, the project's own shift session gave +17.7 ps here,
because it left the registers behind the clock gates untimed; run record
r3-rebuild, section "Timing models".)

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

The sign-off command's own draw on this layout (the default draw) found
0 markers in the judged rules. The union of the draws is counted on the
r3-rebuild layout, whose routing differs from this one only in detailed
routing's last digits: 40 draws there (the default draw of s4-signoff and
the seeds 1 to 30 and 41 to 49) found 0 markers each and covered 291 of the
345 windows together; runs/drc_windows.tsv lists the windows of each draw,
and the run record r3-rebuild, section "DRC draws", lists the 54 windows
that no draw checked. The draws stopped at 40.
