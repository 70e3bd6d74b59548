c3-cts-first-branch
===================

This run rebuilds the clock tree with the clock gates held at the first branch,
macro clock pins on drivers of their own, and a balancing step that reads the
slow corner alone and works on whole subtrees. It started from the placed
database of the current RTL, with its four more core flops. The figures for
c2-cts-balanced are from the placed database before that change.

In c2 the tree builder moved every clock gate towards its own registers, up to
70 um from the first branch (``u_chan_gate_2.u_icg`` ended at x = 178.9 um).
The pre-tree hook now puts the eight gates on legal sites at the branch, the
channel gates in one column and the write gates in the column west of it, and
sets them FIXED before ``clock_tree_synthesis``. From the branch, each gate
drives a longer wire to its subtree, and the library's x1 gate needed over
50 ps for it (111.9 ps of slew at ``u_write_gate_0.u_icg/GCLK``). The hook
therefore swaps the gates to ``ICGx4_ASAP7_75t_L`` (``CLOCK_GATE_CELL``), which
has the same function and pins.

The macro clock pins were hung directly on the nearest register leaf in c2,
and each 25 fF pin slowed every register on that leaf. Each read clock pin now
gets a ``BUFx8_ASAP7_75t_SL`` (``READ_CLOCK_BUFFER``) and each write clock pin
an ``INVx8_ASAP7_75t_SL`` (``WRITE_CLOCK_INVERTER``) beside the macro, both fed
from the net that feeds the nearest register leaf, at the same depth as the
leaf buffers. On the long nets of the write gates' trees, an ``INVx3`` took
about 70 ps to drive its pin from the slow input edge, against about 40 ps for
the leaf buffers beside it.

The balancing step in c2 timed the write clock pins with both corners loaded
and took the worst path, which at an inverted clock pin could be the fast
corner's. Arrivals are now read from the slow corner's own path at each pin.
In a trial of this hook, both readings agreed at all 24 write clock pins, so
the fault did not show again, but the step no longer depends on it.

Balancing
---------

The step walks the core_clk tree from the top. A buffer, inverter or gate
whose whole subtree is late, with its centre more than 13 ps after the target,
moves up one level, or is upsized where it cannot move. One whose whole
subtree is as early gets a ``BUFx2_ASAP7_75t_L`` ahead of it, and so does an
early register on a net that also feeds tree buffers. The target is the leaf
centre three quarters of the way up, because a late subtree can only move up
by a whole buffer delay. A pass that leaves the sinks spread more than 5 ps
wider than the best pass is undone, and balancing stops there. On this
database:

::

    Clock balance pass 1: sinks 262.3 to 349.4 ps, target 291.0 ps, 76 nodes changed
    Clock balance pass 2: sinks 272.7 to 329.2 ps, target 291.0 ps, 34 nodes changed
    Clock balance pass 3: sinks 267.0 to 332.6 ps, wider than the best pass, 34 changes undone

That added 51 delay buffers to the 5 that the tree builder inserted.

The first version of the step, with the median leaf as target, no undo and no
limits on where a node could move, passed on the earlier placed database
(skew 47.6 ps at SS) and failed on this one. Its later passes moved the
slow ``INVx3`` write clock drivers up onto the long nets of the write gates'
trees, and could hang nodes on nets driven by its own delay buffers. The
spread grew from 77 ps after pass 2 to 212 ps at pass 4 and 159 ps at
pass 6. Timing repair then ran on that tree (column "First version" below).
A net driven by a delay buffer now takes no more loads, and the undo keeps a
pass like that from standing.

Results
-------

The figures come from the project's clock tree report on the database after
the tree stage, with parasitics estimated from placement and clock wires on
M5. That model put c2's insertion within 1 ps of the routed layout
(r1-route), and the report now uses it when no SPEF is given. Timing is from
one corner loaded per session.

