=======================
Interface specification
=======================

This is what is seen at the ports and registers of ``dint_top`` and ``dint_channel``. The
codeword format, the protocol errors and the rules for commit, filtering, enable and hunting are in
the Design plan, sections Codeword format and Partition.

``N`` is ``NUM_CHANNELS`` (8, and 4 or 6 are legal). A vector is indexed by channel or decoder
port, and channel or port i uses bits i·w to i·w+w-1 of a vector that is w bits wide for each.
Every core port is sampled and driven on the rising edge of ``core_clk`` and every AHB port on the
rising edge of ``hclk``.


Ports of dint_top
=================

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 10 38 15

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Edge
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.4336 GHz
     - south
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, synchronized inside
     - south
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 400 MHz, asynchronous to ``core_clk``
     - south
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released on an ``hclk`` edge
     - south
   * - ``dm_valid``
     - in
     - N
     - core
     - A beat is offered
     - outer edge of channel c
   * - ``dm_header``
     - in
     - N
     - core
     - The beat is a header
     - outer
   * - ``dm_count``
     - in
     - 4N
     - core
     - Number of soft bits in a data beat
     - outer
   * - ``dm_data``
     - in
     - 84N
     - core
     - Soft bits of a data beat, or the header fields
     - outer
   * - ``dm_ready``
     - out
     - N
     - core
     - The channel takes the beat at this edge
     - outer
   * - ``dec_valid``
     - out
     - 4
     - core
     - A word is offered at decoder port p
     - north
   * - ``dec_first``
     - out
     - 4
     - core
     - The word is word 0 of its codeword
     - north
   * - ``dec_last``
     - out
     - 4
     - core
     - The word is word 224 of its codeword
     - north
   * - ``dec_channel``
     - out
     - 12
     - core
     - Channel that sent the codeword
     - north
   * - ``dec_profile``
     - out
     - 16
     - core
     - Profile of the codeword
     - north
   * - ``dec_data``
     - out
     - 1728
     - core
     - 72 soft bits of the word, lane j in bits 6j+5 to 6j
     - north
   * - ``dec_ready``
     - in
     - 4
     - core
     - Decoder port p takes the word at this edge
     - north
   * - ``ahb_sel``
     - in
     - 1
     - ``hclk``
     - HSEL
     - south
   * - ``ahb_addr``
     - in
     - 12
     - ``hclk``
     - HADDR, byte address
     - south
   * - ``ahb_trans``
     - in
     - 2
     - ``hclk``
     - HTRANS
     - south
   * - ``ahb_write``
     - in
     - 1
     - ``hclk``
     - HWRITE
     - south
   * - ``ahb_size``
     - in
     - 3
     - ``hclk``
     - HSIZE
     - south
   * - ``ahb_wdata``
     - in
     - 32
     - ``hclk``
     - HWDATA
     - south
   * - ``ahb_ready``
     - in
     - 1
     - ``hclk``
     - HREADY, the bus's ready
     - south
   * - ``ahb_rdata``
     - out
     - 32
     - ``hclk``
     - HRDATA
     - south
   * - ``ahb_readyout``
     - out
     - 1
     - ``hclk``
     - HREADYOUT
     - south
   * - ``ahb_resp``
     - out
     - 1
     - ``hclk``
     - HRESP, 0 for OKAY and 1 for ERROR
     - south
   * - ``scan_en``
     - in
     - 1
     -
     - Scan enable, high in mode ``shift``
     - south
   * - ``scan_in``
     - in
     - 4N+5
     - see below
     - Scan chain inputs
     - see below
   * - ``scan_out``
     - out
     - 4N+5
     - see below
     - Scan chain outputs
     - see below

Bits 4c+3 to 4c of ``scan_in`` and ``scan_out`` are the four core chains of channel c, on that
channel's outer edge. Bits 4N+3 to 4N are the spine's four core chains and bit 4N+4 is its ``hclk``
chain, all at the south end. The chains are stitched in layout, so in the RTL the spine's
``scan_out`` bits are 0 and its ``scan_in`` bits are unread.

Channel c is the instance ``gen_channel[c].u_channel``. It sits in row c/2 (row 0 is the
southmost), west for even c and east for odd c.


Ports of dint_channel
=====================

