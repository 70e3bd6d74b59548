m3-make-signoff
===============

``make signoff`` from an empty build folder at one commit, for release 1.1:
the 1.0.1 layout and its sign-off, the lane-fault ECO on it, and the ECO's
sign-off, views and own checks. Then the release run of the ECO's
configuration (s6-release) and further DRC draws of the ECO's layout.

What was run
------------

A fresh clone of commit 0ad3ba7, with ``build/`` a link to an empty folder,
on a new machine (15 cores), and one command::

    make signoff

It exited 0 after 2 h 15 min 55 s on 8 threads (``NUM_CORES`` = 8). The
commits after 0ad3ba7 up to the release commit change no file that the run
read, except that e206f14 adds the release's timing models, which this run
wrote, to views/lane_fault/ with their [[rebuilt]] entry; the rebuilt check
and the release run s6-release were run on that commit against this run's
build (sections "Sign-off of release 1.1" and "Release run").

Stage times, from the results' and logs' time stamps (this machine is about
twice as fast as the one of m2-make-signoff):

.. list-table::
   :header-rows: 1

   * - Stage
     - m2-make-signoff
     - m3-make-signoff
   * - Synthesis
     - 5 min 30 s
     - 1 min 58 s
   * - Floorplan with macros, taps and grid
     - 4 min 46 s
     - 1 min 50 s
   * - Placement
     - 16 min 45 s
     - 6 min 21 s
   * - Clock tree with hold repair
     - 13 min 10 s
     - 5 min 14 s
   * - Global route
     - 19 min 40 s
     - 7 min 43 s
   * - Detailed route
     - 61 min 50 s
     - 15 min 50 s
   * - Final report and GDS
     - 12 min 25 s
     - 5 min 13 s
   * - ECO round (1.0.1) with its report and GDS
     - 41 min 11 s
     - 12 min 41 s
   * - Hand-off views of 1.0.1 and their read-back
     - 29 min 36 s
     - 14 min 57 s
   * - 1.0.1 sign-off with the own checks, then its standby window and check
     - 36 min
     - 9 min 7 s, then its standby window 4 min 8 s, and the standby check
   * - Release 1.1: patched synthesis, netlist comparison, ECO, report and GDS (beside the 1.0.1 sign-off)
     - 
     - 21 min 39 s (ECO edit 170 s, route 596 s, fill 50 s)
   * - Release 1.1 views and their read-back
     - 
     - 14 min 6 s
   * - Release 1.1 sign-off with the own checks, then its standby window and check
     - 
     - 19 min 30 s, then its standby window 4 min 5 s, and the standby check 4 min 48 s

Sign-off of release 1.0.1
-------------------------

The configuration signoff/gayal_dpc.toml on the rebuilt 1.0.1 layout::

    PASS  rebuilt      13 of 13 items passed, 1 s
    ...
    PASS  drc          3 of 3 items passed, 518 s
    PASS  ir           2 of 2 items passed, 546 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gayal_dpc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check had nothing to compare in this clone, which was not made
beside the specification's locked files. ``signoff run signoff/gayal_dpc.toml
--only lock`` in the project's working copy at e206f14 passed it (2 of 2),
and ``signoff lock`` printed LOCK PASS. The committed LEF and twelve models of
1.0.1 equal those that this run wrote (rebuilt, 13 of 13), and the record
check found all 21 recorded figures within 2%. The own checks all passed:
CLOCK_TREE, POINTER_TIMING, VT_SHARE, SCAN_SHIFT, FOURSTATE, LATENCY and
STANDBY_POWER, with the figures of m2-make-signoff to the digits shown
(core_clk 325.1 / 68.8 ps at SS, 222.2 / 62.9 ps at FF; standby 11.0%). The
router ended with 11 fewer vias than in m2-make-signoff (630,283) and
0.4 um less wire (384,927.2 um); no timing, power or IR figure moved.

Release 1.1: the ECO
--------------------

``scripts/eco_compare.py`` found 40 registers changed and 8 new, as in
l1-lane-fault-eco, with 485 cells in the new cones. The ECO's summary::

    Lane-fault ECO summary
      cells removed       117
      cells added, logic   485
      cells added, flops     8
      cells added, buffers   1
      nets rerouted       737 (674 touched, 63 neighbours moved by the router)
      fill cells         2552 removed around the new cells, 2339 placed in the gaps left
      Scan chain  0: core_clk    863 flops,   2033 um of hops
      ...
      worst setup slack    20.6 ps before,   20.5 ps after (slow)
      worst hold slack     12.5 ps before,   12.5 ps after (fast)
      stage times        edit 170 s, route 596 s, fill 50 s

It equals the summary of l1-lane-fault-eco but for the router's neighbours,
63 here against 60 on the earlier machine: the detailed router does not
repeat exactly across machines. Sign-off counts 853 nets rerouted (every net
whose wires differ from the start), against 850 in l1-lane-fault-eco and the
goal of at most 900.

Sign-off of release 1.1
-----------------------

