GAYAL-DPC design review
=======================

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. Only faults that could be
shown with a failing case were kept. Rows R1 to R9 come from that review.
Rows R10 to R13 come from a second set of cases raised later against the
changed plan. The plan was fixed for each row, and the fix column says what
the design does now, as defined in "GAYAL-DPC interface" and "GAYAL-DPC
specification". "Planned" marks a test or run that does not exist yet. Every
bench run named here passes on the full RTL at ``TAPS`` = 2.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 32 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - Serious
     - Slot 0 of word ``w`` needs slot 23's product of word ``w - 1``, which
       has left E7 when E8 sums. Every slot 0 code uses the wrong left
       neighbour.
     - Products that cross the word boundary are held once more beside E7
       (``H(H+1)/2`` carry-save pairs, one at ``TAPS`` = 2). Latency stays 9.
     - ``+test=workload``: nonzero left taps on every phase and an isolated
       impulse at slot 23.
   * - R2
     - Serious
     - Muted, a good TABLE packet for phase 1, entry 0x5A, never reaches the
       six macros, because the write-port registers sat behind the channel
       gates that mute closes. Nothing is flagged.
     - Write-port registers, slot copies and ``wclk`` run on a write gate per
       channel on the ungated branch, opened only in the cycle of a write.
     - ``+test=mute``: table, level and coefficient writes while muted, then
       unmute and compare. Planned: standby power run with writes arriving.
   * - R3
     - Serious
     - On unmute E2 to E8 still hold words from before the mute, so about 7
       cycles of codes that belong to no word reach the DAC. A core reset
       while muted never clocks the gated flops, which stay unknown.
     - A valid tag on the ungated branch keeps the port at 8'h80 until the
       first word whose every input was made after the gates opened. The
       gates are forced open during a core reset.
     - ``+test=mute`` (entry and exit cycle by cycle, by pin and command),
       ``+test=resets`` (relock). Planned: four-state reset simulation with
       ``mute`` high.
   * - R4
     - Serious
     - Skew of 4 words with a word of wander each way. The read point moved
       in whole words and the pointer arrived 0.98 word late, so the earliest
       lane's word aged to 8.7 words and was overwritten before its read.
     - Lock places the rotation in single core cycles
       (``R = max(t_N - N) + 5``). First synchronizer stage beside each
       buffer. Underflow and overflow checks drop lock.
     - ``+test=skew``: 4 words of skew, full wander both ways on the
       earliest and the latest lane. Planned: Gray pointer delay and spread
       report.
   * - R5
     - Serious
     - Lane 2's clock stops with its reset asserted. The reset synchronizer
       needs that clock, so the core keeps lock and reads stale words
       unmuted. When the clock returns, clearing the pointer is a two-bit
       step on the Gray bus.
     - Each lane reset is also synchronized on ``core_clk``. The core drops
       lock, mutes and ignores that pointer during the reset and for 32
       cycles after it. A stopped clock shows as an underflow.
     - ``+test=lane_stop``, ``+test=resets``: each reset alone in
       mid-traffic, a stopped clock with and without its reset, an access in
       the first cycle after each reset.
   * - R6
     - Serious
     - A write to entry 0x4A and a read of 0x4B (same row 0x25, other half)
       on one edge. The bypass compare misses, and the macro does not define
       a read of a row being written. The compare also lacked phase and valid
       terms.
     - The macros write on the falling edge (``wclk`` is the write-gated
       clock inverted), so a read and a write never share an edge. No compare
       or select.
     - ``+test=table_rw``: same entry and other half of the row, in the
       write cycle and the cycles around it, on all six copies. Planned:
       half-cycle write path reported at SS.
   * - R7
     - Serious
     - Coefficients in the west strip fed multipliers up to 150 um away,
       about 1,057 ps against 913 ps. Even with local operands a 14 x 10
       array without recoding was short at SS.
     - Levels and coefficients are copied into each slot through the write
       tree. Radix-4 Booth multiply. The spare latency cycle only if placed
       timing still misses.
     - Planned: trial synthesis and placement, worst E6 and E8 paths at SS
       with scan, gates, derate and uncertainty, recorded in runs/.
   * - R8
     - Minor
     - The outline assumed 6,000 um2 of cells. Scan flops and the smallest
       gates the platform allows give about 7,600 um2, so the core started
       near 60%. Hold buffers on macro inputs were counted nowhere.
     - Start from about 208 x 130 um. The first synthesis sets the outline.
       Halos hold the read-input hold buffers, and the write inputs need
       none.
     - Planned: floorplan run with utilization from the synthesized area.
   * - R9
     - Minor
     - With 4 taps slot 0 needs two samples of the previous word, and more
       boundary history.
     - Boundary registers are sized from ``TAPS``.
     - Bench at ``TAPS`` = 2, model self-test at 2, 3 and 4.
   * - R10
     - Serious
     - The depth budget left out the rotation offset of up to 0.75 word.
       With the synchronizer's age added, an occupancy window either trips
       inside the allowed skew and wander or passes overwritten words.
     - The checks are underflow at the read and overflow at ``r + 2``, and
       the specification derives every age exactly (section "Depth budget").
       Both checks are sound, and every legal case keeps at least 91 ps of
       margin within the 850 ps pointer bound. A check at ``r + 3``, tried
       first, tripped on legal cases with unequal pointer paths.
     - ``scripts/depth_budget.py`` in the test suite (it fails with the
       check at ``r + 3``), ``+test=skew``. The RTL bench has no pointer
       delay, so it cannot show the trip.
   * - R11
     - Serious
     - An idle configuration bit of all zeros would be a valid packet that
       writes entry 0 of phase 0, if the CRC started from zero and command 0
       were a table write.
     - The CRC starts from 0xFF (56 zero bits give 0x44), an all-zero frame
       is ignored without an error, and command 0 is NOP.
     - ``+test=config``: idle frames after the table load leave the tables
       unchanged. CRC examples 0x44 and 0x53 in the model self-test.
   * - R12
     - Serious
     - After lock nothing checked lane alignment, so a one-word slip of one
       lane corrupted the output for good while lock was still reported.
     - Every read checks that the marker bit is set in frame position 0 and
       nowhere else. A slip is found at the lane's next marker position, at
       most 63 of its words later, and then drops lock, mutes the port and
       sets the lane's fault bit. Words between the slip and that point
       cannot be told from good ones.
     - ``+test=slip``: one lane slips one word with its clock running and
       its reset inactive.
   * - R13
     - Minor
     - The first unmute after power-up set a false sticky parity error from
       stale or random macro outputs.
     - Parity counts only for words shown at the port under the valid tag.
     - ``+test=parity``: tables loaded while muted over unknown contents,
       unmute with no flag, then address bit 15 sets it and CLEAR clears
       it.