Every port is on ``core_clk``. Every output comes straight from a flop. Every ``dm_`` input goes
into a flop at its pin through at most a load select, and every other input into a flop after at
most a little logic, except ``cw_ready``.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 48 15

   * - Port
     - Dir
     - Width
     - Meaning
     - Edge
   * - ``core_clk``
     - in
     - 1
     - Core clock
     - inner
   * - ``core_rst_n``
     - in
     - 1
     - Synchronized core reset, active low, used as a synchronous reset
     - inner
   * - ``scan_en``
     - in
     - 1
     - Scan enable, to every clock gate's test pin
     - inner
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains
     - outer
   * - ``dm_valid``, ``dm_header``
     - in
     - 1
     - Demapper beat, as at the top
     - outer
   * - ``dm_count``
     - in
     - 4
     - Soft bit count
     - outer
   * - ``dm_data``
     - in
     - 84
     - Soft bits or header fields
     - outer
   * - ``dm_ready``
     - out
     - 1
     - The channel takes the beat at this edge
     - outer
   * - ``cw_valid``
     - out
     - 1
     - A word is offered
     - inner
   * - ``cw_first``, ``cw_last``
     - out
     - 1
     - Word 0 and word 224 of a codeword
     - inner
   * - ``cw_profile``
     - out
     - 4
     - Profile of the codeword
     - inner
   * - ``cw_data``
     - out
     - 432
     - The word, lane j in bits 6j+5 to 6j
     - inner
   * - ``cw_ready``
     - in
     - 1
     - The spine takes the word at this edge
     - inner
   * - ``cw_req``
     - out
     - 1
     - One-cycle pulse for each committed codeword
     - inner
   * - ``cfg_enable``
     - in
     - 1
     - Channel enable from the spine
     - inner
   * - ``cfg_profiles``
     - in
     - 16
     - Bit k accepts profile k
     - inner
   * - ``stat_dropped``
     - out
     - 1
     - One-cycle pulse for each dropped codeword
     - inner
   * - ``stat_errored``
     - out
     - 1
     - One-cycle pulse for each protocol error
     - inner

The spine drives ``cw_ready``, ``cfg_enable`` and ``cfg_profiles`` from flops, and the partition
registers ``cfg_enable`` and ``cfg_profiles`` at its input before use. ``cw_ready`` drives the load
enable of the partition's output register in the same cycle.


Handshakes
==========

Every port pair uses valid and ready. A beat or word moves at each rising edge where both are high.
The sender holds the valid and the word until it moves. No ready waits for the valid, and no valid
waits for the ready.

Demapper port
-------------

A beat is a header when ``dm_header`` is high and a data beat otherwise.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Contents
   * - Header profile
     - ``dm_data[3:0]``
   * - Header S
     - ``dm_data[17:4]``, shortened count, 0 to 14400
   * - Header P
     - ``dm_data[28:18]``, punctured count, 0 to 1800
   * - Data count
     - ``dm_count``, 1 to 14 soft bits
   * - Data soft bit i
     - ``dm_data[6i+5:6i]`` for i below ``dm_count``

The other bits of ``dm_data`` and, in a header, ``dm_count`` are ignored. Soft bits are 6-bit two's
complement, and a positive value means that the bit is more likely 0. A beat never spans two
codewords. ``dm_ready`` comes from a flop and does not depend on ``dm_valid`` in the same cycle.

Codeword port of the partition
------------------------------

``cw_req`` pulses for one cycle for every committed codeword. It is high in the cycle after the
edge that accepts the last beat when that beat finds the input queue otherwise empty, and later by
the beat's wait in the queue otherwise. The codewords then appear at ``cw_data`` in commit order.
Word 0 has ``cw_first`` and word 224 ``cw_last``, and ``cw_profile`` is valid with every word. Word 0
waits at ``cw_data`` with ``cw_valid`` high until the spine opens a port for it. With ``cw_ready``
held high the 225 words move on consecutive cycles.

The spine raises ``cw_ready`` of a channel only while a port is open for it. A port opens 6 cycles
after ``cw_req`` when a port is free, and closes when its first stage accepts the word with
``cw_last``. A channel therefore shows at least five idle cycles on ``cw_valid`` or ``cw_ready``
between two codewords.

Decoder ports
-------------

Port p carries whole codewords, one at a time, in the word order w = 0 to 224. ``dec_first`` marks
word 0 and ``dec_last`` word 224. ``dec_channel`` and ``dec_profile`` are valid with every word and
stay constant over the codeword. Between a word with ``dec_first`` and the next word with
``dec_last`` a port carries words of one codeword only. ``dec_data``, ``dec_channel`` and
``dec_profile`` are meaningful only with ``dec_valid``, and may be unknown after a reset until the
first word.

``dec_ready`` may change on every cycle. It acts in the cycle in which it is seen, so a word moves
exactly when ``dec_valid`` and ``dec_ready`` are both high at an edge, and no word is lost or
repeated. With ``dec_ready`` held high a codeword leaves in 225 consecutive cycles.

Every codeword committed by a channel leaves on exactly one decoder port, and its word 0 leaves
after the last word of the channel's previous codeword has entered the collector. A channel's next
codeword can start on another port while the previous one still drains. A port that has delivered
its last word can carry word 0 of its next codeword 7 cycles later at the earliest.

