===========
Design plan
===========

Perovskite-DINT is the LDPC receive deinterleaver and codeword dematcher of a DOCSIS 4.0 cable
modem. It takes the soft bits of eight 192 MHz OFDM channels, puts each channel's codewords back
into codeword order, restores the shortened and punctured bits and hands full (16200,14400)
codewords to four LDPC decoder ports in the decoder's layout.

The block is ``dint_top``. It holds ``NUM_CHANNELS`` copies of one hardened partition,
``dint_channel``, and a spine of standard cells between the two columns of partitions.
``NUM_CHANNELS`` is 8, and 4 or 6 are also legal. There are always four decoder ports. Everything
runs on ``core_clk`` (1.4336 GHz, period 697.5 ps) except the AHB-Lite register file, which runs on
``hclk`` (400 MHz, asynchronous to the core).

The sign-off levels are ``dint_channel`` and ``dint_top``, and the modes are ``func`` and
``shift``. The ports, register map, handshakes and reset behaviour are given in the Interface
specification. This plan gives the organisation behind them, the floorplan, the clocking and the
budgets.


Codeword format
===============

These definitions hold in the specification, the reference model and the testbench.

- A soft bit is a 6-bit two's complement LLR. A positive value means that the bit is more likely 0.
- A codeword has 16200 positions. Positions 0 to 14399 are information bits and 14400 to 16199
  are parity bits.
- A header gives the profile (4 bits), the shortened count S (0 to 14400) and the punctured count
  P (0 to 1800). The shortened bits are the last S information positions and the punctured bits
  are the last P parity positions.
- The transmitted soft bits fill positions 0 to 14399-S and then 14400 to 16199-P, in arrival
  order. One subcarrier can cross the boundary between information and parity, so the two parts of
  one beat can land in different groups.
- Shortened positions are restored as +31 (a certain zero) and punctured positions as 0 (an
  erasure).
- Circulant group g (0 to 44) holds positions 360g to 360g+359. Decoder word w = 5g + k (k from 0
  to 4) carries 72 soft bits, and its lane j (bits 6j+5 to 6j) holds position 360g + 5j + k.
- Words leave in the order w = 0 to 224, so a codeword takes 225 words.

Within one word the received lanes form a run from lane 0 upwards and the restored lanes the rest,
because the lane order follows the position order. Each word therefore has one restoration
threshold, and every lane at or above it is restored.


Partition
=========

Data flow
---------

The partition accepts one beat per cycle on its demapper port. A beat is either a header or a data
beat with 1 to 14 soft bits. A beat never spans two codewords, because the demapper splits a
subcarrier at a codeword boundary. The units below are listed in data-flow order, one file each.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Clock
     - Job
   * - ``dint_input``
     - always on
     - Input queue of two beats, header decode, position counts, protocol checks, profile filter,
       enable and hunting, commit, ``cw_req`` and the ``stat_`` pulses
   * - ``dint_slots``
     - always on
     - State and records of the two codeword slots, commit order, written and staged flags
   * - ``dint_gearbox``
     - root gate
     - Cuts each beat into chunks of five consecutive positions, aligned to multiples of five, and
       flushes a partial chunk at position 14400-S and at the end of the codeword
   * - ``dint_stage``
     - root gate and a gate for each lane
     - Three staging buffers of 72 lanes by 30 bits, used in rotation. Chunk j of a group fills
       lane j, which makes the stride-5 transpose free
   * - ``dint_bank``
     - root gate
     - Two banks of four macros, each with its own writer and macro input registers, and one read
       capture register that both banks share
   * - ``dint_readout``
     - root gate
     - Reader, restoration pipeline, output FIFO and the output register of the ``cw_`` port
   * - ``dint_sram``
     -
     - Wrapper around ``fakeram_256x128``
   * - ``dint_clock_gate``
     -
     - Wrapper around the kit's integrated clock gate ``ICGx1_ASAP7_75t_R``

A beat is taken into the head register of the input queue, or into the second register when the
head is busy, and it is decoded in the cycle after it arrives. A header is handled in that one
cycle. The count of positions left is loaded with the complement of S + P and takes its constant
with the first count, and the header also gives the gearbox (14400 - S) mod 5 and the number of
full information chunks modulo 4. The end of the information part then needs no sum in the decode
cycle. The gearbox works in the same cycle as the decode. It keeps the last zero to four soft bits
of the stream as held bits, and cuts them with the beat into up to four chunks. When the
information part ends inside the beat, the parity bits of the beat form a second segment of up to
three chunks that starts group 40 at lane 0. The chunks reach the chunk register at the next edge
and the staging lanes one edge later.

At most five chunks are valid in one beat, for example a flushed information tail of two chunks and
a parity start of three. Six chunks would need at least 22 positions in the two parts, and a beat
brings at most 18 (14 soft bits and four held). One beat touches at most three groups (a group it
completes, the flushed information tail and the first parity group), which is why there are three
staging buffers. Lane j of a buffer only takes chunks whose lane is congruent to j modulo 5, so the
routing of the chunks to the buffers is done once for each buffer and residue, and every lane loads
from one source through its own clock gate.

Restoration is done on read, so the write side never spends cycles on filler positions and the
macros hold only received soft bits.

Demapper input
--------------

Every ``dm_`` input lands in a register at the partition's pin, through at most a load select whose
control comes from registered state, and ``dm_ready`` leaves a register. No clock-gate enable
depends on a ``dm_`` input in the same cycle.

- The head register loads whenever it is free and ``dm_ready`` is high, from the second register
  when that holds a beat and from the pins otherwise. The head is free when it is empty or its beat
  is decoded in this cycle. The second register loads from the pins, with no logic in front, when
  the head stays and ``dm_ready`` is high. Their clock gates open on these registered conditions
  alone.
- A valid flop beside each register records whether it took a beat. Each is a plain flop with
  ``dm_valid`` behind one select, and the two replace the queue's count.
- ``dm_ready`` stays a register with the same behaviour cycle by cycle as before. ``dm_valid`` reaches
  it through one select, only when the head stays and the second register is empty.
- The root gate's enable is the OR of the wake register and the head's valid flop. The head's valid
  flop opens the gate in the cycle that the beat spends at the head, which is the edge at which the
  gearbox takes it, and the wake register covers the staging edge after it. The input adds no cycle.

The root gate's enable path then starts at the head's valid flop on the outer edge and runs about
200 um to the gate at the clock pin on the inner edge. The gate sees the clock about 220 ps before
the leaves and needs about 64 ps of setup. At the slow corner this leaves about 315 ps from the
valid flop's clock edge for its 100 ps clock to output, about 150 ps of wire and the OR, which is
25 to 40 ps to spare. The latency table under Budgets assumes this form. If the RTL needs a cycle
here, for example with the enable taken from the wake register alone, a beat that lands while the
gate is closed waits one cycle, and the table gains one.

In the final build ``dm_valid`` reached the enables of the input gates through ten levels of logic
and kept -0.2 ps against the partition's own input budget (``make interface-slack`` on build
0d7abf3). The count and data bits keep 217.5 ps of the cycle, which holds only the wire from the
pin, the hold delay cells and the load select. The partition pads the ``dm_`` inputs only for its own hold, with no
minimum delay outside, since the top now buffers these ports in rows of its outer strips and pads
them there. In the first build of this change the 40 ps that the partition used to carry took eight
delay cells and about 250 ps of the budget at the slow corner. The head register takes a clock edge
in every idle cycle of an enabled channel while ``dm_ready`` is high, about 90 flops a channel, and
the idle power measurement includes them.

Storage
-------

The partition has eight ``fakeram_256x128`` macros in two banks. Bank 0 is macros 0 to 3 and
bank 1 is macros 4 to 7. Macro m of a bank holds bits 128m+127 to 128m of a row, and bits 431 to 0
are used. Group g of every codeword lives in bank g mod 2, so consecutive groups are on different
ports.

