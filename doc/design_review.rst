=============
Design review
=============

The first plan was reviewed before any design work by readers who had only the specification and
the plan. They worked concrete cases through it and reported the faults that they could show. The
plan was fixed, and the fixed plan was reviewed again in the same way, which gave the cases of the
second group. The plan changed by that second group was reviewed once more, which gave the third.
The plan changed for the crossbar, the demapper input and the spine's clock was reviewed again by a
reader with only the specification and that plan, which gave the fourth.
The tables keep the failing case, its severity, the fix and the test or run that covers it. Bench
runs are named as in the testbench, and a cover that does not exist yet is marked as open.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * -
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Channel 4 holds port 1 and is then granted port 0. Stage B of port 1 still selects channel 4
       and has room, so port 1 carries a second copy of the codeword. A prefetched next codeword
       also leaks words into the old port, and a channel still streaming can get a second port.
     - high
     - A port is opened at its first stage by the grant and closed there on ``cw_last``. A slice
       loads only while open, ``cw_ready`` is 0 for a channel without an open port, and the
       arbiter grants only to channels that hold no port.
     - ports
   * - R2
     - 14 soft bits a beat, S = 0 and P = 352. The last beat completes group 43 and flushes group
       44, ten writes to the single-port bank follow, and ``dec_valid`` rises at cycle 17.
     - high
     - First fixed by spare rows in the other bank. Replaced by groups alternating between the
       banks, see S1.
     - latency
   * - R3
     - 12 soft bits, S = 34 and P = 0. One beat needs four chunks in two groups, and S = 355 gives a
       beat that touches three groups. Three chunks a cycle and two buffers lose data.
     - medium
     - Three staging buffers in rotation and more chunks a beat, now five, see S2.
     - vectors
   * - R4
     - The last beat raises ``cw_req`` and a port is granted. A disable, mask write or stray beat in
       the next cycles discards the codeword, and the port waits for a last word that never comes.
     - high
     - A codeword is committed in the cycle its last beat is accepted, and nothing discards it
       after that.
     - commit
   * - R5
     - The root gate opens only while the channel has work, so after the first reset edge the
       gated registers get no clock and keep unknown values, and ``dm_ready`` is unknown.
     - high
     - The synchronized reset is ORed into every gate enable, and the minimum reset length covers
       the pipeline and the gate.
     - resets, and the four-state reset run (``make check-reset``) on both levels.
   * - R6
     - ``dec_ready`` 1, 0, 1, 1 with stage B acting on the previous cycle's ready loses word k and
       repeats word k+1.
     - high
     - ``dec_ready`` is the load enable of stage B's output register in the same cycle. The ready
       passed upstream is registered and the second entry takes the word in flight.
     - ready
   * - R7
     - An ``hclk`` reset after an even number of writes leaves the core enabled. A core reset alone
       stops every channel while the register reads enabled. A write in the first cycle after
       ``hresetn`` rises ends OKAY and is lost.
     - medium
     - The enable and mask set is sent again and again, the core copies stay disabled until the
       first complete set after a core reset, and ``hresetn`` is used as a synchronous reset.
     - resets, registers, config
   * - R8
     - A row 0 register and a stage A register share the tree only to the centre tap, and the 5%
       derate adds about 40 ps, so 20 + 70 + 40 = 130 ps against 120.
     - medium
     - Skew split as 20 ps at the top and 50 ps inside a partition.
     - Skew of the partition's tree, in the Design plan, section Clocking. Flat skew in release 1.2:
       110.6 ps at the slow corner on the router's extraction and 116.7 ps on the sign-off SPEFs
       (``make measure-top``, runs/release_1_2.rst).
   * - R9
     - An SRAM clock lead of 35 ps for hold at the fast corner becomes about 70 ps at the slow one
       and uses the partition's skew budget.
     - medium
     - SRAM clock pins are balanced with the registers and the hold is met with delay cells.
     - Hold cells of the partition's tree, in the Design plan, section Hold. Flat skew and hold in
       release 1.2: 110.6 ps and +9.2 ps at the slow corner, 96.1 ps and +7.3 ps at the fast one
       (``make measure-top``, runs/release_1_2.rst).
   * - R10
     - A 210 um macro row at 1.5:1 needs 7,000 um2 of cells for 62%, and the estimate is near
       5,000 um2.
     - low
     - The pin channel (14 to 18 um) and the height are set from the first synthesis, which gives
       17.01 um channels and an outline of 201.9 by 133.9 um at 1.51:1. The outline was later
       enlarged for 60% utilization, see the Design plan, section Partition floorplan.
     - floorplan check
   * - R11
     - With stage B spread over 250 um of the north edge, a row 2 partition drives a port at the far
       end over 430 um.
     - low
     - All four stage B sit at the north end of the spine and only their pin wires spread.
     - placed partition timing

