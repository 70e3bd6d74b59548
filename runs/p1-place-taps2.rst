p1-place-taps2
==============

The first run at ``TAPS`` = 2 went from synthesis through detailed placement
with the flow as it stood: scan swap after the floorplan, chains stitched after
global placement, timing-driven and routability-driven global placement at a
density of 0.62, and no timing repair beyond the placer's own. Timing is at SS
in functional mode with ideal clocks, 5% derates and the specification's
uncertainty. The RTL is that of commit 14c78f3.

Every data stage from E1 to E9 had more than 250 ps of slack. The only failing
endpoints were the mask pins of the table macros. All 368 of them sat on one
path: the channel's write-port register for the half select drove the 64 mask
pins of each of the channel's six macros, 384 pins spread over two columns
100 um tall. The buffer tree that repair built for it was five levels deep, and
the macro takes the mask on the falling edge, half a cycle after the register
loads.

::

    table_port[152]$_DFF_P_/QN (SDFHx3_ASAP7_75t_SL)         63.3
    place7783/Y (BUFx5_ASAP7_75t_L)           fanout  5     114.8
    place7782/Y (BUFx24_ASAP7_75t_L)          fanout 27     204.4
    place7781/Y (BUFx6f_ASAP7_75t_L)          fanout  8     287.0
    place7779/Y (BUFx6f_ASAP7_75t_L)          fanout  2     338.9
    place7778/Y (BUFx24_ASAP7_75t_L)          fanout 31     413.6
    u_slot_2.u_table.u_macro/wmask_in[31]                   434.7 arrival
    required at the falling edge                            392.6
    slack                                                   -42.1

Global routing of the placed database (M2 to M7, adjustment 0.25) found no
overflow at 16.2% use, with M2 and M3 at 28%. The layout picture showed each
pair's slots in and around its own channel, with the lane buffers in the west
strip and the port registers along the east edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core_clk WNS, TNS
     - -42.1 ps, -5,326 ps on 368 endpoints
   * - Worst lane clock
     - +191.2 ps (lane_clk1)
   * - Worst data stage
     - E1, +289.6 ps
   * - Hold, ideal clocks, SS
     - -10.8 ps
   * - Global routing overflow
     - 0

The WNS was already within the placement target of -47 ps, but the whole
negative slack came from one fanout, which the clock tree and routing would
only make worse. The fix went into the RTL (run p2-place-taps2-half).

Left unchecked: hold, which is repaired after the clock tree, and the clock
tree itself.