The two banks hold two codeword slots. Slot s keeps word w = 5g + k of group g in row
128s + 5(g >> 1) + k of bank g mod 2. A slot therefore takes rows 0 to 114 of its half of bank 0
(23 even groups) and rows 0 to 109 of its half of bank 1 (22 odd groups). A slot is free, filling,
committed or reading. It keeps the profile, the end points of the information and parity parts
(group, lane and the positions in the last chunk) and a written flag for each of its 45 groups.

Only groups that hold a received lane are staged and written. Each bank takes at most one access a
cycle, and the reader has priority. A group that waits for its bank stays in its staging buffer.
Each bank writes the oldest closed buffer of its own groups first, which puts the older codeword
first and then the lower group. Ordering by group number alone would be wrong, because a short
codeword that follows at once would overtake the tail of the codeword before it. Age is the order
of the buffers in their rotation. A writer issues one word a cycle whenever the reader leaves its
bank. Word 0 of a group that closes is taken straight
from the chunks being staged, so the group's writes begin one cycle after its last beat is decoded.
The written flag is set when the last word enters the macro input register.

The write data select of a writer is one-hot and registered, in one copy for each 128-bit macro
slice. Each slice picks the first word of a group from its own copies of the closed flags, group
parities and age order, and the rows of words 0 and 1 are formed for every buffer before the pick.
The enable, write and row registers of the macros are kept once per macro. These changes, like the
one-cycle header above, shortened paths without adding a cycle, and the latency below is unchanged.

A header waits for a free slot at the head of the input queue, and ``dm_ready`` falls while the
queue cannot take another beat. When a codeword is discarded, its staged groups that have not
been written are freed without a write. A write already under way stops at the discard pulse. The
words that it has issued still reach the macro, which does no harm, because the slot's written flags
are cleared at its next allocation, after the last of those writes. An assertion checks that a slot
is never allocated in the cycle of its own discard.

Reading
-------

The reader serves committed slots in commit order, one codeword at a time. Let G1 be the first
group of a codeword that holds a received lane (group 0, or group 40 when S is 14400). The reader
starts word 0 when these three conditions hold:

- the codeword is committed,
- every chunk of the codeword has reached staging,
- each of the groups G1, G1 + 1 and G1 + 2 that holds a received lane is written.

The slot records whether groups G1 + 1 and G1 + 2 hold received lanes when it records the end of
the information part, or of the parity part when S is 14400.

The reader then issues words 0 to 224 in order, one a cycle while it holds a FIFO credit, and reads
the macros only for words that hold a received lane. A read passes the macro input register, the
macro, the capture register and the restoration stage into the FIFO or the output register. Only
one bank is read in a cycle, so one capture register serves both. It takes ``rd_out`` of the bank
that was read through a two-way select, and only in the cycle after a read, because the macro model
gives unknown data in a cycle after ``ce_in`` was low. The select and the register stand in the pin
channel, so that 128 read wires leave each channel rather than 256. A word
with no received lane is made of restored lanes only. An RTL assertion checks on every read that
the group is written.

The slot goes free when the reader issues word 224. The thresholds and profile of that word are
read from the slot record in the next cycle, one edge before a new header can write the record, so
the reader needs no copy of them.

The start rule is enough for the reader never to meet an unwritten group. Let the reader start at
cycle t0.

- Every group still unwritten at t0 sits in a staging buffer, because every chunk has reached
  staging. The three buffers are used in rotation, so at most three groups are unwritten, and by
  the third condition each of them is at least G1 + 3.
- The received positions form two runs (0 to 14399-S and 14400 to 16199-P), so the groups with a
  received lane form two runs of consecutive numbers. The only break in the alternation of banks is
  the step from the last information group to group 40, so at most two unwritten groups share a
  bank.
- The groups of older codewords were all written before the reader reached them, and the groups of
  discarded codewords are released without a write, so none of them waits at t0. Each bank writes
  the oldest group first, so the groups of younger codewords wait behind ours.
- Take an unwritten group G in bank b. The reader spends at least one cycle on every word, so it
  reaches G no earlier than t0 + 5(G - G1), which is at least t0 + 15. Before that it uses bank b
  only for groups from G1 to G - 1 with the parity of G, five cycles each, which leaves bank b at
  least 5 ceil((G - G1)/2) free cycles, at least 10.
- If G is the only unwritten group of bank b, it needs 5 writes of at least 10 free cycles.
- If an older unwritten group G' of bank b comes first, the two need 10 writes. G' is at least
  G1 + 3 and G at least G' + 2, so bank b has at least 15 free cycles.
- Every unwritten group is closed from t0 on, so bank b writes in each of its free cycles.

Every unwritten group is therefore written before the reader reaches it, with at least five
cycles to spare, so the rule does not depend on the writes starting before the reader. A written
flag is set when the last word enters the macro input register, one edge before the macro write
and two before any later read, and a reader pause only frees ports.

The start rule costs no latency. Groups G1 and G1 + 1 lie in different banks and are written side
by side, and one beat cannot close G1 and G1 + 2, since 360 positions lie between them. A rule that
waited for the first three groups with a received lane, whatever their index, would wait for group
40 in the short codeword of the second review (groups 0, 1 and 40). Bank 0 writes group 40 after
group 0, and word 0 would reach ``cw_data`` about 15 cycles after the last beat. A rule that waited
only for G1 holds only while the writers start at least one cycle before the reader can, and the
assertion fails on a copy of the RTL whose writers start two cycles later.

Once a codeword has started, the reader issues one word in each cycle that it holds a credit. It
holds five credits, one for the output register and four for the FIFO entries, and a credit
returns at the edge where ``cw_valid`` and ``cw_ready`` are both high. A word reaches the output
three edges after its issue. When the port opens with word 0 waiting and the FIFO full, credits
return from the next edge, the next read issues one edge later and its word arrives just as the
five stored words have left. Five is therefore the smallest depth without a gap, and with
``cw_ready`` held high the 225 words leave on consecutive cycles. ``cw_ready`` reaches only the FIFO
pointers and the output register's gate.

A channel streams one codeword at a time, so it delivers at most one codeword in about 230 cycles.
A codeword shorter than that in beats holds the demapper back, and counts as contended.

Commit, errors and filtering
----------------------------

A codeword is committed when its last beat is processed, and ``cw_req`` pulses once for it. A beat
accepted at the port is always processed, so a last beat accepted while the channel is enabled
always commits. After commit nothing discards the codeword. Before that, a protocol error, a
disable or a rejected profile discards it and frees its slot.

The protocol errors are:

#. a header with S above 14400, P above 1800, or S = 14400 together with P = 1800, which leaves no
   transmitted bit,
#. a data beat with a count of 0 or 15,
#. a data beat whose count exceeds the soft bits left in the codeword,
#. a header while a codeword is open, in which case the open codeword is the errored one and the
   new header is then taken as a normal header,
#. a data beat with no open codeword (a stray beat).

An error discards the open uncommitted codeword and gives one ``stat_errored`` pulse. A beat gives
at most one ``stat_errored`` pulse, so a bad header while a codeword is open counts once, and the channel then hunts
because the bad header starts no codeword. After errors 1, 2, 3 and 5 the channel hunts.

The profile filter acts at the header. If ``cfg_profiles`` does not accept the profile, the
codeword is dropped with one ``stat_dropped`` pulse at the header. Its data beats are accepted and
discarded, it takes no slot, and its header does not wait for one. Its protocol errors are still
reported. A header with error 1 is never filtered and gives no ``stat_dropped`` pulse. A change of
``cfg_profiles`` acts at the next header. A header that waits for a slot is judged by the mask in force
when it leaves the head of the queue.

Enable and hunting
------------------

While ``cfg_enable`` is low the channel accepts nothing and holds ``dm_ready`` low. Clearing the
enable drops an open uncommitted codeword with one ``stat_dropped`` pulse, and committed codewords
are still delivered. ``dm_ready`` and the enable register load from the same value at the same
edge, so the beats already accepted are handled first. The outcome for each of them is given in the
Interface specification, section Requests that meet.