Checked and not changed
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Point
     - Reason
     - Cover
   * - The ``dec_`` budget seemed to miss by 320 ps, because the clock reaches stage B about 600 ps
       after the pin.
     - Port delays count from the mean clock arrival at the registers, so insertion does not enter
       the budget. The plan states the reference and the 30 ps rule.
     - sign-off port budgets at the top
   * - The header beat limits a channel to 1,158 data beats in 1,159 cycles.
     - That gives 7.993 subcarriers a cycle over eight channels, above the goal of 7.9.
     - workload
   * - A channel streams one codeword at a time, so short codewords hold the demapper back.
     - The plan says so and counts such a codeword as contended.
     - workload


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * -
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - S = 14037 and P = 1797, so only groups 0, 1 and 40 hold received bits, and all three complete
       on the last beat. With every tail group sent to the spare rows of the other bank, that port
       needs 20 accesses before word 9, so the 14-cycle latency and the 225-cycle transfer cannot
       both hold, and the reader can pass an unwritten group.
     - high
     - Group g lives in bank g mod 2 and the two codeword slots share both banks, so consecutive
       groups are on different ports. The reader starts when the codeword is committed, all its
       chunks are staged and its first written groups are written (see T2), and the plan shows
       that it then never meets an unwritten group.
     - latency, vectors
   * - S2
     - S = 14394 and P = 1788 with beats of 4 and then 14 soft bits. The second beat needs five
       chunks (positions 0 to 4, the flushed 5, and three parity chunks), one more than the gearbox
       gives.
     - high
     - The gearbox emits up to five chunks a beat, still in at most three groups.
     - vectors
   * - S3
     - A channel is disabled after 500 of 1,158 beats while the demapper holds beat 501, and is then
       enabled again. The rest of the cut codeword arrives with no open codeword, and the plan did
       not say how the channel finds the next header.
     - medium
     - Clearing the enable drops the open codeword with one ``stat_dropped`` pulse. When the enable
       rises, and after a core reset, the channel hunts. It accepts and discards data beats without
       a pulse until the next header.
     - config
   * - S4
     - The subcarriers stop 600 beats into codewords on every channel. A partly filled codeword
       counts as work in flight, so every root gate stays open and the idle power target is missed.
     - medium
     - A partly filled codeword with no beat arriving no longer holds the root gate open.
     - idle. The idle power measurement from that run is still open.