The configuration signoff/gayal_dpc_lane_fault.toml on the ECO layout, as
``make signoff`` ran it::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 213 s
    PASS  lvs          7 of 7 items passed, 325 s
    PASS  gatesim      24 of 24 items passed, 783 s
    PASS  drc          3 of 3 items passed, 898 s
    PASS  mutants      2 of 2 items passed, 914 s
    PASS  ir           2 of 2 items passed, 970 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 199 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gayal_dpc_lane_fault: 31 passed; not applicable: lock, antenna, levels

Frozen found 0 changes in ports, pins, pin order, outline, placement and
clock tree beyond the removed cells and added flops that its table excepts,
and no excepted name that matches no change. Goals: 117 cells removed (at
most 117), 494 added (at most 518), 853 nets rerouted (at most 900). Faults:
each of the seven faults planted in the changed logic was caught by a bench
run. Mutants: 29 of 30 and 20 of 20, with the survivor of release 1.0.1.
The record check found all 21 figures within 2% of the rows that
l1-lane-fault-eco wrote.

At e206f14, which adds the release's twelve models to views/lane_fault/,
``signoff run signoff/gayal_dpc_lane_fault.toml --only rebuilt`` on this
build passed 13 of 13 (the LEF and the twelve models), and ``--only lock``
in the working copy passed.

The own checks on the ECO layout::

    CLOCK_TREE PASS       core_clk 325.1 ps, skew 68.8 ps at SS; 222.2 ps, 62.9 ps at FF
                          (6,891 sinks, the 8 new flops included); lane clocks at most
                          126.3 ps, skew at most 20.0 ps
    POINTER_TIMING PASS   spread 33.2 ps SS, 16.4 ps FF; source to first stage 109.5 / 56.3 ps
    VT_SHARE PASS         SLVT 10.1% of 66,439 cells, utilization 55.8%
    SCAN_SHIFT PASS       12 chains, 8,479 scan flops, chain 0 at 863 flops, 64 of 64
                          pattern bits on each
    FOURSTATE PASS        three lane conditions, 3,197 cycles each
    LATENCY PASS          9 core cycles at every one of 48 locks
    STANDBY_POWER PASS    sign-off's recorded activity: standby 4.929 mW against
                          workload 44.325 mW: 11.1% (limit 15%)

The views of the ECO layout and their read-back, as the chip reads each
pair::

    func SS: 804 port slacks compared, 0 more than 2.0 ps optimistic
    func TT: 804 port slacks compared, 0 more than 2.0 ps optimistic
    func FF: 804 port slacks compared, 0 more than 2.0 ps optimistic
    shift SS: 852 port slacks compared, 0 more than 2.0 ps optimistic
    shift TT: 852 port slacks compared, 0 more than 2.0 ps optimistic
    shift FF: 852 port slacks compared, 0 more than 2.0 ps optimistic

The ECO's LEF equals views/gayal_dpc.lef byte for byte. Against the models of
release 1.0.1, ``scripts/compare_models.py build/views_lane_fault views``
finds the same 1,742 tables in each func model and 1,722 in each shift
model, with the largest change 3.7 ps (the setup and hold constraints of
``lane_data2[23]`` on ``lane_clk2`` at SS), 2.5 ps at TT and 2.3 ps at FF;
every other table moves by less.

Release run
-----------

In a clone of e206f14 beside the specification's locked files, with
``build/`` linked to this run's build, the release run (s6-release)::

    signoff run signoff/gayal_dpc_lane_fault.toml --release --out build/signoff/release_lane_fault

took 11 min 14 s and gave::

    SIGNOFF PASS gayal_dpc_lane_fault: 32 passed; not applicable: antenna, levels

with lock, rebuilt (13 of 13) and record (21 of 21) among the passes.

Before and after
----------------

Release 1.0.1 as m2-make-signoff measured it, and release 1.1 on the ECO
layout of this run (sign-off's report.json and the own checks' logs):

.. list-table::
   :header-rows: 1

   * - Figure
     - m2-make-signoff (1.0.1)
     - m3-make-signoff (1.1, ECO)
   * - Setup slack, func, SS / TT / FF
     - +20.6 / +120.2 / +168.4 ps
     - +20.5 / +120.1 / +168.3 ps
   * - Hold slack, func, SS / TT / FF
     - +30.7 / +17.3 / +9.5 ps
     - +30.7 / +17.3 / +9.7 ps
   * - Setup slack, shift, SS / TT / FF
     - +434.1 / +560.1 / +628.7 ps
     - +427.9 / +555.7 / +623.4 ps
   * - Hold slack, shift, SS / TT / FF
     - +30.7 / +17.3 / +9.5 ps
     - +30.7 / +17.3 / +9.7 ps
   * - core_clk insertion and skew, SS
     - 325.1 ps, 68.8 ps
     - 325.1 ps, 68.8 ps
   * - core_clk insertion and skew, FF
     - 222.2 ps, 62.9 ps
     - 222.2 ps, 62.9 ps
   * - Lane clocks, worst insertion and skew (lane_clk2)
     - 126.1 ps, 19.8 ps
     - 126.3 ps, 20.0 ps
   * - Power over the full-load window, TT
     - 188.2 mW
     - 188.2 mW (188.23 against 188.17)
   * - Static IR drop, VSS / VDD
     - 1.40% / 0.95%
     - 1.40% / 0.95%
   * - Standby ratio, sign-off's activity
     - 11.0%
     - 11.1%
   * - Cells placed, cell area
     - 66,062, 9,494.9 um2
     - 66,439, 9,531.9 um2
   * - Wire length, vias
     - 384,928 um, 630,294
     - 387,113 um, 634,950
   * - SLVT share, utilization
     - 10.0%, 55.6%
     - 10.1%, 55.8%
   * - DRC (default draw), router violations, LVS
     - 0, 0, pass
     - 0, 0, pass