A hunting channel accepts data beats and discards them without a pulse until the next header. The
channel hunts after errors 1, 2, 3 and 5, when ``cfg_enable`` rises and after a core reset. The
rest of a codeword that was cut by a disable is therefore discarded quietly after the channel is
enabled again, and the channel resumes at the next header.

Clock gating
------------

A root gate at the partition's clock pin drives everything except the always-on part, which is the
input unit, the slot table, the reset register and the wake register. The always-on part holds the
configuration input registers, ``dm_ready``, the ``cw_req`` and ``stat_`` flops, the open, hunting
and filtered flags, the disable state and the slot state, about 255 flops in all, and its two beat registers have
their own gates. The wake register and the head's valid flop drive the root gate's enable.

The root gate sees the clock ahead of the leaves, so the wake register is loaded one edge before
the gated logic must act. For each gated edge it holds the condition of the cycle before.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Gated edge
     - Wake term in the cycle before
   * - Gearbox and chunk register take a beat
     - A beat at the head of the queue, and the head's valid flop in the same cycle, which the root
       gate's enable takes directly
   * - Staging lanes take the chunks
     - A beat at the head of the queue
   * - Gearbox end points and chunk valids clear
     - Chunks pending
   * - A writer starts or issues a word
     - A closed staging buffer, or a writer active
   * - Macro write of a word
     - A writer active
   * - Read, macro read, capture, FIFO and output register
     - The reader active, credits out, or ``cw_valid``
   * - A discard clears buffers, writers and the gearbox
     - A discard decided, or its registered pulse

The partition's reset also opens every gate. An enable or mask change needs no gated action of its
own, and a disable that drops a stored codeword raises a discard, which wakes the gate. A partly
filled codeword with no beat arriving does not hold the gate open, so the partitions stop their
clocks when the subcarriers stop in the middle of codewords.

The partition has 227 gates, all ``dint_clock_gate`` with the reset ORed into the enable and
``scan_en`` on the test pin.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Gate
     - Count
     - Enable
   * - Root
     - 1
     - Wake register or the head's valid flop
   * - Staging lane
     - 216
     - Registered lane enable, loaded with the chunk register
   * - Input head and second register
     - 2
     - That register is free, from registered state
   * - Bank write data
     - 2
     - The writer issues a word
   * - Read capture
     - 1
     - A bank was read at the previous macro edge
   * - FIFO entry
     - 4
     - A restored word arrives and the write pointer is at that entry
   * - Output register
     - 1
     - The output is free and a word is available

Partition reset
---------------

The partition registers its ``core_rst_n`` once, and that register is the synchronous reset of
every control register and is ORed into every gate enable. The reset clears the control state,
including ``cw_first``, ``cw_last`` and ``cw_profile``. The staging lanes, the FIFO data and
``cw_data`` are not reset, since they are meaningful only with their valid flags. ``dm_ready`` is
loaded from the unregistered ``core_rst_n`` and ``cfg_enable``, so it falls one edge before the
partition's logic is cleared and stays low for the whole reset.


Spine
=====

Collector
---------

Each decoder port has three register slices. First stage A0 selects among the four partitions of
rows 0 and 1 (channels 0 to 3), first stage A1 among the four partitions of rows 2 and 3 (channels 4
to 7), and stage B between A0 and A1. Every word passes a first stage and stage B, and every hop
between two slices runs from a register to a register through at most a short select, of four ways
at a first stage and two at stage B. With ``NUM_CHANNELS`` at 6, A1 selects between the two
partitions of row 2. At 4 it is left out, and stage B takes A0 alone. The places of the slices are
given under Top floorplan.

A word carries 441 bits: data in bits 431 to 0, last in 432, first in 433, the profile in 437 to
434 and the channel in 440 to 438. The collector adds the channel number from the source index.

A first stage is an output register and a second entry. The ready that it passes to its partitions
is registered, and the second entry takes the word in flight. Stage B is an output register and two
more entries. ``dec_ready`` is the load enable of its output register in the same cycle, and it also
steps that slice's few control flops. Every ``dec_`` output is a bit of that register.

Stage B's ready towards A0 and A1 is registered at stage B and registered once more at each first
stage, where it steers the load of all 441 bits of the first stage's output register. Without the
second register this ready would cross up to 489 um from the north band to A0 and steer those
selects in the same cycle, about 10 ps over the hop's budget (see Timing). Two words can therefore
be in flight when stage B stops, and its second and third entries take them. Stage B takes a word
from a first stage in the cycles in which its own copy of the ready, delayed by one edge, is high.
That copy equals the register at the first stage, so both ends agree on every transfer.

A slice is cut into seven groups of 64 data bits, the last of 56 or 57. Each group keeps its own
copy of the source select, the entry valids and the output valid, loaded from the same next-state
logic as the main registers, so no control flop drives more than about 64 loads. At a first stage
each group also keeps its own copy of the relayed ready, so stage B's ready flop drives 16 relay
flops and its own delayed copy. Stage B's two further entries are used as a ring. The free entry at
the write pointer takes every arriving word, whatever ``dec_ready`` does, and each group of stage B
keeps a copy of the write pointer and a one-hot register that names the output register's next
source (A0, A1 or one of the entries), so its data path holds no decode. Each
group also has a clock gate for its output register and one for each further entry, which gives 14
gates in a first stage, 21 in stage B and 196 in the collector. The output gate opens on registered
state alone, while the group holds or receives a word, and ``dec_ready`` picks load or hold at each
bit of the output register. A gate sees the clock a buffer tree ahead of its registers, so an enable
taken from ``dec_ready`` had about 80 ps less than a register input and missed setup. The control
flops that stage B feeds form both next values from registered state, one for a taken and one for a
held output word, and ``dec_ready`` picks between them at the last gate. These next values, each
group's next word, its load terms that come from flops and its load are kept nets in the RTL. Without
them synthesis chained ``dec_ready`` through the other terms, and the sign-off timing of the layout of
commit 36687eb read -48.9 ps on 1,475 paths from ``dec_ready`` into stage B. Stage B clears its flag
bits in reset, so no ``dec_`` flag is unknown after reset.

Ownership
---------

A slice holds a one-hot source select. The grant loads it, and it clears in the cycle that the slice
accepts the word with ``cw_last``. While the select is zero the slice accepts nothing. A0 is opened
only for channels 0 to 3 and A1 only for channels 4 to 7. Stage B is opened for every grant, from
the first stage of the channel's rows. ``cw_ready`` of a channel is one flop at that first stage,
loaded with "some slice will be open for this channel and its second entry will be empty". The
slice's own ready flop holds the same value, so the channel and the slice always agree on a
transfer.

Arbiter
-------

The arbiter stands in the middle of the north band, beside the decoder control pins. For each
channel it keeps a pending count of 0 to 2 and a flag for a port open at a first stage, and for each
port a busy flag and its owner. It gives one grant a cycle, to the first eligible channel after the
last one granted, with the lowest free port. Each channel keeps a registered eligible flag, which
equals a pending count above 0 with no port held. The flag is formed from the state before the
cycle's grant, so it costs no cycle. The grant path is then the flags, the round-robin mask, a
priority tree and the grant register, with no pending count or carry chain in it, which keeps the
choice within one cycle at the slow corner. A port is busy until its last word is taken at the
decoder port.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step, counted from the edge that raises ``cw_req``
     - Edge
   * - Request register at the first stage of the channel's rows
     - 1
   * - Request register at the arbiter
     - 2
   * - Pending count and eligible flag of the channel
     - 3
   * - Grant register
     - 4
   * - Grant copies at the first stage and at stage B
     - 5
   * - Port open, ``cw_ready`` high
     - 6

A word at ``cw_data`` with ``cw_ready`` high is in its first stage one edge later and in stage B
two edges later, for every row. The request register replaces the row register of the earlier
plan at the same edge, and the first stage's close reaches the arbiter over one registered hop as
before.

