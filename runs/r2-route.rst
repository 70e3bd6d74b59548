r2-route
========

The second full pass through the tree, routing and GDS, from the placement
of p4-place-grid with the tree hooks of c3-cts-first-branch and the scan
reorder of sc1-scan-order, at commit 8643938 for the flow up to the final
report (the ECO round of e2-eco followed at a9ac35b). Everything ran at 8
threads in one build folder, from synthesis on.

The tree stage gave the figures of c3 on this database (core_clk 272.4 to
329.1 ps at SS, 56.7 ps of skew, 6,651 hold buffers). Global routing found
no overflow, with M7 at 0.8% use beside its new supply straps. Its repair
added 82 slew buffers and 407 hold buffers and took setup from -13.3 ps to
+9.0 ps on 37 endpoints, most of them scan enable pins. Detailed routing
ended clean in 37.5 minutes:

::

    M6              504272         84443           16.75%             0 /  0 /  0
    M7              451609          3735            0.83%             0 /  0 /  0
    Total          3734160        664007           17.78%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 15823.
    [INFO DRT-0199]   Number of violations = 1521.
    [INFO DRT-0199]   Number of violations = 809.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    finish report_worst_slack
    worst slack max 12.61

.. list-table::
   :header-rows: 1

   * - Figure
     - r1-route
     - r2-route
   * - Hold buffers, tree stage and global route
     - 8,344 and not counted
     - 6,651 and 407
   * - Global route overflow
     - 0
     - 0
   * - Router violations, first and last pass
     - 16,440 and 0
     - 15,823 and 0
   * - Detailed routing, wall time
     - 42 minutes
     - 37.5 minutes
   * - Signal wire length
     - 399,155 um
     - 384,921 um
   * - Setup WNS at SS, flow's final report
     - +14.5 ps (sign-off)
     - +12.6 ps
   * - Design area with the macros, utilization
     - 56.2%
     - 56%

Sign-off's figures for this layout, after the ECO round, are in s2-signoff.
