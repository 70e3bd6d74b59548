GAYAL-DPC design review
=======================

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. Only faults that could be
shown with a failing case were kept. Rows R1 to R9 come from that review.
Rows R10 to R13 come from a second set of cases raised later against the
changed plan. Rows R14 to R20 come from a review of the plan as changed for
two taps, the carry-save datapath and the exact lock, reset and
configuration edges. Rows R21 to R25 come from a review of the plan as
changed for the lane side's applied reset and the power grid. Rows from R26
come from a review of release 1.1's lane-fault rule, which works each case
through a short simulation of the patched RTL outside the bench. R30 is a
fault of release 1.1's missing-marker count, mended in release 1.1.1, and
rows R31 to R33 come from a review of the rule as changed with that mend, in
the same way. R34 was found by reading the RTL for R30's test. The fix
column says what the design does now, as defined in "GAYAL-DPC interface"
and "GAYAL-DPC specification", and says so where a row needed no change or
its fix is not built. Rows R16, R17 and R21 describe release 1.1, whose RTL
and bench are the released ones with the patches in eco/ applied. Every
bench run named here passes on the full RTL at ``TAPS`` = 2, the rows from
R26 and the new outcomes of R16, R17 and R21 on the patched copy.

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
       unmute and compare. ``+test=standby``: 4096 muted cycles with table,
       level and coefficient writes arriving, checked after unmute. Its
       activity gives 9.6% standby power on the routed layout
       (``scripts/standby_power.py``).
   * - R3
     - Serious
     - On unmute E2 to E8 still hold words from before the mute, so about 7
       cycles of codes that belong to no word reach the DAC. A core reset
       while muted never clocks the gated flops, which stay unknown.
     - A valid tag on the ungated branch keeps the port at 8'h80 until the
       first word whose every input was made after the gates opened. The
       gates are forced open during a core reset.
     - ``+test=mute`` (entry and exit cycle by cycle, by pin and command),
       ``+test=resets`` (relock). ``scripts/fourstate_sim.sh`` in the test
       suite: a four-state reset simulation with ``mute`` high and the
       macros unknown.
   * - R4
     - Serious
     - Skew of 4 words with a word of wander each way. The read point moved
       in whole words and the pointer arrived 0.98 word late, so the earliest
       lane's word aged to 8.7 words and was overwritten before its read.
     - Lock places the rotation in single core cycles
       (``R = max(t_N - N) + 5``). First synchronizer stage beside each
       buffer. Underflow and overflow checks drop lock.
     - ``+test=skew``: 4 words of skew, full wander both ways on the
       earliest and the latest lane. ``scripts/pointer_timing.tcl``
       reports the Gray pointer delay and spread: at most 33.1 ps of
       spread and 217.8 ps from the lane clock on the extracted layout of
       run r1-route.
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
       write cycle and the cycles around it, on all six copies. The
       half-cycle write path at SS is in the run records: -42.1 ps in
       p1-place-taps2, +73.2 ps in p3-place-taps2-norout after the half
       select moved into each slot.
   * - R7
     - Serious
     - Coefficients in the west strip fed multipliers up to 150 um away,
       about 1,057 ps against 913 ps. Even with local operands a 14 x 10
       array without recoding was short at SS.
     - Levels and coefficients are copied into each slot through the write
       tree. Radix-4 Booth multiply. The spare latency cycle only if placed
       timing still misses.
     - Runs p1-place-taps2 to p3-place-taps2-norout: placed at SS with scan,
       gates, derates and uncertainty, every stage from E1 to E9 has more
       than 250 ps of slack before the clock tree.
   * - R8
     - Minor
     - The outline assumed 6,000 um2 of cells. Scan flops and the smallest
       gates the platform allows give about 7,600 um2, so the core started
       near 60%. Hold buffers on macro inputs were counted nowhere.
     - Start from about 208 x 130 um. The first synthesis sets the outline.
       Halos hold the read-input hold buffers, and the write inputs need
       none.
     - p3-place-taps2-norout: the outline from the synthesized area gives
       52.9% utilization with the macros.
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
   * - R14
     - Serious
     - The south status outputs have 520 ps outside. If the status registers
       see the full 350 ps insertion, the 393.2 ps left inside the period
       shrinks to 43 ps, and the outputs miss.
     - No change. The port budgets count from the mean clock arrival at the
       port registers, so the insertion cancels. What is left is the spread
       of the port registers about their mean, which the clock tree must
       hold and the sign-off clock check bounds (5% of the period or 30 ps on
       ASAP7). The specification now lists every port budget counted this
       way.
     - Run s1-signoff: the port budgets and the clock check pass after the
       tree, with 46.2 ps of port register skew.
   * - R15
     - Serious
     - The interface gave the edge at which lock falls only for an
       underflow. Overflow, a misplaced marker, a pointer jump, a lane reset
       and a missing lane had none, nor did two lanes faulting together or
       ``stat_locked`` in a core reset.
     - The interface gives every edge once, in a table, from the read edge
       of the word concerned or from the reset edges. Every lane whose fault
       drops lock at the same edge gets its bit. ``stat_locked`` falls at the
       third edge of a core reset.
     - ``+test=fault_edges`` places every lane edge half a core cycle from
       the core edges, so each cause has a single edge. Lock must fall at
       the table's edge ``L`` for a lane reset, a marker set at frame
       position 20, a marker missing at position 0, a pointer that steps
       twice in one core cycle, an underflow from a stopped clock and an
       overflow from a lane run early past its budget. The lane's bit must
       rise at ``L + 1`` and no other bit may rise. The port must show codes
       through ``L + 1`` and ``8'h80`` from ``L + 2``, where ``stat_muted``
       rises. A misplaced marker on lane 2 and a reset of lane 1 that both
       give ``L`` must set both bits, while a reset first sampled one edge
       later than such a marker fault must leave its own bit clear. Every
       other run checks each lock fall the same way, with the edge computed from the lane edge times, and allows the
       next edge too only where a lane edge meets a core edge. In every run
       ``stat_locked`` must fall, ``stat_muted`` rise and the flags clear at
       the third edge of a core reset, not before, with codes through that
       edge and ``8'h80`` from the fourth. ``+test=resets`` checks the
       missing-lane fault at its exact edge. Not checked: the missing-lane
       bit set again every 288 cycles, which a sticky bit cannot show
       unless it is cleared in between.
   * - R16
     - Minor
     - The interface said that a relock with more than 4 words of skew
       overflows and is dropped, while the specification promised nothing
       above 4 words and allowed the block to lock and run.
     - The interface now uses the specification's rule. Above 4 words the
       block may lock and run, lock and drop with an overflow, or stay
       unlocked. From 6.25 words it stays unlocked. In release 1.0.1 no
       lane fault rises there. In release 1.1 the rejected-window count
       flags the lanes outside the window (R17).
     - ``+test=skew``: 5.5 words of skew each way must lock. 6.5 words each
       way must stay unlocked for three frames, with no fault bit in
       release 1.0.1 and, in release 1.1, the blamed lane's bit at
       ``t + 26`` of its fourth blame and no other bit.
   * - R17
     - Minor
     - 4 words of static skew, then lane 3 wanders a word early and lane 0 a
       word late. At the next relock the lanes are 6 words apart, so the
       window turns the attempts away, and one that passes reads lane 3 at
       33 cycles or more against the overwrite at 32. No 8-word buffer holds
       this case.
     - Fixed in release 1.1. The specification still reads the
       requirement as at most 4 words of skew at every lock and one word of
       wander after it, which the buffer covers exactly, and the interface
       makes it the host's rule. A window that closes without all four
       lanes blames the lanes on its smaller side, and the fourth blame of
       a lane sets its bit at ``t + 26``. Here every window opened by lane
       3 blames lane 0, and so does lane 0's own window when its marker
       shows 25 cycles after lane 3's.
     - ``+test=lane_fault``: the case above with the markers 24 and 25
       cycles apart must stay unlocked and set ``stat_lane_fault[0]``
       alone, in the fourth and the second frame, at ``t + 26``. Two lanes
       without markers must set their own bits by the missing count and
       the other two by the two-two windows. A small routine in the bench
       computes the fourth blame from the marker edges alone, as a check
       on the bench's own model of the search. Release 1.0.1 stays
       unlocked with no bit.
   * - R18
     - Minor
     - A lane side that takes its reset late from a write count of 15 moves
       the Gray pointer from 1000 to 0000, one bit, and the core reads a
       stale word as new. A count of 14 sampled mid-change does the same.
       The pointer compare sees a normal step.
     - Design change after the freeze, because the rule that no port
       accepts a transfer while the logic behind it is in reset was broken.
       The lane side's applied reset now reaches the core through a
       ``sync_cell`` of its own, and the core holds the lane in reset while
       it is high. It rises a lane edge before the pointer clears, so the
       core never reads the stale entries. The specification and the
       interface describe it in place of the blind spot.
     - ``+test=lane_stop``: a late lane reset on each lane, with the
       clock stopped after one edge and restarted after the hold, must keep
       lock down until the lane's next marker and relock with the same
       latency. It runs first at write counts that the compare sees as a
       jump, then with the lane side clearing its count from 15 and from 14
       on every lane, where lock must fall at the port reset's edge with the
       lane's bit. A reset pulse on each lane that spans one lane edge and
       no core edge, again from 15 and from 14, must drop lock at the
       second core edge after the lane side applies it, with the lane's
       bit, and no lock may rise until 32 cycles after the applied reset
       ends. Every word at the port is compared with the model, so a stale
       entry read as a word fails. The RTL without the applied-reset
       synchronizer fails both parts. A count of 14 caught in the middle of
       its change cannot occur in the zero-delay RTL simulation, so there the clear
       from 14 is always a jump. ``+test=slip`` covers the marker check on
       a lane shifted by one word.
   * - R19
     - Minor
     - No minimum width was given for ``rst_core_n``, so a low pulse of 0.4
       core cycles may never be sampled.
     - The interface requires ``rst_core_n`` low across at least two rising
       edges of ``core_clk`` with the clock running. A shorter pulse may be
       ignored or taken.
     - ``+test=resets``: ``rst_core_n`` low across exactly two rising
       edges, once while locked and once with lanes 0 and 1 showing no
       marker. The reset must act at the third edge as in R15, and the
       missing-lane bits must rise 289 edges after the fourth, the edge at
       which the core leaves reset. The ``mute`` pin is pulsed so that it
       is first sampled at the edge after that. The other core resets in
       the bench span 5 to 10 edges. Not checked: a pulse across fewer than
       two edges, which may be ignored or taken, and any effect of that pin
       pulse, which cannot show at the ports while the block searches for
       lock.
   * - R20
     - Minor
     - "Read while locked" was unclear at the lock edges, for frame 0 at lock
       and for a TABLE frame whose last word is read as lock falls.
     - The interface defines it by the rule in the RTL. A word counts when
       lock is high after the edge that takes it, so frame 0 is received. A
       frame whose last word is taken at the edge where lock falls is
       discarded without an error, and one taken an edge earlier counts and
       is carried out, even when that last word is the faulty one.
     - ``+test=resets``: after a core reset a MUTE packet that clears the
       mute bit waits in every frame, so frame 0 of the next lock carries
       it and must unmute the port with word ``e + 5`` at ``G(e) + 13``.
       ``+test=fault_edges``: a LEVEL packet whose frame loses lock through
       a misplaced marker at ``G(e) - 1`` (lane 1), ``G(e)`` (lane 2),
       ``G(e) + 1`` (lane 3) and ``G(e) + 2`` (lane 0's word ``e`` itself).
       The first two must be discarded and the last two carried out, as the
       codes after the relock show, and none may set ``stat_crc_err``.
       Elsewhere the bench injects no fault within 64 cycles after a
       packet. Not checked: a frame whose last bit is stale after an
       underflow on lane 0's word ``e``.
   * - R21
     - Minor
     - Lanes locked. ``lane_rst_n3`` is held low across five ``lane_clk3``
       edges with the clock running, and the clock then stops. The reset
       rises 40 cycles later, and ``rst_core_n`` is held low across five
       edges 60 cycles after that. Lanes 0 to 2 run on and lane 3 shows
       nothing. The status table sets ``stat_lane_fault[3]`` at ``k + 289``
       (edge 780 here). The lane synchronizer keeps its applied reset high
       without a clock, so the core holds the lane for as long as the clock
       stays stopped and the bit does not rise. A lane whose clock does not
       start after power-up is flagged or not depending on the power-up
       state of that synchronizer.
     - Fixed in release 1.1. The missing-lane count runs through the
       lane's port reset, its applied reset and its 32 cycles, so a lane
       that shows no marker is flagged at ``k + 289`` whichever reset holds
       it. A lane held low on its own port with its clock running is
       flagged the same way, because the core cannot tell it from a
       stopped one.
     - ``+test=lane_fault``: the case above must set
       ``stat_lane_fault[3]`` at ``k + 289``. A lane clock stopped from
       power-up, through a core reset, must set the lane's bit at its exact
       edge in the run's own power-up state and in eight more lane-side
       states that the run sets up by clocking the lane with random reset
       levels and then stopping it. Gate simulation repeats the run from
       three random starts and from all ones on both netlists. Release
       1.0.1 gave no bit in 1,500 edges for the case above, and flagged
       two of eight random power-up states.
   * - R22
     - Minor
     - A lane reset that keeps the host's rule. Lanes locked with no skew,
       ``lane_rst_n2`` low across 30 ``lane_clk2`` edges and released so
       that the host's marker word is the sixth word written after it. The
       port reset ends in the core at edge 478 and the marker becomes
       visible at edge 514, 36 cycles later. By the interface's row for
       ``lane_rst_nN`` it counts, and lock rises at ``G(0)`` = 519. The
       applied reset ends in the core 8 edges later, at 486, and the hold
       runs 32 cycles from there, so the marker is ignored and lock rises at
       775, a frame late. The applied reset ends at the second
       ``lane_clkN`` edge after the pin rises, so for every reset that keeps
       the rule it ends one to two lane periods after the port reset, and
       the row's 32 cycles never end the hold. The missing-lane edge in
       section "Status outputs" moves the same way.
     - No RTL change. The interface's row for ``lane_rst_nN``, its
       missing-lane rule and the reset table in "GAYAL-DPC integration
       notes" now count the 32 cycles from the later of the two ends in the
       core, which for a reset that keeps the rule is always the applied
       reset.
     - A short simulation of the RTL outside the bench, with the marker as
       the fifth, sixth and seventh word after the reset. Lock rises at
       775, 775 and 519. With the applied reset taken out of the hold, the
       fifth and sixth lock at 519. The bench's lane resets place the
       marker first after the release, inside both holds, so
       ``+test=resets`` cannot tell the two ends apart.
   * - R23
     - Minor
     - The interface holds the lane from the second rising edge of
       ``core_clk`` after the lane edge at which the lane side applies its
       reset, so a locked block loses lock at the third. The crossing
       constraint allows up to 850 ps (0.903 cycle) from the lane clock to
       the first stage, and the lane phase is unknown. With a lane edge
       470 ps before a core edge and a path of 500 ps, the first stage
       misses that edge, the hold starts at the third edge and lock falls
       at the fourth. At 150 ps, the figure planned for the pointer paths,
       the same happens for every lane edge that comes less than about
       150 ps before a core edge.
     - No RTL change. The interface now counts the applied reset's edges
       as it counts the port resets, from the first core edge ``a`` that
       samples it, which under the crossing bound is the first or second
       core edge after the lane edge. Lock then falls at ``a + 2`` as in
       the lane reset row of the fault table.
     - Computed from the 850 ps bound and the lane phases. The RTL
       simulation has no path delay, so it always shows the second edge.
       Not checked on a netlist with delays.
   * - R24
     - Minor
     - Section "Power grid" says that every connection joins two adjacent
       layers, and gives this as the reason for the M7 straps. Its own table
       joins M5 to the M2 rails, and ``flow/pdn.tcl`` does the same with
       ``add_pdn_connect -layers {M2 M5}``, a stack of V2, V3 and V4 at each
       of 7,164 crossings on VDD. A grid built from the sentence would
       leave the rails with no path to M5.
     - No grid change. The sentence and the same comment in
       ``flow/pdn.tcl`` now say that every connection from M5 up joins
       adjacent layers. The rail stack is kept, because its M3 and M4 pads
       are the stock via pads, at most 0.092 um long and so no wider than
       the 0.12 um M5 strap above them.
     - The grid of the floorplan database built with the current
       ``flow/pdn.tcl``: 7,164 VIA23, VIA34 and VIA45 stacks on VDD.
       pg1-grid-m7 found no DRC marker in the grid with them.
   * - R25
     - Minor
     - The table in section "Power grid" gives 41 M7 straps and 13 M8
       straps per net. On the 216.864 x 136.08 um core the grid has 40 M7
       straps of each net, and 12 M8 straps of VDD and 13 of VSS.
     - The table now gives 40 on M7, and 12 (VDD) and 13 (VSS) on M8.
       The derivation uses only the pitches, so nothing else changes.
     - Full-length strap shapes counted per net and layer in the floorplan
       database built with the current ``flow/pdn.tcl`` (480 V7 and 240 V8
       via arrays on VDD, which agrees with 40 x 12 and 12 x 20).
   * - R26
     - Serious
     - Release 1.1 as first planned. Locked with no skew, lanes 0 to 2 are
       held in reset for about 1,300 cycles with their clocks running.
       Every window finds lane 3 alone and blames it, so
       ``stat_lane_fault[3]`` rises at edge 1308 although lane 3 never
       missed a marker. With lanes 2 and 3 held, every window blames all
       four. A bring-up that releases lanes 2 and 3 1.1 us after the core
       ends with all four bits set at the first lock.
     - A window that closes while the core holds any lane blames nobody.
       The held lanes are flagged by the missing-lane count.
     - ``+test=lane_fault``: lane 2 held in reset while lane 3 shows no
       marker must set bits 2 and 3 only, by the missing count, with lanes
       0 and 1 never blamed. The bench predicts every blame of every
       search in all twelve runs and accepts no other bit. The review's
       simulation: the three cases flag only the held lanes.
   * - R27
     - Minor
     - A core reset, then ``lane_rst_n1`` low across three lane edges
       (the interface's minimum) so that lane 1's next marker is never
       written. ``stat_lane_fault[1]`` rises at edge 711, ``k + 289``
       after the core reset, and shows after the relock. The specification
       claimed that a relock after a core reset or a single lane's reset
       sets no bit.
     - No RTL change. The missing-lane count must run through the port
       reset to flag a lane whose clock stopped inside it, and the core
       cannot tell that lane from this one. The specification now claims
       only that no bit of a lane that was not held is set, and the
       interface's row for ``lane_rst_nN`` says that a reset during a
       search sets the lane's bit when it costs the lane its marker for
       288 cycles of search.
     - ``+test=skew``: relane holds every lane stopped and in reset long
       enough to lose a marker, and lanes 2 and 3 must be set by the
       missing count at their exact edge. ``+test=lane_fault``: each lane
       reset alone in mid-traffic, with a CLEAR in frame 0 of the relock,
       must leave every bit clear. The review's simulation: the bit at 711
       for resets 20 to 10 cycles before the marker, none from 8 cycles.
   * - R28
     - Minor
     - The interface said that a lane held "when the window closes" counts
       as not found. A lane whose reset is first sampled at ``t + 23`` is
       held from ``t + 24``, yet the window closing at ``t + 25`` still
       counts it as found, one edge off the text.
     - With R26 a window blames nobody if the core holds any lane in the
       cycle that ends at ``t + 25``, which for a reset first sampled at
       ``a`` starts with the cycle that ends at ``a + 2``, as for the lock
       fault. The interface gives these edges.
     - The review's simulation with the reset first sampled at ``t + 22``
       and ``t + 23``: no blame in either.
   * - R29
     - Minor
     - R16's 6.5 words of skew, in release 1.1, stay unlocked with
       ``stat_lane_fault[3]`` set at edge 566 in the second frame, while
       rows R16, R17 and R21 still gave release 1.0.1's outcomes.
     - Rows R16, R17 and R21 now give both releases' outcomes.
     - ``+test=skew`` in release 1.1, as in R16.
   * - R30
     - Serious
     - Release 1.1. Locked, lane A's reset first sampled at ``L - 2`` and
       held, so lock falls at ``L``. Lane B's reset falls 1.5 ns before the
       lane edge that samples B's next marker word and lasts 3.5 lane
       periods, so the word is still written and becomes visible at
       ``L + 45`` while the core holds B. ``stat_lane_fault[B]``, due at
       ``L + 289``, never rises. In a second case B's marker is seen at
       ``tv``, and B's reset, first sampled at ``tv + 20`` to ``tv + 23``,
       clears the write count from ``m + 8``. The core reads the cleared
       pointer as a step, selects the stale entry that still holds the
       marker word, and the bit comes at ``tv + 322`` instead of
       ``tv + 290``.
     - Only a marker of an eligible lane restarts the missing-marker count,
       so the count takes no pointer change and no buffer word of a lane
       that the core holds. The interface and the specification say that a
       marker that becomes visible while the core holds the lane does not
       restart the count.
     - ``+test=lane_fault``, step "markers of a lane that the core holds":
       the first case on lane 2 (bit at ``L + 289``) and the second with
       the reset first sampled at ``tv + 20`` to ``tv + 23`` on lanes 1, 2,
       3 and 0 (bit at ``tv + 290``), each with the bench's check that the
       marker word was written, the lane was held and the entry was not
       written again. On the release 1.1 RTL the bit never rises in the
       first case and comes at ``tv + 322`` in the second. Planted fault
       ``lane_fault_missing_restart_held`` (the unqualified restart) must
       fail the bench.
   * - R31
     - Minor
     - All four markers visible at edge 100, so ``R = 105``. Lane 3's clock
       gives two edges in one core cycle, and its pointer steps by two
       words in the cycle that ends at 104 (or 105). Lock rises at 105 and
       stays up until the misplaced-marker check drops it at 366, with
       ``stat_lane_fault[3]`` at 367, while lane 3 is read one word off.
       The fault table's pointer jump would drop lock at 106 or 105.
     - Not fixed in release 1.1.1, whose only RTL change is R30. The jump
       check looks at the pointer only in its own cycle, so a jump seen
       while lock is still low at ``R - 1`` or ``R`` is lost. A lane clock
       within its specification cannot make such a jump. The interface
       (section "Lock") gives this behaviour. The proposed RTL fix drops
       lock on any lane that is not eligible while locked, which gives
       ``R + 1`` with the bit at ``R + 2``.
     - The review's simulation, with the jump in the cycles that end at
       ``R - 2``, ``R - 1``, ``R`` and ``R + 1``: only ``R - 1`` and ``R``
       differ from the fault table. Not in the bench.
   * - R34
     - Minor
     - A pointer jump clears the settle count only at the next edge, so in
       the cycle in which the jump first shows the lane is still eligible.
       In that cycle the search and the missing-marker count take the entry
       that the old read pointer selects, which can be a stale marker. For
       a late lane reset the applied reset reaches the core a lane edge
       before the cleared pointer (interface, section "Resets"), so the lane
       is already held. A jump without a reset needs a lane clock outside
       its specification.
     - Not fixed in release 1.1.1, whose only RTL change is R30. The
       proposed fix qualifies the search and the count with the jump as
       well.
     - Found by reading the RTL while writing R30's test. Not in the bench
       and not simulated.
   * - R32
     - Minor
     - The ports table named only a loss of lock and a missing marker as
       causes of ``stat_lane_fault[N]``. Lanes 1 to 3 show markers at
       ``100 + 256i`` and lane 0 at ``125 + 256i``. The block never locks
       and lane 0 shows a marker every frame, yet its bit rises at 407 at
       the fourth blame. The section "Lock" also called the 288 cycles a
       frame plus the skew.
     - The ports table names the fourth rejected window too, and "Lock"
       gives 288 cycles as a frame plus 32 cycles of margin. No RTL change.
     - ``+test=lane_fault`` (R17's case) sets the bit by blames. The
       review's simulation of this case: bit 0 at 407.
   * - R33
     - Minor
     - The integration notes said a lane released shortly after the core is
       flagged when its next marker comes more than 288 cycles after the
       core left reset. With ``k = 47`` and the lane held to 98, markers
       visible at 78 and at ``k + 287`` set the bit at ``k + 289``.
     - The notes give 287 or more cycles, from the interface's rule that a
       marker seen in the cycle that ends at ``k + 288`` or ``k + 289``
       comes too late.
     - The review's simulation with the next marker at ``k + 286`` (no
       bit) and ``k + 287`` (bit at ``k + 289``).

Cases of the lane-fault review that showed no fault, each run in the
review's simulation of the patched RTL: relocks after a core reset for five
skew patterns within 4 words and 83 release points each, relocks after a
misplaced marker on every lane with a word of wander, each lane reset alone
in mid-traffic for 3, 5, 30 and 70 lane edges at every cycle of the frame, a
core reset during each count, a CLEAR packet in the cycle in which a bit is
set (it stays set), the mute pin toggled and a MUTE packet during both
counts, the R17 case with the lanes 23, 24 and 25 cycles apart, the R21
case, a lane clock stopped from eight random power-up states, a lane held
for 600 lane edges, the four lanes reset one after another, and all four
held together. Not checked: path delays, and a late lane reset whose stale
word at the read pointer is a marker, which R30 later showed.

Cases of the review of the mended count that showed no fault, each run in
a short simulation of the patched RTL: a lane reset first sampled at
``R - 3``, ``R - 2`` and ``R - 1``; a pointer jump in the cycle that ends
at ``R - 2`` or ``R + 1``; late applied resets from write counts 15 and 14
with a stale marker at the read pointer (the bit at 289 cycles after the
last real marker); a core reset during a lane's hold, with the lane's
resets ended before the core's last reset cycle and still seen in it; a
jump in the core's last reset cycle and in the one after it; a window that
closes in the last cycle of a hold and in the one after it; the bit
repeated every 288 cycles after a lock fall; lock falling one edge before
and at the edge at which a marker becomes visible; and the integration
notes' late-release example. Not checked: path delays and the synchronizer
aperture, the bench itself, and one case outside the host's rule. With
markers 22 cycles apart and a found lane's reset first sampled two edges
later, the window does not close at ``t + 25`` but stays open until its
count wraps, and closes at ``t + 153`` with a blame. It needs more than
5 words of skew.

Surviving mutant
----------------

The mutant run keeps one survivor: the enable of the channel gate of channel
1 stuck at 1, so that the channel's slots stay clocked while the block is
muted. Nothing at the ports depends on it, because the valid tag hides every
word whose pipeline ran while muted. The specification's rule for a muted
block (every channel and write gate closed) can only be seen inside the
design, in the gated clock edges or the table reads of each channel, and
the bench may only watch the ports. A copy of the RTL with that gate tied
open passes ``+test=standby`` and ``+test=mute``. The standby power figure
would rise by about one channel's clock power, which stays under the 15%
limit, so the standby check does not catch it either. The mutant stays a
listed survivor (29 of 30 over all modules, 20 of 20 in the control logic).

The patched copy of release 1.1.1 keeps the same survivor and no other (29 of
30 over all modules, 20 of 20 in the control logic, lines and branches at
100%). The drawn mutants may miss the changed logic, so eight faults are
planted in it by hand (tests/cases/faults/), and sign-off's fault check of
release 1.1.1 must see the bench fail on each: the missing count cleared while
either reset holds the lane, the same cleared also through the 32 cycles as
in release 1.0.1, the count restarted by a marker of a held lane, a two-two window that
blames nobody, the found and the missing side swapped, the blame count kept
through a lock, the bit set at the third blame, and blames made while a lane
is held. A blame count that never wraps cannot be seen at the ports, because
the bit is sticky and both ways of clearing it clear the count too.