A codeword's first word reaches a decoder port at most 14 cycles after the edge that accepts the beat
holding its last soft bit, when it meets no contention: a decoder port is free at that edge, the
other slot of its channel holds no codeword, and no other channel's codeword is granted a port
before it. A codeword that waits for its channel's previous
codeword to drain, as short codewords in a steady stream do, is not counted against that limit.


Register map
============

The register file is an AHB-Lite slave on ``hclk``. Addresses are byte addresses on ``ahb_addr``,
and every register is one 32-bit word.

.. list-table::
   :header-rows: 1
   :widths: 18 28 10 10 34

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``CHANNEL_ENABLE``
     - RW
     - 0
     - Bit c enables channel c
   * - 0x040 + 4c
     - ``PROFILE_MASK`` c
     - RW
     - 0x0000FFFF
     - Bit k accepts profile k, bits 15 to 0
   * - 0x100 + 4c
     - ``STORED_COUNT`` c
     - RO
     - 0
     - Codewords committed by channel c, one for each ``cw_req`` pulse
   * - 0x140 + 4c
     - ``DROPPED_COUNT`` c
     - RO
     - 0
     - Codewords dropped by channel c, one for each ``stat_dropped`` pulse
   * - 0x180 + 4c
     - ``ERROR_COUNT`` c
     - RO
     - 0
     - Protocol errors of channel c, one for each ``stat_errored`` pulse
   * - 0x1C0 + 4p
     - ``DELIVERED_COUNT`` p
     - RO
     - 0
     - Codewords whose last word was taken at decoder port p

Bits that a register does not use read as 0 and ignore writes, and this includes the bits of
``CHANNEL_ENABLE`` from N upwards. ``hresetn`` resets the enable and mask registers. The counters
are 32 bits wide, wrap, live in the core domain and are cleared only by a core reset.

AHB-Lite behaviour
------------------

A transfer is taken in its address phase at an ``hclk`` edge where ``ahb_sel`` and ``ahb_ready``
are high and ``ahb_trans`` is NONSEQ or SEQ. Its data phase is the following cycle. IDLE and BUSY
transfers, and cycles with ``ahb_sel`` or ``ahb_ready`` low, get OKAY with zero wait states and
change nothing. ``ahb_rdata``, ``ahb_readyout`` and ``ahb_resp`` come from flops.

A transfer gets OKAY with zero wait states when its address is in the map for c below N and p
below 4, ``ahb_size`` is 3'b010 (a word), ``ahb_addr[1:0]`` is 0 and it is not a write to an RO
register.

- A write takes ``ahb_wdata`` of its data phase and updates the register at the edge that ends
  that phase.
- A read returns the register in ``ahb_rdata`` during its data phase. A read whose address phase
  coincides with the data phase of a write to the same register returns the written value.
- ``ahb_rdata`` is 0 in every data phase that is not an OKAY read.

Every other transfer gets the two-cycle ERROR response and changes nothing. In the first cycle of
the data phase ``ahb_readyout`` is low and ``ahb_resp`` is 1, and in the second both are high. The
next address phase may be presented in that second cycle and is served normally. The error cases
are:

- an address that is not in the map, including a channel at or above N and a port at or above 4,
- a write to a counter,
- ``ahb_size`` other than 3'b010,
- ``ahb_addr[1:0]`` other than 0.

Configuration reaching the channels
-----------------------------------

``CHANNEL_ENABLE`` and ``PROFILE_MASK`` reach every channel as one set that is sent again and again.
A write reaches the input register of the partition at most 17 ns after the edge that ends its data
phase. An ``hresetn`` that falls within that time replaces this bound with its own. Writes in consecutive ``hclk`` cycles all land in the registers, and the channels always end
with the last value, but a value that is overwritten within that time may never reach them. The
channel then applies the set by the rules in the Design plan (a disable at once, a mask at the next
header).

Counters
--------

A read of a counter returns its ``hclk`` shadow. The shadows are refreshed one counter at a time in
round-robin order, so a read returns the count as it was at most 400 ns earlier. An event is
counted two or three ``core_clk`` cycles after its pulse at the partition or port.


Resets
======

