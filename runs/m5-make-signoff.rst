m5-make-signoff
===============

Release 1.1.1: the lane-fault ECO made again on the 1.0.1 layout from the
mended RTL, in which only a marker of a lane that the core does not hold
restarts the missing-marker count (design review, row R30). The 1.0.1 layout
and its sign-off, the ECO, its views and its sign-off, then the release run
s7-release and DRC draws over the windows that the ECO changed.

What was run
------------

The project's working copy on a new machine (15 cores), with ``build/`` a
link to an empty folder. The stages of ``make signoff`` ran in three
commands, so that the lane-fault ECO could start as soon as the 1.0.1 ECO
round had ended::

    make eco views            # at 42584ac, rtl/ as released
    make lane-fault-eco       # beside the views, once the 1.0.1 ECO round had ended
    make signoff              # at 71b6058

The files that the layout reads (rtl/, eco/lane_fault_rtl.patch, flow/,
constraints/) are those of 42584ac throughout. ``make signoff`` at 71b6058
adds the bench's two cases for R30 and the planted fault that restores the
unqualified restart. All three exited 0 but for the ECO's sign-off, which
failed only its rebuilt check, because views/lane_fault/ still held release
1.1's models. 13cb0bf commits the models that this run wrote, and the
release run s7-release judged that commit on this build.

``make signoff`` runs the 1.0.1 ECO round again, because its ``eco`` target
always does, so the 1.0.1 layout that both sign-offs and the frozen check
read is that of the second round, and the lane-fault ECO was made on the
first. The frozen check holds the ECO layout's ports, pins, pin order,
outline, placement and clock tree to the second round's database, and
passed, and sign-off's count of rerouted nets (848) compares the ECO layout
with it. From an empty folder a single ``make signoff`` runs the round once.