Review of the changed plan
==========================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * -
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T1
     - Codeword A (S = 13678, P = 1800) ends with a beat that completes group 1 and the tail of
       group 2, and codeword B, a single beat in group 0, follows at once. A bank that writes by
       group number writes B's group 0 before A's group 2, and the reader then needs A's word 10
       before it is written.
     - high
     - Each bank writes the oldest waiting group first, the older codeword first and then the lower
       group.
     - latency, where a codeword of one soft bit follows each short codeword 0 to 4 cycles
       behind and commits as the reader starts, with the reader's assertion in every run
   * - T2
     - S = 13683 and P = 1800, group 1 completes on the last beat while group 0 was written long
       before. The reader starts at once and reaches bank 1 after five words, so a write path that
       starts one cycle late loses word 9 to the reader.
     - high
     - The reader waits until each of the groups G1, G1 + 1 and G1 + 2 that holds a received lane is
       written. The plan shows that the writes then have at least five cycles to spare, and the
       worst latency does not move.
     - latency, whose two-group codewords close group 1 on the last beat, with the reader's
       assertion in every run
   * - T3
     - Codeword X completes group 0 and is discarded by a header (error 4), and codeword Y takes its
       slot at once. If X's staged group is still written it delays Y beyond 14 cycles, or it sets
       Y's written flag and Y reads X's soft bits, or the buffer never drains.
     - high
     - A discard frees the codeword's staged groups that have not been written. A write under way
       stops, and the written flags of the slot are cleared at its next allocation, after the last
       of its words.
     - errors. latency, where a codeword whose last beat completes group 0 is ended 0 or 1 cycles
       later by the header of a codeword in groups 0 and 40. config, where a disable drops a cut
       codeword while the root gate is closed, with the cut group in each staging buffer
   * - T4
     - The demapper pauses on the beat that completes a group. The root gate enable falls while the
       chunks are between gearbox and staging, or while the last word sits in an SRAM input
       register, and the group is written wrong.
     - high
     - The root gate enable covers every stage from the input register to the SRAM pins.
     - idle, with a pause after every beat that completes a group or ends the information part. The
       gate itself is not seen at the ports.
   * - T5
     - A masked header and then a pause leaves ``stat_dropped`` high for the whole pause. A disable
       or a mask write during a pause reaches no gated configuration register.
     - medium
     - The configuration registers, ``dm_ready``, the pulse flops, the channel flags and the slot
       state stay on the ungated clock, and a discard wakes the root gate.
     - config, for the disable, the mask, and each drop and error pulse followed by a pause
   * - T6
     - The last beat and the fall of the enable meet in one cycle with no stated priority. A
       ``dm_ready`` one cycle behind the enable takes beat 501 of the second review's case 3 as a
       stray beat. A header waiting for a slot at the disable later takes a slot while disabled.
     - medium
     - ``dm_ready`` and the enable register load from the same value at the same edge. A beat
       accepted before the fall is processed first and a last beat commits. A header waiting for a
       slot is dropped with one ``stat_dropped`` pulse.
     - commit, config, and errors for a disable while a header waits for a slot
   * - T7
     - A short codeword is read while a committed one waits and a third header arrives. If the slot
       is freed at its last SRAM read, the new header overwrites the profile, S and P under words
       203 to 224.
     - medium
     - The slot goes free when word 224 is issued, and that word's fields are read one edge before
       a new header can write the record.
     - ports, where a codeword with S = 14037 and P = 1797 is read while the next waits and a third
       header waits for its slot
   * - T8
     - A header with P = 1801 inside a codeword is both error 4 and error 1, and a filtered codeword
       can be counted twice.
     - low
     - One ``stat_errored`` pulse per beat, a bad header is never filtered, and a filtered codeword
       is not open for the disable rule.
     - errors


