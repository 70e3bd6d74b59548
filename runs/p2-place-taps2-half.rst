p2-place-taps2-half
===================

Run p1-place-taps2 missed only on the table macros' mask pins, because one
half-select register per channel drove 384 pins in six macros through five
buffer levels. We moved the register into the slot. Each slot now loads its
own copy from the channel's write request, on the same write-gated edge as the
other write-port registers, and drives only the 64 mask pins of its own
macro. A keep attribute stops synthesis from merging the 24 equal copies. The
row and entry registers stay in the channel, since each of their bits drives
at most 12 pins. Write timing, the effect words of a TABLE command and the
9-cycle latency are unchanged, and the testbench passed in full after the
change (lock, design and bench).

The flow settings were those of p1. The mask path is now three levels, both
polarities included:

::

    u_slot_21.write_half$_DFF_P_/QN (SDFHx3_ASAP7_75t_SL)    92.5
    place7122/Y (BUFx24_ASAP7_75t_L)          fanout 31     168.5
    _106408_/Y (INVx4_ASAP7_75t_L)            fanout  2     227.2
    place6054/Y (BUFx24_ASAP7_75t_L)          fanout 31     295.1
    u_slot_21.u_table.u_macro/wmask_in[63]                  319.4 arrival
    required at the falling edge                            392.6
    slack                                                   +73.2

These figures are from run p3-place-taps2-norout, which differs only in
global placement. In p2 itself the same path had +75.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - p1-place-taps2
     - p2-place-taps2-half
   * - core_clk WNS
     - -42.1 ps
     - +75.7 ps
   * - core_clk TNS
     - -5,326 ps
     - 0
   * - Worst lane clock
     - +191.2 ps
     - +205.5 ps
   * - Worst data stage
     - E1, +289.6 ps
     - E1, +268.2 ps
   * - Hold, ideal clocks, SS
     - -10.8 ps
     - -10.3 ps
   * - Cells, taps aside
     - 56,787
     - 58,342
   * - Standard cell area
     - 8,749 um2
     - 8,966 um2
   * - Utilization
     - 52.6%
     - 52.9%
   * - SLVT share
     - 6.6%
     - 6.6%

The cell count rose by about 1,500, far more than the 24 registers. The
mapping of the whole netlist moved with the change (66,748 cells after
synthesis against 64,530), so the difference is mapping noise rather than
cost of the fix.

The worst path is still the mask path, followed by the scan enable
(+204.6 ps), the lane clocks (+205.5 ps) and E1 (+268.2 ps). Left unchecked:
hold and the clock tree, as in p1.
