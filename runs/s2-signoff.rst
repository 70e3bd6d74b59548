s2-signoff
==========

The full sign-off run on the layout of e2-eco (the routed layout of r2-route
after the ECO round), with the hand-off views built from it by
``make views``. It was run three times, each with ``--record``.

The first run failed two checks on the configuration, not on the layout.
``rebuilt`` found three Liberty files of an older view target left in the
build folder, which a clean build does not have. ``crossings`` found the top
Gray bit of lanes 0 and 3 launched from ``write_count[3]``: synthesis merged
the top bits of the Gray register and the binary count, which are equal, and
kept the count's name. The Gray crossing entry now names both. The second
run passed everything but the two pending slew rows, which had nothing left
under them:

::

    FAIL  electrical   13 of 15 items passed, 300 s
            fail pending/slew/func/SS: nothing fails under the pending row gayal_dpc:electrical:slew/func/SS: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row gayal_dpc:electrical:slew/shift/SS: remove the row
    PASS  drc          3 of 3 items passed, 1372 s
    PASS  ir           2 of 2 items passed, 1378 s
    PASS  mutants      2 of 2 items passed, 1383 s
    SIGNOFF FAIL gayal_dpc (not signed off): 28 passed; failed: electrical; ...

With the pending list removed, the third run gave:

::

    PASS  electrical   13 of 13 items passed, 1032 s
    PASS  slack        36 of 36 items passed, 1038 s
    PASS  ir           2 of 2 items passed, 2080 s
    PASS  drc          3 of 3 items passed, 2380 s
    PASS  mutants      2 of 2 items passed, 2503 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS gayal_dpc: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - s1-signoff (r1-route)
     - s2-signoff (e2-eco)
   * - Setup slack, func SS
     - +14.5 ps
     - +20.6 ps
   * - Hold slack, func FF
     - +9.0 ps
     - +9.5 ps
   * - Hold slack, shift FF
     - -21.1 ps
     - +9.5 ps
   * - Pins over the slew limit
     - 18
     - 0
   * - IR drop, worst rail
     - 3.31%
     - 0.85%
   * - DRC markers in judged rules
     - 106
     - 0
   * - core_clk latency and port register skew
     - 264.3 ps, 46.2 ps
     - 264.4 ps, 43.0 ps
   * - Power at full workload, TT
     - 101.35 mW
     - 101.43 mW
   * - Placed cells, logic cells
     - 68,765, not recorded
     - 66,062, 57,833
   * - Wire length, vias
     - 399,155 um, 659,729
     - 384,927 um, 630,286
   * - Die area
     - 31,236 um2
     - 31,054 um2

The project's own checks on the same layout all passed: clock tree (core_clk
325.1 ps and 68.8 ps of skew at SS, 222.2 ps and 62.9 ps at FF), pointer
timing, Vt share (10.0% SLVT), scan shift through all 12 chains, standby
power, four-state reset and latency (9 cycles at all 48 locks).

Unchecked: the DRC deck's other 276 windows (one seed was run on this
layout), and timing through the table macros beyond their typical view.
