GAYAL-DPC integration notes
===========================

``gayal_dpc`` is one hard block per line lane. It takes the four host lanes
on its west edge, aligns them, corrects and filters 24 PAM4 symbols per core
cycle, and drives the 4-way interleaved DAC's serializer from its east edge
with 24 8-bit codes and a frame strobe. Control and status, the resets and the
scan ports are on the south edge. The function of each port is in "GAYAL-DPC
interface", and the design behind it in "GAYAL-DPC specification".

Measured figures name the run they come from. Those of run e2-eco are on the
final layout (routed in r2-route, ECO round e2-eco, sign-off run
s2-signoff). Release 1.0 rebuilt that layout with ``make signoff`` from an
empty build folder (run m1-make-signoff), and its clock tree, pointer,
model read-back and sign-off figures came out the same.

Release 1.1.1
-------------

Release 1.1.1 reports two lane faults that release 1.0.1 left silent, on the
same ``stat_lane_fault[3:0]`` bits. A lane that shows no marker for 288
cycles of search is flagged whatever holds it, so a lane whose clock stopped
inside its reset, or never started, is now flagged in every case. A lane
that rejected lock windows blame four times is flagged too, which names the
lane that lies outside the window when the host lets the skew grow past the
buffer (interface, sections "Lock" and "Status outputs"). No port, pin,
clock, mode, throughput or latency changes, and the abstract LEF is the same
file.

Release 1.1.1 replaces release 1.1, whose missing-marker count was also
restarted by a marker of a lane that the core held (design review, row
R30). Nothing else in the function differs between the two.

Two host habits now show in the flags. A lane held in reset through a search
is flagged after 288 cycles, and so is a lane released more than about a
frame after the core. A lane released shortly after the core can be flagged
as well, when its first marker becomes visible inside its 32 cycles of hold
and its next one becomes visible 287 or more cycles after the core left
reset (core released at edge 7, lane 1 about 7 cycles later, its hold
ending at 58, its marker visible at 45 and the next at 301: the bit is due
at 296). So every host clears the flags with a CLEAR packet after the first
lock, as it would after any lane fault.

The change is an ECO on the signed-off 1.0.1 database, so the layout keeps
every placed cell and the clock tree of release 1.0.1 and only the logic of
the changed registers differs. Sign-off's frozen check found no change in
ports, pins, pin order, outline, placement or clock tree beyond the listed
cells (run m5-make-signoff). The ECO removed the 117 cells of the old cones
of the 40 changed registers, added the 484 logic cells of their new cones,
the 8 flops of the blame counts and one hold buffer, and rerouted the nets
that these touch and their neighbours (848 nets whose wires differ from
1.0.1). The new flops sit on scan chain 0, which grows from 855 to 863
flops. The scan ports, their order and the other eleven chains are as they
were, so the chip's scan patterns must be generated again for chain 0. The
same holds against release 1.1, whose ECO the same script made from the
RTL before the mend.

What the chip takes again for release 1.1.1 (run m5-make-signoff, built by
``make lane-fault-views``):

- The GDS, netlist and SPEF of the ECO layout.
- The twelve timing models in views/lane_fault/, a late and an early model
  for ``func`` and ``shift`` at SS, TT and FF. Each pair reads back within
  2 ps of the flat ECO layout at every port (804 port slacks in ``func``,
  852 in ``shift``, 0 more than 2.0 ps optimistic). They hold the same
  tables as the models of releases 1.0.1 and 1.1, and no value moves by
  more than 3.4 ps against release 1.0.1 (the setup constraint of
  ``lane_data2[23]`` on ``lane_clk2`` at SS) or 3.2 ps against release 1.1
  (``lane_data2[32]`` on ``lane_clk2`` at SS), from
  ``scripts/compare_models.py``.
- The SDC of both modes. Its clocks, budgets and exceptions are those of
  release 1.0.1 line for line. Only the reference pins can differ, because
  each port budget hangs on the register at its clock's mean insertion,
  which each layout picks again.

