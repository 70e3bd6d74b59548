p3-place-taps2-norout
=====================

Global placement was the longest step of the flow, 582 s of placer time in
p2-place-taps2-half, and more than half of its iterations came from the
routability mode. The mode spreads cells where its own congestion estimate
runs high, but global routing of both earlier runs found no overflow at all,
with 16% of the M2 to M7 resources in use. This run turned the mode off
(``GPL_ROUTABILITY_DRIVEN`` = 0) and started again from the floorplan of p2.
Timing-driven placement stayed on.

::

    p2  Took 582 seconds: global_placement -density 0.62 ... -routability_driven -timing_driven ...
    p3  Took 276 seconds: global_placement -density 0.62 ... -timing_driven ...
    p3  Final congestion report: Total 3896612 648248 16.64%  0 / 0 / 0

.. list-table::
   :header-rows: 1

   * - Figure
     - p2-place-taps2-half
     - p3-place-taps2-norout
   * - Global placement step, wall time
     - 11:54
     - 7:03
   * - core_clk WNS, TNS
     - +75.7 ps, 0
     - +73.2 ps, 0
   * - Worst lane clock
     - +205.5 ps
     - +164.0 ps (lane_clk0)
   * - Hold, ideal clocks, SS
     - -10.3 ps
     - -11.1 ps
   * - Global routing use, overflow
     - 16.62%, 0
     - 16.64%, 0
   * - Wire length after global routing
     - 474,975 um
     - 475,831 um
   * - Cells, taps aside
     - 58,342
     - 58,327

The core clock and the routing are unchanged within noise, and the step is
five minutes shorter, so the mode stays off. The lane clocks lost 41 ps on
the scan enable path into the lane buffers, which still leaves 164 ps.

Left unchecked: routing after the clock tree and hold buffers, which will add
demand. The figure to watch is the overflow of the first global route.