The shift setup slack falls by 6.2 ps at SS. In both layouts the worst
shift setup path runs from lane 3's buffer words to a bit of lane 3's
missing-marker count (``marker_wait[7]`` before, ``marker_wait[1]`` after),
one of the registers whose cone the ECO replaced; the new cone is slower by
those 6.2 ps and stays 427.9 ps clear. The latest lane_clk2 sink arrives
0.2 ps later than before; the cause was not traced.

DRC draws
---------

The deck checks 69 of the die's 345 windows a draw, and which windows a seed
draws depends only on the seed: the draws of seeds 1 and 5 on the ECO
layout checked the same windows as on r3-rebuild (runs/drc_windows.tsv).
``scripts/eco_drc_windows.py`` compares the ECO's GDS with the GDS it
started from (the 1.0.1 ECO round's) and lists the windows that hold a
change: 4,231 instances removed (117 cells, 647 fill cells and 3,467 vias)
and 9,062 added (494 cells, 434 fill cells and 8,134 vias), where a fill cell
placed back where it was counts as unchanged, and 9,738 changed polygons of
wire, in 36 windows, all in the west part of the die (columns 1
to 6, rows 0 to 9); runs/eco_drc_windows.tsv lists them.

From the r3-rebuild list, the seeds whose windows cover the most of these
were drawn on the ECO layout at low priority beside the sign-off runs::

    signoff run signoff/gayal_dpc_lane_fault.toml --only drc --seed N --out <own folder>

with N = 1, 2, 5, 6, 10, 18 and 45, and the default draw (no seed). To reach
the two changed windows that no r3-rebuild draw checked, (2,1) and (4,1),
the window files that a draw writes before its deck runs were read for the
seeds 31 to 40 and 50 to 120, and those draws were stopped there; only seed
35 holds one of them, (4,1), and its draw was run in full. All nine draws
found 0 markers in the judged rules (58,664 to 61,614 markers in the rule
classes that stock blocks break too), and covered 236 of the 345 windows
together; runs/drc_windows_lane_fault.tsv lists each draw's windows
(``scripts/drc_windows.py --list``)::

    ECO_DRC_WINDOWS FAIL: 1 of 36 changed windows unchecked

35 of the 36 changed windows were checked. The one left is window (2,1),
x 19.2 to 28.8 um and y 9.4 to 18.7 um, in the south of the west strip. No
draw reaches it: neither the 40 draws on r3-rebuild, nor the nine here, nor
the 81 seeds whose window files were read, 121 distinct draws in all, where a window drawn at random with a fifth of
the die would be missed by all with a chance below one in a billion. The
sign-off command offers no way to name a window, so it cannot check this
one (an open item whose reason is the tool's, 'tool: the drc check's draw
never reaches window (2,1)'; sign-off's drc check itself passes, so it has
no pending row).

In its place ``scripts/eco_window_drc.py`` runs the flow's own KLayout deck
(the ASAP7 deck of OpenROAD flow scripts) on the window, clipped with a 2 um
halo from the GDS before and after the ECO, and fails on any marker inside
the window that the clip before the ECO does not have::

    window (2, 1), x 19.23 to 28.85 um, y 9.36 to 18.72 um: deck of 258 rules; 0 markers inside before the ECO, 0 after
    ECO_WINDOW_DRC PASS: no marker that the window did not have before the ECO

The markers that the deck gives on a clip (1,014 here) all lie at the cut,
in the halo. On a copy of the ECO's GDS with a 12 nm square of M3 put in the
window, it failed with four new markers (M3.A.1, M3.S.6 and two M3.W.1).
It judges only what the ECO added, not the rules that sign-off judges.

Checks seen to fail
-------------------

``scripts/eco_drc_windows.py`` failed on two equal GDS files ("the two GDS
files hold the same cells and wires"), on a missing GDS, and on a list of
draws that leaves changed windows unchecked (the line above). On two small
hand-made layouts it placed an added cell and a changed wire in the
windows that hold them. ``scripts/compare_models.py`` failed on a missing
model and on a model cut short, whose tables differ. ``scripts/eco_window_drc.py``
failed on the planted M3 square above.

What failed on the way
----------------------

Nothing in ``make signoff`` failed. The lock check could not compare in the
clone, which did not sit beside the locked files, so it ran on its own in
the working copy, and the release run was made from a clone that did. The
first three further draws ran side by side with the sign-off runs, each
draw starting a deck process per core, so each took about 33 minutes
against 6 minutes alone.