The abstract LEF is release 1.0.1's file, byte for byte, and sign-off's
rebuilt check holds the ECO's LEF to it.

The block's figures for the chip move little (m5-make-signoff, release
1.1.1 against the 1.0.1 layout of the same run): setup at SS +20.1 ps
against +20.6 ps, hold at FF +9.6 ps against +9.5 ps, setup in shift at SS
+434.9 ps against +434.1 ps, the same ``core_clk`` insertion and skew
(325.1 / 68.8 ps at SS, 222.2 / 62.9 ps at FF), the worst lane clock
insertion 126.5 ps against 126.1 ps, power over the full-load window
188.2 mW and the static IR drop 1.40% on VSS as before, and the standby
ratio 11.1% against 11.0%. The other sections give the figures of release 1.0.1's layout.
Where release 1.1.1 differs, it is by these amounts.

Outline and pins
----------------

The block is 221.184 x 140.400 um, as the abstract gives it. Signals route on M1 to M7 and the supply
on M8 and M9, and the abstract blocks M1 to M9 over the whole outline, so no
chip routing passes over the block. Signal pins are 24 x 192 nm on the
routing tracks, on M4 on the side edges and on M5 on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Edge
     - Layer
     - Pins, in order
   * - West
     - M4
     - From south to north, lane 0 to lane 3, each in a quarter of the core
       height. Each lane has ``lane_dataN[0]`` to ``[49]`` from south to
       north with ``lane_clkN`` between bits 24 and 25 (``lane_clk0`` at
       y = 19.15 um, then every 34.0 um).
   * - East
     - M4
     - ``dac_code[0]`` to ``[191]`` from south to north, so slot 0 is
       southmost, then ``dac_frame`` at the north end.
   * - South
     - M5
     - From west to east: ``lane_rst_n0`` to ``3`` (x = 3.2 to 6.8 um),
       the scan ports of chains 8 to 11, ``rst_core_n``, ``mute``, the
       ``stat_*`` outputs (x = 15.4 to 19.5 um), ``core_clk`` at the centre
       (x = 111.22 um) with ``scan_en`` beside it, and the scan ports of
       chains 0 to 7, one pair under each eighth of the edge. Chain 0's pair
       falls among the status pins.

The supply pins ``VDD`` and ``VSS`` are 20 vertical M9 straps each, 1.6 um
wide, over the full height of the core at a 10.8 um pitch, with the VDD and
VSS straps 5.4 um apart. The chip grid must connect to them from above.

The block's own grid, M1 to M9, may drop at most 2.5% per rail with 3 mW in
each table macro (72 mW for the 24), and the chip grid's drop comes on top.
Sign-off judges the drop at the power of the workload's full-load window,
188.2 mW at TT, of which 44.3 mW is in the standard cells; it adds the 3 mW
to each macro's own Liberty power, so the drop counts about 6 mW a macro.
Run s4-signoff, on the rebuilt layout r3-rebuild, measured 0.95% (6.7 mV) on VDD and 1.40% (9.8 mV) on
VSS on the final layout, fed over the M9 straps with ideal supplies. Each
rail carries about 270 mA at full load, 206 mA of it in the macros.

Clocks
------

``core_clk`` runs at 1.0625 GHz (941.176 ps) from the line transmit PLL. The
four lane clocks run at 265.625 MHz (3764.706 ps), each recovered by its host
receiver. They are frequency-locked to the core reference, but their phase is
unknown and wanders, so the block treats them as asynchronous to
``core_clk`` and to each other. Only the Gray write pointers, the buffer words
they qualify and each lane's applied reset cross, inside the block. In shift
mode the tester drives all five clock ports at 100 MHz under the same names.

