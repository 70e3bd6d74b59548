GAYAL-DPC specification
=======================

GAYAL-DPC sits between the four host-side lane receivers of one line lane and a
4-way time-interleaved DAC. It aligns the four host lanes into one stream of 24
PAM4 symbols per core cycle, corrects each symbol for the pattern of the three
symbols before it with a table lookup, filters the result with the sample
before it to cancel the skew and gain mismatch between the DAC phases, and
hands 24 8-bit codes per cycle to the DAC serializer. The core clock runs at
1.0625 GHz (941.176 ps), so the block carries 25.5 GBd without bubbles. It is
built flat on ASAP7 as one level, ``gayal_dpc``.

What is seen at the ports and registers is defined in the document "GAYAL-DPC
interface". This document explains how the block is built to do it, and
derives the sizes and margins behind the design.

Data flow
---------

Each lane writes one 50-bit word per edge of its recovered clock
(265.625 MHz) into an 8-word elastic buffer. After lock, the core reads one
word per cycle from the lanes in turn (0, 1, 2, 3, 0, ...) into the gearbox
register. The 24 symbols of that word go to 24 slots. Slot ``s`` drives DAC
phase ``s mod 4``, owns one table macro, and computes one code per cycle.

As an example, take word 5 after the marker on lane 2. In the aligned stream
this is word ``s = 4*5 + 2 = 22``, read in the cycle that ends at edge
``G(22)``. Slot 7 drives phase 3. Say symbols 4 to 7 of the word are 3, 0, 2
and 1. The slot's index is then ``{3, 0, 2, 1}`` = 0xC9, so it reads row 0x64
of its macro and takes the upper half (index bit 0 is 1). If that entry holds
a level term of 16 and a glitch term of -8, the sample is
``x = L[3][1] + 16 - 8 = -512 + 8 = -504`` (-31.5 DAC steps, since x has four
fraction bits). Slot 7 multiplies x by the two coefficients that use it,
``C[3][1]`` for its own output and ``C[0][0]`` for slot 8, which takes it as
``x(n-1)``. With the default coefficients only the own tap is 1.0, so
``y = 256 * -504 = -129024`` and the code is
``floor((y + 2048) / 4096) + 128 = 97`` (0x61). With the port unmuted it
appears on ``dac_code[63:56]`` from edge ``G(22) + 8``.

Pipeline
--------

The table lists the edge at which each stage registers stream word ``s``.
Edges E2 to E8 sit in the slot channels on the gated core clock. E1 and E9,
the valid tag and all control logic are on the ungated branch.

.. list-table::
   :header-rows: 1
   :widths: 8 14 58 20

   * - Edge
     - Time
     - Registered
     - Where
   * - E1
     - ``G(s)``
     - Gearbox register: the word read from its lane buffer through the
       8:1 entry select and the 4:1 lane rotation, with symbols 21 to 23 of
       word ``s - 1`` as the tail.
     - West strip
   * - E2
     - ``G(s) + 1``
     - Index register of each slot (slots 0 to 2 take the tail).
     - Channel
   * - E3
     - ``G(s) + 2``
     - The table macro samples row ``index[7:1]`` on ``rclk``.
     - Macro
   * - E4
     - ``G(s) + 3``
     - Entry register, after the half select on ``index[0]``.
     - Channel
   * - E5
     - ``G(s) + 4``
     - Sample ``x`` (14 bits) from the nominal level and both terms. Parity
       check result.
     - Channel
   * - E6
     - ``G(s) + 5``
     - Products of ``x`` with the ``TAPS`` coefficients that use it, each as
       a carry-save pair of two 25-bit words.
     - Channel
   * - E7
     - ``G(s) + 6``
     - Carry-save tap sum of the products that the slot's own output needs.
       Slot 23's boundary product is held once more beside it.
     - Channel
   * - E8
     - ``G(s) + 7``
     - One 25-bit add, rounding and saturation to the 8-bit code.
     - Channel
   * - E9
     - ``G(s) + 8``
     - DAC port register, mute code and frame strobe.
     - East strip

The latency from the buffer read to the DAC port is 9 core cycles against the
limit of 10. It is fixed by construction and does not depend on lock. The
spare cycle is not used. The plan kept it for a carry-save register in the
multiply stage, and that split now fits inside E6 to E8 at no cost in latency
(section "Multiply and sum stages"). If a placed run still missed, spending
the cycle would move the port to ``G(s) + 9`` and every mute exit by one
cycle, while the effect words of configuration writes would stay as they
are.

Timing budget
~~~~~~~~~~~~~

Every stage is a full cycle at SS (0.63 V, 100 C), except the macro write,
which is half a cycle. We count the flop overhead with the scan flop
``SDFHx2_ASAP7_75t_L`` (clock to output 89 ps at 40 ps clock slew and 5.8 fF,
setup 22.6 ps), because every flop is a scan flop after the swap.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Core clock period
     - 941.2
   * - Setup uncertainty
     - -28.0
   * - Clock derate, 5% each way on about 150 ps of unshared tree
     - -15.0
   * - Launch clock to output, with 5% derate
     - -93.5
   * - Capture setup
     - -22.6
   * - Left for logic and wire, derated
     - 782.1
   * - The same as library delay before the 5% late derate
     - 744.9

The estimates below add SS library delays at 30 ps slew and 3 fF load (XOR2 and
AO22 about 40 ps, AO21 39 ps, full adder sum 98 ps). They hold no wire. For E5
to E9 the trial synthesis in the next section replaces them.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Stage
     - Path
     - Estimate
     - Note
   * - E1
     - Lane buffer flop, 8:1 and 4:1 select, gearbox register
     - 200 ps
     - Also bounded to 850 ps as a crossing
   * - E2
     - Gearbox register in the west strip to the index registers of all
       four channels
     - Wire only
     - Up to about 150 um
   * - E3
     - Index register to the macro address, macro setup 50 ps plus 10%
     - Wire only
     - Needs hold buffers at FF
   * - E4
     - Macro clock to output 218 ps, plus 10% for the typical-only view and
       5% derate (252 ps), half select, entry register
     - 300 ps
     - About 580 ps left
   * - Macro write
     - Write-port register to the macro pins, captured on the falling edge:
       470.6 - 28 - 15 - 93.5 - 55 ps
     - 279 ps left
     - Buffering of the 64 mask pins, about 230 ps placed

