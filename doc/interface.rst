GAYAL-DPC interface
===================

This page defines what is seen at the ports of ``gayal_dpc`` and what the
configuration registers do. It is written so that a testbench and the
reference model can be built from it alone. Times are given in core cycles
of ``core_clk`` (941.176 ps) unless another clock is named.

Ports
-----

Every port has a synchronous meaning on the clock named in the table, except
the resets, which are asynchronous and are synchronized inside the block.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 
     - Core clock, 1.0625 GHz, from the line transmit PLL.
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low.
   * - ``lane_clk0`` .. ``lane_clk3``
     - in
     - 
     - Recovered host lane clocks, 265.625 MHz each, frequency-locked to the
       core reference with unknown and wandering phase.
   * - ``lane_data0[49:0]`` .. ``lane_data3[49:0]``
     - in
     - lane_clkN
     - One lane word per rising edge of the lane's own clock.
   * - ``lane_rst_n0`` .. ``lane_rst_n3``
     - in
     - async
     - Lane reset, active low, one per lane.
   * - ``dac_code[191:0]``
     - out
     - core_clk
     - 24 codes per core cycle. The code of slot ``s`` is
       ``dac_code[8*s+7:8*s]``, 8-bit offset binary.
   * - ``dac_frame``
     - out
     - core_clk
     - High in the cycle whose codes come from lane 0's marker word.
   * - ``mute``
     - in
     - core_clk
     - Mute request from the chip controller, active high.
   * - ``stat_locked``
     - out
     - core_clk
     - The four lanes are aligned and the stream is running.
   * - ``stat_muted``
     - out
     - core_clk
     - The DAC port is muted, for any reason.
   * - ``stat_lane_fault[3:0]``
     - out
     - core_clk
     - Sticky. Bit ``N`` is set when lane ``N`` caused a loss of lock,
       showed no marker for 288 cycles of search, or was blamed by a fourth
       rejected lock window.
   * - ``stat_crc_err``
     - out
     - core_clk
     - Sticky. A configuration frame failed its CRC.
   * - ``stat_parity_err``
     - out
     - core_clk
     - Sticky. A table entry used by a word shown at the port failed its
       parity check.
   * - ``scan_en``
     - in
     - test clock
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - test clock
     - Twelve scan chains. ``scan_out`` is low in the RTL and is driven once
       the chains are stitched.

Lane words
----------

A lane word carries 24 PAM4 symbols and two control bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - ``[2k+1:2k]``
     - Symbol ``k`` of the word, ``k`` = 0 to 23, symbol 0 first in time.
       The value is the PAM4 level number 0 to 3.
   * - ``[48]``
     - Alignment marker. Set in exactly one word of every 64 on each lane.
   * - ``[49]``
     - Configuration bit. Only lane 0's configuration bits are used.

The host sends the four lanes with their markers in the same frame position,
with up to 4 lane words of skew between the earliest and the latest lane, and
each lane may then wander by up to one word either way from its position at
lock.

Aligned stream
--------------

Once locked, the block reads one lane word per core cycle, taking the lanes in
the order 0, 1, 2, 3, 0, 1 and so on. The four marker words are read in one
such round, lane 0's first. We number the words of this stream ``s`` = 0, 1,
2 and so on, from lane 0's marker word at lock, so that stream word
``4f + N`` is word ``f`` of lane ``N`` after its marker. The gearbox register
takes stream word ``s`` at core edge ``G(s) = G(0) + s``. There are no
bubbles while lock holds.

A word counts as read while locked when lock is high after the edge at which
the gearbox register takes it. Word 0 counts, because lock rises at ``G(0)``.
A word taken at the edge at which lock falls does not count. Note that a
fault is found after the read of the word concerned, so the faulty word
itself still counts (section "Lock").

Samples are numbered ``n = 24*s + k`` for slot ``k`` of word ``s``. Sample
``n`` has the symbol ``sym(n)`` and drives DAC phase ``p(n) = n mod 4``, which
equals ``k mod 4``.

Correction
----------

Each sample is corrected by a table lookup and a per-phase FIR.

