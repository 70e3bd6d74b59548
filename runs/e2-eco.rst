e2-eco
======

The scripted ECO round (``make eco``, flow/eco.tcl) on the routed layout of
r2-route, at commit a9ac35b. It is the layout that sign-off and the hand-off
views read (run s2-signoff).

The round found nothing left of the two classes that e1-eco had to carry.
Every scan port already met its own buffer from the stitching stage, and
shift-mode hold was positive before repair (+7.0 ps at FF), because the flow
now times the lane chains' ports on their lane clocks and repairs them.
What remained were the last few misses inside the hold margin and one slew
net:

::

    Buffers on 0 scan ports:
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
    [INFO RSZ-0046] Found 19 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    Wires removed from 13 nets
    [INFO DRT-0199]   Number of violations = 56.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

The slew repair now reads the extracted parasitics. A first round of this
run repaired from global-route estimates, as e1-eco did, and reported 21 SE
pins of the scan enable tree at up to 343 ps after repair; repair_design had
skipped that tree because shift mode holds ``scan_en`` at 1, and the
extracted slews of those pins were under the limit. That round was stopped
before its detailed routing, and the script changed to repair from the SPEF
with the case on ``scan_en`` lifted.

.. list-table::
   :header-rows: 1

   * - Figure
     - e1-eco on r1-route
     - e2-eco on r2-route
   * - Scan port buffers added
     - 11
     - 0
   * - Slew buffers added
     - 4 on two nets
     - 2 on one net
   * - Hold buffers added, shift mode
     - 31
     - 5
   * - Shift hold at FF before the round
     - -21.1 ps
     - +7.0 ps
   * - Nets rerouted
     - 86
     - 13
   * - Detailed routing, wall time
     - 11.4 minutes
     - about 20 minutes

The detailed router still revisits the whole block, however small the
change, so most of the round's time is routing.