Each port has a budget outside the block and one inside. Both count from the
mean clock arrival at the block's port registers, as the constraints set
them, and not from the clock pin. The insertion from the pin to those
registers therefore cancels, whatever it comes to, and only the spread of the
port registers about their mean comes off a budget. The clock tree must keep that spread small, and the sign-off
clock check bounds it (5% of the period or 30 ps on ASAP7). Counted from the
pin instead, the status outputs would keep 393.2 ps less a full insertion of
350 ps, or 43 ps, which is less than one flop's clock to output. Each inside
budget is the period less the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 12 12 24

   * - Port
     - Clock
     - Period, ps
     - Outside, ps
     - Uncertainty, ps
     - Inside, ps
   * - ``lane_dataN``
     - ``lane_clkN``
     - 3764.7
     - 1500
     - 113
     - 2151.7 to the buffer flops
   * - ``dac_code``, ``dac_frame``
     - ``core_clk``
     - 941.2
     - 425
     - 28
     - 488.2 from the port registers
   * - ``mute``
     - ``core_clk``
     - 941.2
     - 520
     - 28
     - 393.2 to the mute register
   * - ``stat_*``
     - ``core_clk``
     - 941.2
     - 520
     - 28
     - 393.2 from the status registers
   * - ``scan_en``, ``scan_in`` and ``scan_out`` 0 to 7
     - ``core_clk``
     - 941.2
     - 188.2 (20%)
     - 28
     - 724.9
   * - ``scan_in`` and ``scan_out`` 8 to 11
     - ``lane_clk0`` to ``lane_clk3``
     - 3764.7
     - 752.9 (20%)
     - 113
     - 2898.8

The resets have no outside budget and are bounded to 850 ps from the pin to
the first synchronizer stage. In shift mode every port has 20% of its
clock's 10 ns period outside (2000 ps) and 113 ps of uncertainty, which
leaves 7887 ps inside. In both modes each scan port is timed on its own
chain's clock, so the flow repairs the lane chains' ports in functional mode
too.

Multiply and sum stages
~~~~~~~~~~~~~~~~~~~~~~~

The plan's estimates assumed parallel-prefix adders. The first trial synthesis
took the adders as plain additions in the RTL, and they came out far slower
than that. E6 arrived at 1,303 ps, E8 at 1,003 ps and E5 at 808 ps, well past
the cycle. The plan's fallback, a carry-save product
with its add moved into E8, did not fit either, because it grows E8 from about
500 ps to about 770 ps by the plan's own figures, against 745 ps.

We changed the datapath in four ways, none of which costs latency:

* E5 adds the three terms with one 3:2 level and a 14-bit Kogge-Stone adder.
* The coefficient copies hold radix-4 Booth digits instead of the 10-bit
  value. Each of the five digits is stored as three bits (one, two and
  negative), so a tap takes 15 bits instead of 10. The recoding is done when
  a COEF write loads the copy, which takes the digit decode and its fan-out
  off the E6 path.
* E6 selects ``x``, ``2x`` or 0 for each digit, inverts it for a negative
  digit, and reduces the five rows and a sixth row of constants in three 3:2
  levels. The product is registered as a carry-save pair, with no
  carry-propagate add.
* E7 only held products in the plan. Now each slot reduces there the pairs
  that its own output needs to one carry-save tap sum, so E8 is left with a
  single 25-bit Kogge-Stone add, the rounding and the saturation.

The adders in E5 and E8 are written out as Kogge-Stone networks, and their
generate and propagate levels carry a keep attribute, because synthesis
otherwise folds them back into a ripple chain.

.. list-table::
   :header-rows: 1
   :widths: 10 42 16 16 16

   * - Stage
     - Path as built
     - Plan estimate
     - First trial
     - As built
   * - E5
     - Level select, one 3:2 level, 14-bit Kogge-Stone add. Parity tree
       beside it
     - 420 ps
     - 808 ps
     - about 550 ps
   * - E6
     - Booth row select with the fan-out of ``x``, three 3:2 levels
     - 620 to 770 ps
     - 1,303 ps
     - 459 to 480 ps
   * - E7
     - Links from the neighbour slot, two 3:2 levels
     - Wire only
     - not reported
     - 398 ps or less
   * - E8
     - 25-bit Kogge-Stone add, saturation
     - 500 ps
     - 1,003 ps
     - 446 ps or less
   * - E9
     - Code register to the mute select and the port register
     - 45 ps
     - not reported
     - 220 ps

The trial figures are arrivals at SS after synthesis, with ideal clocks,
before placement, with no wire and without the scan flops. They include the
launch flop, which the estimates leave out. E5 is now the slowest stage and
arrives about 390 ps before the end of the cycle. That room has to cover the
scan flops, derates, uncertainty, setup and the wires, which only the placed
run with the clock tree will show. The spare latency cycle stays in reserve
until then.

