=================
Integration notes
=================

``dint_top`` is a hardened block of 489.888 by 643.680 um that the chip places as one macro. It takes
the soft bits of eight channels at its west and east edges, hands codewords to four decoder ports at its
north edge, and has its clocks, resets, AHB-Lite port and scan control at the south end of its spine.
Inside it stand eight copies of the partition ``dint_channel``. The ports and their behaviour are given
in the Interface specification; these notes give what the chip needs to place, clock, power and time
the block. The figures come from build 9 of commit 1828068 (runs/outer_budgets.rst), which reads
SIGNOFF PASS at both levels, its sign-off runs, ``make handoff`` and ``make budgets``. Its final
databases are those of build 8 of commit 07364e0, on which the generated tables were made.


Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/dint_top`` and
``build/handoff/dint_channel`` from each level's final database and checks them. Each folder holds a
``manifest.tsv`` with every file, the target and script that made it, its size and SHA-256, and the
commit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - The merged layout, a copy of the level's final GDS (the top's holds the partition's own GDS)
   * - ``LEVEL.lef``
     - The abstract, with each pin on its edge and layer and every layer that the level uses blocked
       over the whole outline
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views, each written in a session with that corner alone, from the functional constraints
       without the driving cells, with the minimum period from the timer
   * - ``LEVEL.v``, ``LEVEL_physical.v``
     - The final netlist for simulation, without taps, fill and decaps, and with them and the supply
       connections
   * - ``LEVEL_slow.spef``, ``_fast.spef``
     - Parasitics of the level's own nets, extracted from the final DEF with the sign-off extraction's
       rules and via resistances
   * - ``LEVEL_MODE_CORNER.sdc``
     - The signed-off constraints of mode ``func`` or ``shift``, with the reference register of the port
       budgets at that corner named, so that they read without the sign-off command's helper

The partition's timing views are those that the top was built and signed off with. The top's views
count the partitions through these views. The kit's extraction rules hold one model, so the slow and
the fast SPEF carry the same parasitics, and the typical view is timed on them too. The top's view
leaves out the exceptions that name ``-to`` or ``-through``, which are the clock-domain crossings of the
register file, so it is tighter there than the block. Its minimum period of ``core_clk`` is 685.1 ps at
the slow corner, 598.7 ps at the typical one and 563.4 ps at the fast one (``make handoff``,
build/handoff/logs).

For flat timing, read ``dint_top_CORNER.spef`` for the top and ``dint_channel_CORNER.spef`` with
``-path`` for each of the eight instances ``gen_channel[c].u_channel``.


Pins
====

Pins are 24 nm wide and 84 nm deep at the die edge (``make handoff``, check ``lef_pin_edges``).

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 70

   * - Edge
     - Layer
     - Pins
     - Ports
   * - West, x = 0
     - M4
     - 396
     - ``dm_`` ports and the four partition scan chains of channels 0, 2, 4 and 6, each at the height of
       the partition pin that it feeds, between y = 43.0 and 524.2 um
   * - East, x = 500.256
     - M4
     - 396
     - The same for channels 1, 3, 5 and 7
   * - North
     - M5
     - 1,772
     - ``dec_`` ports at a pitch of 0.144 um from x = 122.6 to 377.6 um. The data of ports 0 and 1 lie
       west and those of ports 2 and 3 east, with the 44 control pins of all four ports in the middle
       (``dec_ready[0]`` at x = 247.44 um)
   * - South
     - M5
     - 101
     - ``core_clk`` at x = 250.18 um and ``hclk`` at 249.55 um, the resets, the AHB port, ``scan_en`` and
       the spine's five scan chains, from x = 217.3 to 283.1 um
   * - Supply
     - M9
     - 92
     - ``VDD`` and ``VSS`` straps of 1.6 um, running north to south over the whole height at a pitch of
       10.8 um for each net, 46 each

Bits 84c to 84c+83 of ``dm_data`` and the matching bits of the other ``dm_`` ports belong to channel c,
and so do bits 4c to 4c+3 of ``scan_in`` and ``scan_out``.


Clocks
======

