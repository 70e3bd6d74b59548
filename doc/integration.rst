GAYAL-DPC integration notes
===========================

``gayal_dpc`` is one hard block per line lane. It takes the four host lanes
on its west edge, aligns them, corrects and filters 24 PAM4 symbols per core
cycle, and drives the 4-way interleaved DAC's serializer from its east edge
with 24 8-bit codes and a frame strobe. Control and status, the resets and the
scan ports are on the south edge. The function of each port is in "GAYAL-DPC
interface", and the design behind it in "GAYAL-DPC specification".

Ports and budgets
-----------------

The budgets below are for the functional mode at SS (0.63 V, 100 C). They
count from the mean clock arrival at the block's port registers, so the
block's own clock insertion lies between the clock pin and these figures, and
the Liberty models include it. Every port is timed with a
``BUFx4_ASAP7_75t_L`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 24 12 14 25 25

   * - Port
     - Edge
     - Clock
     - Outside the block
     - Inside the block
   * - ``lane_dataN[49:0]``
     - West, beside ``lane_clkN``
     - ``lane_clkN``
     - Valid 1.5 ns after the rising edge, may change from 0 ns
     - 2,151.7 ps to the buffer flops
   * - ``dac_code[191:0]``, ``dac_frame``
     - East, slot 0 southmost
     - ``core_clk``
     - 425 ps to the serializer flops
     - 488.2 ps from the port register
   * - ``mute``
     - South
     - ``core_clk``
     - 520 ps
     - 393.2 ps to the mute register
   * - ``stat_*``
     - South
     - ``core_clk``
     - 520 ps
     - 393.2 ps from the status registers
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - South
     - ``core_clk``, test clock in shift
     - 20% of the period
     - 80% of the period, less the setup uncertainty
   * - ``rst_core_n``, ``lane_rst_nN``
     - South
     - Asynchronous
     - None
     - 850 ps to the first synchronizer stage

The inside figures are the period less the outside delay and the setup
uncertainty (28 ps on ``core_clk``, 113 ps on the lane clocks and in shift).
Hold uses 10 ps of uncertainty and is closed at FF as well. In the functional
mode ``scan_en`` must be held low.

Clocks
------

``core_clk`` runs at 1.0625 GHz (941.176 ps) from the line transmit PLL. The
four lane clocks run at 265.625 MHz (3764.706 ps), each recovered by its host
receiver. They are frequency-locked to the core reference, but their phase is
unknown and wanders, so the block treats them as asynchronous to
``core_clk`` and to each other. Only the Gray write pointers and the buffer
words they qualify cross, inside the block.

Insertion is at most 350 ps and skew at most 80 ps in each domain, at SS and
FF, which matches the other three instances on the chip. In shift mode the
tester drives all five clock ports at 100 MHz under the same clock names.

Lanes
-----

The host must send each lane's alignment marker in one word of every 64, in
the same frame position on all four lanes, with at most 4 words of skew
between the earliest and the latest lane at lock, and at most one word of
wander either way afterwards. Only lane 0's configuration bit is used, and an
idle configuration bit must be all zeros.

A lock taken with more than 4 words of skew is not promised to hold. The
block may run, drop lock with a lane fault and relock, or stay unlocked
(specification, section "Lock").

Resets and power-up
-------------------

The resets are active low and may be asserted at any time. Each is
synchronized on its own clock, and each lane reset also on ``core_clk``, so
the core sees a lane reset even with the lane clock stopped. ``rst_core_n``
must stay low across at least two rising ``core_clk`` edges, and a lane reset
across at least three rising edges of its running lane clock.

At power-up the chip must:

#. Hold ``mute`` high, and assert ``rst_core_n`` and the four lane resets
   with ``core_clk`` running.
#. Start the lane clocks and release the resets, then wait for
   ``stat_locked``.
#. Load the tables with TABLE packets, and the nominal levels and
   coefficients if their defaults do not fit.
#. Send MUTE with data 0 and release the ``mute`` pin.

A packet takes one marker frame of lane 0, 64 lane words or 240.9 ns. Loading
the same table into all four phases (address bit 10) takes 256 packets, about
61.7 us, and a separate table per phase takes 1,024 packets, about 247 us.
The table macros come up with unknown contents, and a word read from them
cannot set ``stat_parity_err`` while the port is muted.

The configuration mute bit is 1 after every core reset, so step 4 needs the
MUTE packet as well as the pin. A core reset also returns the levels and
coefficients to their defaults, while the tables keep their contents, so
after a core reset the chip repeats steps 3 (levels and coefficients only)
and 4. After a lane fault the block relocks and keeps its configuration, and
a CLEAR packet clears the sticky flags.

Hand-off views
--------------

The block is handed back with these views:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - The routed block. The 24 table macros have no layout in the kit and
       appear by their abstract only, so their layout must be merged at the
       chip level.
   * - LEF
     - The abstract, with signal pins on the edges above and supply pins on
       M9. The block uses M1 to M9, so no chip routing passes over it.
   * - Liberty
     - Timing models for the ``func`` and ``shift`` modes at SS and FF.
   * - Netlist
     - The final gate netlist with the scan chains stitched.
   * - SPEF
     - Parasitics of the routed block.
   * - SDC
     - The constraints of both modes, by clock and interface.

The Gray-bus report (bit-to-bit spread and source to first synchronizer) and
the standby-power report go with them.

Estimates
---------

The table macro has only a typical timing and power view. It is derated by
10% at SS and FF, and the figures that rest on it are estimates: the E4 read
stage, the half-cycle macro write, the hold buffers on the macro read inputs,
the Liberty arcs through those paths, the macro power in the standby and
full-load figures, and the 3 mW per macro assumed for the IR drop. The
outline of about 27,000 um2 (208 x 130 um) is an estimate until the first
synthesis sets it, and so is the standby figure until the power run with the
workload activity.