A channel's next codeword waits for the close of the previous one at its first stage, which gives at
least five idle cycles between codewords on a channel's ``cw_`` port. A freed port can be granted
two edges after its last word leaves, and its next word 0 can leave 7 cycles after that last word.
Four ports give one codeword in about 58 cycles, and eight channels at 14 soft bits a beat need one
in about 145.

Register file and crossings
---------------------------

The register file is an AHB-Lite slave on ``hclk``, planned in the south band. It holds the
channel enables, one profile mask for each channel, and read-only 32-bit counters of stored,
dropped and errored codewords for each channel and of delivered codewords for each port. The
counters count in the core domain, each on its own clock gate that opens only for its event or for
reset. Stored codewords are counted from ``cw_req``.

Each 32-bit counter is two 16-bit halves with a registered carry. The carry flag is set at the
event that makes the lower half all ones, and the upper half adds it at the next event together
with the wrap of the lower half. Both halves therefore change at the same edge, the count always
equals the number of events, and the snapshot for the ``hclk`` shadow needs no special case. The
longest increment is 16 bits.

The enable and mask registers are copied into a held set and sent to the core domain again and
again, each time the previous set is acknowledged, with a synchronized toggle. The core takes the
whole set when the synchronized toggle changes, and the set is then relayed by one register that
stands at each partition's configuration pins. A write is carried by the next complete set, and a
reset of either side needs no special case. The core copies stay disabled until the first complete
set after a core reset.

The counters are copied to ``hclk`` shadows by a toggle handshake, one counter at a time in the
order stored, dropped, errored and delivered, and reads return the shadows. Every synchronizer sits
behind the ``dint_sync`` wrapper.

Resets
------

``core_rst_n`` is asserted asynchronously into a synchronizer of two flops at the south end of the
spine. These flops have an asynchronous clear and are not scanned. A pipeline of three registers
then carries the reset to each partition, to A0, to A1, to the north band and to the south band,
with the same depth everywhere. The last register for a partition stands at its pins. ``hresetn``
follows the AMBA convention (asserted asynchronously, released on an ``hclk`` edge), and the
register file and the ``hclk`` side of both crossings use it as a synchronous reset, so the AHB port
leaves reset with the pin. All other registers take a synchronous reset or none, because the ASAP7
scan flop has no asynchronous reset. The synchronized reset is ORed into every clock-gate enable, so
gated registers see their reset.

The counter handshake sets the core reset's minimum length. Its sender stops while the reset is
asserted, and a second reset 16 cycles later clears its held word, so the word stays stable for at
least 17 core cycles (11.9 ns), longer than the 10 ns that the ``hclk`` side can take to sample it.
The two resets must overlap, so the core reset lasts at least 16 cycles, and the minimum length
keeps a factor of two over that. The gates, relays and pipelines need far less.

The ``hresetn`` minimum length comes from the configuration sender. It clears only from the second
low edge, because the core may still sample the last set for up to 4 core edges, and its last
request must be acknowledged before the release, which takes up to 6 edges.

A core reset alone keeps the register contents and clears all codewords and counters. An ``hclk``
reset alone restores the register defaults, which disables every channel. The minimum lengths,
latencies and outcomes are given in the Interface specification, section Resets.


Clocks, modes and scan
======================

- ``core_clk`` and ``hclk`` enter at the south end of the spine. ``hclk`` stays in the south band.
- Mode ``func`` runs both clocks at speed. Mode ``shift`` runs both at 10 ns (100 MHz) with
  ``scan_en`` high.
- Each partition has four core chains. The spine has four core chains and one ``hclk`` chain.
  No chain crosses clocks or ends on a synchronizer's first stage, and the reset synchronizer flops
  are not scanned.
- The scan ports are declared in the RTL and the chains are stitched in layout by location. A
  partition's chains hold about 2,830 flops each. The spine's core chains held about 2,240 flops
  each in the final build and grow to about 3,650 with the collector of this plan (from synthesis). Its
  ``hclk`` chain holds about 1,250. A synchronizer's first stage that would end a chain is
  moved to its start.


Floorplan
=========

Partition floorplan
-------------------

The long side of the partition runs east to west, so the data flows from the demapper port on the
outer (west) edge to the decoder-side bus on the inner (east) edge. The input unit is at the outer
end, staging in the middle and readout at the inner end.

The eight macros stand in one row along the north edge as four facing pairs. Pair p is macro p of
bank 0 in MY, a pin channel and macro p of bank 1 in R0, so one channel serves slice p of the write
and read data of both banks. The macro pins are on one 84 um side, so they face each other across
the channel, and the pairs abut back to back. Logic fills the band under the macros and the pin
channels.

The outline is sized for the specification's 62% starting utilization from the macros and a planned
logic area of 5,380 um2 at 1.5:1, and later netlists are placed in the same outline. The macros are
84 um tall, so at a fixed area the band height and the aspect are tied, and each micron of pin
channel costs the band about 85 um2. The last pair uses 48 of its 128 data bits and its unused write
pins are tied off, so its channel takes the narrowest width that keeps taps in its rows, and the
three full channels share the rest.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Macro size
     - 16.72 by 84.00 um, 1,404.5 um2
   * - Macro area, 8 macros
     - 11,235.8 um2
   * - Pin channels
     - 17.388 um for the three full pairs, 14.040 um for the last
   * - Height, 84 um of macros and the logic band
     - 133.92 um, a multiple of 2.16 um so every macro pin is on an M4 track
   * - Outline
     - 200.070 by 133.920 um, 26,793 um2, 1.49:1
   * - Utilization of cells and macros at the floorplan
     - 61.7% (runs/channel_outline.rst)

Pin channels narrower than 14 um would leave rows without tap cells. Each macro has a halo of
1.08 um, and tap cells stand every 25 um.

Each pin channel is an exclusive placement fence. It holds the registers on the write data and read
data pins of its two macros with their inverters, the read data select, the tie cells on unused
pins, the hand-placed clock tap and buffers of the SRAM clock pins, and the repair buffers that later
stages add between those registers and the pins. Each register stands at the height of the pins that
it serves, and the band is placed at a density of 0.62. Without the fences the placer filled the
channels with band logic, and global routing failed at a channel mouth. Routing at 62% left 60
violations before the registers were placed at their pins, and none after (runs/channel_outline.rst).

The outer edge carries 99 pins (the ``dm_`` port and the scan chains) on M4 at a pitch of 0.432 um.
The inner edge carries 463 pins (the ``cw_`` bus, ``cw_req``, ``cw_ready``, ``cfg_``, ``stat_``,
``core_rst_n``, ``scan_en`` and ``core_clk``) on M4 at two tracks (0.096 um), from 1.0 um above the
south edge to 1 um under the macro halos, with ``core_clk`` in the middle. That band has little room
left, and a taller band or pins beside the macros are the ways out if the top's wiring needs more.

The partition routes signals on M1 to M5. M1 was opened to signals because routing on M2 to M5
left more violations at the channel mouths. Rails run on M1 and M2, and
M5 straps of 0.12 um stand at a pitch of 10.8 um over the whole partition and are its supply pins.
The macro grid joins the M5 straps to the macros' M4 supply bars.

The four scan chains cut the flops by height into four bands of equal count. Chain c runs east
through the lower half of its band and back west through the upper half.

Top floorplan
-------------

Two columns of four partitions stand on either side of the spine. West copies are R0 and east
copies MY, so every inner edge faces the spine. Channel c sits in row c/2 (row 0 is the
southmost), west for even c and east for odd c.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Area
     - Size and contents
   * - Outer strips
     - 10 um at the west and east die edges, crossed by the ``dm_`` and partition scan wires
   * - Spine
     - 69.9 um wide, between the inner edges, with the first stages A0 and A1 of the collector
   * - North band
     - 40 um, the decoder pins, stage B of each port under its own data pins, and the arbiter in
       the middle
   * - South band
     - 40 um, the clock, reset, AHB and spine scan pins, planned for the register file and the
       synchronizers
   * - Channels between rows
     - 8.64 um, under the 10 um that the specification allows