1. The table index is ``idx(n) = {sym(n-3), sym(n-2), sym(n-1), sym(n)}``,
   so ``idx[1:0]`` is the current symbol. Slots 0 to 2 take the preceding
   symbols from the end of the previous stream word.
2. The table entry ``T[p(n)][idx(n)]`` holds a 12-bit level term and a 12-bit
   glitch term, both two's complement.
3. The sample is ``x(n) = L[p(n)][sym(n)] + level + glitch``, where ``L`` are
   the 12-bit two's complement nominal levels. ``x`` is a 14-bit two's
   complement value with 4 fraction bits, in DAC steps. It cannot overflow.
4. The filter output is

   ``y(n) = sum over j = 0 .. TAPS-1 of C[p(n)][j] * x(n + j - H)``,
   with ``H = TAPS / 2`` rounded down.

   ``C`` are 10-bit two's complement coefficients with 8 fraction bits.
   With ``TAPS`` = 3 the taps are ``x(n-1)``, ``x(n)`` and ``x(n+1)``; with 2
   they are ``x(n-1)`` and ``x(n)``; with 4 they are ``x(n-2)`` to ``x(n+1)``.
5. The code is ``v = floor((y + 2048) / 4096)``, which rounds half up,
   limited to the range -128 to 127, plus 128. So ``8'h80`` is the middle
   code, and it is also the mute code.

The block is built with ``TAPS`` = 2, so each output uses ``x(n-1)`` and
``x(n)``, and the default coefficients are ``C[p][0] = 0`` and
``C[p][1] = 256``.

Pipeline and latency
--------------------

Stream word ``s`` is read from its lane buffer in the cycle that ends at
``G(s)``. Its codes are on ``dac_code`` from edge ``G(s) + 8``, so the latency
from the buffer read to the DAC port register is 9 core cycles. It depends on
nothing else and is the same after every lock.

Configuration
-------------

Configuration packets arrive on lane 0's configuration bit, one packet per
64-word marker frame. Frame ``F`` consists of lane 0 words ``64F`` to
``64F + 63``, counted from the marker word at lock. Word ``64F + i`` carries
packet bit ``63 - i``, so the packet is sent most significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Packet bits
     - Field
     - Meaning
   * - ``[63:56]``
     - command
     - See the command table.
   * - ``[55:40]``
     - address
     - Command-specific.
   * - ``[39:8]``
     - data
     - Command-specific.
   * - ``[7:0]``
     - CRC
     - CRC-8 over bits ``[63:8]``, polynomial ``x^8 + x^2 + x + 1`` (0x07),
       initial value 0xFF, most significant bit first, no reflection and no
       final inversion.

A frame of 64 zero bits is the idle pattern and is ignored without an error.
Any other frame whose CRC does not match is discarded and sets
``stat_crc_err``. A frame counts only if all 64 of its words were read while
locked. Frame 0, which starts with lane 0's marker word at ``G(0)``, is
received like any other. A frame is cut, and discarded without an error,
when lock falls at or before the edge ``G(e)`` that takes its last word, or
when a core reset stops it (section "Resets").

If lock falls at ``G(e) + 1`` or later, the frame counts and its command is
carried out. This holds even when the fault that drops lock was found on
lane 0's word ``e`` itself, because an underflow or a misplaced marker on
that word drops lock at ``G(e) + 2``. The packet then rests on its CRC alone.
A stale last bit is a single-bit error, which the CRC always finds, so the
frame sets ``stat_crc_err`` unless the stale bit happens to be right. A slip
of lane 0 inside a frame is found only at frame position 63 or at position 0
of the next frame, so the shifted frame reaches the CRC check too, and CRC-8
misses a small share of such patterns.

