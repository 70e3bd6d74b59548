l1-lane-fault-eco
=================

The lane-fault change of release 1.1 as an ECO on the signed-off layout of
release 1.0.1 (``make lane-fault-eco``, flow variant ``lane_fault``), at
commit 7586f54 with the fill bookkeeping and the scan-input tie of the
following commit. The start database is the result of the 1.0.1 ECO round in
build/, the layout of r3-rebuild, which s4-signoff signed off and which
m2-make-signoff rebuilt with the same figures.

The patched copy of the RTL was synthesized with the release's script and
settings, and ``scripts/eco_compare.py`` compared it with the released
netlist register by register, with a Yosys equivalence run per register
cone. It found the 36 bits of the four missing-marker counts and the four
``lane_fault`` bits changed, and the 8 flops of the blame counts new. No
other register differs. The ECO script (flow/lane_fault_eco.tcl) then took
the cones of those registers out of the routed database where they fed
nothing else, added the new cones from the patched netlist, swapped the new
flops to their scan twins, gave them the clock leaf of their nearest
neighbour on the ungated branch, and stitched them into that neighbour's
scan chain. Only the new cells were placed, with every other cell locked.

::

    Lane-fault ECO summary
      cells removed       117
      cells added, logic   485
      cells added, flops     8
      cells added, buffers   1
      nets rerouted       734 (674 touched, 60 neighbours moved by the router)
      fill cells removed 2552 before placement, all gaps filled again
      Scan chain  0: core_clk    863 flops,   2033 um of hops
      worst setup slack    20.6 ps before,   20.5 ps after (slow)
      worst hold slack     12.5 ps before,   12.5 ps after (fast)

The new cones are larger than the logic that changed, because each is
copied whole from the patched netlist and shares nothing with the cones
that stay. All 8 new flops sit beside the alignment logic in the west
strip, so they joined chain 0, which grows from 855 to 863 flops. One hold
buffer was added, ahead of a scan input on the new chain links.

Routing
-------

The stage removes the wires of the 674 touched nets and lets the detailed
router finish the block, as the 1.0.1 ECO round does. It routed with no
violation in 23 minutes (14 minutes on a quiet machine in the first trial),
and moved the wires of 60 nets that the change did not touch, counted
against the wires at the start. Two of them are clock leaf nets, whose tree
cells and sinks stay as they were. An attempt to hold every untouched net's
wires as fixed shapes while the touched nets were routed was dropped. It
failed twice in the router's setup, once on a guide that no longer reached
its net's pins (DRT-0218) and once on a script error, and the plain route
already kept the neighbours' moves small.

The stage was then rebuilt from an empty ``lane_fault`` folder with the same
scripts, and its summary came out line for line the same.

Sign-off
--------

A first sign-off run of the configuration signoff/gayal_dpc_lane_fault.toml
on this layout was cut short after about 8 minutes, because the stage was
being rebuilt from an empty ``lane_fault`` folder under it, to show that it
repeats from the committed scripts. Until then it passed lock, rebuilt
(the ECO's abstract LEF equals the committed one), placement, size,
structure, grid, design, coverage, bench, macros, electrical, crossings,
equiv, slack, corners, frozen (117 removed cells and 8 added flops, as
listed), lvs, rtl, gatesim and mutants (29 of 30 and 20 of 20). DRC could
not run, because the GDS had been removed, and the power, IR drop, clocks,
parasitics and record checks and the own checks did not finish. It is no
sign-off.

A second, full run on the rebuilt layout, with ``--record``
(``make signoff-lane-fault SIGNOFF_FLAGS=--record``), ran every check of the
configuration. Of its lines that were read while it ran, lock, rebuilt,
placement, size, structure, grid, design, macros, bench, coverage, equiv,
crossings, parasitics, electrical, slack, corners, gatesim, routing,
exceptions, clocks, constrained, sdc, rtl, power, drc (the default draw, 69
of 345 windows), mutants, ir and goals (5 of 5) passed, and antenna and
levels had nothing to judge. Its goal check counted 850 nets rerouted
(every net whose wires differ from the start database, against the goal of
900), more than the ECO's own 734, which counts only the nets that the
script touched and the neighbours whose wires the router moved. It wrote the layout's figures to
runs/signoff.csv under gayal_dpc_lane_fault, committed with 2396286:

.. list-table::
   :header-rows: 1

   * - Figure
     - m2-make-signoff (1.0.1)
     - l1-lane-fault-eco (1.1)
   * - Worst setup slack, SS, functional
     - +20.58 ps
     - +20.46 ps
   * - Worst hold slack, FF
     - +9.49 ps
     - +9.60 ps
   * - Power over the full-load window, TT
     - 188.17 mW
     - 188.23 mW
   * - Cell area
     - 9,494.9 um2
     - 9,531.9 um2
   * - Wire length
     - 384,928 um
     - 387,112 um
   * - Cells after synthesis
     - 64,627
     - 64,579
   * - Timed endpoints
     - 49,669
     - 49,709

The lines of frozen, lvs, faults and record, the verdict, the run of the
standby window and the own checks were not read before the machine that ran
them was replaced, and its build folder, with report.json and the logs, went
with it. This run is therefore no sign-off, and the figures above are only
those that the record wrote. The clock tree, IR drop and shift-mode figures
of the ECO layout, and the table against m2-make-signoff for them, come from
the clean-checkout run of ``make signoff`` that is still to finish.

Since
-----

The full sign-off of release 1.1 with its own checks, the further DRC draws
over the windows that hold a change, the six pairs of timing models with
their read-back and ``make signoff`` from a fresh clone were run later, on a
new machine, in m3-make-signoff. Its ECO repeated this one's summary but for
the router's neighbours (63 against 60), and its sign-off counted 853 nets
rerouted against 850 here.
