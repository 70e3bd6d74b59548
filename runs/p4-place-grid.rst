p4-place-grid
=============

This is the placement of the netlist with the lane side's applied-reset
synchronizer (four more core flops), on the floorplan with the grid of
pg1-grid-m7, with the scan ports buffered at stitching (sc1-scan-order) and
design repair 30% under the slew limit. Everything else is as in
p3-place-taps2-norout. The timing below is from ``make stage-slack`` on
3_place.odb, with ideal clocks at SS.

::

    core_clk   setup worst slack     95.9 ps
    core_clk   hold  worst slack      8.4 ps
    lane_clk0  setup worst slack    186.9 ps
    write      95.9 ps        0          0.0 ps  u_slot_2.write_half$_DFF_P_/QN to u_slot_2.u_table.u_macro/wmask_in[63]
    Scan port buffers: 24

.. list-table::
   :header-rows: 1

   * - Figure
     - p3-place-taps2-norout
     - p4-place-grid
   * - core_clk WNS, TNS
     - +73.2 ps, 0
     - +95.9 ps, 0
   * - Worst lane clock
     - +164.0 ps
     - +186.9 ps
   * - Cells, without taps
     - 58,327
     - 56,997
   * - Scan ports without a buffer of their own
     - 11 (counted on r1-route)
     - 0

The floorplan check passes after its supply rule was changed to allow the
M7 straps and to fail on any M6 or M7 supply shape wider than 0.544 um; the
old rule failed this database on the M7 straps, as intended. Not checked
here: congestion, which is judged at global route.