As an example, the all-zero NOP command with address 0 and data 0 has the
CRC 0x44 (computed bit by bit over the 56 zero bits from 0xFF), so the frame
``0x00_0000_00000000_44`` is a valid NOP, while an idle lane sends all zeros.
A TABLE command with address 0x0123 and data 0x00ABCDEF has the CRC 0x53.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Command
     - Name
     - Action
   * - 0x00
     - NOP
     - Nothing.
   * - 0x01
     - TABLE
     - Writes table entry ``address[7:0]`` of phase ``address[9:8]`` with
       level term ``data[11:0]`` and glitch term ``data[23:12]``. With
       ``address[10]`` set, the entry is written in all four phases at once.
       With ``address[15]`` set, parity bit 0 of the stored entry is
       inverted, which makes a later read of it fail the parity check (a test
       feature).
   * - 0x02
     - LEVEL
     - Writes nominal level ``L[address[3:2]][address[1:0]]`` with
       ``data[11:0]``. With ``address[4]`` set, all four phases at once.
   * - 0x03
     - COEF
     - Writes coefficient ``C[address[3:2]][address[1:0]]`` with
       ``data[9:0]``. A tap number of ``TAPS`` or more writes nothing. With
       ``address[4]`` set, all four phases at once.
   * - 0x04
     - MUTE
     - Sets the configuration mute bit to ``data[0]``.
   * - 0x05
     - CLEAR
     - Clears ``stat_lane_fault``, ``stat_crc_err`` and ``stat_parity_err``.
   * - others
     - 
     - Nothing.

Address and data bits that a command does not name are ignored.

Configuration registers
-----------------------

The registers are written only by packets and cannot be read back. A core
reset restores the defaults below, and leaves the tables as they were.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 44

   * - Register
     - Width
     - Default
     - Notes
   * - ``T[p][i]``, p = 0..3, i = 0..255
     - 32
     - none
     - ``{parity[7:0], glitch[11:0], level[11:0]}`` in the table macros.
       Contents after power-up are unknown.
   * - ``L[p][v]``, v = 0..3
     - 12
     - -1536, -512, 512, 1536 for v = 0..3
     - Equal steps of 64 DAC codes.
   * - ``C[p][j]``, j = 0..TAPS-1
     - 10
     - 256 for ``j = H``, else 0
     - 256 is a gain of 1.0.
   * - mute bit
     - 1
     - 1
     - The block starts muted after a core reset.

The parity bits protect the stored entry in 3-bit groups. Bit ``g`` of the
parity is the even parity (the exclusive OR) of entry bits ``[3g+2:3g]``, for
``g`` = 0 to 7, so that each 3-bit group together with its parity bit has an
even number of ones.

When a write takes effect
-------------------------

Let ``e`` be the stream word that carries the last bit of a packet (lane 0
word ``64F + 63``). Its effect starts at a fixed stream word.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Command
     - Effect
   * - TABLE
     - Words ``s >= e + 4`` read the new entry; words up to ``e + 3`` read
       the old one. This holds for every sample of those words, in all six
       table copies of the phase, including a read of the same entry or of
       the other entry in the same macro row in the same cycle as the write.
   * - LEVEL
     - Samples of words ``s >= e + 2`` use the new level.
   * - COEF
     - A product ``C[p][j] * x(m)`` uses the new coefficient when sample
       ``m`` belongs to a word ``s >= e + 1``. Around a change, one output can
       therefore mix old and new coefficients, exactly as this rule gives.
   * - MUTE
     - The mute bit changes after edge ``G(e) + 3``. See below for what the
       port does.
   * - CLEAR
     - The flags clear after edge ``G(e) + 3``. An event that sets a flag in
       the same cycle wins over the clear.

Writes made while muted land normally and take effect by the same rule.

Muting
------

The DAC port is muted while any of the following holds: the ``mute`` pin,
the configuration mute bit, or loss of lock. While muted every code is
``8'h80`` and ``dac_frame`` is low. Muting also stops the clocks of the 24
slots, so the stream and the configuration path keep running while the
correction datapath is idle.

The mute state is a register ``muted`` that loads, at every edge, the OR of
the ``mute`` pin as registered at the previous edge, the configuration mute
bit and the lack of lock.

* Entry. With ``mute`` sampled high at edge ``m``, the port shows ``8'h80``
  from edge ``m + 2``.
* Exit. With ``mute`` sampled low at edge ``m`` (and the other causes
  absent), the slot clocks run again from edge ``m + 2``. The port stays at
  ``8'h80`` until edge ``m + 9`` and shows corrected codes from edge
  ``m + 10``.