Partition corners snap to 0.432 um in x (8 sites, 9 M5 tracks) and 2.16 um in y (8 rows, 45 M4
tracks), so the partition pins stay on the top's M4 tracks in both orientations. The die follows
from the partition outline. Two partition widths, the spine and the strips give the width, and four
partition heights, three channels and the two bands give the height. With the partition outline
above the die is 489.888 by 643.680 um, and the partition rows stand at y = 41.04, 183.60, 326.16
and 468.72 um. Each partition column, with its channels, carries a hard
placement blockage and has no rows, so no cell lands in a channel. The outer strips keep short rows
beside each partition for the port buffers and the hold cells of the ``dm_`` and scan inputs.

- Every ``dm_`` pin and partition scan pin sits on the west or east die edge on M4, at the height
  of the partition pin that it feeds, so its wire is one straight run across the strip.
- The 1,772 decoder pins sit on M5 at a pitch of three tracks (0.144 um) over 255 um centred on the
  spine. The data of ports 0 and 1 is on the west side, the 44 control pins of all four ports
  (valid, first, last, ready, channel and profile) in the middle, and the data of ports 2 and 3 on
  the east side. Placing ``dec_ready`` in the middle gains about 40 ps against the end of its
  port's group.
- ``core_clk`` is at the centre of the south edge, and the other 99 south pins are within the
  spine's width.

The collector's slices stand where its hops are shortest, held there by placement regions.
Coordinates are taken from the die's south-west corner. The ``cw_`` pins of a partition lie 6 to
48 um above its south edge, which puts them at y = 47 to 89, 192 to 234, 337 to 378 and 481 to
523 um for rows 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Unit
     - Place
     - Longest hop
   * - A0, four slices
     - Spine, y = 235 to 285 um, just above the pins of row 1
     - 273 um from row 0, 489 um to stage B
   * - A1, four slices
     - Spine, y = 380 to 430 um, between the pins of rows 2 and 3
     - 178 um from row 3, 344 um to stage B
   * - Stage B of port p
     - North band, y = 612 to 632 um, under the data pins of port p
     - 50 um to its ``dec_`` pins
   * - Arbiter with its request and grant registers
     - North band, x = 240 to 260 um, beside the control pins
     - 432 um to A0
   * - Request registers of the channels, ``cw_ready`` flops, relay of stage B's ready
     - At the first stage of their rows, each ``cw_ready`` flop on the stage's edge nearest its
       partition
     - 224 um from A0 to the ``cw_ready`` pin of row 0
   * - Configuration relay, last reset register and first stat relay register of each partition
     - Spine, within 100 um of the partition's pins
     - 495 um from the crossing in the south band to row 3
   * - Stored, stat and delivered relays
     - Spine, spaced along the way to the counters
     - about 330 um
   * - Register file, crossings, counters, reset synchronizer
     - South band and the spine above it, without a region
     -

The data pins of a port span 62 um of the north edge, port 0 at x = 123 to 185 um, port 1 at 185 to
247 um, port 2 at 253 to 315 um and port 3 at 316 to 378 um. The bits of every slice follow the
order of the decoder pins. A first stage and stage B then hold their bits in the same order, and no
hop runs more than about 90 um across.

The ``cw_`` buses stay in the spine on M4 and M5 from the pins to their first stage. The outputs of
the first stages, 1,764 wires from each, climb the spine on M5 and M7 from A0 to the level of A1.
There the outputs of both first stages leave the spine on M6, westward for ports 0 and 1 and
eastward for ports 2 and 3, and rise on M7 over the inner parts of the partitions of rows 2 and 3,
which route only M1 to M5, to reach stage B from below. Above A1 the spine carries only the buses of
row 3 on their way down to A1 and the control wires. The partitions and the channels between them
have no rows, so a wire cannot be repeated over them. Each such wire is driven by a buffer at the
spine's edge, and its run over the partitions stays under about 280 um. In the kit's layer values
for the router's estimates M6 and M7 have about 12 ohm/um against 20 ohm/um on M4 and M5, with about
the same capacitance, so such a run is no slower than the repeated wire that the budgets assume.

The spine stays 69.9 um wide, with 1,456 vertical M5 tracks and 1,092 vertical M7 tracks. Its widest
segment is now the pin band of row 2, where A0's 1,764 outputs pass and row 2's 882 bus wires rise
to A1. These 2,646 wires need about 100 M3 tracks besides M5 and M7. The global-route congestion map
of the first placement with these regions checks the width, and the spine is widened if the segments
around A1 overflow.

The final build placed the spine's units without regions. Guides that held stage A between rows 1
and 2 and all four stage B at the north end of the spine, where 3,528 wires then met, made global
routing overflow by up to 365% there (runs/top_placement.rst). The placer then put stage A at
y = 320 to 440 um and stage B beside row 3. Rows 0 and 1 reached stage A over 250 to 350 um, and
stage B reached its far decoder pins over about 310 um. The places above spread stage B over 250 um
of the north band and take the widest buses off the spine.

The top routes signals on M2 to M7 and the clock on M4 to M7. Its rails are on M1 and M2, with M5 straps of 0.12 um at a
pitch of 5.4 um in the spine and bands (10.8 um until a spine clock buffer midway between two straps
read 1.77% of static drop on its rails). The M8 and M9 straps are 1.6 um wide at a pitch of
10.8 um over the whole die, and the M9 straps are the block's supply pins. Via stacks join M8 to
the M5 straps of every partition.


Clocking
========

``core_clk`` enters at the south end of the spine. The top tree is a binary tree along the spine.
The trunk rises to a tap between rows 1 and 2, and two equal branches go on to taps between rows 0
and 1 and between rows 2 and 3. Each of these splits into two equal branches to the clock pins of
its two rows, which face each other across the spine in the middle of each partition's pin band.
The trunk buffers are SLVT BUFx16f at most 150 um apart, on wires of twice the width and spacing on
M4 to M7. With RVT buffers the trunk's slews reached 144 ps and the partition pins about 380 ps
after routing; with the SLVT trunk they arrive at 210 to 215 ps, and at 248 to 259 ps in the final
build.

The spine's registers take the clock from the row-pair tap nearest them. A0, the south band and the
spine between rows 0 and 1 hang from the tap between rows 0 and 1, and A1, stage B, the arbiter and
the rest of the north band from the tap between rows 2 and 3. Each spine branch leaves its tap with
a segment like the one to a partition pin. Below that it is built from the same kinds of stages as a
partition's path below its pin, and as many: SLVT trunk buffers (BUFx24 and BUFx16f) with about
50 um of wire per stage, then the same gate and leaf buffer cells as inside a partition, ahead of
RVT registers. The collector's slice gates and the counters' gates stand where a partition has its
lane gates. A spine register and a partition register then pass the same kinds of cells and similar
wire, so their arrivals follow each other from corner to corner. The mean arrival at the spine's
registers must stay within about 20 ps of the partitions' at both the slow and the fast corner.

No delay cell is placed on a clock branch to meet a data path's hold. Hold is met with delay cells
on the data paths. The other way round, the top's hold stage may clock a register that misses setup
on the sign-off extraction later by a small buffer at its own clock pin, where the paths that it
launches keep 10 ps of setup and its own hold keeps 20 ps. In the build of commit 1a29375, 33 of
stage B's registers taken from ``dec_ready`` have one. After the hold stage, the vt stage reads the sign-off
extraction of the hold stage's layout and gives the RVT cells on each path within 15 ps of setup
their SLVT twin, which has the same outline and pins, so no wire moves.

In the final build the spine hung below one RVT buffer at the centre tap, through three delay
buffers that the eco stage added for the hold of the ``dm_`` inputs, and about ten levels of RVT
buffers and gates from the tree builder. Its registers arrived at 615 ps at the slow corner, about
70 ps after the partitions' registers, and at about 386 ps at the fast corner, together with them
(``make interface-slack`` and ``make measure-top``, runs/top_route.rst and runs/measurements.rst).
The RVT tree runs about twice as slow at the slow corner as at the fast one and the partition's path
about 1.7 times, so a delay set for one corner left the other unbalanced.

