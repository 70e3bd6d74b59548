s1-signoff
==========

The first full sign-off run, on the routed layout of r1-route (the flow's
base variant, with the synthesized netlist of p2 and the balanced tree of
c2). The configuration now lists the crossings, the inserted scan ports and
the flow's variant. The verdict was FAIL: 24 checks passed, 5 failed, and
frozen, antenna, rebuilt, levels and faults had nothing to judge.

::

    FAIL  ir           0 of 2 items passed, 970 s
    FAIL  drc          3 of 5 items passed, 995 s
    FAIL  slack        33 of 36 items passed, 280 s
    FAIL  electrical   10 of 13 items passed, 271 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL gayal_dpc (not signed off): 24 passed; failed: ir, drc, slack, electrical, record

Function (bench, coverage, mutants, gate simulation), logic (size,
structure, crossings, equivalence, RTL comparison), placement, macros, grid,
routing, power, LVS and the timing checks other than slack passed. Functional
timing closes at every corner. The throughput goal holds at 24 symbols per
cycle.

.. list-table::
   :header-rows: 1

   * - Check, item
     - Figure
     - Cause
   * - ir, drop/VSS
     - 3.31% (23.2 mV) against 2.5%
     - The block is fed only over its ten M9 straps a net, and 72 mW of
       the 101 mW is in the table macros. The worst drop is at a macro.
   * - ir, drop/VDD
     - 3.22% (22.5 mV)
     - As for VSS.
   * - drc, rule/M6.W.2
     - 97 markers
     - The supply via stacks from M5 up to the 1.6 um M8 straps leave M6
       pads taller than the 640 nm limit.
   * - drc, rule/V7.M7.EN.1
     - 9 markers
     - V7 enclosure in the same stacks.
   * - slack, hold/shift/SS, TT, FF
     - -24.5, -23.7, -21.1 ps, 4 endpoints
     - ``scan_in[8]`` to ``scan_in[11]`` drive the first flop of their
       lane chains directly. The flow repairs hold in functional mode,
       where these ports are timed on core_clk and not on their lane clock.
   * - electrical, slew/func/SS and slew/shift/SS
     - 18 pins, worst 360 ps against 320 ps
     - Signal nets that repair at global route did not see.
   * - electrical, port_buffers
     - 11 ports
     - ``scan_in[8]`` to ``[11]``, ``scan_out[3]`` to ``[8]`` and
       ``scan_out[10]`` meet a flop or gate directly. The chains are
       stitched after the flow has buffered the ports.
   * - record
     - no row
     - runs/signoff.csv did not exist yet. It was written by the second
       run below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, func
     - +14.5 ps
   * - Hold slack at FF, func
     - +9.0 ps
   * - Hold slack, shift
     - -24.5 ps (SS)
   * - Clock latency, skew, port skew (sign-off's measure)
     - 264.3 ps, 66.0 ps, 46.2 ps
   * - Clock slew at TT
     - 44.3 ps
   * - Power, of which macros
     - 101.35 mW, 88.80 mW
   * - Standard cells, area
     - 68,765, 9,747 um2
   * - Core area, utilization
     - 29,687 um2, 56.2%
   * - Wire length, vias
     - 399,155 um, 659,729
   * - DRC markers judged, in stock rules
     - 106, 25,723
   * - Run time
     - about 17 minutes

The DRC deck ran on 69 of the die's 345 windows, so the counts are a sample.
Every failing item is listed in signoff/pending. A second run on the same
layout, with those rows and ``--record``, gave the same items and wrote the
19 recorded figures to runs/signoff.csv:

::

    SIGNOFF OPEN gayal_dpc (not signed off): 24 passed; open: ir, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold and port buffer misses need the lane chains' scan ports timed on their own clocks in
functional mode too, or a buffer on each scan port after stitching. The drop
and the DRC markers come from the power grid script.