* Exit by the MUTE command works the same way, counted from ``muted``
  falling after edge ``G(e) + 4``: corrected codes start with stream word
  ``e + 5`` at edge ``G(e) + 13``.

After a lock, the lock term of ``muted`` clears after edge ``G(0) + 1``, so
stream word 2 is the first word shown.

In general, word ``s`` reaches the port with its corrected codes if and only
if ``muted`` was low before every edge from ``G(s)`` to ``G(s) + 8`` and
words ``s - 1``, ``s`` and ``s + 1`` were read while locked. Otherwise its
codes are ``8'h80``. This rule makes sure that every table read, preceding
symbol and neighbour product of a word shown at the port was made with the
slot clocks running.

Parity check
------------

Every table read is checked. A mismatch sets ``stat_parity_err`` only when a
sample made from the failing entry is used by a word that reaches the port
with its corrected codes. That is its own word, and also the next word when
the sample is in slot 23, because the next word's slot 0 takes it as
``x(n-1)``. At 3 and 4 taps slot 0 also counts for the word before, and at
4 taps slot 22 counts for the next word as well. A sample counts whatever
its coefficient. The flag is set at the edge after the port edge of the word that
used the sample. The codes are still computed from the stored level and
glitch terms. So stale macro outputs left from before a mute, or random
contents read while the slots were idle, never set the flag.

Lock
----

After a core reset, or after a loss of lock, the block searches each lane's
buffer for a marker word, and locks when all four lanes have shown one within
24 core cycles of each other. Only words that become visible after the search
starts count, that is, after the edge at which lock falls or at which the
core leaves reset. For each lane it records ``t_N``, the edge at
which the second synchronizer stage first holds a write pointer that shows the
lane's marker word as written. The rotation then starts at
``R = max over N of (t_N - N) + 5``, and lane ``N``'s marker word is read at
edge ``R + N``, lane 0 first, so the four marker words fall in one rotation
round. Lock rises at the edge at which the gearbox register takes lane 0's
marker word, ``G(0) = R``. A lane that the core holds from a cycle that ends
before ``R`` is no longer found, and the search goes on. A lane held by its
resets from the cycle that ends at ``R`` still lets lock rise at ``R``, and
lock then falls at ``R + 1`` with the lane's bit. A pointer jump seen in the
cycle that ends at ``R - 1`` or ``R`` is not caught. Lock rises at ``R``,
and the lane is read one word off until its next marker position, where the
misplaced-marker check drops lock. Such a jump needs two lane clock edges
in one core cycle, which a lane clock within its specification never gives. The specification's section on the buffer depth
budget shows how this margin and the checks below cover 4 words of skew plus
one word of wander either way.

While locked, each lane is watched for the faults in the table below. Any of
them drops lock. Here ``r`` is the edge at which the gearbox register takes
the lane word concerned (``G(s)`` for stream word ``s``), and ``L`` is the
edge at which lock falls.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Fault of lane ``N``
     - Seen when
     - Lock falls at ``L``
   * - Underflow
     - The synchronized pointer held after ``r`` does not yet show the word
       as written.
     - ``r + 2``
   * - Overflow
     - The synchronized pointer shows the word that overwrites it, eight
       words later, as written from an edge ``v`` no later than ``r + 2``.
     - ``v + 2``
   * - Misplaced marker
     - The word's marker bit is set at a frame position other than 0, or
       clear at position 0.
     - ``r + 2``
   * - Pointer jump
     - The synchronized pointer held after an edge ``v`` has moved from the
       one held after ``v - 1`` by anything other than one word.
     - ``v + 1``
   * - Lane reset
     - The core's synchronizer samples ``lane_rst_nN`` low, first at edge
       ``a``.
     - ``a + 2``