Inside a partition the root clock gate sits at the clock pin, ahead of the partition's own tree, and
the always-on part takes the clock ahead of it. The SRAM clock pins are on the register tree and are
balanced with the registers. The root gate sees the clock about 220 ps earlier than the leaves, so
its enable comes straight from registers, the wake register, which is loaded one edge ahead, and the
head's valid flop of the input queue (see Demapper input). The lane gates of the staging buffers see
the clock before their flops as well, which shortens their enable paths.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Clock arrival, late at the slow corner and early at the fast corner
     - Slow corner
     - Fast corner
     - Target
   * - Block pin to the partition pins, through the trunk and the row-pair taps
     - 250 ps
     - 219 ps
     -
   * - Partition pin to the mean of its registers and SRAM clock pins
     - 289 ps
     - 167 ps
     -
   * - Mean at the partitions' registers
     - 539 ps
     - 386 ps
     -
   * - Mean at the spine's registers
     - 519 to 559 ps
     - 366 to 406 ps
     -
   * - Latest register, with the 5% derate
     - about 610 ps
     - about 410 ps
     - 650 ps
   * - Skew budget, spine means against partition means
     - 20 ps
     - 20 ps
     -
   * - Skew budget inside a partition or a spine branch
     - 50 ps
     - 50 ps
     -
   * - Skew budget left for the 5% derate
     - 50 ps
     - 50 ps
     -
   * - Core skew, flat
     - 120 ps
     - 120 ps
     - 120 ps

The figures of the first two rows come from the final build of commit 0d7abf3 (``make
interface-slack``). The latest register lies about 40 ps after the mean, and the 5% derate adds about
30 ps to it at the slow corner. That build measured 636.1 ps and 411.0 ps flat, and its slow figure
came from the late spine. A register of rows 0 and 1, or of A0, and a register of stage B share the tree only up
to the centre tap, with about 400 ps of separate path each, and the derate costs about 40 ps there.
The flat skew of that build, 189.0 ps at the slow corner and 104.8 ps at the fast one
(runs/measurements.rst), held the spine's 70 ps at the slow corner. The partition's own 88.9 ps
with derates is over its share, so the flat skew stays near the limit even with the spine balanced.
Release 1.0, with the spine on the row taps, measured insertion 583.9 ps and 422.8 ps and flat skew
115.9 ps and 94.7 ps on the router's extraction; on the sign-off command's SPEFs, which give the
trunk's straight runs more delay, the skew is 135.9 ps at the slow corner (runs/top_closure.rst).
Release 1.2, with the partition's taps sized on wires estimated from a global route, measured insertion
551.0 ps and 401.3 ps and flat skew 110.6 ps and 96.1 ps on the router's extraction, and skew 116.7 ps
at the slow corner on the sign-off command's SPEFs (runs/release_1_2.rst).

Inside a partition the tree is built by hand above its leaves. A root buffer beside the root gate
drives two centre buffers, each in the middle of the five branch buffers that it drives along the
middle of the band, and 70 taps of at most 16 leaf cells each. The taps of the bank's gates in each
pin channel hang on a branch buffer of their own at the channel's mouth. Every gate below the root is
copied for each compact group of up to 24 registers within 18 um, and each copy drives its registers
directly; registers without a gate of their own take a leaf buffer. The always-on registers have a
trunk of their own from the clock pin. Each pin channel has a tap halfway up for its two SRAM clock
pins, fed from the branch below it, and a buffer beside them. The tree builder then works only below
the taps, with a skew bound of 30 ps. On wires estimated from a global route, which see the branch
wires' detours up the pin channels that estimates from placement miss, each leaf buffer and gate copy
is sized towards the mean of its tap's leaves, and then each tap towards the median arrival of all
taps. The trunk of the
gated tree is SLVT, which takes about 70 ps off the insertion; registers, gates and leaf buffers stay
RVT.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Partition clock tree, slow corner
     - Built
     - Budget
   * - Insertion at the registers
     - 220 to 304 ps, mean 252 ps
     - 289 ps
   * - Insertion at the SRAM clock pins
     - 248 to 253 ps
     - 289 ps
   * - Skew over registers and SRAMs
     - 84 ps
     - 50 ps

The figures are midway between early and late, from the tree stage of the partition build
that runs/channel_route.rst records. After routing and the eco stage the mean lies at 289 ps, which the
budget above takes as the partition's share. The skew comes
from a few late leaf groups of one to four registers, which sizing the taps cannot reach, and is
over its share by 34 ps.


Budgets
=======

Latency
-------

The specification allows 14 cycles from a codeword's last soft bit at a partition input to its
first word at a decoder port without contention. A codeword counts as without contention when a
decoder port is free, the other slot of its channel holds no codeword, and no other channel's
codeword is granted a port before it. Edges count from the edge
that accepts the beat holding the last soft bit, and that beat is taken to find the input queue
otherwise empty, as it does in a steady stream.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Usual case
     - Worst case
   * - Last beat in the head register
     - 0
     - 0
   * - Beat decoded, codeword committed, ``cw_req`` high at the partition pin
     - 1
     - 1
   * - Lanes written, codeword staged
     - 2
     - 2
   * - Macro writes of the first written groups
     - none
     - 3 to 7
   * - Word 0 at ``cw_data`` with ``cw_valid``
     - 6
     - 10
   * - Port open, ``cw_ready`` high at the channel
     - 7
     - 7
   * - Word 0 in the first stage of its rows, A0 or A1
     - 8
     - 11
   * - ``dec_valid`` from stage B
     - 9
     - 12

Every row now passes a first stage and stage B. Rows 0 and 1 keep 9 and 12 cycles, and rows 2 and
3, which went straight to stage B in the earlier plan, take one cycle more and reach the same
figures. The worst case is a codeword whose first written groups close on its last beat. It leaves
two cycles against the limit. Each register added between the last beat and ``dec_valid`` costs one
of them, so the partition's 10 cycles are a hard budget, and the first-word path of the writers is
needed to keep it. The registers that this plan adds elsewhere stay off that path. The request
register at the first stage takes the row register's edge, the relay of stage B's ready feeds a
load select, and stage B's third entry fills only while its port stalls. The configuration relay
stays a single register, so the configuration latency of the Interface specification holds.

The table takes the last beat into the head register at the edge that accepts it, and the gearbox
takes it at the next edge (see Demapper input). If the RTL needs a cycle there, the table gains one.
In the usual case the grant sets the latency. A header that waits for a slot leaves a beat in the
second queue register and adds its wait, but the other slot then holds a codeword, so the codeword
is contended. A legal header inside an open codeword takes the free slot in its own cycle, so the
codeword after a discarded one keeps the worst case of 10 cycles.

Ports
-----

Port delays count from the mean clock arrival at the registers, which is the sign-off's reference.
Every register on a port path must lie within 30 ps of that mean, so the ``dm_`` registers inside
the partitions and the ``dec_`` and ``ahb_`` registers of the spine are clocked at the same
insertion. Each of these ports has a register at its pin.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Top port
     - External delay
     - Left in the cycle after uncertainty
   * - ``dm_`` inputs
     - 280 ps
     - 397.5 ps to the input queue
   * - ``dec_`` outputs
     - 315 ps
     - 362.5 ps from stage B's output register
   * - ``dec_ready``
     - 350 ps
     - 327.5 ps, only to the load enable of stage B's output register
   * - ``ahb_`` inputs and outputs
     - 1.1 ns
     - 1.38 ns on ``hclk``

