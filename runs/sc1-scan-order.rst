sc1-scan-order
==============

Hold repair after the tree of c2-cts-balanced added 8,344 buffers, and most
of them sit on scan hops. The stitching step orders each chain by location
alone, in a serpentine over its band, so about half of all hops join flops on
different clock leaves. This run reorders the chains once the tree is built,
and takes in two changes to the scan ports that the ECO round e1-eco had to
make up for on the routed layout.

Cause
-----

A scan hop is a flop output wired to the next flop's SI, so its hold slack is
the clock-to-QN delay of an SDFHx1 less the SI hold time, the 10 ps of hold
uncertainty and the skew between the two clock pins. With placement
parasitics and no skew, most hops come to 10 to 20 ps at FF, and the flow
repairs hold with a margin of 20 ps. Such a hop needs a buffer unless the
launching flop is clocked somewhat later than the capturing one, and a hop
between leaves loses tens of picoseconds where the capturing leaf is late.

The lane chains' ports were timed on core_clk in functional mode, which is
the only mode the flow repairs. Their hold on the lane clocks was never
repaired, and the sign-off configuration needed a crossing entry from the
lane registers to ``scan_out``. The chains are stitched after the flow
buffers its ports, while the scan ports still have no loads, so 11 of them
reached the routed layout without a buffer.

Fix
---

Three changes, all in the scan scripts and constraints:

- constraints/scan.sdc times each chain's ports on the chain's own clock in
  both modes. Chains 8 to 11 get 20% of the lane period outside
  (752.9 ps in ``func``), and ``scan_en`` stays on core_clk.
- flow/scan_stitch.tcl puts a buffer beside the pin of every chain port
  (BUFx2 on ``scan_in``, BUFx4 on ``scan_out``) right after stitching, and
  stops if any scan port, ``scan_en`` included, meets anything but one buffer.
  The buffers are built in odb, since insert_buffer stopped with EST-0104 at
  this point of the stage.
- flow/scan_reorder.tcl runs after clock balancing and before timing repair.
  It traces the 12 chains from their ports, groups each chain's flops by the
  clock buffer that drives their clock net, and walks from the scan input to
  the nearest group, and inside a group to the nearest flop. A
  synchronizer's first stage and its second stage move as one unit. Only SI
  pins and the scan output buffers' inputs are reconnected. Repair buffers
  that served only an old hop are removed. The chains are then traced again
  and must hold the same flops in the new order, with each first stage
  followed by its own second stage and no chain ending on one.

Results
-------

The run started from r1-route's database after pin placement
(3_2_place_iop), placed it again with the new stitching and constraints, then
built and balanced the tree with the flow's hooks and stopped before repair.
Hold repair ran on two copies of that database, with and without the
reorder, as ``repair_timing -hold`` with the flow's margins (10 ps setup,
20 ps hold) and both corners loaded as in the flow. The constraints were the committed ones apart from
the new scan.sdc. The reorder took 14 s.

::

    Scan order  0: core_clk   854 flops on  98 leaves, hops inside a leaf  483 before,  740 after,  1699 and  1941 um
    Scan order  8: lane_clk0  409 flops on  34 leaves, hops inside a leaf  248 before,  375 after,   698 and   702 um
    Scan order: hops inside a leaf 4604 before, 7373 after; 15903 and 16977 um of hops; 3 hop buffers removed
    [INFO RSZ-0032] Inserted 8364 hold buffers.      (stitched order)
    [INFO RSZ-0032] Inserted 6683 hold buffers.      (reordered)

.. list-table::
   :header-rows: 1

   * - Figure
     - Stitched order
     - Reordered
   * - Hops inside one clock leaf, of 8,451
     - 4,604
     - 7,373
   * - Scan hop length (flop centres)
     - 15,903 um
     - 16,977 um
   * - Hold buffers inserted
     - 8,364
     - 6,683
   * - Of those, ahead of a scan input
     - 7,793
     - 6,023
   * - Functional hold before repair, WNS and failing endpoints
     - -43.7 ps, 719
     - -45.9 ps, 311
   * - Scan inputs under the 20 ps margin before repair
     - 5,974
     - 5,397
   * - Shift hold before repair, WNS and failing endpoints
     - -45.7 ps, 22
     - -42.7 ps, 21
   * - Shift hold after repair, WNS and failing endpoints
     - +13.3 ps, 0
     - +12.4 ps, 0
   * - Scan ports without a buffer of their own (the ECO's test)
     - 11 in r1-route
     - 0

The reorder put 87% of the hops inside a leaf, close to the ceiling that the
number of leaves on each chain allows, and saved 20% of the hold buffers.
Most of what is left cannot be saved by ordering. Inside a leaf the clock
pins arrive within 1 ps of each other at 814 of 856 leaves, and 5,061 scan
inputs still have 10 to 20 ps of slack, under the 20 ps margin. The worst
functional hold endpoints are hops between a gated and an ungated leaf
(``u_config_regs.channel_write[48]/SI``, -45.9 ps). Setup before repair was
-19.2 ps in both copies, so the reorder did not touch it.

After repair the lane chains' ports meet hold in ``func`` on their own clocks
(``scan_in[9]`` +22.7 ps, ``scan_out[8]`` +85.1 ps), with hold buffers ahead
of each port buffer. The scan shift simulation passed on the reordered and
repaired database, with 64 of 64 pattern bits out of every chain. The chain
rules of check_floorplan passed on both the placed and the reordered
database.

With the reorder sourced from the clock tree hook, between balancing and
repair, the flow's own stage gave the figures below. The reference is the
stage log of r1-route, which is the c2-cts-balanced flow with the stitched
order. Setup came out 4 ps lower. We have not traced that to the order,
since the placement was also run again, with the new stitching and on 4
threads.

.. list-table::
   :header-rows: 1

   * - Figure, clock tree stage
     - r1-route
     - This run
   * - Hold buffers
     - 8,344
     - 6,702
   * - Timing repair time
     - 286 s
     - 194 s
   * - Setup and hold WNS after detailed placement
     - +20.9 ps, +13.5 ps
     - +16.9 ps, +17.1 ps
   * - Shift hold WNS, failing endpoints
     - not measured
     - +17.1 ps, 0

The scan shift simulation and check_floorplan passed on that database as
well, and the ECO round's test found no scan port without a buffer.

The checks were seen to fail on bad input. A fast run without the flow's
list of barred cells gave ``scan_en`` an HB3xp67 buffer, and the stitching
step stopped with FLW-0823. On r1-route's database, whose scan outputs have
no buffer, the reorder stopped with FLW-0875. Copies of the reorder with the
scan output left on the old tail, and with the synchronizer units split,
stopped with FLW-0872 and FLW-0877.

Unchecked
---------

Routing, extraction and sign-off were not run on the reordered chains, and
the figures are from placement parasitics. In shift mode OpenSTA leaves
every register behind a clock gate untimed, because the gates' SE pin is
held at 1. The shift figures above therefore cover only the
hops between flops outside the gated subtrees (2,161 scan inputs in the
stitched order, 2,244 reordered). Functional mode leaves ``scan_en`` free and
times every hop. Whether the crossing entry from the lane registers to
``scan_out`` can go was judged from the constraints only, since the
crossings check needs a final netlist.
