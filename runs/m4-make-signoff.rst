m4-make-signoff
===============

``make signoff`` from an empty build folder at the commit of release 1.1.

What was run
------------

A fresh clone of commit a6d2ed4 beside the specification's locked files
(so that sign-off's lock check compares), with ``build/`` a link to an empty
folder, and one command::

    make signoff

It exited 0 after 2 h 19 min 10 s on 8 threads (``NUM_CORES`` = 8), on the
machine of m3-make-signoff and with a CI run beside it for its first
12 minutes. a6d2ed4 holds the code of 0ad3ba7, which m3-make-signoff ran,
with the release's twelve timing models in views/lane_fault/ and their
[[rebuilt]] entry, two scripts and a make target that ``make signoff`` does
not run, and run records.

Verdicts
--------

::

    SIGNOFF PASS gayal_dpc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS gayal_dpc_lane_fault: 32 passed; not applicable: antenna, levels

Lock passed in both. The rebuilt check passed 13 of 13 in both: the 1.0.1
LEF and models, and the 1.0.1 LEF and the committed 1.1 models against the
views that this run wrote from its ECO layout (the largest difference of any
model value from the committed ones is 0.025 ps, by
``scripts/compare_models.py``). Frozen, goals (117 removed, 494 added, 852
nets rerouted), faults (7 of 7) and record (21 of 21) passed. The own checks
passed on both layouts: CLOCK_TREE, POINTER_TIMING, VT_SHARE, SCAN_SHIFT,
FOURSTATE, LATENCY and STANDBY_POWER. Every pair of models of both releases
read back with 0 port slacks more than 2.0 ps optimistic.

Against m3-make-signoff
-----------------------

The ECO's summary equals that of m3-make-signoff but for the router's
neighbours (62 against 63): the detailed router does not repeat exactly
from run to run even on one machine at a fixed thread count. Sign-off counts
852 nets rerouted (853). The ECO layout's figures are the same to the digits
shown but for the hold slack at FF, +9.6 ps against +9.7 ps (0.009599 against
0.009651 ns), the latest lane_clk2 sink at SS, 126.4 against 126.3 ps, and the
wire length, 387,112.1 against 387,112.6 um. The 1.0.1 sign-off gave the
figures of m3-make-signoff.

Not run on this layout: the further DRC draws, which were made on the
m3-make-signoff layout (that run's record, section "DRC draws"); this run's
sign-off made its default draw, with 0 markers.
