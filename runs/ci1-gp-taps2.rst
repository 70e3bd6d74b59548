ci1-gp-taps2
============

``make ci-flow`` builds the block in an empty folder of its own (build/ci)
from synthesis through global placement, with the placement checks as a hook
after the scan chains are stitched. It then runs the early sign-off checks and
``scripts/check_floorplan.tcl`` on the globally placed database. This run used
the settings of p3-place-taps2-norout and the RTL of p2-place-taps2-half, on 8
cores, with the metrics reports skipped.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Synthesis, including the database of the netlist
     - 4:56
   * - Floorplan, macros, taps and power grid
     - 3:03
   * - Placement of the pins and the first global placement
     - 1:05
   * - Global placement with stitching and checks
     - 6:01
   * - Early sign-off checks
     - 2:15
   * - Floorplan checks
     - 0:42
   * - Total
     - 18:02

About 14 s of each ORFS step goes to the flow's own start-up, which is where
the steps' totals exceed their tools' times. The metrics reports are skipped
because they took 2 to 3 minutes a stage in the p runs. The CI flow stays
under its 20 minutes, and global placement alone is 6 minutes. Resizing and
detailed placement (6.5 minutes more with their reports in p3) run outside CI
with ``make place``.
If the budget tightens, the early checks are the next to move to a nightly
run, since the flow's own hook already catches unconstrained endpoints and
names that match nothing.

The globally placed database timed exactly as that of p3-place-taps2-norout
(core_clk +82.0 ps, worst lane clock +163.5 ps, hold -10.9 ps at SS with
ideal clocks), so the flow repeats from an empty folder. The early checks
ended PARTIAL with lock, placement (taps), exceptions, constrained and sdc
passed, and ``check_floorplan.tcl`` passed. Cells in macro halos are not
judged at global placement, where the placer still overlaps them, but rows
in the halos are.

Checks seen to fail
-------------------

Each check was run once on a broken copy made outside the repository. The
flow checks ran alone on the globally placed database of p1-place-taps2,
which ``flow/checks.tcl`` allows.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - Functional SDC without the DAC port budget
     - FLW-0831, 193 output ports missing set_output_delay and 193
       unconstrained endpoints
   * - SDC that adds an output delay on a port ``dac_strobe``
     - FLW-0839, port 'dac_strobe' not found
   * - Database with macro u_slot_0 moved by 27 database units
     - FLW-0834, macro off the placement grid
   * - Database with one cell's VDD pin disconnected
     - FLW-0836, _051400_/VDD is not on a POWER net
   * - Copy of the flow settings with ``MAX_ROUTING_LAYER`` = M8
     - check_floorplan, signals are routed up to M8, not M7
   * - Database with the slot 4 macro turned to R0
     - check_floorplan, macro orientation, its column and rows in its halo

Every case stopped with a nonzero exit (FLW-0830 for the flow checks).
Left unchecked in CI: timing slack, which only the placed runs report, and
everything after global placement.
