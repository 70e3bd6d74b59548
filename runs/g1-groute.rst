g1-groute
=========

Global routing of the balanced tree of c2-cts-balanced, with the stock
adjustment of 0.25 on M2 to M7 and no layer changes. The router's first pass
overflowed in seven cells of one row, all at y = 53.0 um between x = 111.7 and
129.4 um. That is the 3 um gap between the south and middle macros of the east
column of pair B and the west column of pair C, where wires crossing from
channel B to channel C turn through the space between two macro stacks. Six
extra iterations cleared it:

::

    violation type: Horizontal congestion
        comment: capacity:24 usage:25 overflow:1
        bbox = (127.6800, 53.0100) - (128.2500, 53.5800) on Layer -
    Total          3896305        688323           17.67%             0 /  0 /  0

Repair at global route then found 3 slew violations (6 buffers) and 306 hold
endpoints at the 20 ps margin (295 buffers). Setup came out at +11.1 ps against
the 10 ps margin. The incremental routes after repair kept zero overflow. ASAP7
has no antenna rules, so antenna repair found nothing.

The same step on the unbalanced tree of c1-cts-stock behaved alike (the same
row overflowed first, seven extra iterations, zero overflow, 17.68% use) and
needed 801 hold buffers. That database was not routed further.

.. list-table::
   :header-rows: 1

   * - Figure
     - c1 tree
     - c2 tree
   * - Overflow, final
     - 0
     - 0
   * - Use of M2 to M7
     - 17.68%
     - 17.67%
   * - Wire length
     - 510,275 um
     - 508,976 um
   * - Setup WNS, TNS (global route parasitics)
     - +6.7 ps, 0
     - +11.1 ps, 0
   * - Hold buffers added
     - 801
     - 295
   * - Launch clock latency, worst setup skew path
     - 364.0 ps
     - 320.9 ps
   * - Standard cell area, utilization
     - 16,706 um2, 56%
     - 16,671 um2, 56%
   * - Stage wall time
     - 24:16
     - 19:34

M2 and M3 carry most of the wiring (30% each), and M7 is almost unused (1.4%).
If detailed routing struggles in the gap at y = 53 um, a soft blockage there or
a lower adjustment on M6 is the first thing to try.
