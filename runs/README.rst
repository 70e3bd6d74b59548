Implementation runs
===================

These are the implementation runs of gayal_dpc on ASAP7 at ``TAPS`` = 2, each
named after its number, its last stage and what it changed. Timing is at SS in
functional mode with scan flops, clock gates, 5% derates and the
specification's uncertainty, before the clock tree (ideal clocks), from
``make stage-slack``. The placement target is a core_clk WNS of -47 ps or
better, with every lane clock met.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - TAPS, commit
     - core_clk WNS
     - core_clk TNS
     - Worst lane clock
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Cells
     - Utilization
   * - p1-place-taps2
     - Detailed placement
     - 2, 14c78f3
     - -42.1 ps
     - -5,326 ps
     - +191.2 ps
     - -10.8 ps
     - 0
     - not routed
     - 8,749 um2
     - 56,787
     - 52.6%
   * - p2-place-taps2-half
     - Detailed placement
     - 2, 43d75e4
     - +75.7 ps
     - 0
     - +205.5 ps
     - -10.3 ps
     - 0
     - not routed
     - 8,966 um2
     - 58,342
     - 52.9%
   * - p3-place-taps2-norout
     - Detailed placement
     - as p2
     - +73.2 ps
     - 0
     - +164.0 ps
     - -11.1 ps
     - 0
     - not routed
     - 8,966 um2
     - 58,327
     - 52.9%
   * - ci1-gp-taps2
     - Global placement
     - as p2
     - +82.0 ps
     - 0
     - +163.5 ps
     - -10.9 ps
     - not measured
     - not routed
     - 8,964 um2
     - 58,318
     - 52.9%
   * - c1-cts-stock
     - Clock tree
     - as p2
     - +121.8 ps
     - 0
     - +25.1 ps
     - +12.4 ps at FF
     - not measured
     - not routed
     - about 9,905 um2
     - 68,439
     - 56.1%
   * - c2-cts-balanced
     - Clock tree
     - as p2
     - +39.8 ps
     - 0
     - +31.1 ps
     - +13.5 ps at FF
     - not measured
     - not routed
     - 9,907 um2
     - 68,464
     - 56.1%
   * - g1-groute
     - Global route
     - as p2
     - +11.1 ps
     - 0
     - not measured
     - repaired at a 20 ps margin
     - 0
     - not routed
     - 9,929 um2
     - 68,765
     - 56.2%
   * - r1-route
     - Detailed route
     - as p2
     - +14.5 ps
     - 0
     - +45.4 ps
     - +9.0 ps at FF (sign-off)
     - 0
     - 0 router, 106 deck
     - 9,929 um2
     - 68,765
     - 56.2%
   * - e1-eco
     - ECO round on r1-route
     - as p2
     - +14.5 ps
     - 0
     - not measured
     - +8.9 ps at FF, both modes
     - incremental, 0
     - 0 router, deck not run
     - not measured
     - 68,811
     - 56.2%
   * - pg1-grid-m7
     - Power grid on r1-route's cells
     - 2, cb4cd51
     - not timed
     - not timed
     - not timed
     - not timed
     - not routed
     - grid markers 0
     - as r1
     - as r1
     - as r1
   * - sc1-scan-order
     - Scan order after the tree, on r1-route's placement
     - 2, 529c07d
     - see record
     - see record
     - see record
     - 6,683 hold buffers
     - not routed
     - not routed
     - not measured
     - not measured
     - not measured
   * - c3-cts-first-branch
     - Clock tree, gates at the first branch
     - 2, 8643938
     - +21.5 ps
     - 0
     - not measured
     - +11.8 ps
     - not routed
     - not routed
     - not measured
     - not measured
     - not measured
   * - p4-place-grid
     - Detailed placement
     - 2, 529c07d
     - +95.9 ps
     - 0
     - +186.9 ps
     - +8.4 ps
     - not routed
     - not routed
     - 8,787 um2
     - 56,997
     - 52.3%
   * - r2-route
     - Tree, routing and GDS from p4
     - 2, 8643938
     - +12.6 ps (flow)
     - 0
     - not measured
     - not measured
     - 0
     - 0 router
     - not measured
     - not measured
     - 56%
   * - e2-eco
     - ECO round on r2-route, signed off as s2-signoff
     - 2, a9ac35b
     - +20.6 ps
     - 0
     - met
     - +9.5 ps at FF, both modes
     - incremental, 0
     - 0 router, 0 deck
     - 9,495 um2
     - 66,062 placed, 57,833 logic
     - 55.6%
   * - m1-make-signoff
     - ``make signoff`` from an empty build folder, then the release run s3-release
     - 2, a0c925f
     - +20.6 ps
     - 0
     - met
     - +9.5 ps at FF, both modes
     - 0
     - 0 router, 0 deck
     - 9,495 um2
     - 66,062 placed, 57,833 logic
     - 55.6%
   * - r3-rebuild, s4-signoff
     - The layout rebuilt stage by stage from an empty build folder, then the sign-off command and own checks at 1a99882
     - 2, 42e9f36 (flow), 1a99882 (sign-off)
     - +20.6 ps
     - 0
     - met
     - +9.5 ps at FF, both modes
     - 0
     - 0 router, 0 deck
     - 9,495 um2
     - 66,062 placed, 57,833 logic
     - 55.6%
   * - m2-make-signoff
     - ``make signoff`` from an empty build folder for release 1.0.1, then the release run s5-release
     - 2, 45163f6
     - +20.6 ps
     - 0
     - met
     - +9.5 ps at FF, both modes
     - 0
     - 0 router, 0 deck
     - 9,495 um2
     - 66,062 placed, 57,833 logic
     - 55.6%
   * - l1-lane-fault-eco
     - Release 1.1 as an ECO on the 1.0.1 layout: 117 cells removed, 494 added, 734 nets rerouted
     - 2, 7586f54 with the ECO script of 2396286
     - +20.5 ps
     - 0
     - met
     - +9.6 ps at FF
     - 0
     - 0 router, 0 deck (default draw)
     - 9,532 um2
     - 66,439 placed (66,062 less 117 plus 494)
     - 55.7%
   * - m3-make-signoff
     - ``make signoff`` from an empty build folder for release 1.1 (1.0.1 layout, ECO, both sign-offs), then the release run s6-release and DRC draws of the ECO layout
     - 2, 0ad3ba7 (run), e206f14 (models, release run)
     - +20.5 ps
     - 0
     - met
     - +9.7 ps at FF, both modes
     - 0
     - 0 router, 0 deck in 9 draws
     - 9,532 um2
     - 66,439 placed, 57,740 logic
     - 55.8%
   * - m4-make-signoff
     - ``make signoff`` from an empty build folder at the commit of release 1.1
     - 2, a6d2ed4
     - +20.5 ps
     - 0
     - met
     - +9.6 ps at FF, both modes
     - 0
     - 0 router, 0 deck (default draw)
     - 9,532 um2
     - 66,439 placed, 57,740 logic
     - 55.8%
   * - m5-make-signoff
     - The stages of ``make signoff`` from an empty build folder for release 1.1.1 (the ECO made again from the mended RTL), then the release run s7-release and DRC draws of the ECO layout
     - 2, 42584ac (layout), 71b6058 (bench), 13cb0bf (models, release run)
     - +20.1 ps
     - 0
     - met
     - +9.6 ps at FF, both modes
     - 0
     - 0 router, 0 deck in 7 draws
     - 9,532 um2
     - 66,438 placed, 57,863 logic
     - 55.8%