Insertion must stay within 350 ps and skew within 80 ps in each domain, at SS
and FF, counted over every sink including the macro clock pins, which matches
the other three instances on the chip. Measured on e2-eco with
``scripts/clock_tree_report.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 20 12 20 20 14 14

   * - Clock
     - Sinks
     - Insertion SS, ps
     - Insertion FF, ps
     - Skew SS, ps
     - Skew FF, ps
   * - ``core_clk``
     - 6,883
     - 256.3 to 325.1
     - 159.3 to 222.2
     - 68.8
     - 62.9
   * - ``lane_clk0``
     - 409
     - 89.8 to 94.1
     - 56.3 to 61.0
     - 4.2
     - 4.6
   * - ``lane_clk1``
     - 409
     - 100.6 to 109.0
     - 62.3 to 70.9
     - 8.4
     - 8.7
   * - ``lane_clk2``
     - 409
     - 106.6 to 126.1
     - 66.1 to 85.9
     - 19.5
     - 19.8
   * - ``lane_clk3``
     - 409
     - 100.4 to 105.7
     - 63.2 to 68.8
     - 5.4
     - 5.6

Every domain meets both limits at both corners. The ``core_clk`` sinks
include the 48 macro clock pins, each driven by its own buffer or inverter
beside the macro, and the four channel and four write clock gates stand at
the first branch in the middle of the die.

The table macros write on the falling edge of ``core_clk``, because the
write-gated clock is inverted at each macro, so the table write path has half
a cycle. Sign-off times an ideal 50% waveform, and that path's setup slack at
SS (+20.1 ps on the layout of release 1.1.1, m5-make-signoff) is the block's
whole tolerance for a short high phase. The high phase of ``core_clk`` at
the block's pin must therefore be at least 451 ps (47.9% of the period). The
timing models do not carry this limit.

Ports and budgets
-----------------