``core_clk`` runs at 697.5 ps in mode ``func`` and ``hclk`` at 2.5 ns, and both at 10 ns in mode
``shift``. The block was closed with each clock port driven by ``BUFx8_ASAP7_75t_R``, as both
``constraints/dint_top.sdc`` and ``signoff/dint_top.toml`` set it. The clocks are asynchronous to each
other. The table gives the slew at each clock port and the late arrival at the sinks with derates.
The spine's registers are timed on the top's layout and the partitions' sinks as each partition pin
plus the partition alone, which is an estimate and rests on the SRAM's typical-only view for the SRAM
clock pins.

.. generated clock_ports

Generated by ``make budgets`` (``scripts/budgets.tcl``, ``scripts/budgets.py``) at commit 07364e0, from the final databases ``dint_channel.odb`` 23cb16ba618f and ``dint_top.odb`` fedba86fda1c (first digits of their SHA-256).

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 27 10 27

   * - Clock port
     - Driver
     - Slew at the port, slow, ps
     - Late arrival at the sinks, slow, ps
     - Slew at the port, fast, ps
     - Late arrival at the sinks, fast, ps
   * - ``core_clk``
     - ``BUFx8_ASAP7_75t_R``
     - 15.4
     - spine 529.7 to 577.2 (mean 554.1, 14627 registers), partitions 526.7 to 584.3
     - 7.9
     - spine 363.5 to 411.2 (mean 383.3, 14627 registers), partitions 363.6 to 426.8
   * - ``hclk``
     - ``BUFx8_ASAP7_75t_R``
     - 48.0
     - spine 172.0 to 181.8 (mean 177.4, 1246 registers)
     - 17.5
     - spine 99.0 to 107.2 (mean 102.6, 1246 registers)

.. end of generated clock_ports

Flat across both levels with the router's extraction, ``core_clk`` reaches its 105,346 sinks in at most
551.0 ps at the slow corner and 401.3 ps at the fast one, and ``hclk`` its 1,246 in 180.9 and 104.7 ps
(``make measure-top``, runs/insertion.rst). On the sign-off command's SPEFs ``core_clk`` takes at most
578.3 ps at the slow corner and 427.9 ps at the fast one. The specification's limit is 650 ps. The flat
skew of ``core_clk`` is 110.6 ps at the slow corner on the router's extraction and 116.7 ps on the
sign-off command's SPEFs, against 120 ps, so the chip's own skew to the block has little room.


Resets
======

Both resets are active low and independent. The Interface specification, section Resets, gives their
full behaviour.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - Every codeword, slot, staging buffer, FIFO, open decoder port, pending request and counter. The
       register contents stay, and the AHB port keeps working. It is asserted asynchronously and
       synchronized inside by two flops without scan. ``dm_ready`` and ``dec_valid`` fall at the
       fourth ``core_clk`` edge, or the fifth when the fall is too close to the first, and the
       partitions run again from the seventh edge after the release.
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - The register file to its defaults, which disables every channel. It is synchronous, released on
       an ``hclk`` edge, and the first edge with ``hresetn`` high takes an address phase.

``core_rst_n`` is timed from its pin with no clock, bounded to one core period, and has no hold check.
``hresetn`` is timed as an AHB input.


Scan
====

The block has 37 chains. ``scan_en`` high selects the scan inputs of every flop and opens every clock
gate. In mode ``shift`` both clocks run at 10 ns, ``scan_en`` is held high and the functional inputs are
held by the tester. The scan flop stores its input inverted, so a chain of odd length inverts.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 12 34

   * - Chains
     - Clock
     - Flops
     - Inverts
     - Pins
   * - ``scan_in``/``scan_out`` 4c to 4c+3
     - ``core_clk``
     - 2,833 each
     - yes
     - outer edge of channel c, a straight wire to the partition
   * - 32
     - ``core_clk``
     - 2,241
     - yes
     - south
   * - 33 to 35
     - ``core_clk``
     - 2,242 each
     - no
     - south
   * - 36
     - ``hclk``
     - 1,246
     - no
     - south

The chain lengths come from the scan stage of each level (``build/LEVEL/scan_chains.txt``), and
``make check-scan`` shifts a pattern through every chain of the routed netlists (runs/measurements.rst).


Port budgets
============