Cell area counts the standard cells with the 6,254 tap and end cells, and the
cell count leaves those out. Utilization is over the core with the 24 macros.
Overflow is that of a global route of the placed database on M2 to M7 at the
platform's adjustment of 0.25. Up to ci1-gp-taps2 hold is the worst at SS,
with ideal clocks, and is repaired only after the clock tree. From c1-cts-stock
on, timing is with the built tree, hold is at FF, and the WNS of c1 and c2 is
that of the register paths with placement parasitics. The figures of r1-route
come from the sign-off run s1-signoff on its layout, those of e2-eco from
s2-signoff, those of m1-make-signoff, m2-make-signoff, m3-make-signoff,
m4-make-signoff and m5-make-signoff (their ECO layout) from their own sign-off runs, those of r3-rebuild from
s4-signoff, and those of l1-lane-fault-eco from the figures its sign-off run
recorded in runs/signoff.csv (its verdict was not read; see its record). The SLVT share was 6.6% up to p3 and 10.0% on e2-eco.

The RTL of p2-place-taps2-half to r1-route is that of commit 43d75e4. From
p4-place-grid on, the RTL is that of commit cb4cd51, which adds the lane
side's applied-reset synchronizer (review row R18), and it is frozen there.

Runs that decided something have their own record: the cause of the only
miss at placement (p1-place-taps2), its fix in the RTL (p2-place-taps2-half),
global placement without the routability mode (p3-place-taps2-norout), the
CI flow's time and checks (ci1-gp-taps2), the stock and the balanced clock
tree (c1-cts-stock, c2-cts-balanced), the first global and detailed routing
(g1-groute, r1-route), the first full sign-off run (s1-signoff) and ECO round
(e1-eco), then the power grid (pg1-grid-m7), the scan order (sc1-scan-order),
the tree with its gates at the first branch (c3-cts-first-branch), the
placement of the current netlist (p4-place-grid), its routing (r2-route),
ECO round (e2-eco) and sign-off run (s2-signoff), and the rebuild of that
layout by ``make signoff`` from an empty build folder with the release run
(m1-make-signoff), and the rebuild of that layout on a new machine with the
late and early timing models, the power windows, the critical paths and the
DRC draws (r3-rebuild, with its sign-off run s4-signoff), and the rebuild
by ``make signoff`` from an empty build folder at the commit of release
1.0.1, with its release run and critical paths (m2-make-signoff).
The ECO of release 1.1 on that layout has its own record
(l1-lane-fault-eco), and so has the rebuild of release 1.1 by ``make
signoff`` from an empty build folder, with its release run and the DRC draws
over the ECO's changed windows (m3-make-signoff), and the same at the
commit of release 1.1 (m4-make-signoff). Release 1.1.1, the same ECO made
again from the mended RTL, has the record m5-make-signoff, with its release
run s7-release and the DRC draws over its changed windows.
runs/eco_drc_windows.tsv lists the windows that hold a change of the
release 1.1 ECO (written by ``scripts/eco_drc_windows.py``) and
runs/drc_windows_lane_fault.tsv the windows of each draw on its layout
(written by ``scripts/drc_windows.py --list``), from m3-make-signoff;
runs/eco_drc_windows_m5.tsv and runs/drc_windows_m5.tsv give the same for
release 1.1.1 from m5-make-signoff.
routed_layout.png
shows the GDS of m1-make-signoff. lane_fault_eco.png, drawn by ``make
lane-fault-image`` (flow/eco_image.py) from m5-make-signoff's GDS before and
after the ECO of release 1.1.1, shows the die with the macros in grey, the
cells that the ECO added in red and removed in light blue, the wires that it
changed on M3 to M7 in yellow, and the 37 DRC windows that hold a change
outlined in blue; all lie in the west strip and the first macro column.

``make image`` draws the placed design into placed_layout.png, here from
p4-place-grid; the placement of m1-make-signoff gave the same picture. Macros are light grey and cells without state dark
grey. Flops are coloured by where they belong: the lane buffers blue, the
alignment, configuration and status logic green, the DAC port registers red,
and the slots of pairs A to D yellow, orange, violet and teal. Each pair's
slots sit mostly in its own channel, and spill into the rows above and below
the macro columns and partly into the next channel. The lane buffers sit in the
middle of the west strip, so its north and south corners stay empty.