Each port has a budget outside the block and one inside. Both count from the
mean clock arrival over the registers of the port's clock, because the
constraints hang every port delay on the register nearest that mean. The
block's own insertion therefore cancels, and only the spread of the port
registers about the mean comes off a budget. Every port is timed with a
``BUFx4_ASAP7_75t_L`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 22 22

   * - Port
     - Clock, ``func``
     - Clock, ``shift``
     - Outside the block
     - Inside the block
   * - ``lane_dataN[49:0]``
     - ``lane_clkN``
     - ``lane_clkN``
     - Valid 1.5 ns after the edge, may change from 0 ns
     - 2,151.7 ps to the buffer flops
   * - ``dac_code[191:0]``, ``dac_frame``
     - ``core_clk``
     - ``core_clk``
     - 425 ps to the serializer flops
     - 488.2 ps from the port registers
   * - ``mute``
     - ``core_clk``
     - ``core_clk``
     - 520 ps
     - 393.2 ps to the mute register
   * - ``stat_*``
     - ``core_clk``
     - ``core_clk``
     - 520 ps
     - 393.2 ps from the status registers
   * - ``scan_en``
     - ``core_clk``
     - held high
     - 20% of the period
     - 80% of the period, less the setup uncertainty
   * - ``scan_in[N]``, ``scan_out[N]``
     - chain's own clock
     - chain's own clock
     - 20% of the period
     - 80% of the period, less the setup uncertainty
   * - ``rst_core_n``, ``lane_rst_nN``
     - Asynchronous
     - Asynchronous
     - None
     - 850 ps to the first synchronizer stage

The inside figures are the period less the outside delay and the setup
uncertainty (28 ps on ``core_clk``, 113 ps on the lane clocks and in shift).
In shift every clock has a 10 ns period, so a scan port has 2,000 ps outside
and 7,887 ps inside. Chains 0 to 7 are on ``core_clk`` and chains 8 to 11 on
``lane_clk0`` to ``lane_clk3``. Hold uses 10 ps of uncertainty and is closed
at FF as well. In the functional mode ``scan_en`` must be held low.

Seen from the clock pins, each budget moves by the mean insertion of its
clock. The lane data, for example, must be valid 1,500 ps plus 76 ps after
the rising edge at ``lane_clk0`` at SS. Measured on e2-eco in ``func`` by
``make views`` (the mean arrival that each port budget counts from, in the
flat figures beside the models):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean insertion, ps
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 240.4
     - 186.9
     - 157.3
   * - ``lane_clk0``
     - 75.7
     - 59.2
     - 50.2
   * - ``lane_clk1``
     - 84.7
     - 66.3
     - 56.4
   * - ``lane_clk2``
     - 90.0
     - 71.8
     - 61.9
   * - ``lane_clk3``
     - 81.5
     - 64.5
     - 55.1

The resets have no outside budget. Inside, the worst path from a reset pin
to its first synchronizer stage leaves 764.0 ps of the 850 ps bound at SS
(``lane_rst_n3``, sign-off run s2-signoff on e2-eco).

Lanes
-----

The host must send each lane's alignment marker in one word of every 64, in
the same frame position on all four lanes, with at most 4 words of skew
between the earliest and the latest lane whenever the block locks, and at
most one word of wander either way while the lock lasts. Only lane 0's
configuration bit is used, and an idle configuration bit must be all zeros.
A lock taken with more than 4 words of skew is not promised to hold
(interface, section "Lock").

Resets and power-up
-------------------

The resets are active low and may be asserted at any time. Each is
synchronized on its own clock, and each lane reset also on ``core_clk``, so
the core sees a lane reset even with the lane clock stopped.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Rule
     - Effect when asserted alone
   * - ``rst_core_n``
     - Low across at least two rising ``core_clk`` edges, with the clock
       running
     - The core drops lock and the port shows 8'h80 from the fourth edge.
       The configuration registers return to their defaults, with the mute
       bit set, and the status flags clear. The tables and the lane write
       sides are untouched. After release the core searches for lock again.
   * - ``lane_rst_nN``
     - Low across at least three rising ``lane_clkN`` edges, with the clock
       running
     - Lane ``N`` stops writing and clears its write pointer. If locked,
       the core drops lock, mutes and sets ``stat_lane_fault[N]``. It
       ignores the lane for 32 core cycles after the later of the port
       reset and the lane side's applied reset ends in the core (for a reset
       that keeps the rule, the applied reset, one to two lane periods after
       the pin rises), then searches for lock. The other lanes keep writing.

A lane reset that breaks its rule may reach the lane side late. The block
still treats it as a lane reset, because the lane side's applied reset is
passed to the core through a synchronizer of its own.

At power-up the chip must:

#. Hold ``mute`` high, start ``core_clk`` and the four lane clocks, and
   assert ``rst_core_n`` and the four lane resets.
#. Release the resets after at least two ``core_clk`` edges and three
   edges of each lane clock, then wait for ``stat_locked``.
#. Load the tables with TABLE packets, and the nominal levels and
   coefficients if their defaults do not fit.
#. Send MUTE with data 0 and release the ``mute`` pin, and send a CLEAR
   packet, because the bring-up can leave lane fault bits set.

The configuration mute bit is 1 after every core reset, so step 4 needs the
MUTE packet as well as the pin. After a core reset alone the chip repeats
steps 3 (levels and coefficients only) and 4. After a lane fault the block
relocks and keeps its configuration, and a CLEAR packet clears the sticky
flags.

Configuration
-------------

Configuration packets travel on lane 0's configuration bit (bit 49), one
64-bit packet per 64-word marker frame, most significant bit first, starting
with the marker word.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Content
   * - ``[63:56]``
     - Command
     - 0x00 NOP, 0x01 TABLE, 0x02 LEVEL, 0x03 COEF, 0x04 MUTE, 0x05 CLEAR
   * - ``[55:40]``
     - Address
     - Entry, phase and level or tap, by command
   * - ``[39:8]``
     - Data
     - Table entry, level, coefficient or mute bit
   * - ``[7:0]``
     - CRC
     - CRC-8 over bits ``[63:8]``, polynomial 0x07, initial value 0xFF, no
       reflection and no final inversion

A frame of 64 zero bits is idle and ignored. Any other frame with a bad CRC
is dropped and sets ``stat_crc_err``. As examples, the NOP frame is
``0x00_0000_00000000_44``, and TABLE with address 0x0123 and data 0x00ABCDEF
has the CRC 0x53. A packet takes 240.9 ns. Loading one table into all four
phases takes 256 packets (about 61.7 us), and a separate table per phase
1,024 packets (about 247 us). The fields and the effect word of each command
are in the interface, section "Configuration".

Scan
----

Every flop is a scan flop. ``scan_en`` is the scan enable of every flop and
the test enable of every clock gate, so the gated registers shift too. No
chain crosses a clock domain. Lengths as stitched in p4-place-grid, which
the reorder on the built tree and e2-eco keep:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Flops
   * - 0 to 7
     - ``core_clk``
     - 854 or 855 each, 6,835 in all
   * - 8 to 11
     - ``lane_clk0`` to ``lane_clk3``
     - 409 each

Latency
-------

Codes of a lane word reach ``dac_code`` 9 core cycles after the core reads
the word from its lane buffer, after every lock. From a lane's pins the
latency adds the word's age in the buffer, 2 to 31 core cycles, which the
lanes' skew and phases set at lock (specification, section "Depth budget").
With the lane phases unchanged it repeats after a relock, except that a
pointer change inside the first synchronizer stage's aperture can move it by
one core cycle.

Table macro timing
------------------

The table macro ``fakeregfile_128x64`` has only a typical timing and power
view, derated by 10% at SS and FF. The figures that rest on it are
estimates: the macro read and write stages, the hold buffers on its read
inputs, the macro power in the standby and full-load figures, and the 3 mW
per macro assumed for the IR drop. No port path of the block passes through
a macro, so the Liberty port arcs do not depend on the macro view.

Hand-off views
--------------

``make views`` writes every view from the final layout into build/views, one
corner per OpenROAD session, and the LEF and the Liberty models are kept in
views/.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``gayal_dpc.gds``
     - The routed block. The 24 table macros have no layout in the kit and
       appear by their abstract only, so their layout must be merged at the
       chip level.
   * - ``gayal_dpc.lef``
     - The abstract: signal pins on the edges, supply pins on M9, M1 to M9
       blocked. The five clock ports are marked ``USE CLOCK``.
   * - ``gayal_dpc_func_SS_late.lib``, ``gayal_dpc_func_SS_early.lib`` and so on
     - Timing models for ``func`` and ``shift`` at SS, TT and FF, a late
       and an early model for each mode and corner (section "Timing
       models").
   * - ``gayal_dpc.v``
     - The final gate netlist with the scan chains stitched.
   * - ``gayal_dpc.spef``
     - Parasitics of the routed block. The flow extracts one RC corner, so
       one file serves every timing corner.
   * - ``gayal_dpc_func.sdc``, ``gayal_dpc_shift.sdc``
     - The constraints of both modes as the timer read them.

Timing models
~~~~~~~~~~~~~

Use the ``func`` models for functional timing and the ``shift`` models for
scan shift, where ``scan_en`` is held high and has no arcs. Each mode and
corner has two models of the same cell, ``gayal_dpc``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - Serves
     - Read with
   * - ``gayal_dpc_MODE_CORNER_late.lib``
     - setup checks and the latest clock to output (max analysis)
     - ``read_liberty -max``
   * - ``gayal_dpc_MODE_CORNER_early.lib``
     - hold checks and the earliest clock to output (min analysis)
     - ``read_liberty -min``

In OpenSTA, for one corner::

    define_corners ss
    read_liberty -corner ss -max views/gayal_dpc_func_SS_late.lib
    read_liberty -corner ss -min views/gayal_dpc_func_SS_early.lib

Every number comes from the timer's analysis of the flat block with its
SPEF and the block's derates (``flow/timing_models.tcl``, run by
``make views``). A setup constraint takes the late data path from the port
and the early arrival of the capture clock; a hold constraint takes the
early data path and the late capture clock. Both models carry the same
setup and hold constraints. The clock-to-output tables of the late model
hold the latest arrival and slew at the port for each load of the table,
and those of the early model the earliest, counted from the clock edge at
the clock port. The block's 5% derates are inside every arc, so the chip
should not derate the model's arcs again. The chip's clock uncertainty is
not inside them.

Each model carries the block's insertion as clock tree arcs on its five
clock pins and inside its port arcs, so the chip must time the block with
its clocks propagated. With ideal clocks the port slacks of the read-back
were wrong by up to 300 ps. Every data port's arcs relate to the clock of
the registers behind it: ``lane_dataN`` to ``lane_clkN``, ``mute``,
``dac_*`` and ``stat_*`` to ``core_clk``, the scan ports to their chain's
clock, and ``scan_en`` in ``func`` to all five. The models are written
without the port driver, so an input arc starts from the edge at the pin and
the chip's own driver and wire come on top. The reset ports have setup arcs
to the clocks of their synchronizers, as ``write_timing_model`` gives them,
in both models; the chip should time them as asynchronous, because the
block meets their 850 ps bound inside.

Each pair was read back in OpenSTA as the chip reads it, the late model
with ``-max`` and the early one with ``-min``, in a wrapper with the block's
port constraints, and its port slacks were compared with the flat block's
at every port (``scripts/timing_model_check.tcl``, from ``make views``).
The check fails where the models show more slack than the flat block by
more than 2 ps, in setup or hold, and where a port that carries data in the
mode is untimed in the flat block. On the layout of release 1.0, rebuilt
(run r3-rebuild), every pair passes: at each of the 804 port checks in
``func`` and 852 in ``shift``, at SS, TT and FF, the models' slack is the
flat block's within 0.05 ps either way, so they carry no pessimism either.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``dac_*``, ``stat_*``
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - ``lane_dataN``, ``mute``
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - Scan ports, ``shift``
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps

The figures are the models' slack less the flat block's, at the worst port
of each group. The same check fails on the single models of release 1.0,
read as both the late and the early model, at 603 of 804 port checks in
``func`` and, with the old shift timing, 621 of 826 in ``shift``: they showed up to 54.5 ps more hold
slack at SS and 31.3 ps at FF on ``dac_code``, ``dac_frame``, ``stat_*``
and, in ``shift``, ``scan_out``, up to 20.7 ps more setup and hold slack on ``mute`` and the
scan inputs, and up to 13.3 ps on ``lane_dataN``.

In ``shift`` the flat block is timed with the case on the scan flops' SE
pins rather than on ``scan_en`` (flow/shift_case.tcl): OpenSTA passes no
edge through a clock gate whose SE pin is held at 1, and the registers
behind the gates hold the ends of scan chains 1 to 7. The shift models of
release 1.0 had no arcs on ``scan_in[1]`` to ``scan_in[6]`` and
``scan_out[1]`` to ``scan_out[7]`` for that reason; these have them.

The comparison is made as the block's SDC sets the ports: 10 fF on each
output, and an input edge with no driver. The clock-to-output tables are
exact at their seven loads and interpolate between them. The setup and hold
constraints are single values, so they do not follow the transition of the
chip's own input edge, which changes the delay of the first cell behind
each input pin; the chip's timer counts its driver and wire up to the pin,
but not that change inside the block.

Reports
-------

The Gray-bus report (doc/gray_bus_report.rst, ``make gray-bus-report``)
gives the bit-to-bit spread and the delay from source to first synchronizer
stage of every pointer bit at SS and FF. The standby-power report
(doc/standby_power_report.rst, ``make standby-power-report``) gives the
standby and full-load power and where the standby power goes. Both name the
run and commit of the layout they were made from.