The chip must meet these delays outside the block. Each counts from the block's reference register for
its clock, the register whose clock arrives nearest the mean of the block's registers, and not from the
clock pin. At the slow corner that register's clock arrives 516.6 ps after the edge at ``core_clk`` and
162.5 ps after that at ``hclk``, and at the fast corner 362.1 and 94.1 ps (``make handoff``, the heads
of ``dint_top_func_slow.sdc`` and ``dint_top_func_fast.sdc``). A chip register clocked earlier than the
reference gains the difference, and one clocked later loses it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - Inputs, late / early
     - Outputs, late / early
   * - ``dm_valid``, ``dm_header``, ``dm_count``, ``dm_data``, ``dm_ready``
     - ``core_clk``
     - 280 / 0 ps
     - 280 / 0 ps
   * - ``dec_valid``, ``dec_first``, ``dec_last``, ``dec_channel``, ``dec_profile``, ``dec_data``
     - ``core_clk``
     -
     - 315 / 0 ps
   * - ``dec_ready``
     - ``core_clk``
     - 350 / 0 ps
     -
   * - ``scan_in``, ``scan_out`` 0 to 35
     - ``core_clk``
     - 280 / 0 ps
     - 280 / 0 ps
   * - ``ahb_`` ports, ``hresetn``, ``scan_in``, ``scan_out`` 36
     - ``hclk``
     - 1,100 / 0 ps
     - 1,100 / 0 ps
   * - ``core_rst_n``
     - none
     - at most 697.5 ps to the synchronizer, no hold
     -
   * - ``scan_en``
     - none
     - held by case analysis
     -

In mode ``shift`` every port takes 2,000 / 0 ps. Inputs were closed driven by ``BUFx4_ASAP7_75t_R``,
and outputs with a load of 5 fF and a transition of at most 150 ps. Every switching port has a buffer of
the top's own next to its pin: the ``dm_`` and partition scan ports in rows in the outer strips, the
``dec_`` ports in the north band and the AHB ports in the south band (2,646 buffers, held against
repair).


Power
=====

The block has one supply, ``VDD`` at the kit's 0.7 V typical, with ``VSS``. Its grid is M1 and M2 rails
under the rows, M5 straps of 0.12 um at a pitch of 5.4 um in the spine and 10.8 um over each partition, and
M8 and M9 straps of 1.6 um at a pitch of 10.8 um over the whole die, joined to each partition's M5 straps
by via stacks. The M9 straps are the supply pins, and the chip must feed them from above along their
length, as the sign-off IR run feeds them.

The specification's 3% static IR drop is shared as 1.5% for the partition and 1.5% for the top.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - IR drop, partition alone
     - 0.80% on ``VDD``, 0.90% on ``VSS``
     - ``signoff run signoff/dint_channel.toml``
   * - IR drop, top
     - 0.69% on ``VDD``, 0.67% on ``VSS`` (build 9)
     - ``signoff run signoff/dint_top.toml``
   * - IR drop, both levels summed at a partition cell
     - at most 1.95% on ``VDD`` and 1.89% on ``VSS`` in build 5acdb6a, whose top read 1.04% and 1.13%
       alone (runs/top_ir.rst); not summed again since. The two levels' worst figures of build 9 add
       up to 1.49% on ``VDD`` and 1.57% on ``VSS``
     - runs/top_ir.rst
   * - Power at full load, typical corner
     - 533.1 mW, about 0.76 A, summed by the top's run of build 9 from the spine's cells and eight
       partitions of 62.97 mW, each of which holds about 50 mW of SRAM (estimate)
     - ``signoff run signoff/dint_top.toml``
   * - Standard cells at full load and idle, typical corner
     - 170.9 mW and 16.7 mW, about 244 mA and 24 mA
     - ``make measure-top``

The sign-off figures are from runs/signoff_excerpts.rst and the measurements from runs/outer_budgets.rst. The SRAM figures rest on the SRAM's typical-only abstract model and the IR runs
take each SRAM at 3 mW, so both are estimates. The SRAM model has no leakage, so the block's idle
current beside the standard cells' is not known. Idle means channels enabled, no subcarriers and clocks
running.


Routing over the block
======================

Nothing may route over the block. It routes its signals on M2 to M7 and its clock on M4 to M7, its
partitions use M1 to M5, and M8 and M9 carry its supply mesh over the whole die. The abstract blocks
M1 to M9 over the whole outline. Chip wires reach the signal pins at the die edge on M4 and M5.


Open items
==========

No sign-off item is open: both levels read SIGNOFF PASS and every own check passes. The thinnest
margin is the top's hold at the fast corner, +0.7 ps on a ``dec_ready`` branch into stage B. The hand-off SPEF is extracted the way the sign-off
command extracts, and the chip's timing should read it.