Review of the crossbar change
=============================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * -
     - Failing case
     - Severity
     - Fix
     - Cover
   * - X1
     - Codeword X (S = 14037, P = 1797, received positions 0 to 362 and 14400 to 14402) ends with a
       beat that closes groups 0, 1 and 40, and codeword Y follows at once. If Y's first beat could
       reach the staging buffer of group 0 while words 3 and 4 of that group are still being read
       for the bank write, X's positions 3, 4, 8 and 9 would be overwritten.
     - high
     - No change: the RTL holds such a beat until its buffer is free. The case passes, and fails at
       X's word 3, lane 0, on a copy of the RTL without that wait.
     - latency, ``refill_case``
   * - X2
     - A discard's clean-up, taken from the delayed pulse, can land on the first edges of the next
       codeword: a header inside an open codeword followed by a one-beat codeword, a beat whose
       count exceeds the bits left followed by a header, and a discard that stops another slot's
       write.
     - high
     - No change: the RTL keeps a discard's clean-up off the next codeword. The cases pass, and the
       first hangs the channel on a copy of the RTL that clears late.
     - errors, ``discard_next_codeword`` (A and B) and ``discard_after_commit`` (C)
   * - X3
     - Read literally, the new input rules let the head and the second register both take one beat
       after an idle cycle, or let a beat at the pins overtake the second register.
     - high
     - The head loads from the second register when that holds a beat and from the pins only
       otherwise, and the second register loads only when the head stays (RTL and plan).
     - idle, ``idle_single_beats``; ports, ``ports_blocked_header``; ``check-port-registers``
   * - X4
     - An eligible flag taken from the state before the cycle's grant can grant one channel two
       ports in consecutive cycles.
     - high
     - The plan's wording follows the arbiter, whose next eligibility counts this cycle's grant.
     - ports, single requests on four channels, and a check in every run that a channel's word 0
       shows on one port at a time
   * - X5
     - The row 0 to A0 hop is 304 um from the far corner of the region, not 273 um along the centre
       line, which leaves -12.5 ps.
     - medium
     - The collector is placed without regions (runs/top_closure.rst). Partition to spine reads
       +21.5 ps at the slow corner on the final build of release 1.2 (``cw_data`` of partition 7 into
       A1), and the top's sign-off timing passes.
     - ``make interface-slack``; sign-off timing
   * - X6
     - The hop budgets leave out each register's offset from its branch mean, the gap between spine
       branches and the flops' measured timing, which takes A0 to B and ``dec_ready`` negative.
     - medium
     - The spine branches are balanced to the partitions of their row and the trunk's halves to each
       other at both corners, and the top repairs the decoder outputs with a 30 ps share for flat
       timing. In release 1.2 ``dec_data`` reads +58.0 ps in the top's own timing, and flat setup
       +3.6 ps at the slow corner (+11.3 ps on the sign-off SPEFs).
     - flat timing (``make measure-top``) and ``make interface-slack``
   * - X7
     - The spine's tracks would be over 100% where A0's outputs and row 2's buses pass.
     - medium
     - Free placement of the collector leaves 3 tracks of global-route overflow at placement and
       none after routing, at 69.9 um.
     - placement stage's congestion report
   * - X8
     - The flat skew budget leaves no margin, and the partition's own spread is over its share.
     - medium
     - The partition's taps are sized on wires estimated from a global route. Flat skew reads
       110.6 ps at the slow corner in release 1.2, and 116.7 ps on the sign-off SPEFs, 3.3 ps inside
       the limit (runs/top_closure.rst, section "The partition's clock spread").
     - ``make measure-top``
   * - X9
     - The partition's starting utilization is below the specification's 62%.
     - high
     - The outline is 26,793 um2 at 61.7% of the core and 1.49:1, and routes clean
       (runs/channel_outline.rst).
     - ``check-floorplan-channel``, the goal in the locked limits
   * - X10
     - Both input registers would take a clock edge in every idle cycle.
     - low
     - The second register is gated unless the head stays; the head register loads in idle cycles
       while ``dm_ready`` is high.
     - idle power in ``make measure-top``
   * - X11
     - ``dec_channel`` and ``dec_profile`` are unknown after a reset until the first word.
     - low
     - The interface specification makes them meaningful only with ``dec_valid``.
     - four-state reset run (``check-reset``)
   * - X12
     - The partition's hold padding of the ``dm_`` inputs is not derived from a minimum input delay.
     - low
     - The partition pads only for its own hold (minimum input delay 0), the top pads in its strips,
       and the eco stage trims surplus delay cells (runs/top_closure.rst).
     - hold at the fast corner in sign-off
   * - X13
     - "Without contention" is defined only in the plan.
     - low
     - The interface specification defines it beside the decoder ports.
     - latency runs of the bench
   * - X14
     - The plan placed the macro pins on a short side and listed too few cell kinds in the pin
       channel fences.
     - low
     - Corrected in the plan.
     - ``check-floorplan-channel``