Units and clocks
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Module
     - Function
     - Clock
   * - ``gayal_dpc``
     - Top level, mute input register, reset synchronizers, channel and
       write gates
     - All
   * - ``lane_buffer`` (x4)
     - 8 x 50-bit buffer in flops, binary write count, Gray pointer register,
       first synchronizer stages, read select
     - ``lane_clkN`` write, ``core_clk`` read
   * - ``lane_align``
     - Marker search, lock, read pointers, rotation, supervision, gearbox
       register
     - ``core_clk``
   * - ``config_rx``
     - Packet framing on lane 0's configuration bit, CRC-8
     - ``core_clk``
   * - ``config_regs``
     - Command decode, mute bit, parity generation, write tree root and
       channel copies
     - ``core_clk``
   * - ``slot`` (x24)
     - Index, table wrapper, sample, carry-save products, tap sum, final
       add, local level copies and Booth-coded coefficient copies
     - Gated ``core_clk``, write-gated for the copies
   * - ``table_ram`` (x24)
     - Wrapper of one ``fakeregfile_128x64``
     - ``rclk`` gated, ``wclk`` write-gated and inverted
   * - ``dac_out``
     - Mute state, valid tag, frame strobe, DAC port register
     - ``core_clk``
   * - ``status``
     - Sticky flags and the status outputs
     - ``core_clk``
   * - ``sync_cell``, ``reset_sync``, ``clock_gate``
     - Two-stage synchronizer, reset synchronizer, ICG wrapper
     - Any

The sizing parameter is ``TAPS``, the FIR taps per slot, set in the RTL
package. The FIR sets most of the size, so the first synthesis was run at
each legal value (ORFS, ASAP7 LVT cells):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``TAPS``
     - Cells, buffers included
     - Cells without buffers
   * - 2
     - 57,968
     - 52.2k
   * - 3
     - 70,710
     - 64.1k
   * - 4
     - 84,493
     - 76.6k

Two taps come nearest the planned 50,000 cells, so the block is built with
``TAPS`` = 2. Each output then uses ``x(n-1)`` and ``x(n)``, with no right
neighbour, and the default coefficients are ``C[p][0] = 0`` and
``C[p][1] = 256``. The RTL is written for any value from 2 to 4.

Table memories
--------------

Each slot has its own ``fakeregfile_128x64`` macro (128 rows of 64 bits,
8.36 x 33.6 um). It holds the 256 entries of the slot's phase, two to a row:
row ``index[7:1]``, half ``index[0]``. Each phase therefore has six copies, one
in each of its six slots. An entry is ``{parity[7:0], glitch[11:0],
level[11:0]}``.

Reads use ``rclk`` from the channel's gated clock. Writes use ``wclk``, which is
the channel's write-gated clock inverted. The write-port registers (row, the
entry placed in both halves, a write mask that selects the half, and one
write enable per macro by phase) load on the rising edge of the write-gated
clock, and the macro writes on the following falling edge, half a cycle later.
A read and a write therefore never meet on one macro edge, whatever row or
half they touch. The row and entry registers sit in the channel. The half
select and the write enable are kept in each slot beside its macro, because
one half-select register per channel drove 384 mask pins through five buffer
levels and missed the half cycle in the first placed run.

This is also why a read in the write cycle needs no compare and no select.
Suppose the write-port registers load at edge ``k``. An index register that
loads at the same edge ``k`` is sampled by the macro at ``k + 1``, after the
write at ``k + 0.5``, and returns the new entry straight from the array. An
index register that loaded at ``k - 1`` is sampled at ``k``, before the write,
and returns the old entry. The write pins need no hold buffers, because their
data changes half a cycle away from the capturing edge.

When a write takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``e`` be the stream word that carries the last bit of a packet. The write
moves through these edges:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - ``G(e)``
     - Word ``e`` is in the gearbox register.
   * - ``G(e) + 2``
     - ``config_rx`` registers the checked packet.
   * - ``G(e) + 3``
     - ``config_regs`` registers the request, the root of the write tree. The
       mute bit and a status clear take effect here.
   * - ``G(e) + 4``
     - Each channel's copy of the request loads and opens that channel's write
       gate.
   * - ``G(e) + 5``
     - The write-port registers and the slot copies of levels and
       coefficients load on the write-gated clock.
   * - ``G(e) + 5.5``
     - The macros write.

Word ``s`` sees a new value if the register that uses it loads after the
value changed:

* COEF: the product register loads at ``G(s) + 5``, which is after
  ``G(e) + 5`` for ``s >= e + 1``.
* LEVEL: the sample register, which adds the selected level, loads at
  ``G(s) + 4``, after ``G(e) + 5`` for ``s >= e + 2``.
* TABLE: the macro samples the address at ``G(s) + 2``, after the write at
  ``G(e) + 5.5`` for ``s >= e + 4``. Word ``e + 3`` is sampled at
  ``G(e) + 5``, half a cycle before the write, and reads the old entry.

These are the effect words that the interface gives. The write tree has the
same register depth to every channel, so all six copies of a phase are
written on the same falling edge.

FIR
---

The filter is written in transposed form. Each slot multiplies its own sample
by every coefficient that it contributes, one per tap. Tap ``j`` of slot ``s``
serves the output of slot ``s - j + H`` (``H = TAPS / 2`` rounded down), and
the slot keeps a copy of that output's coefficient
``C[(s - j + H) mod 4][j]``. At ``TAPS`` = 2, ``H`` is 1, so tap 1 serves the
slot's own output and tap 0 serves slot ``s + 1``. Every link between slots
starts at a product register and ends at the E7 reduction, and the
multipliers see only local operands.

At E7 slot ``k`` of word ``w`` reduces its own tap 1 product and slot
``k - 1``'s tap 0 product, both of word ``w`` and both straight from their E6
registers. Slot 0 needs slot 23's tap 0 product of word ``w - 1``, which E6
has already replaced, so slot 23 holds that product once more in a boundary
register. This adds no latency. In general the products that cross the
boundary into the next word are tap ``j`` of slots ``24 - H + j`` to 23 for
``j < H``, which is ``H(H+1)/2`` carry-save pairs: one at ``TAPS`` = 2 or 3,
three at ``TAPS`` = 4. At 3 or 4 taps slot 23 also needs slot 0's product of
word ``w + 1``, which leaves E6 one cycle later. That pair joins the tap sum
in E8 through two more 3:2 levels, in slot 23 only. At 2 taps no output looks
forward.