A lane that drifts past its budget reaches the overflow limit first with
``v = r + 2``, so lock falls at ``r + 4``. ``stat_locked`` falls and
``stat_lane_fault[N]`` is set at ``L + 1``. ``stat_muted`` rises at
``L + 2``, and the port shows ``8'h80`` from ``L + 2``. That is before any word whose codes
depend on the faulty word (its own or a neighbour's) reaches it. A new search
starts at once.

Every lane whose fault gives the same edge ``L`` gets its bit, so two lanes
that fault together are both flagged. A fault that would drop lock at a later
edge sets no bit, because lock has already fallen. As an example, if lane 1
underflows on the word taken at ``r`` and lane 2's reset is first sampled at
``a = r``, both bits are set at ``r + 3``.

A slipped lane is found at its next marker position, so up to 63 of its words
after the slip can reach the port before lock falls. Nothing in a lane word
shows a slip earlier.

A lock attempt in which not all four lanes show a marker within 24 cycles of
the first is dropped, and the search starts again at the next marker. The
window opened by a marker that became visible at edge ``t`` takes the lanes
whose markers became visible up to ``t + 23`` and closes at ``t + 25``. A
closed window blames the lanes on its smaller side: the one lane found, the
one lane not found, or all four when two were found. It blames nobody if the
core holds any lane, by its resets or its 32 cycles, in the cycle that ends
at ``t + 25``. For a reset first sampled at edge ``a`` the hold covers the
cycles from the one that ends at ``a + 2``, as for the lock fault. The
fourth blame of a lane since the block was last locked or in core reset sets
its fault bit. A lane that shows no marker for 288 core cycles of search (a
frame plus 32 cycles of margin) sets its fault bit too, whether or not it is held in
reset. Both edges are given in section "Status outputs".

The host must keep the four lanes within 4 words of each other whenever the
block locks, after power-up, after a reset or after any loss of lock, and
each lane within one word of its position at that lock while it lasts. The
8-word buffers cover exactly this. With more than 4 words between the lanes
at a lock nothing is promised, and the block may lock and run, lock and then
drop with an overflow, or stay unlocked. From 6.25 words on the window turns
away every attempt, so the block stays unlocked and the lanes outside the
window are flagged by the rejected-window count. Note that
4 words of skew at one lock followed by a word of wander each way leaves the
lanes 6 words apart at the next lock, which is outside this rule ("GAYAL-DPC
specification", section "Lock").

Resets
------

Each reset acts on its own domain and is applied synchronously after a
two-stage synchronizer. No port accepts a transfer while the logic behind it
is in reset. Edges are counted from the first rising edge that samples a
reset at its new level. A change that falls inside the synchronizer's
aperture may be sampled at that edge or the next.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Takes the core out of lock and mutes the port. The configuration
       registers return to their defaults, the status flags clear and
       ``stat_muted`` is high. Every slot clock runs while the reset lasts,
       so gated registers reset too. Table contents and the lane write sides
       are untouched. ``rst_core_n`` must be held low across at least two
       rising edges of ``core_clk`` with the clock running. A shorter pulse
       may be ignored or taken. The reset acts from the second rising edge
       of ``core_clk`` after ``rst_core_n`` falls. Every core register takes
       its reset value at the third edge, so lock and ``stat_locked`` fall
       and ``stat_muted`` rises there, with no lane fault bit. The port shows
       ``8'h80`` from the fourth edge. A TABLE write lands if its edge
       ``G(e) + 5`` comes no later than the second edge, and is lost
       otherwise. The core leaves reset at the second rising edge after
       ``rst_core_n`` rises, and then searches for lock. It also ends the 32
       cycles of hold of every lane whose own resets are no longer seen in
       the core's last reset cycle.
   * - ``lane_rst_nN``
     - Stops the writes of lane ``N`` and clears its write pointer. The
       lane's reset is also synchronized on ``core_clk``, so the core sees it
       even when ``lane_clkN`` has stopped. If locked, the core drops lock,
       mutes and sets ``stat_lane_fault[N]``. If searching, the bit is set
       when the reset costs the lane its marker for 288 cycles of search
       (section "Status outputs"). The lane side's applied reset
       (its synchronizer's output) is synchronized on ``core_clk`` as well.
       The core ignores the lane's pointer while either reset lasts in the
       core and for 32 core cycles after the later of the two ends, and also
       for 32 core cycles after any pointer change other than one word, and
       then searches for lock. For a reset that keeps the rule below, the
       applied reset ends later: it falls at the second rising edge of
       ``lane_clkN`` after ``lane_rst_nN`` rises and is sampled by the core
       at the first or second ``core_clk`` edge after that lane edge. The
       reset must be held for at least three rising edges of ``lane_clkN``
       with the clock running. The first lane word written is then the one
       sampled at the third rising edge of ``lane_clkN`` after
       ``lane_rst_nN`` rises.

Lane data presented while its lane is in reset is dropped. The ``mute`` pin is
sampled from the first edge after the core leaves reset.

A lane reset that breaks the rule above, because it is shorter or the lane
clock stops during it, may reset the lane side late, when the clock runs
again, after the core's 32 cycles or without the core seeing the port's
reset at all. The core then still holds the lane, through the applied
reset. Its edges are counted like those of the port resets, from the first
``core_clk`` edge ``a`` that samples it. Under the crossing bound of the
specification (850 ps), ``a`` is the first or second core edge after the
lane edge at which the lane synchronizer's output rises, and that lane edge
comes one lane edge before the write pointer clears. The hold lasts until
the applied reset's end is sampled, and then 32 more cycles. If the block is
locked at that time, lock falls at ``a + 2`` as for the port's reset, with
``stat_lane_fault[N]``. No stale buffer
entry is read as a new word, whatever the write count at the late reset.
The words presented to the lane while its side is in reset are lost.

A lane clock that stops inside the lane's reset leaves the applied reset
high, because the lane synchronizer needs clock edges to release it. The
core then holds the lane until its clock runs again. A lane clock that never
starts after power-up leaves the synchronizer in its power-up state, so the
lane may be held or not. Both cases break the rule for ``lane_rst_nN``, and
in both the lane is flagged missing at the edge given in section "Status
outputs", whatever the power-up state, because the missing-lane count runs
through the lane's resets.

A lane held low on ``lane_rst_nN`` with its clock running is flagged in the
same way once the search has run 288 cycles without its marker. Its write
pointer stands at zero, which the core cannot tell from a lane whose clock
has stopped, and the block cannot lock while the lane is held. A host that
keeps a lane in reset through a search should expect the bit, and clear it
with a CLEAR packet after the relock.

A stopped lane clock, with or without its reset, looks like an underflow to
the core (section "Lock"), and the first word that was never written never
reaches the port with corrected codes.

Status outputs
--------------

All ``stat_*`` outputs are registered. ``stat_locked`` follows lock and
``stat_muted`` follows the ``muted`` register, each one edge later. So
``stat_muted`` can fall up to 8 cycles before the port shows corrected codes.
After a core reset ``stat_locked`` is low, ``stat_muted`` is high and the
sticky flags are clear.

A sticky flag is set at a fixed edge after its cause and stays set until a
CLEAR packet or a core reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Flag
     - Set at
   * - ``stat_lane_fault[N]``
     - ``L + 1`` for a fault of lane ``N`` that drops lock at ``L`` (section
       "Lock").

       For a lane that shows no marker, ``k + 289``, where ``k`` is the last
       edge that ended a cycle in which the block was locked or in core
       reset, or the search saw a marker word of the lane. The search sees a
       marker that became visible at edge ``t`` in the cycle that ends at
       ``t + 1``. A marker seen in the cycle that ends at ``k + 288`` or
       ``k + 289`` comes too late to stop the bit. The count runs through
       the lane's own resets and its 32 cycles of hold, and a marker that
       becomes visible while the core holds the lane does not restart it.
       The bit is set again every 288 cycles while no marker shows.

       For a lane blamed by a rejected window (section "Lock"), which
       blames nobody while the core holds a lane, for the fourth time since the last edge that ended a cycle in which the block
       was locked or in core reset, ``t + 26``, where ``t`` is the edge at
       which the marker that opened that window became visible. The count
       then starts again, so every fourth blame sets the bit.
   * - ``stat_crc_err``
     - Edge ``G(e) + 3`` for a frame that ends at word ``e``.
   * - ``stat_parity_err``
     - Edge ``G(s) + 9`` for a word ``s`` shown at edge ``G(s) + 8``.

Release 1.0.1 sets ``stat_lane_fault[N]`` only for a lock fault and for a
missing marker, and its missing-lane count stays at zero while the lane is
held by either reset or its 32 cycles. A rejected window blames nobody there.
