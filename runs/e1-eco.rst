e1-eco
======

An ECO round on the routed layout of r1-route, for the three sign-off
misses of s1-signoff that need no new power grid: hold in shift mode on the
lane scan inputs, the scan ports without a buffer, and 18 pins over the slew
limit. ``make eco`` (flow/eco.mk) runs flow/eco.tcl on the base variant's
6_final.odb and writes the result as 6_1_fill.odb of the flow variant
``eco``. The stock final report and GDS merge of the flow then run on it
unchanged.

Cause and fix
-------------

The lane scan chains were stitched after the flow had buffered the ports,
so ``scan_in[8]`` to ``[11]`` drive the first flop of their chain directly,
and six lane chains end on a flop output at their ``scan_out`` port. The
flow repairs hold in functional mode only, where these ports are timed on
core_clk, and in shift mode on their own lane clock the inputs missed hold
by up to 24.5 ps. The slew misses are on two nets only, whose global-route
estimate stayed under the limit:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Pins over 320 ps
     - Worst slew
   * - ``channel_write[143]``
     - INVx1 ``_052503_``
     - 5
     - 360 ps
   * - ``_003692_``
     - SDFHx1 ``u_slot_7.sample[2]``, output QN
     - 13
     - 339 ps

The script reads the routed database with the flow's SPEF in each corner and
the shift-mode constraints (their slew limits equal those of functional
mode). It then removes the fillers, opens incremental global routing and
makes three edits:

- A buffer on every scan port that meets a flop or gate, found by query
  (BUFx2 on inputs, BUFx4 on outputs). insert_buffer appends a number to
  the name it is given, so these are ``scan_in_buffer_8NNNNN`` and so on.
- repair_design at a slew margin of 10%, on global-route parasitics.
- repair_timing for hold in shift mode with a 15 ps margin.

Cells that existed before and kept their master are locked around detailed
placement, so only the new buffers move. Wires are removed from every net
whose pins changed or moved, and incremental global routing, detailed
routing, filler placement and global_connect follow.

Results
-------

The round added 46 cells (11 port buffers, 4 slew buffers on two nets and
31 hold buffers), moved none of the old cells and took wires off 86 nets.
The slew buffers cleared the 13 pins of ``_003692_``. Detailed routing took
11.4 minutes on 8 threads and ended clean:

::

    [INFO DRT-0199]   Number of violations = 78.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off ran with ``--only timing,electrical`` on the variant ``eco``:

::

    PASS  parasitics   3 of 3 items passed, 235 s
    FAIL  electrical   11 of 14 items passed, 235 s
    FAIL  slack        36 of 39 items passed, 237 s
    PASS  corners      11 of 11 items passed, 237 s
    PASS  exceptions   3 of 3 items passed, 749 s
    PASS  constrained  19 of 19 items passed, 749 s
    PASS  clocks       34 of 34 items passed, 750 s
    PASS  sdc          26 of 26 items passed, 750 s
    SIGNOFF FAIL gayal_dpc (not signed off): 6 passed; failed: slack, electrical; ...

The three slack items that fail are the pending rows for shift hold, which
have nothing under them any more, and the same holds for the port buffer
row. Slack below is sign-off's worst over all endpoints:

.. list-table::
   :header-rows: 1

   * - Figure
     - r1-route
     - e1-eco
   * - Setup slack, func SS
     - +14.5 ps
     - +14.5 ps
   * - Hold slack, func FF
     - +9.0 ps
     - +8.9 ps
   * - Hold slack, shift SS, TT, FF
     - -24.5, -23.7, -21.1 ps
     - +24.8, +20.0, +8.9 ps
   * - Setup slack, shift SS
     - +434.6 ps
     - +424.7 ps
   * - Scan ports without a buffer
     - 11
     - 0
   * - Pins over the 320 ps slew limit, func and shift SS
     - 18, worst 360 ps
     - 5, worst 360 ps
   * - Wire length, vias
     - 399,155 um, 659,729
     - 399,450 um, 660,229

Five slew misses remain, all on ``channel_write[143]``, which the round did
not touch. repair_design works on global-route estimates with a 288 ps
target and did not pick this net up, although its extracted slew is 360 ps.
An upsize of its driver ``_052503_`` (INVx1), chosen from the extracted
slews, is still to be done.

Unchecked
---------

Only the timing group ran. The layout, deck and function checks (routing,
DRC, LVS, equivalence, gate simulation, IR drop) were not run on this
variant, and its GDS is not yet compared with the database. The drop and
the grid DRC markers of s1-signoff are unchanged by this round, because they
need a new power grid.
