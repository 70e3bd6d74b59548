m1-make-signoff
===============

``make signoff`` from an empty build folder at one commit, and the release
run on its result (s3-release).

What was run
------------

A fresh clone of commit a0c925f, with ``build/`` a link to an empty folder,
and one command::

    make signoff

It built synthesis, floorplan, placement, clock tree, global and detailed
routing, the final report and GDS, the scripted ECO round and the hand-off
views, then ran the sign-off command and the project's own checks on the
final layout. It took 3 h 12 min on 8 threads (``NUM_CORES`` = 8):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 3 min 48 s
   * - Floorplan with macros, taps and grid
     - 3 min 34 s
   * - Placement
     - 15 min 45 s
   * - Clock tree with hold repair
     - 12 min 10 s
   * - Global route
     - 18 min 0 s
   * - Detailed route
     - 40 min 2 s
   * - Final report and GDS
     - 7 min 56 s
   * - ECO round with its report and GDS
     - 29 min
   * - Hand-off views and their read-back
     - 14 min
   * - Sign-off command
     - 16 min
   * - Own checks
     - 25 min

Then, in the same folder, the release run (s3-release)::

    signoff run signoff/gayal_dpc.toml --release --out build/signoff/release

Sign-off
--------

``make signoff`` exited 0. The sign-off command's last lines::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        36 of 36 items passed, 267 s
    PASS  drc          3 of 3 items passed, 898 s
    PASS  ir           2 of 2 items passed, 977 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gayal_dpc: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the figures with runs/signoff.csv (written by
s2-signoff on e2-eco) and found all 21 within 2%. The release run took 17 min and gave
the same verdict with the release bars, ``"release": true`` and nothing left
unrun in its report::

    SIGNOFF PASS gayal_dpc: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks on the same layout::

    CLOCK_TREE PASS       core_clk 325.1 ps, skew 68.8 ps at SS; 222.2 ps, 62.9 ps at FF
    POINTER_TIMING PASS   spread 33.2 ps SS, 16.4 ps FF; source to first stage 109.5 / 56.3 ps
    VT_SHARE PASS         SLVT 10.0% of 66,062 cells, utilization 55.6%
    SCAN_SHIFT PASS       12 chains, 64 of 64 pattern bits on each
    STANDBY_POWER PASS    5.409 mW against 55.007 mW: 9.8% at TT
    FOURSTATE PASS        three lane conditions, 3,197 cycles each
    LATENCY PASS          9 core cycles at every one of 48 locks

Against e2-eco
--------------

The rebuild repeats the stage-by-stage layout of e2-eco. Global placement
ended at the same HPWL (304,128.3 um after detailed placement), the tree
stage inserted the same 6,651 hold buffers, and global routing the same
490,680 um. Of the sign-off command's 127 figures, 24 differ from
s2-signoff's, all by detailed routing's last digits or the bench's run time:

.. list-table::
   :header-rows: 1

   * - Figure
     - s2-signoff (e2-eco)
     - m1-make-signoff
   * - Wire length
     - 384,927.0 um
     - 384,928.3 um
   * - Vias
     - 630,286
     - 630,293
   * - Power at full workload, TT
     - 101.42558 mW
     - 101.42558 mW
   * - core_clk latency, port register skew
     - 264.4 ps, 43.0 ps
     - 264.4 ps, 43.0 ps
   * - Setup slack func SS, hold slack FF
     - +20.6 ps, +9.5 ps
     - +20.6 ps, +9.5 ps

The hand-off views read back with the same port figures in every mode and
corner, and the rebuilt check found the committed LEF and models equal to
the new ones. The placed picture came out the same; the routed picture
(routed_layout.png), the Gray-bus report and the standby-power report were
made again from this run (``make routed-image``,
``make gray-bus-report RUN=m1-make-signoff`` and
``make standby-power-report RUN=m1-make-signoff``) with the same figures.

DRC draws
---------

The deck checks a draw of 69 of the die's 345 windows a run. Four more runs
of the DRC check alone on this layout, each with its own draw
(``signoff run signoff/gayal_dpc.toml --only drc --seed N`` for N = 11 to
14, each with its own ``--out``), also found 0 markers in the judged rules,
with 58,307 to 61,270 markers in the rule classes that stock blocks break
too (60,978 in the default draw). The draws may overlap, so these five runs
do not prove that every window was checked.
