r1-route
========

Detailed routing, fill and the final report of the balanced tree, from the
global routes of g1-groute. Nothing was changed for routing: the stock
detailed router settings, seed 1, M2 to M7 for signals. It converged in
eight iterations:

::

    [INFO DRT-0199]   Number of violations = 16440.
    [INFO DRT-0199]   Number of violations = 1687.
    [INFO DRT-0199]   Number of violations = 850.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 0.

The final report now sets the resistance of M8 and M9 and reads the
extracted SPEF into each corner, so the flow's drop analysis runs. Timing
below is from that SPEF, with one corner loaded per session as sign-off does.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (c2)
     - After routing
   * - Setup WNS, TNS at SS
     - +31.1 ps, 0
     - +14.5 ps, 0
   * - Hold WNS at FF
     - +13.5 ps
     - +5.5 ps
   * - Hold WNS at SS
     - +22.9 ps
     - +24.9 ps
   * - core_clk insertion, skew at SS
     - 328.7 ps, 75.1 ps
     - 329.5 ps, 86.5 ps
   * - core_clk insertion, skew at FF
     - 217.1 ps, 64.9 ps
     - 222.7 ps, 79.3 ps
   * - Lane clocks insertion, largest skew at SS
     - 104.3 to 123.0 ps, 8.9 ps
     - 93.2 to 117.7 ps, 8.5 ps
   * - Max slew violations at SS
     - 0
     - 18
   * - Router violations
     - not routed
     - 0
   * - Signal wire length, vias
     - 508,976 um (global)
     - 399,155 um, 659,729
   * - Standard cells, SLVT share
     - 68,464, not measured
     - 68,765, 7.9%
   * - Cell area with taps, utilization
     - 9,907 um2, 56.1%
     - 9,929 um2, 56.2%

The worst setup path is a table write data pin, timed to the falling edge of
its write clock. It lost most of its slack when the balancing step moved the
write clock pins earlier (+121.8 ps in c1, +39.8 ps in c2). The worst hold
path at FF is ``scan_out[9]``, whose last flop sits close to its port; sign-off
times it at +9.0 ps. The macros' read address pins keep
11.2 ps beyond their 50 ps hold requirement.

The clock tree misses its skew limit at SS by 6.5 ps. The registers alone
spread 69.3 ps (260.2 to 329.5 ps), and the write clock pins that the
balancing step moved up a level now arrive first, at 243.0 ps. Moving those
inverters back to a leaf, or a small delay ahead of them, should close it.
At FF the skew is 79.3 ps against the limit of 80. Insertion is under
350 ps at both corners.

::

    SS core_clk: 48 macro clock pins from 243.0 to 321.7 ps, 6827 flops from 260.2 to 329.5 ps
    CLOCK_TREE FAIL: SS: core_clk skew 86.5 ps over 80
    lane 2: spread 30.1 ps late, 26.4 ps early, source to first stage 217.8 ps
    POINTER_TIMING PASS
    SLVT share 7.9% of the standard cells
    VT_SHARE PASS

Eighteen pins at SS exceed the library's 320 ps slew limit on signal nets
that repair at global route did not see, such as ``place7937/A`` at 360 ps.
The flow's own drop analysis, with its default activity, reports 7.38% on VDD
and 7.82% on VSS at SS. Sign-off's drop check uses the workload's activity at
TT and is the one that counts (run s1-signoff).

Stage wall times: global route 19:34, detailed route 42:11, fill 0:24,
final report 8:43, GDS about 1 minute.
