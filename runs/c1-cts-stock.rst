c1-cts-stock
============

The first clock tree started from the placed database of p3-place-taps2-norout.
The tree builder ran with the clock wire model of M5 (the platform's default is
51 ohm/um against the layer's 19), SLVT buffers of x12, x8 and x4, and the
eight clock gates moved to the middle of the die beforehand. The table macros'
clock pins were taken off their nets before the tree was built. Afterwards each
read clock pin was joined to the nearest leaf of its channel gate's tree, and
each write clock pin got its own inverter beside the macro, fed from the
nearest leaf of its write gate's tree. The channel's shared write clock
inverter from synthesis was removed. The constraints were then read again
against the built tree, and setup and hold were repaired at SS and FF with
margins of 10 ps and 20 ps.

Timing closed, but the tree did not. The builder balanced the eight gated
subtrees against the ungated registers only roughly, and the write clock pins
came out late against their own trees:

::

    SS core_clk: 6875 sinks, insertion 441.8 ps at u_slot_2.u_table.u_macro/wclk, skew 170.9 ps
    SS core_clk: 48 macro clock pins from 302.2 to 441.8 ps
    FF core_clk: 6875 sinks, insertion 300.9 ps at u_slot_3.u_table.u_macro/wclk, skew 122.4 ps
    CLOCK_TREE FAIL: SS: core_clk insertion 441.8 ps over 350, core_clk skew 170.9 ps over 80; FF: core_clk skew 122.4 ps over 80

Those lines use the platform's clock wire model. With the M5 model the
subtrees at SS spread as follows:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Arrival at SS
   * - Ungated registers
     - 641
     - 272.6 to 328.7 ps
   * - Channel gate subtrees
     - 4 x about 1,180
     - 264.0 to 310.0 ps
   * - Write gate subtrees
     - 4 x 361
     - 259.6 to 345.1 ps
   * - Read clock pins
     - 24
     - 283.1 to 317.7 ps
   * - Write clock pins
     - 24
     - 322.8 to 405.2 ps
   * - Lane clock trees
     - 4 x 409
     - 104.3 to 123.0 ps

The gates hung at different depths of the core_clk tree (105 to 157 ps), which
is where most of the spread between subtrees comes from. The fix is run
c2-cts-balanced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS at SS (placement parasitics)
     - +25.1 ps, 0
   * - Hold WNS at FF
     - +12.4 ps
   * - Hold buffers
     - 8,319
   * - Stage wall time
     - 12:44

Most hold buffers sit on scan paths, where each flop's output feeds the next
scan input directly. This database was routed as a check of the routing flow
(run g1-groute), and was not taken further.