The widths follow from the ranges. ``|x|`` is at most 6144 (three 12-bit
terms), so with ``|C|`` at most 512 a product fits 23 bits and a sum of up to
four products fits 25. The carry-save words are kept modulo 2^25, which loses
nothing because the true tap sum fits 25 bits. Each Booth row has its sign
bit inverted, and the sixth row carries the constant that corrects all five,
plus the 1 that completes each negative digit. The rounding constant 2048
sits in bit 11 of the own tap's sixth row, which that row leaves free, so
every output gets it once and the tap sum has no extra operand.

E8 adds the two words of the tap sum. The code is bits 19 to 12 of the result
with bit 19 inverted. If bits 24 to 19 do not all agree, the code saturates
to 0x00 or 0xFF by the sign.

Configuration
-------------

Packets arrive one per marker frame on lane 0's configuration bit, most
significant bit first. ``config_rx`` shifts the 56 payload bits in while it
runs the CRC-8 serially from 0xFF, compares the last 8 bits, and registers a
good packet at ``G(e) + 2``. A frame of all zeros is the idle pattern and is
dropped without an error. Its CRC from 0xFF is 0x44, not zero, and command 0
is NOP, so an idle or stuck-low configuration bit can never write anything.

``config_regs`` decodes the command, makes the eight parity bits of a table
entry, and registers the request at the root of the write tree. One copy per
channel follows at the next edge, and each channel's write gate opens for that
one cycle. In the channel the write-port registers and the level and
coefficient copies of its six slots load on the write-gated clock. Because
the gate opens only for a write, these registers cost no clock power while
muted, and writes made while muted still land.

Mute and the valid tag
----------------------

The mute state is the register ``muted`` in ``dac_out``. It is the OR of the
registered ``mute`` pin, the configuration mute bit and the lack of lock, and
it closes the four channel gates, so the 24 slots stop while the lanes,
alignment and configuration keep running.

A gated pipeline that restarts holds words from before the stop, so the port
must not trust it at once. A valid tag travels beside the slot pipeline in a
7-stage shift register on the ungated branch. The tag of word ``s`` is set at
``G(s) + 1`` when words ``s - 1`` and ``s`` were both read while locked and
``muted`` was low in the two cycles before. One stage later it also takes in
word ``s + 1``, and it is cleared at any stage where ``muted`` is high. The
port register shows the 24 codes only while the tag of its word has survived
and ``muted`` is low, and shows 8'h80 otherwise. The frame strobe and the
parity event travel beside the tag and are masked the same way. The exact
cycle-by-cycle rule is in the interface, section "Muting". At 2 taps no
output uses word ``s + 1``, and the tag still takes it in, so that the port
rule is the same for every ``TAPS``.

After a lock, ``muted`` loads the new lock state at ``G(0) + 1``, and word 0
lacks a locked word before it. Word 2 is therefore the first word shown, at
``G(2) + 8``.

During a core reset the channel and write gates are forced open. The level
and coefficient copies and the table write enables reset on the write-gated
clock. The slot pipeline registers have no reset and are only clocked, and
the tag, which is empty after the reset, keeps whatever they hold away from
the port until a clean word arrives.

Parity check
~~~~~~~~~~~~

Each parity bit is the even parity of one 3-bit group of the entry. The bits
are made in ``config_regs`` on write and checked in each slot at E5. The 24
slot results are ORed and delayed beside the tag to the port edge, and
``stat_parity_err`` is set only for a word that reaches the port with its
codes. Slot 23's result is also delayed by one more word and counted for the
next word, because that word's slot 0 uses the sample as ``x(n-1)``. A bad
entry in slot 23 of a muted word therefore still sets the flag when the next
word is shown. At 3 and 4 taps slot 0 also counts for the word before, and at
4 taps slot 22 counts for the next word as well. A sample counts whatever
its coefficient. Stale macro outputs from before a mute, or random
contents read while the tables are still being loaded at power-up, never set
the flag.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 40

   * - Clock
     - Period
     - Source
     - Sinks
   * - ``core_clk``
     - 941.176 ps
     - South edge, centre
     - About 8,100 flops and 48 macro clock pins
   * - ``lane_clk0`` to ``lane_clk3``
     - 3764.706 ps
     - West edge, beside each lane
     - About 410 flops each

The lane clocks are frequency-locked to the core reference at one quarter of
its rate, with an unknown, wandering phase, so they are treated as
asynchronous to ``core_clk`` and to each other. Two things cross. The 4-bit
Gray write pointer of each buffer goes through ``sync_cell`` instances whose
first stage is placed beside the buffer. The buffer words are read by
``core_clk`` only after the synchronized pointer shows them written, so they
are qualified data. Both carry ``set_max_delay -ignore_clock_latency`` of
850 ps with ``set_false_path -hold``. The Gray bus is also held to a bit-to-bit
arrival spread of 150 ps.

Each reset port reaches only ``reset_sync`` chains of two flops and is applied
synchronously, because the ASAP7 scan flops have no asynchronous reset. Each
lane reset has one synchronizer on its lane clock and a second one on
``core_clk``, so the core sees it even when the lane clock has stopped. A
third, a plain ``sync_cell`` on ``core_clk``, carries the lane side's applied
reset to the core.

A core reset alone takes the core out of lock and mutes the port. The
configuration registers return to their defaults, the status flags clear, and
the channel and write gates are forced open while it lasts. The table contents
and the lane write sides are not touched. The lanes keep writing their
buffers, and the core searches for lock again when it leaves reset.

The synchronizer raises the core reset after the second ``core_clk`` edge
after ``rst_core_n`` falls, so the registers take their reset values at the
third edge and the port shows 8'h80 from the fourth. A TABLE write in flight
lands if its write-port registers load (``G(e) + 5``) at the second edge or
earlier, because the macro then writes half a cycle later with the enable
already loaded. From the third edge the reset clears the table write enables
and the write is lost.