Stage times, from the logs (8 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - m5-make-signoff
   * - Synthesis
     - 2 min 5 s
   * - Floorplan with macros, taps and grid
     - 1 min 41 s
   * - Placement
     - 7 min 32 s
   * - Clock tree with hold repair
     - 5 min 51 s
   * - Global route
     - 9 min 58 s
   * - Detailed route
     - 19 min 44 s
   * - Final report and GDS
     - 4 min 31 s
   * - ECO round (1.0.1) with its report and GDS
     - 13 min, and 13 min again in ``make signoff``
   * - Hand-off views of 1.0.1 and their read-back
     - 15 min, and 13 min again
   * - Release 1.1.1: patched synthesis, netlist comparison, ECO, report and GDS
     - 21 min (synthesis 1 min 54 s, ECO edit 135 s, route 726 s, fill 50 s)
   * - Release 1.1.1 views and their read-back
     - 14 min
   * - 1.0.1 sign-off, then its standby window and check
     - 12 min 24 s, then 3 min 37 s, and the standby check
   * - Release 1.1.1 sign-off, then its standby window and check
     - about 13 min (faults 4 min), then 4 min 27 s, and the standby check

Sign-off of release 1.0.1
-------------------------

The configuration signoff/gayal_dpc.toml on the rebuilt 1.0.1 layout::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  lvs          7 of 7 items passed, 308 s
    PASS  drc          3 of 3 items passed, 712 s
    PASS  ir           2 of 2 items passed, 744 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gayal_dpc: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of m2-make-signoff to the digits shown: setup at SS
+20.6 ps, hold at FF +9.5 ps, shift setup at SS +434.1 ps, port skew 43.0 ps,
188.2 mW, 1.40% on VSS, 66,062 cells placed. The own checks all passed, with
core_clk at 325.1 / 68.8 ps (SS) and 222.2 / 62.9 ps (FF) and the standby
ratio at 11.0%.

Release 1.1.1: the ECO
----------------------

``scripts/eco_compare.py`` found the same 40 changed and 8 new registers as
for release 1.1. The ECO's summary::

    Lane-fault ECO summary
      cells removed       117
      cells added, logic   484
      cells added, flops     8
      cells added, buffers   1
      nets rerouted       731 (671 touched, 60 neighbours moved by the router)
      fill cells         2532 removed around the new cells, 2310 placed in the gaps left
      Scan chain  0: core_clk    863 flops,   2034 um of hops
      ...
      worst setup slack    20.6 ps before,   20.1 ps after (slow)
      worst hold slack     12.5 ps before,   12.5 ps after (fast)
      stage times        edit 135 s, route 726 s, fill 50 s

The mend adds one AND term to each lane's restart, and the new cones hold one
logic cell fewer than release 1.1's (484 against 485). The removed cells and
the new flops are those that the frozen table lists.

Sign-off of release 1.1.1
-------------------------

The configuration signoff/gayal_dpc_lane_fault.toml on the ECO layout, as
``make signoff`` ran it::

    PASS  lock         1 of 1 items passed, 0 s
    FAIL  rebuilt      1 of 13 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 155 s
    PASS  bench        19 of 19 items passed, 127 s
    PASS  lvs          7 of 7 items passed, 230 s
    PASS  gatesim      24 of 24 items passed, 406 s
    PASS  drc          3 of 3 items passed, 451 s
    PASS  mutants      2 of 2 items passed, 454 s
    PASS  ir           2 of 2 items passed, 517 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       8 of 8 items passed, 241 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL gayal_dpc_lane_fault (not signed off): 31 passed; failed: rebuilt; not applicable: antenna, levels

The rebuilt check passed the LEF and failed each of the twelve models of
release 1.1 (32 to 37 entries differ in each), as it must until the models
of this layout are committed. Goals: 117 cells removed (at most 117), 493
added (at most 518), 848 nets rerouted (at most 900). Faults: all eight
planted faults caught, the new ``lane_fault_missing_restart_held`` among
them. Mutants 29 of 30 and 20 of 20, with the known survivor.

The own checks on the ECO layout::

    CLOCK_TREE PASS       core_clk 325.1 ps, skew 68.8 ps at SS; 222.2 ps, 62.9 ps at FF
                          (6,891 sinks); lane clocks at most 126.5 ps, skew at most 20.1 ps
    POINTER_TIMING PASS   spread 33.2 ps SS, 16.4 ps FF; source to first stage 109.5 / 56.3 ps
    VT_SHARE PASS         SLVT 10.1% of 66,438 cells
    SCAN_SHIFT PASS       12 chains, chain 0 at 863 flops, 64 of 64 pattern bits on each
    FOURSTATE PASS        three lane conditions
    LATENCY PASS          9 core cycles at every one of 48 locks
    STANDBY_POWER PASS    sign-off's recorded activity: standby 4.931 mW against
                          workload 44.326 mW: 11.1% (limit 15%); propagated 9.9%

The views of the ECO layout read back within 2 ps (804 port slacks in each
func model and 852 in each shift model, 0 more than 2.0 ps optimistic), and
its LEF equals views/gayal_dpc.lef byte for byte. ``scripts/compare_models.py``
finds the same tables as in release 1.1's models, with the largest change
3.2 ps (``lane_data2[32]`` on ``lane_clk2``, setup at SS), and 3.4 ps against
release 1.0.1's (``lane_data2[23]`` on ``lane_clk2``, setup at SS).

Release run
-----------

In the working copy at 13cb0bf, which adds the release's twelve models to
views/lane_fault/, on this run's build::

    signoff run signoff/gayal_dpc_lane_fault.toml --release --out build/signoff/release_lane_fault

took 19 min 38 s (beside a DRC draw) and gave::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 3 s
    PASS  frozen       7 of 7 items passed, 240 s
    PASS  drc          3 of 3 items passed, 717 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       8 of 8 items passed, 338 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gayal_dpc_lane_fault: 32 passed; not applicable: antenna, levels

This is s7-release. The record check found all 21 figures within 2% of the
rows that earlier runs wrote.

Before and after
----------------

Release 1.1 as m4-make-signoff measured it, and release 1.1.1 on the ECO
layout of this run (sign-off's report.json and the own checks' logs):

.. list-table::
   :header-rows: 1

   * - Figure
     - m4-make-signoff (1.1)
     - m5-make-signoff (1.1.1)
   * - Setup slack, func, SS / TT / FF
     - +20.5 / +120.1 / +168.3 ps
     - +20.1 / +120.2 / +168.4 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +30.7 / +17.3 / +9.6 ps
     - +30.7 / +17.7 / +9.6 ps
   * - Setup slack, shift, SS / TT / FF (1.1: TT and FF from m3-make-signoff)
     - +427.9 / +555.7 / +623.4 ps
     - +434.9 / +561.5 / +631.7 ps
   * - core_clk insertion and skew, SS / FF
     - 325.1 / 68.8 ps, 222.2 / 62.9 ps
     - 325.1 / 68.8 ps, 222.2 / 62.9 ps
   * - Lane clocks, worst insertion and skew (lane_clk2)
     - 126.4 ps, 20.0 ps
     - 126.5 ps, 20.1 ps
   * - Port register skew
     - 42.9 ps
     - 42.9 ps
   * - Power over the full-load window, TT; static IR drop, VSS / VDD
     - 188.2 mW; 1.40% / 0.95%
     - 188.2 mW; 1.40% / 0.95%
   * - Standby ratio, sign-off's activity
     - 11.1%
     - 11.1%
   * - Cells added, nets rerouted (sign-off's count)
     - 494, 852
     - 493, 848
   * - Cells placed, cell area, utilization
     - 66,439, 9,531.9 um2, 55.8%
     - 66,438, 9,532.5 um2, 55.8%
   * - SLVT share
     - 10.1%
     - 10.1%
   * - DRC (default draw), router violations, LVS
     - 0, 0, pass
     - 0, 0, pass

The worst func setup path is the table write path of release 1.0.1, from
``table_port[129]`` to ``u_slot_1.u_table.u_macro/wdata_in[12]``, captured
on the falling edge of ``core_clk``. It is 0.5 ps tighter than on the
1.0.1 layout of the same run; the cause was not traced. The shift setup slack at SS, which release 1.1 lost on a bit of lane
3's missing-marker count, is back at +434.9 ps, 0.8 ps above release
1.0.1's. The margin of the write path sets the limit on the high phase of
``core_clk`` that the integration notes give (451 ps).

DRC draws
---------

``scripts/eco_drc_windows.py`` compares the ECO's GDS with the 1.0.1 GDS it
started from: 4,187 instances removed, 8,972 added and 9,626 changed
polygons of wire, in 37 windows of the die's grid, all in the west strip and
the first macro column (runs/eco_drc_windows_m5.tsv). These are release
1.1's 36 windows and (1,4).

Which windows a draw checks depends only on its seed, so the seeds were
taken from the draws of release 1.1 (runs/drc_windows_lane_fault.tsv) to
cover these windows with the fewest draws: seeds 4, 45, 10, 6, 18 and 35,
one after another at low priority beside the release run::

    signoff run signoff/gayal_dpc_lane_fault.toml --only drc --seed N --out <own folder>

Each passed with 0 markers in the judged rules (58,666 to 61,602 in the rule
classes that stock blocks break too), as did the default draw of the
sign-off and of the release run. ``scripts/drc_windows.py --list
runs/drc_windows_m5.tsv`` counts 223 of the 345 windows covered by the seven
distinct draws, and::

    changed windows no draw checked (column, row): [(2, 1)]
    ECO_DRC_WINDOWS FAIL: 1 of 37 changed windows unchecked

Window (2,1), x 19.2 to 28.8 um and y 9.4 to 18.7 um, is again the one left.
To try the check's draw once more, the window files that a draw writes
before its deck runs were read for seeds 121 to 150 on this layout, each
draw stopped once its files were written. None holds (2,1), so no seed from
1 to 150 reaches it, and the command takes no window by name (a
'tool:' item in the README). In its place ``scripts/eco_window_drc.py`` ran
the flow's deck on the window clipped from the GDS before and after this
ECO::

    window (2, 1), x 19.23 to 28.85 um, y 9.36 to 18.72 um: deck of 258 rules; 0 markers inside before the ECO, 0 after
    ECO_WINDOW_DRC PASS: no marker that the window did not have before the ECO

Checks seen to fail
-------------------

The bench's two new cases fail on the RTL of release 1.1 (the planted fault
``lane_fault_missing_restart_held``): the first with "stat_lane_fault[2]
never rose, expected at edge 5635", the second with the bit at
``tv + 322`` against ``tv + 290`` for each of the four reset edges. Before
the reference model was mended, the bench failed the other way on the
mended RTL, with ``stat_lane_fault[3]`` set at edge 6947 "with no cause",
in a relock whose lane 3 marker came inside the lane's 32 cycles of hold.

What failed on the way
----------------------

Nothing failed but the rebuilt check described above. The second ECO round
and the second set of 1.0.1 views cost about 26 minutes.