``core_rst_n`` and ``hresetn`` are independent. Edges are rising edges of the clock named, counted
from the pin change.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - ``core_rst_n``
     - ``hresetn``
   * - Minimum length
     - 32 ``core_clk`` cycles
     - 8 ``hclk`` cycles
   * - Assertion
     - Asynchronous at the pin. ``dm_ready`` and ``dec_valid`` fall at edge 4, the spine is cleared
       at edge 4 and the partitions at edge 5, each one edge later when the fall is too close to
       edge 1.
     - Synchronous. The register file is reset at the first edge with ``hresetn`` low, or the
       second when that edge is too close to the fall. ``ahb_readyout`` is 1, ``ahb_resp`` 0 and
       ``ahb_rdata`` 0 in reset.
   * - Release
     - The spine runs from edge 6 and the partitions from edge 7, or one edge later when the rise
       is too close to an edge.
     - The first edge with ``hresetn`` high takes an address phase.
   * - Alone
     - Clears every codeword, slot, staging buffer, FIFO, open port, pending request and counter.
       The registers keep their contents, and the AHB port keeps working. The channels stay
       disabled until the first complete set after the release, at most 17 ns after it, then take
       the register values and hunt for a header.
     - Restores the register defaults. The channels are disabled at most 5.3 ns plus two
       ``core_clk`` cycles after the first ``hclk`` edge with ``hresetn`` high, or already during the
       reset. An open uncommitted codeword is
       dropped, committed codewords are still delivered and the core counters keep counting.
   * - Counter reads
     - Return the values from before the reset until each counter is copied again, at most 400 ns
       after the release.
     - Return 0 until each counter is copied again, at most 400 ns after the release.

When both resets overlap, in any order, each domain behaves as if it were reset alone. The
configuration reaches the channels with the first complete set after the later release.

No port accepts a transfer while the logic behind it is in reset. ``dm_ready`` and ``dec_valid`` are
low while the core reset is in effect, and no AHB transfer is taken while ``hresetn`` is low. The
partition's reset clears its control state and ``cw_first``, ``cw_last`` and ``cw_profile``, but
not ``cw_data``, which is meaningful only with ``cw_valid``.


Requests that meet
==================

Two channels and one free port
------------------------------

The arbiter gives one grant a cycle. The channel granted is the first eligible channel after the
one granted last, in increasing channel order with wrap-around, and channel 0 comes first after a
reset. It gets the lowest-numbered free port. A channel is eligible when it has a pending request
and no port open at a first stage. A channel keeps up to two pending requests, and a request that
arrives in the cycle in which its channel is granted is kept. A port freed at one edge is granted at
the next edge at the earliest.

A header and a disable
----------------------

``dm_ready`` and the partition's enable register load from the same value of ``cfg_enable`` at the
same edge. The beats accepted at edges where ``dm_ready`` was high are handled in order, as if the
channel were still enabled, and the disable acts when they are done. ``dm_ready`` is low from the
first low ``cfg_enable`` until those beats are done, even if the enable rises again meanwhile.

- A data beat among them that completes the open codeword commits it.
- A header among them that finds a free slot opens its codeword as usual.
- A header among them that has to wait for a slot opens no codeword and gives one
  ``stat_dropped`` pulse, and the data beats after it are discarded without a pulse.
- When they are done, the disable drops an open uncommitted codeword with one ``stat_dropped``
  pulse. A filtered codeword has had its pulse and gets no second one.

A slot is freed inside the channel shortly before the last word of its codeword leaves, at a cycle
that the ports do not show, so whether a header has to wait is not fixed at the ports. For a header
with more than one data beat both cases end alike, with one ``stat_dropped`` pulse and nothing
stored. For a codeword of a single data beat whose header and beat are both in the queue when the
enable falls while both slots are full, the order is free. Either the codeword is committed, or its
header gives one ``stat_dropped`` pulse and its beat is discarded.

At the top the disable is an AHB write, whose arrival at the channel falls within the bound given
under Configuration reaching the channels, so its order against a header is free.

A disable in the cycle of the last beat
---------------------------------------

A last beat accepted at an edge where ``dm_ready`` was high commits its codeword, which is then
delivered and counted as stored, and no ``stat_dropped`` pulse follows. A disable that acts before
the last beat is accepted drops the codeword.

A write and a counter snapshot
------------------------------

The counters are read only, so a write never meets a counter copy and a write to a counter gets
ERROR. A snapshot and an increment at the same ``core_clk`` edge give the value before the
increment, which the next snapshot then includes. A shadow load and a read at the same ``hclk`` edge
give the shadow before the load.

A reset and a transfer
----------------------

A decoder-port transfer or a beat at the edge at which ``dm_ready`` and ``dec_valid`` fall, or before
it, still takes place, and the reset discards the beat. A codeword cut by a core reset
has no word with ``dec_last``, and the next word on that port after the reset has ``dec_first``, so
the decoder drops a cut codeword. A core reset discards every codeword in the spine and in the
partitions. An AHB transfer whose data phase ends at an edge with ``hresetn`` low is not performed.

An AHB access in the first cycle after a reset
----------------------------------------------

After ``hresetn`` rises, a transfer whose address phase is at the first edge with ``hresetn`` high
gets its normal response with zero wait states, and a write takes effect. During and after a core
reset the AHB port works throughout. A write is carried to the channels by the first complete set
after the release, and a counter read returns the shadow as described under Resets.