The partition's port budgets share each path between the partition and the spine. The spine's share
holds the offset of 20 ps between the two ends' mean clocks, the derate of 32 ps on their separate
clock paths, and its own wire, select and register, from the hop lengths under Top floorplan and
the terms under Timing. On the outer edge the top's share lies between its port and the partition's
pin, in the port buffer, the strip wire, the delay cells and the offset of its reference register,
and is added to the specification's 280 ps. Budgets derives it from the top's layout. All budgets
count from the mean clock arrival at the partition's registers, with 20 ps setup uncertainty. In
mode ``shift`` every port gets a fifth of the 10 ns period outside, and each outer port the top's
share on top of it.

.. list-table::
   :header-rows: 1
   :widths: 36 10 8 14 16 16

   * - Partition ports
     - Edge
     - Dir
     - Outside
     - Constraint
     - Partition keeps
   * - ``dm_valid``, ``dm_header``, ``dm_data[3:0]``
     - outer
     - in
     - specification + top's share
     - 390 ps
     - 287.5 ps
   * - ``dm_count``, ``dm_data[83:4]``
     - outer
     - in
     - specification + top's share
     - 460 ps
     - 217.5 ps
   * - ``dm_ready``
     - outer
     - out
     - specification + top's share
     - 355 ps
     - 322.5 ps
   * - ``scan_in``
     - outer
     - in
     - specification + top's share
     - 410 ps
     - 267.5 ps
   * - ``scan_out``
     - outer
     - out
     - specification + top's share
     - 355 ps
     - 322.5 ps
   * - ``cw_valid``, ``cw_first``, ``cw_last``, ``cw_profile``, ``cw_data``
     - inner
     - out
     - 20 + 32 + 0.75 x 287 um + 140 + 40
     - 447.5 ps
     - 230 ps
   * - ``cw_req``, ``stat_``
     - inner
     - out
     - 20 + 32 + 0.75 x 404 um + 40
     - 395 ps
     - 282.5 ps
   * - ``cw_ready``
     - inner
     - in
     - 20 + 32 + 100 + 0.75 x 224 um
     - 320 ps
     - 357.5 ps
   * - ``cfg_``, ``core_rst_n``, ``scan_en``
     - inner
     - in
     - 20 + 32 + 100 + 0.75 x 104 um
     - 230 ps
     - 447.5 ps

The ``cw_`` word outputs go to a first stage, through its select and entries, over at most 287 um,
and the partition's share falls from 282.5 to 230 ps. In the final build their clock to pin, read
from the partition's timing view with the top's loads, was 185 to 228 ps. The top therefore puts a
buffer next to each ``cw_`` pin, which keeps the load on the partition's driver light. ``cw_req``
and the ``stat_`` pulses go to plain registers at the first stage and at the pins and keep their
budget. ``cw_ready`` comes from a flop at the first stage over at most 224 um, and the configuration
inputs and the partition's reset from registers within about 100 um of the pins, so the partition
gains 45 ps and 195 ps on them. The inputs are driven by ``BUFx4`` and ``core_clk`` by ``BUFx8``,
and every output sees 5 fF.

Timing
------

Every hop of the top is budgeted at the slow corner with the terms below, as the timer reports them,
with the 5% derate in. The clock to output and the setup are those of the scan flop SDFHx1 on the
final build's interface paths, which read 90 to 121 ps and 25 to 46 ps. A wire with the repeaters
that the router and the repair gave it there took 0.6 to 0.77 ps/um (the ``cw_ready`` path of
channel 0, 356 um in 227 ps, and the bus of channel 0 to stage A, about 290 um in 224 ps), and we
plan with 0.75 ps/um. The figures come from the full reports of the worst paths of
``make interface-slack`` on build 0d7abf3.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Term
     - Spine to spine
     - Partition to spine
     - Spine to partition
   * - Period
     - 697.5 ps
     - 697.5 ps
     - 697.5 ps
   * - Setup uncertainty
     - 20 ps
     - 20 ps
     - 20 ps
   * - Offset between the two ends' mean clocks
     - 20 ps
     - 20 ps
     - 20 ps
   * - 5% derate on the separate clock paths (about 400 or 320 ps each)
     - 40 ps
     - 32 ps
     - 32 ps
   * - Launch, clock to output or to the partition's pin
     - 100 ps
     - 230 ps
     - 100 ps
   * - Capture, setup or the partition's share from its pin
     - 40 ps
     - 40 ps
     - partition's share
   * - Left for wire and select
     - 477.5 ps
     - 355.5 ps
     - 525.5 ps less the partition's share

A first stage's four-way select, with the load or hold of its entries, takes about 140 ps when it
stands next to its registers, and stage B's two-way select with its entries about 100 ps. In the
final build stage B's five-way select was spread along its hop and its cells alone took up to about
245 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Hop
     - Longest
     - Wire
     - Select
     - Left
     - Margin
   * - Row 0 ``cw_`` pins to A0
     - 273 um
     - 205 ps
     - 140 ps
     - 355.5 ps
     - 10.5 ps
   * - Row 1 pins to A0
     - 128 um
     - 96 ps
     - 140 ps
     - 355.5 ps
     - 119.5 ps
   * - Row 2 pins to A1
     - 128 um
     - 96 ps
     - 140 ps
     - 355.5 ps
     - 119.5 ps
   * - Row 3 pins to A1
     - 178 um
     - 134 ps
     - 140 ps
     - 355.5 ps
     - 81.5 ps
   * - A0 to stage B
     - 489 um
     - 367 ps
     - 100 ps
     - 477.5 ps
     - 10.5 ps
   * - A1 to stage B
     - 344 um
     - 258 ps
     - 100 ps
     - 477.5 ps
     - 119.5 ps
   * - Stage B's ready to its relay at A0
     - 489 um
     - 367 ps
     -
     - 477.5 ps
     - 110.5 ps
   * - Grant register to its copy at A0, and A0's request and close registers to the arbiter
     - 432 um
     - 324 ps
     -
     - 477.5 ps
     - 153.5 ps
   * - Configuration crossing to the relay at the pins of row 3
     - 495 um
     - 371 ps
     -
     - 477.5 ps
     - 106.5 ps
   * - A0's ``cw_ready`` flop to the pin of row 0
     - 224 um
     - 168 ps
     -
     - 168 ps
     - sets the budget
   * - Configuration relay to its partition's pins
     - 104 um
     - 78 ps
     -
     - 78 ps
     - sets the budget
   * - Stage B to its ``dec_`` pins, against 315 ps outside
     - 50 um
     - 38 ps
     -
     - 210.5 ps
     - 172.5 ps
   * - ``dec_ready``, against 350 ps outside, to stage B's load select, control and ready flops
     - 130 um
     - 98 ps
     - 110 ps
     - 235.5 ps
     - 27.5 ps

The two tight hops, row 0 to A0 and A0 to stage B, keep about 10 ps each at 0.75 ps/um, and A0
stands where they share what is left. The hop from A0 to stage B runs partly on M6 and M7 over the
partitions, which is faster than the planning figure. If a placement shows either hop longer, A0
moves along the spine before anything else changes. For the ``dec_`` ports the offset and the derate
are taken against the sign-off's reference register, and the ``dec_ready`` row holds about 75 ps of
fan-out to the 441 load selects and 35 ps for the select. ``dec_ready`` reaches nothing but stage B,
and the ``cw_ready`` flops of rows 2 and 3, which it reached in the same cycle in the earlier plan,
now take stage B's relayed ready at A1. Had stage B's ready steered A0's load selects directly, the
hop would need 367 ps of wire, about 60 ps of fan-out to the seven groups, 25 ps for the load enable
and 35 ps for the select, 487 ps against 477.5 ps, which is why it is registered again at A0.

The select, skid and load controls of a slice each drive all 441 bits, so the slice keeps a copy of
each control for every group of 64 bits, loaded from the same next-state logic, which saves two
buffer levels. The SRAM gives read data 218 ps after its clock, or 240 ps with a 10% derate for its
typical-only view, and its 50 ps setup and hold apply at every corner.

Hold
----