::

    SS core_clk: 6883 sinks, insertion 329.1 ps at u_slot_22.u_table.u_macro/wclk, earliest 272.4 ps at u_slot_19.tap[1].coefficient[9]$_SDFFE_PN0P_/CLK, skew 56.7 ps
    FF core_clk: 6883 sinks, insertion 212.5 ps at u_slot_12.u_table.u_macro/wclk, earliest 169.8 ps at u_slot_19.tap[1].coefficient[9]$_SDFFE_PN0P_/CLK, skew 42.7 ps
    CLOCK_TREE PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - c2-cts-balanced
     - First version
     - c3-cts-first-branch
   * - core_clk arrival, skew at SS
     - 253.6 to 328.7 ps, 75.1 ps
     - 260.5 to 441.5 ps, 180.9 ps
     - 272.4 to 329.1 ps, 56.7 ps
   * - core_clk arrival, skew at FF
     - 152.2 to 217.1 ps, 64.9 ps
     - 146.3 to 336.9 ps, 190.6 ps
     - 169.8 to 212.5 ps, 42.7 ps
   * - Write clock pins at SS
     - 253.6 to 317.8 ps
     - up to 441.5 ps
     - 278.4 to 329.1 ps
   * - Write clock pins at FF
     - not measured
     - up to 336.9 ps
     - 170.5 to 212.5 ps
   * - Lane clocks, largest skew at SS
     - 8.9 ps
     - not measured
     - 14.4 ps
   * - Setup WNS, TNS at SS
     - +31.1 ps, 0
     - +27.1 ps, 0
     - +21.5 ps, 0
   * - Hold WNS at FF
     - +13.5 ps
     - +16.9 ps
     - +11.8 ps
   * - Hold buffers
     - 8,344
     - 6,801
     - 6,651
   * - Standby power share
     - 9.6%
     - not measured
     - 10.1%
   * - Clock gates
     - x = 83.2 to 178.9 um, beside their registers
     - at the first branch
     - at the first branch, x = 105.5 to 107.5 um, y = 69.7 to 70.5 um, FIXED

The hold buffer counts of the last two columns include the scan chain reorder
that now runs between balancing and timing repair. The lane clock trees are
the tree builder's own and the step does not touch them. The standby share is
from placement parasitics on the tree-stage database, where c2's 9.6% was from
the routed layout. With the first version on the earlier database it was
9.5%. The rise to 10.1% is in the clock share while muted (2.40 mW against
2.19 mW). The stage took 9:20 on 4 threads without the metrics reports.

Non-default rule
----------------

The tree nets keep ``-apply_ndr none``. On the routed layout of r1-route, we
compared each clock net's wire delay at SS from the SPEF with the M5 estimate
on the same database. Trunk nets (above the gates) came out +0.3 ps on
average, branch nets +0.3 ps and leaf nets +0.5 ps. The largest trunk
difference was +13 ps, on the long ungated net to the DAC strip
(``clknet_3_6__leaf_core_clk_regs``, 46.1 ps routed against 33.2 ps
estimated). The 11.4 ps that routing added to the skew came from the early
end, where cell and port delays fell by about 10 ps at the write clock pin of
``u_slot_20``. At the latest sink, the DAC strip's trunk wires added 10 ps,
and its cell and port delays fell by as much. A rule of double width and
spacing on the trunk and branch nets would therefore have bought little skew.

The first branch adds long branch nets, from the gates out to the channels,
that c2 did not have. The first version's tree on the earlier placed database
was therefore also global-routed, without repair, and timed with the
global-route parasitics. The same was done for c2's tree, to compare with its
routed result:

.. list-table::
   :header-rows: 1

   * - core_clk
     - c2, global route
     - c2, routed (r1)
     - First branch, placement
     - First branch, global route
   * - Arrival, skew at SS
     - 252.1 to 360.8 ps, 108.7 ps
     - 243.0 to 329.5 ps, 86.5 ps
     - 262.3 to 309.9 ps, 47.6 ps
     - 266.8 to 364.8 ps, 98.0 ps
   * - Arrival, skew at FF
     - 150.1 to 246.4 ps, 96.4 ps
     - up to 222.7 ps, 79.3 ps
     - 156.0 to 199.9 ps, 44.0 ps
     - 163.7 to 237.1 ps, 73.4 ps

Global route is pessimistic on clock nets. It left c2's tree 31 ps later and
22 ps more skewed than the routed layout. On the same model, the first-branch
tree has 11 ps less skew at SS and 23 ps less at FF than c2. Its worst nets
are the outputs of the gates for channels D and C (``u_chan_gate_3.gated_clk``
with 53.7 ps of wire delay against 10.3 ps estimated, ``u_chan_gate_2.gated_clk``
with 39.8 ps against 10.7 ps), whose guides step between M4, M5 and M6. If the
routed layout shows about half that excess, as c2's long net did, the two
channels' registers arrive 15 to 25 ps later than estimated. These two nets
are the candidates for a rule of their own if the routed tree misses its
limit. Such a rule would be assigned after timing repair, since repair
stopped with ODB-0445 on tree nets that had one.

Left unchecked here: the routed tree itself (detailed routing was not run),
and global route of this run's tree.