A lane reset alone stops that lane's writes and clears its write count and
Gray register. In the core it drops lock, mutes and sets the lane's fault
bit. The core ignores the lane's pointer while the reset lasts and for 32
cycles after it ends, because a pointer cleared to zero is a jump of more than
one bit on the Gray bus and must never be read. The other lanes keep writing.
The core then searches again and relocks with the same read-to-port latency.

The lane side can take its reset late. If the lane clock stops during the
reset, or the pulse spans fewer than three lane clock edges, the lane's
synchronizer may apply it only when the clock runs again, after the core's 32
cycles have run out, and the pointer then jumps back to zero. So
``lane_align`` compares each synchronized pointer with its value one cycle
earlier. Any change other than one word restarts the 32 cycles and, if the
block is locked, drops lock and sets the lane's fault bit. The host must
still hold a lane reset for at least three lane clock edges with the clock
running. Only then is the lane side certain to take the reset, and the first
word written after it is the one that the interface names.

The lane side's applied reset, the output of its synchronizer on the lane
clock, is also passed to the core through a ``sync_cell`` of its own. The
core holds the lane in reset while either the port's reset or the applied
reset is high, as seen on ``core_clk``. The applied reset rises one lane
clock edge, four core cycles, before the write count and the Gray register
clear, and falls no earlier than the edge at which they clear. So a late
reset reaches the core before the cleared pointer does, and the core never
reads the stale entries. This closes the compare's blind spot. Cleared
from a write count of 15 (Gray 1000 to 0000), or from 14 caught in the middle
of its change, the pointer makes normal one-word steps, and from 0 it does
not move at all. The held lane then waits the 32 cycles after the applied reset ends, drops
lock and sets its fault bit if the block has relocked in the meantime, and
searches again.

No port takes a transfer while the logic behind it is in reset. Lane data
presented during its lane's reset is dropped, the ``mute`` pin is sampled from
the first edge after the core leaves reset, and a configuration frame cut by
either reset is discarded.

Lock
----

While searching, ``lane_align`` follows each lane's synchronized pointer and
looks at the marker bit of every word as it becomes visible. Words that were
already visible when the search started are skipped, because their visible
edge is unknown and an old marker would place the reads too late. It records
``t_N``, the edge at which lane ``N``'s marker word became visible. The first
marker opens a window of 24 cycles. When all four lanes have shown a marker
inside it, which means the latest ``t_N`` is at most 23 cycles after the
first, it starts the rotation at ``R = max_N(t_N - N) + 5`` and reads lane
``N``'s marker at ``R + N``, so the four marker words are read in one round,
lane 0 first. Lock rises at ``R``, which is ``G(0)``. From then on lane
``N``'s word ``j`` after its marker is read at ``R + N + 4j``. The lane that
sets ``R`` is read 5 cycles after its marker became visible, and every other
lane later.

Legal lanes show their markers within 17 cycles of each other. The skew is at
most 16 cycles, the pointer paths differ by less than one cycle, and the
first stage's sampling adds at most one more (section "Depth budget"). The
window leaves margin over that and turns away most skews that the buffer
cannot hold. Up to 5.5 words of skew always pass it, and more than 6.25 words
never do. Above 4 words nothing is promised, and the block may lock and run,
lock and then drop with an overflow, or stay unlocked. Beyond 6.25 words the
window closes in every frame, so the block stays unlocked and the lanes that
lie outside the window are flagged, as described below.

A window opened by a marker that became visible at edge ``t`` closes at
``t + 25`` if some lane has not been found by then. A lane counts as found
when its marker became visible at ``t + 23`` or earlier and the core has not
held the lane since. A marker that becomes visible at ``t + 24`` is seen too
late for this window and too early for the next, so it opens nothing. The
search goes on with the next marker.

Two counts run per lane while the block searches, and each sets the lane's
fault bit. Both are cleared while the block is locked or in core reset.

* Missing marker. A lane is flagged when it has shown no marker for 288
  cycles of search, one frame of 256 cycles plus 32 cycles of margin. A
  healthy lane shows a marker every 256 cycles, so a search that starts
  between the lanes' markers costs at most one frame and blames nobody. The
  count runs through the lane's own resets and its 32 cycles of hold, and a
  marker that becomes visible while the core holds the lane does not restart
  it, because the pointer of a held lane can show a word written as the reset
  came or select a stale buffer entry. A lane
  whose clock stops inside its reset keeps its applied reset high, and a lane
  whose clock never starts keeps whatever its synchronizer held at power-up,
  so only a count that runs through both resets flags these lanes in every
  case. As a result a lane held in reset by its own port, with its clock
  running, is flagged too. Its pointer stands still exactly as a stopped
  lane's does, and the block cannot lock without it.
* Rejected windows. A window that closes blames the lanes on its smaller
  side. With one lane found it blames that lane, and with three found it
  blames the fourth. With two found it cannot tell which pair is out of
  place and blames all four. A window that closes while the core holds any
  lane blames nobody, because the held lane explains it and the missing
  count covers that lane. The fourth blame of a lane sets its bit, and the
  count then starts again from zero.

Both rules set the bit again while the cause lasts, every 288 cycles or at
every fourth blame. With legal skew and no lane held, the four markers of a
frame always fall into one window. A window can then close only in the frame
in which the search starts or a held lane becomes eligible again, so a
relock after a core reset or a lane reset blames a lane at most twice and
never sets the bit of a lane that was not held. A lane reset during a search
can set the reset lane's own bit, when the reset costs the lane its marker
for 288 cycles of search, as a lane reset while locked does at once. Release
1.0.1 has neither rule. Its count stayed at zero while the lane was held, and a
rejected window blamed nobody.

While locked, each read of lane ``N``'s word ``j`` at edge ``r`` is watched:

* Underflow, if word ``j`` is not visible at ``r``.
* Overflow, if word ``j + 8``, which overwrites it, is visible at ``r + 2``.
* A marker bit out of place, which catches a lane that has slipped by whole
  words.