A partition has about 1,100 SRAM input pins, each needing 50 ps of hold at every corner. A clock
lead for the macros would grow from about 35 ps at the fast corner to 70 ps at the slow one and use
up the partition's skew budget. The SRAM clock pins are therefore balanced with the registers and
the hold is met with delay cells, two or three per pin, estimated at about 3% of cell area.
All hold buffers must stay under 7% of cell area. Hold repair after the partition's tree added 5,026
cells, 5.8% of its cell area (runs/channel_route.rst).

No delay cell is placed on a clock branch to meet a data path's hold. With the spine's registers
within 20 ps of the partitions' at the fast corner, a path between a partition and the spine needs
hold delay only for that offset, the 8 ps uncertainty and the derate, and the top's repair puts it
on the data path in the spine. The ``dm_`` inputs keep the partition's own 40 ps of padding, since
the outer strips have no rows. In the final build the eco stage added three delay buffers after the
spine's clock buffer for the hold of the ``dm_`` inputs, and each step of that delay cost these
inputs about twice its size in setup at the slow corner (runs/top_route.rst).

Power and IR drop
-----------------

The 3% static IR limit of the specification is shared as 1.5% inside a partition and 1.5% at the
top, because the drops of the two levels add. Each SRAM is taken at 3 mW, 24 mW for a partition.

Cells and threshold voltages
----------------------------

Synthesis of the partition gives 29,371 cells, 11,762 of them registers, with 228 clock gates and
8 macros (runs/first_synthesis.rst). Placement in the 62% outline adds port buffers, scan and repair
for about 33,400 cells, besides the tap cells (runs/channel_route.rst). The first plan expected
38,000, with hold multiplexers on the staging flops that the lane gates remove. The latest synthesis of the spine, with the
partitions as cells, gives 36,234 cells and 10,215 registers, against 35,000 planned
(runs/first_synthesis.rst). ``NUM_CHANNELS`` stays at 8, which gives the 64 macros. These
figures are from synthesis and placement without a clock tree or hold repair.

The collector of this plan adds A1, four slices of 880 data flops (a first stage leaves out the top
channel bit, which stage B adds from its source), and a third entry of 441 flops in each stage B,
5,284 data flops in all, while stage B's select shrinks from five ways to two. The plan had expected the
spine to synthesize to about 43,000 cells and 15,500 registers. Synthesis of this collector
(``make synth-top`` on commit ff37755, with the partition views of the final build) gives 52,446
cells and 15,872 registers besides the eight partitions, with 224 clock gates. The final build's
synthesis had 39,557 cells and 10,215 registers, so the collector added 12,889 cells and 5,657
registers. The registers follow the plan within 2%. The cells came out 9,400 over the estimate,
because the estimate left out the logic beside the flops, about 1.4 cells for each new data flop
in selects, loads, holds and control copies. The level stays under the 70,000 cells of
its locked size limit.

Synthesis maps registers, clock gates and clock buffers to RVT and uses SLVT only where paths need
it, within 35% of cells. The partition has about 5% SLVT after synthesis and 16% after placement,
where setup repair moves cells to SLVT.


Verification figures
====================

The top testbench prints these lines.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Line
     - Meaning
   * - ``FIGURE subcarriers_per_cycle X``
     - In the run named ``workload``, where every channel offers a beat on every cycle and the
       decoder ports are always ready. X is the number of accepted data beats on all channels
       divided by the cycles of the measuring window. The goal is at least 7.9.
   * - ``FIGURE first_word_latency N``
     - In runs without contention. N is the largest number of cycles from the accepted beat
       holding a codeword's last soft bit to its first word at a decoder port, at most 14.
   * - ``FIGURE codeword_cycles N``
     - Only in runs where ``dec_ready`` stays high. N is the largest number of cycles from a
       codeword's first word to its last word inclusive, at most 225.

The header beat limits a channel to 1,158 data beats in 1,159 cycles for the longest codeword,
which gives 7.993 subcarriers a cycle over eight channels.


Changes from the first plan
===========================

The first plan, with the fixes of its first review, was reviewed a second time, and that review
found four cases that it could not meet. This plan differs from the first plan in these points.

- Groups alternate between the two banks and the two codeword slots share both banks. The first
  plan gave each codeword its own bank and sent the last three written groups to spare rows of the
  other bank. A short codeword whose written groups all complete on its last beat (S = 14037,
  P = 1797, groups 0, 1 and 40) then needed 20 accesses of one port before word 9 was read, so the
  latency limit and the 225-cycle transfer could not both hold, and the reader could pass an
  unwritten group.
- The gearbox emits up to five chunks a beat instead of four. S = 14394 and P = 1788 with beats of
  4 and then 14 soft bits need five chunks in the second beat.
- A disable, a later enable and a core reset make the channel hunt for the next header. Without
  that, the beats of a codeword cut by a disable arrive as stray beats after the enable.
- A partly filled codeword no longer holds the root clock gate open. When the subcarriers stop in
  the middle of codewords on every channel, the gates must close for the idle power target.

The changed plan was reviewed in turn, and its findings set these rules, which are stated in the
sections above: oldest-first bank writes, the reader's start rule over groups G1 to G1 + 2,
discarded groups freed without a write, a root gate enable that covers every stage up to the SRAM
pins, a larger always-on part, the order of a disable against the handshake, a slot held until its
last word is issued, and one error pulse per beat.


RTL freeze
==========

The RTL is frozen at commit 8ec7948, after the first full pass took both levels through routing, GDS
and the sign-off command. Its last two changes came from routing reports: one read capture register
for both banks, and the output word selected on the FIFO count. After the freeze an RTL change needs
a reason from a report, a review or a failing test, written in its commit. Two have been made:

- Stage B's output clock gates took their enable from ``dec_ready`` in the same cycle, and a gate
  sees the clock about 90 ps before its registers, so 40 enables missed setup at the top by up to
  55 ps in the sign-off run. Each output gate now opens on registered state, while its group holds
  or receives a word, and ``dec_ready`` chooses load or hold at each bit (commit 5ee62e4).
- The partition's assertions were guarded by the partition's own reset, so in the top's gate-level
  runs from a random or all-ones start they fired before the core reset had come down the top's
  reset pipeline. Each unit's assertions now wait for a flag that its reset sets. The flag is read
  by assertions only, and the synthesized partition is unchanged (commit aa65066).


Changes after the final build
=============================

The final build of both levels of commit 0d7abf3 left the top's setup open. Its
interface analysis (``make interface-slack``, runs/top_route.rst, "The demapper input window") and
the sign-off run (runs/signoff_excerpts.rst) showed that the crossbar fitted its cycle only through
an unbalanced clock. This plan changes three things, each described in its own section above.

- Collector. Each port has a first stage for each pair of rows, A0 and A1, and stage B stands in the
  north band under its own pins, with a third entry and a relayed ready. In the final build
  ``cw_data`` into stage B kept +13.2 ps at the slow corner only because the spine's clock arrived
  about 70 ps after the partitions', and with balanced clocks it would read about -57 ps. The
  ``dec_data`` outputs read -24.5 ps in the flow and -9.2 ps at sign-off, with stage B about 310 um
  from its far decoder pins, and ``cw_ready`` and ``cfg_profiles`` from the spine into the
  partitions read -21.9 ps. Rows 2 and 3 take one cycle more, and the worst case stays at 12 cycles.
- Demapper input. Each ``dm_`` input lands in a register at its pin with at most a load select, and
  no clock-gate enable depends on it. The ``dm_`` inputs missed setup at the top by up to 97.5 ps,
  and inside the partition ``dm_valid`` kept -0.2 ps on its way through ten levels of logic to the
  input gates' enables.
- Spine clock. The spine's branches hang from the row-pair taps and are built from the same kinds of
  stages as a partition's path, and no delay cell on a clock branch meets a hold. The spine's
  registers arrived 70 ps after the partitions' at the slow corner and with them at the fast corner,
  and delay buffers on the spine's branch traded the ``dm_`` inputs' setup against their hold.

These are RTL changes after the freeze, and the reports above are their reason. The partition's
port constraints change with the budgets under Ports, and the partition is signed off again with
them.
