pg1-grid-m7
===========

s1-signoff missed the drop limit on both rails and found 106 DRC markers in
the supply grid. Both came from flow/pdn.tcl. The M8 and M9 straps were
1.6 um wide at a 21.6 um pitch, and the only way down from M8 was a via stack
from M8 to the 0.12 um M5 straps, one every 21.6 um along each. A macro's
current ran along M6 out of the macro's halo, down to a core M5 strap and up
that thin strap to the next M8 crossing. Each stack also left M6 and M7 pads
as tall as the M8 strap, 1.6 um, where M6 allows at most 0.544 um (M6.W.2),
and its V7 cuts lacked enclosure on those pads (V7.M7.EN.1).

The new grid (specification, section "Power grid") joins only adjacent
layers. M7 straps of 0.544 um at a 5.4 um pitch per net cross every M6 strap
and every macro, M8 and M9 straps of 1.6 um come every 10.8 um per net, and
the macro grid's M5 straps are 0.216 um at 1.44 um. A first version with M7
in the macro grid stopped in pdngen, which could not close the 0.8 um
channels between vertically adjacent macro halos (PDN-0179), so M7 stays in
the core grid only.

The drop was judged on the cells and power of r1-route. The script took the
routed database of e1-eco, removed the supply wires and pins, and built the
new grid with flow/pdn.tcl. Signal wires stay where they were, so this
database is only good for the drop figure. Sign-off's drop check ran on it
with the constraints of that netlist (``--only ir``). The deck ran on the
floorplan database of the current netlist with the new grid, its taps and
macros, and no other cells (``--only drc``), at three seeds of the sampled
windows.

::

    PASS  ir           2 of 2 items passed, 680 s
            note: static, with ideal supplies: VSS over its 20 pin shapes on M9; VDD over its 20 pin shapes on M9
    FAIL  drc          3 of 5 items passed, 276 s
            fail pending/rule/M6.W.2: nothing fails under the pending row gayal_dpc:drc:rule/M6.W.2: remove the row
            fail pending/rule/V7.M7.EN.1: nothing fails under the pending row gayal_dpc:drc:rule/V7.M7.EN.1: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - s1-signoff
     - pg1-grid-m7
   * - Drop on VDD
     - 3.22% (22.5 mV)
     - 0.77% (5.4 mV)
   * - Drop on VSS
     - 3.31% (23.2 mV)
     - 1.33% (9.3 mV)
   * - Worst point
     - table macros of slots 20 and 16
     - clock tree buffers near (165, 90) um
   * - M6.W.2 markers
     - 97
     - 0
   * - V7.M7.EN.1 markers
     - 9
     - 0
   * - M9 straps per net
     - 10
     - 20

The worst point moved from the macros to the densest clock buffers, so the
macro path is no longer the limit. Unchecked here: the drop on the routed
layout of the new grid with its own hold and repair cells, and the deck on
a routed layout (the full sign-off run of the next routed layout covers
both).