* The lane's reset.
* A jump of the synchronized pointer by anything other than one word.

Any of them drops lock, mutes the port before a word whose codes depend on
the faulty word reaches it, sets the lane's fault bit and starts a new
search. A stopped lane clock shows up as an underflow. Relocking repeats the
read-to-port latency of 9 cycles. With the lane phases unchanged, the latency
from a lane's pins to the port repeats too, except when a pointer change
lands inside the first synchronizer stage's aperture, where it can differ by
one core cycle.

We read the skew and wander requirement as two limits. The earliest and the
latest lane are at most 4 words apart at any time a lock is taken, after
power-up, after a reset or after any loss of lock. While the lock lasts, each
lane stays within one word either way of its position at that lock. The
depth budget below covers exactly this, and the interface states it as the
host's rule.

A relock sees the skew that the lanes have at that moment, so a host that
reads the requirement as a fixed skew of 4 words plus a word of wander at any
time breaks this rule. As an example, lane 3 is the earliest lane and lane 0
is 4 words later at the first lock. Lane 3 then wanders one word early and
lane 0 one word late, and some fault drops lock. The lanes are now 6 words
apart, and their markers become visible 24 cycles apart, give or take one.
The window turns away most attempts. One that passes reads lane 3's words
at an age of at least ``6 + 24 + 3 = 33`` cycles (section "Depth budget"),
past their overwrite at 32, so the overflow check drops lock again at once.
The block stays unlocked, or relocks and drops again with lane 3 flagged,
until the host brings the lanes back within 4 words. No 8-word buffer could
hold this case, so we take it as a deviation from the looser reading. The
rejected-window count tells the host which lane is out of place. Each window
opened by lane 3 closes with lanes 1 to 3 found and blames lane 0. If lane
0's marker shows 25 cycles after lane 3's, it opens a window of its own, which
closes with lane 0 alone found and blames lane 0 again, so lane 0 is flagged
in the second frame of the search. At 24 cycles lane 0's marker opens
nothing and the bit rises in the fourth frame. At 23 cycles the block locks,
and the overflow check flags lane 3.

Depth budget
~~~~~~~~~~~~

We measure time in core cycles and count the age of a word from the lane edge
that writes it to the core edge at which the gearbox register takes it. One
lane word is 4 cycles (3764.706 ps). A lane edge at time ``w`` writes the
buffer entry and the Gray pointer together. The pointer change reaches the
first synchronizer stage after the path delay ``d``, which is 850 ps at most by
constraint and planned near 150 ps. We write ``δ = d / 941.176 ps`` (0.159 at
150 ps, 0.903 at 850 ps). The first stage captures it at the first core edge
``c = w + δ + f`` with ``0 <= f < 1``. Near an edge the first stage may also
resolve late, which makes ``f = 1``. The second stage holds the new pointer
from ``c + 1``, and we call that edge the visible edge ``v``. So ``v`` lies
between ``w + δ + 1`` and ``w + δ + 2``. A word is visible at edge ``r`` when
``v <= r``.

Because ``c`` and ``r`` are whole edges, the checks reduce to thresholds on
the age ``a = r - w`` of the word read at ``r``, for lane ``N`` with its own
``δ_N``:

* Underflow when ``a < 1 + δ_N``.
* Overflow when ``a >= 31 + δ_N``.

An age that lands on a threshold meets a pointer change in the first stage's
aperture, and either outcome can happen.

Now the legal ages. Let ``K`` be the lane that sets ``R``. Its marker is read
at ``t_K + 5 = w_K + δ_K + f_K + 6``, so lane ``N``'s word ``j`` is read at age

``a = 6 + δ_K + f_K + (w_K - w_N) + (N - K) + m``,

where ``m`` is the change of lane ``N``'s word timing since lock (wander,
positive when the lane has moved earlier). The host allows up to 4 words of
skew at every lock (``w_K - w_N`` at most 16) and one word of wander either
way after it (``m`` between -4 and 4). The rotation offset ``N - K`` is 0 to 3. The lock step of
one cycle and the synchronizer's sampling uncertainty are the same cycle here,
because ``R`` is taken directly from the whole edge ``t_K``. The phase ``f_K``
moves it by up to one cycle, and nothing rounds it a second time.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Term, core cycles
     - Youngest read
     - Oldest read
   * - Pointer path of the lane that sets ``R``
     - ``δ_N`` (the lane itself)
     - ``δ_K``
   * - First-stage sampling ``f_K``
     - 0
     - up to 1
   * - Second stage
     - 1
     - 1
   * - Lock offset
     - 5
     - 5
   * - Skew ``w_K - w_N``
     - 0
     - 16
   * - Rotation offset ``N - K``
     - 0
     - 3
   * - Wander ``m``
     - -4
     - 4
   * - Age at the read
     - ``2 + δ_N``
     - up to ``30 + δ_K``
   * - Check threshold
     - fails below ``1 + δ_N``
     - fails from ``31 + δ_N``
   * - Margin
     - 1 cycle
     - ``1 - (δ_K - δ_N)``

The youngest read is any lane read 5 cycles after its own marker became
visible with ``f = 0``, followed by a full word of late wander. Every lane is
read at least that late, because ``R + N >= t_N + 5``. The oldest read is
lane 3 when it is the earliest lane and lane 0, 4 words later, sets ``R``
with ``f`` close to 1, after lane 3 has wandered a full word early.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pointer path 150 ps on every lane
     - Core cycles
     - Lane words
   * - Youngest legal age
     - 2.159
     - 0.540
   * - Underflow below
     - 1.159
     - 0.290
   * - Oldest legal age, upper bound
     - 30.159
     - 7.540
   * - Overflow from
     - 31.159
     - 7.790
   * - Overwrite of the word
     - 32
     - 8

Over the whole 850 ps bound the youngest legal age is 2.000 cycles
(0.500 words), and the oldest approaches 30.903 cycles (7.726 words).

The checks are sound. The data path from a buffer flop to the gearbox
register is bounded to 850 ps like the pointer (0.903 cycles, setup
included), and the data and the pointer leave on the same lane edge. A read
that passes the underflow check has ``a >= 1 + δ_N``, at least 0.097 cycles
(91 ps) plus the pointer path after the data arrived. The word's overwrite is
written at ``a = 32``, and a read that passes the overflow check has
``a < 31 + δ_N``, so the overwrite comes at least ``1 - δ_N`` cycles after
the read edge: 791 ps at the planned 150 ps and 91 ps at the 850 ps bound.
Clock skew inside each domain, at most 80 ps, comes off these margins. At the
extremes (data path 850 ps, both skews against us) the underflow check still
holds as long as the pointer path, counted to the first stage's setup, is at
least 69 ps, and the overflow check needs a minimum path of 69 ps plus the
hold time from the buffer flop to the gearbox register, which the flop's
clock to output and the two select levels give. The Gray register's clock to
output and the first stage's setup come to about 90 ps at SS.

The margin on the old side is ``1 - (δ_K - δ_N)`` cycles: one cycle with
matched pointer paths, and at least 0.097 cycles (91 ps) anywhere within the
850 ps bound. We first judged overflow at ``r + 3``, with the threshold at
``30 + δ_N``. That left no margin, and a band of legal cases tripped whenever
the lane that sets ``R`` had a longer pointer path than the lane being read.
As an example, lane 3 is the earliest lane and lane 0 is 4 words later. Lane
0's pointer path is 300 ps and lane 3's is 150 ps. Lane 0's marker pointer
reaches its first stage 50 ps after a core edge, and after lock lane 3 wanders
one word early. Lane 3's words are then read at age 30.266 cycles, over the old
threshold of 30.159 and under the present one of 31.159, and each word still
has 1.73 cycles before its overwrite. In ``lane_align`` the check at ``r + 2``
is an occupancy limit of 7 words after each read, relaxed to 8 in the last
cycle before the lane's next read.

``scripts/depth_budget.py`` repeats this by sampling: lane phases, skews up to
4 words, wander up to one word, pointer paths matched at 150 ps, spread from
100 to 300 ps, and anywhere from 0 to 850 ps, with an aperture of about 5 ps. It prints
the extreme ages, the number of legal reads that trip each check, and, over
every age from unwritten to overwritten, the number of bad words that pass.
With the check at ``r + 3`` it finds legal trips in all three cases. At
``r + 2`` it finds none, and no bad word passes with either check.

Floorplan
---------

The outline is a rectangle of about 1.6:1 with the long side east-west, sized
for 53% utilization counting cells, taps and macros. The outline is computed
from the synthesized cell area, with each flop counted at the size of its
scan flop. Before synthesis we estimated about 7,600 um2 of cells (scan flops
near 0.36 um2, other cells near 0.1 um2, because the platform bars the
smallest gates) and 6,742 um2 of macros (24 x 8.36 x 33.6 um). That is
``14,342 / 0.53 = 27,060`` um2, or about 208 x 130 um. The first synthesis
has 57,968 cells at ``TAPS`` = 2, about 16% more than the 50,000 behind that
estimate, so the outline is expected to come out larger.

Data flows west to east:

* West strip: the four lane buffers south to north beside their pins, then
  ``lane_align`` with the gearbox register, ``config_rx`` and
  ``config_regs``.
* Middle: four macro pairs A to D, west to east. Each pair is two columns of
  three macros facing one shared logic channel, with the west column
  mirrored so that its pins, all on the macro's west edge in M4, face east.
  A column is 100.8 um tall, which leaves about 29 um of the height for the
  halos and the routing around the column ends. The channel holds the six
  slots of its six macros.
* East strip: the DAC port registers in slot order, slot 0 southmost, beside
  their pins.

The slots are folded so that consecutive slots, and slots 23 and 0, sit in
the same or a neighbouring pair, which keeps the FIR links short.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pair
     - West column, south to north
     - East column, south to north
   * - A (westmost)
     - 0, 1, 2
     - 23, 22, 21
   * - B
     - 3, 4, 5
     - 20, 19, 18
   * - C
     - 6, 7, 8
     - 17, 16, 15
   * - D
     - 9, 10, 11
     - 14, 13, 12

The macros sit on the placement grid with halos sized for the hold buffers
that their read inputs need. The macro's typical view asks for 50 ps of hold
on the address, and the index register at FF comes out in about 37 ps. The
write inputs need none. Soft blockages go into the channels where congestion
shows. Pins are placed by edge: lanes 0 to 3 on the west edge south to north
with each ``lane_clkN`` beside its data, ``dac_code`` in slot order and
``dac_frame`` on the east edge, and ``core_clk`` at the centre of the south
edge with the resets, ``mute``, the status outputs and the scan ports.

Power grid
----------

Signals route on M1 to M7. M8 and M9 carry the supply from above, and the
block's supply pins are the M9 straps. Static IR drop must stay under 2.5% per
rail (17.5 mV at 0.7 V), with 3 mW in each macro. This is the block's own
share. The chip's grid above M9 adds its own drop. We design for about 2%,
because routing, hold buffers and ECO cells add current after the grid is
judged.

Sign-off judges the drop at the power of the workload's full-load window
(67,290 to 69,737 ns of the bench's workload run, 2,600 core cycles), not
over the whole run, most of which loads tables and locks lanes. In
s4-signoff (on the rebuilt layout r3-rebuild) that power is 188.2 mW at TT: 44.3 mW in the standard cells,
71.9 mW of the macros' own Liberty power, and the 3 mW a macro of the
specification, which sign-off adds on top of each macro's own, 72 mW. So the
drop counts about 6.0 mW in each macro, twice the 3 mW assumed here. Each
rail carries about 270 mA at full load. The 24 macros take 206 mA (8.6 mA
each, drawn from their M4 supply bars over 8.4 by 33.6 um), and the
standard cells 63 mA, spread over the core at about 2.1 mA per 1,000 um2.
So the macros set the grid. (An earlier figure of 29 mW for the standard
cells, from s1-signoff, was the average over the whole workload run, and the
power over the whole run on the released layout is 101.4 mW in all,
m1-make-signoff.) From M5 up, every
connection joins two adjacent layers, because a stack from M5 to M8 would
need M6 and M7 pads as large as the M8 strap, and M6 and M7 allow at most
0.544 um. The rails reach M5 through V2 to V4 stacks, whose stock pads are
at most 0.092 um long.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Connects down to
   * - M9 (pins)
     - vertical
     - 1.6 um
     - 10.8 um, 20 straps
     - M8 at every crossing, cut pitch 0.114 um
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um, 12 (VDD) and 13 (VSS) straps
     - M7 at every crossing
   * - M7
     - vertical
     - 0.544 um
     - 5.4 um, 40 straps
     - M6 at every crossing, cut pitch 0.078 um
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - M5 at every crossing
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - M2 rails at every crossing
   * - M5 over each macro
     - vertical
     - 0.216 um
     - 1.44 um, 5 straps
     - the macro's M4 bars
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um, on the cell rows
     - M1 to M2

A macro's current rises from its M4 bars through about 30 V5 sites into the
six M6 straps of each net that cross it, runs at most 2.7 um along M6 to one
of the M7 straps over it (the 5.4 um M7 pitch puts at least one of each net
over every 8.4 um macro), then at most 5.4 um up M7 to an M8 strap and at
most 5.4 um along M8 to an M9 strap. At 0.38 to 0.46 ohm a square and 6 to
12 ohm a cut, this path drops about 5 mV for a lone macro at 3 mW, 0.7%,
and about 10 mV, 1.4%, at the 6 mW that sign-off counts. The two
M7 straps in each 5.4 um take about 18 of its 84 M7 tracks with their
spacing, 21% of M7, where routing used 1.4% in r1-route. The M8 and M9 straps cover 30% of
their layers, which carry no signals. Run pg1-grid-m7 measured 0.77% on VDD
and 1.33% on VSS with sign-off's drop check, on the routed cells and power of
r1-route, averaged over the whole workload run.

At the full-load window's power, sign-off's drop check on the released
layout (s4-signoff on r3-rebuild) reads 0.95% (6.7 mV) on VDD and 1.40% (9.8 mV) on
VSS, the worst point at a slot register
(u_slot_21, at 67.6, 89.6 um). That leaves 1.1 points (7.7 mV) of the 2.5%
limit, and 0.6 points below the 2% design figure. The drop counts the
block's own grid only, fed at its M9 pins with ideal supplies, with every
macro at about 6 mW and the standard cells at their full-load activity
recorded on the final netlist without cell delays, so glitch power is not in
it. The limit stands as written; the chip grid's drop comes on top.

Clock tree and standby power
----------------------------

Insertion is at most 350 ps and skew at most 80 ps in each domain, at SS and
FF, counted over every sink including the macro clock pins. The core clock
runs from the south-centre pin up a trunk to the middle of the die. The four
channel gates, one per channel, sit at the first branch, so each gated subtree
stops whole. The four write gates sit beside them on the ungated branch. The
ungated branch serves the west strip, ``dac_out`` and ``status``, and its
delay is matched to the gated branches.

Muted, with the lanes locked, configuration alive and the tables held,
standard-cell power must be at most 15% of full load. The flop counts at
``TAPS`` = 2, taken from the register widths in the RTL, show where the clock
power goes:

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Branch
     - Flops
     - Clocked at full load
     - Clocked while muted
   * - Slot pipelines (gated)
     - 5,260
     - every cycle
     - no
   * - Level and coefficient copies, write ports (write-gated)
     - 2,060
     - on writes
     - on writes
   * - Alignment, configuration, tag, port, status (ungated)
     - 780
     - every cycle
     - every cycle
   * - Lane buffers (lane clocks)
     - 1,640
     - every lane cycle
     - every lane cycle

Counting a lane flop as a quarter of a core flop, the muted block clocks
about 1,190 flop equivalents against about 6,450 at full load, or 18%. The
datapath logic of the slots, most of the 58,000 cells and most of the
switching at full load, stops completely while muted, so the total is
expected well below that. This is an estimate until the power run with the
workload activity measures it.

Scan
----

Every flop becomes a scan flop (``SDFH*``), swapped in by the project's own
database script after the floorplan, because the flow's own scan replacement
fails on ASAP7. There are 12 chains: 8 on ``core_clk`` (its gated and ungated
branches are one domain, about 1,010 flops each) and one on each lane clock
(about 410 flops each). No chain crosses a domain, and no chain ends on a
synchronizer's first stage. ``scan_en`` is the scan enable of every flop and
the test enable of every clock gate, so the gated flops shift too. In shift
mode the tester drives all five clock ports at 100 MHz.

Sign-off names
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Level
     - ``gayal_dpc``, flat, configured in ``signoff/gayal_dpc.toml`` with the
       locked limits
   * - Modes
     - ``func`` and ``shift``
   * - Clocks in both modes
     - ``core_clk``, ``lane_clk0``, ``lane_clk1``, ``lane_clk2``,
       ``lane_clk3``
   * - Throughput figure
     - ``bench_symbols_per_cycle``, from the workload line
       ``FIGURE symbols_per_cycle X``, at least 24

X is 24 times the number of steady-state cycles whose 24 codes match the
model, divided by the cycles in that window. The project's own scripts
measure what the sign-off command does not: utilization, insertion and skew
per domain, Gray bit-to-bit spread and source to first synchronizer, latency
and its repeatability, standby power against full load, the SLVT share, a scan
flush through every chain, and a four-state reset simulation.
