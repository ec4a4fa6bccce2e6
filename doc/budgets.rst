=======
Budgets
=======

Each ``dint_channel`` port path is shared between the partition and the spine. The partition is closed
against its share alone, with the rest of the cycle set outside as a port delay in
``constraints/dint_channel.sdc``, and the top is closed with the partition's timing views. The
shares are derived from the top's hops, as the Design plan does in section Budgets, and checked from
both sides on the final databases. The clock latency is split the same way, between the top's tree up to the
partition's clock pin and the partition's own tree.

Every delay counts from the mean clock arrival at the registers of the level that is timed, which the
constraints find as a reference register once the tree is built (the hand-off constraints name it). The
cycle is 697.5 ps, with 20 ps of setup and 8 ps of hold uncertainty and 5% derates on cells and wires.


Port budgets
============

Derivation
----------

The spine's share of a ``cw_`` path is a hop of 350 ps for wire and a 5:1 select and the 25 ps setup of
the spine register. That of a path into the partition is the spine register's clock to output of 55 ps
and its hop, which for ``cw_ready`` is 290 ps, since it passes no select. The 5% late derate applies to
the spine's share. The demapper and scan ports on the outer edge cross the top's outer strip, where the top
places a port buffer for each of them and pads the inputs with delay cells for the hold that its own clock
leaves. Their budget at the partition is the specification's 280 ps plus the top's share between its port
and the partition's pin: the port buffer, the strip wire, the delay cells and the offset of the top's
reference register, with the top's derates. The share depends on the pin's role. The count and the data
bits above the profile go straight into the head registers, whose short paths the top pads for hold,
while ``dm_valid``, ``dm_header`` and the profile bits ``dm_data[3:0]`` are decoded on arrival and need no
padding. On the top built against the partition of commit 3ef32c9, the largest share of each group at the
slow corner was 164.6 ps for the registered inputs (``dm_data[65]`` of ``gen_channel[0]``), 91.5 ps for
the decoded ones, 55.5 ps for ``dm_ready``, 112.8 ps for ``scan_in`` and 58.9 ps for ``scan_out``. Each
budget adds that share with 15 ps of margin, rounded up to 5 ps, and the table under The top's share
checks it pin by pin on the final databases.

.. list-table::
   :header-rows: 1
   :widths: 34 10 26 12 18

   * - Ports
     - Edge
     - Outside, late
     - Constraint
     - Partition keeps
   * - ``dm_valid``, ``dm_header``, ``dm_data[3:0]``
     - outer
     - 280 + 110 ps
     - 390 ps
     - 287.5 ps
   * - ``dm_count``, ``dm_data[83:4]``
     - outer
     - 280 + 180 ps
     - 460 ps
     - 217.5 ps
   * - ``dm_ready``
     - outer
     - 280 + 75 ps
     - 355 ps
     - 322.5 ps
   * - ``scan_in``
     - outer
     - 280 + 130 ps
     - 410 ps
     - 267.5 ps
   * - ``scan_out``
     - outer
     - 280 + 75 ps
     - 355 ps
     - 322.5 ps
   * - ``cw_`` outputs, ``cw_req``, ``stat_``
     - inner
     - 1.05 x (350 + 25) ps
     - 395 ps
     - 282.5 ps
   * - ``cw_ready``
     - inner
     - 1.05 x (55 + 290) ps
     - 365 ps
     - 312.5 ps
   * - ``cfg_``
     - inner
     - 1.05 x (55 + 350) ps, less the 40 ps that the relay at the pins leaves to the partition
     - 385 ps
     - 292.5 ps
   * - ``core_rst_n``, ``scan_en``
     - inner
     - 1.05 x (55 + 350) ps
     - 425 ps
     - 252.5 ps

The early delays are all 0. The top pads the ``dm_`` and ``scan_in`` inputs in its outer strips, so the
partition pads them only for its own hold. The top's eco stage takes off the delay cells of each ``dm_``
input's chain that its hold at the fast corner does not need, keeping 12 ps, since each of them adds
about 30 ps to the top's share at the slow corner. The partition's eco stage takes off the delay cells that the
fast corner does not need on every functional input (runs/top_closure.rst, section Input padding,
stage B's load and the late ends). The configuration
relay stands by the partition's pins, and its hop kept 54 ps at the top (``make interface-slack`` on the
build of commit 0ba1c40), so 40 ps of it go to the partition, where ``cfg_enable`` crosses to
``dm_ready``'s register at the outer edge. In mode ``shift`` every port
gets 2,000 ps both ways, a fifth of the 10 ns period, and each outer port the top's share of its
functional budget on top of that. ``scan_en`` is held by case analysis in both modes,
so its budget times no path.

Constraints and measured slack
------------------------------

The first table is read from the constraints, and the second gives the worst slack of each group inside
the partition (from the port to its registers, on the partition alone) and at the top (from the spine's
registers or ports to the partition pin, or from the partition pin onward, on the partition's views).
Each session loads one corner and the hand-off parasitics, which are the sign-off extraction's, as the
sign-off command times them. The sign-off run of the partition (``signoff run signoff/dint_channel.toml``,
runs/signoff_excerpts.rst) reads its worst setup at +5.5 ps from ``dm_data[36]``, where the table reads
+6.7 ps.

.. generated ports

Generated by ``make budgets`` (``scripts/budgets.tcl``, ``scripts/budgets.py``) at commit 07364e0, from the final databases ``dint_channel.odb`` 23cb16ba618f and ``dint_top.odb`` fedba86fda1c (first digits of their SHA-256).

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - Ports
     - Edge
     - Functional mode, ps (max / min)
     - Shift mode, ps (max / min)
   * - ``dm_valid``, ``dm_header``, ``dm_data[3:0]``
     - outer
     - input 390 / 0
     - input 2110 / 0
   * - ``dm_count``, ``dm_data[83:4]``
     - outer
     - input 460 / 0
     - input 2180 / 0
   * - ``dm_ready``
     - outer
     - output 355 / 0
     - output 2075 / 0
   * - ``cw_valid``, ``cw_first``, ``cw_last``, ``cw_profile``, ``cw_data``, ``cw_req``
     - inner
     - output 395 / 0
     - output 2000 / 0
   * - ``cw_ready``
     - inner
     - input 365 / 0
     - input 2000 / 0
   * - ``cfg_enable``, ``cfg_profiles``
     - inner
     - input 385 / 0
     - input 2000 / 0
   * - ``stat_dropped``, ``stat_errored``
     - inner
     - output 395 / 0
     - output 2000 / 0
   * - ``scan_in``
     - outer
     - input 410 / 0
     - input 2130 / 0
   * - ``scan_out``
     - outer
     - output 355 / 0
     - output 2075 / 0
   * - ``scan_en``
     - inner
     - input 425 / 0
     - input 2000 / 0
   * - ``core_rst_n``
     - inner
     - input 425 / 0
     - input 2000 / 0

Worst slack in ps, functional mode, and hold in the shift mode:

.. list-table::
   :header-rows: 1
   :widths: 30 14 9 9 9 9 10 10

   * - Ports
     - Paths
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
     - Shift hold, slow
     - Shift hold, fast
   * - ``dm_valid``, ``dm_header``, ``dm_data[3:0]``
     - partition
     - +26.8
     - +107.7
     - +31.5
     - +46.5
     - +31.5
     - +46.5
   * -
     - top
     - +75.0
     - +170.2
     - +32.0
     - +35.1
     - +32.0
     - +35.1
   * - ``dm_count``, ``dm_data[83:4]``
     - partition
     - +6.7
     - +92.4
     - +24.9
     - +16.0
     - +24.9
     - +16.0
   * -
     - top
     - +76.7
     - +225.1
     - +30.3
     - +4.1
     - +30.3
     - +4.1
   * - ``dm_ready``
     - partition
     - +37.2
     - +186.9
     - +149.4
     - +58.3
     - +149.4
     - +58.3
   * -
     - top
     - +68.6
     - +223.2
     - +164.7
     - +71.5
     - +164.7
     - +71.5
   * - ``cw_valid``, ``cw_first``, ``cw_last``, ``cw_profile``, ``cw_data``, ``cw_req``
     - partition
     - +48.5
     - +165.2
     - +80.6
     - +19.6
     - +80.6
     - +19.6
   * -
     - top
     - +37.8
     - +290.4
     - +105.2
     - +34.3
     - +105.2
     - +34.3
   * - ``cw_ready``
     - partition
     - +15.7
     - +152.9
     - +74.3
     - +20.8
     - +74.3
     - +20.8
   * -
     - top
     - +82.6
     - +352.7
     - +179.9
     - +58.8
     - +179.9
     - +58.8
   * - ``cfg_enable``, ``cfg_profiles``
     - partition
     - +97.7
     - +140.8
     - +17.5
     - +21.8
     - +17.5
     - +21.8
   * -
     - top
     - +116.4
     - +340.8
     - +151.0
     - +73.5
     - +151.0
     - +73.5
   * - ``stat_dropped``, ``stat_errored``
     - partition
     - +31.2
     - +183.6
     - +128.9
     - +25.5
     - +128.9
     - +25.5
   * -
     - top
     - +83.6
     - +365.5
     - +115.1
     - +26.1
     - +115.1
     - +26.1
   * - ``scan_in``
     - partition
     - +7.1
     - +122.2
     - +96.5
     - +45.2
     - +96.5
     - +45.2
   * -
     - top
     - +77.2
     - +223.1
     - +84.2
     - +19.3
     - +84.2
     - +19.3
   * - ``scan_out``
     - partition
     - +81.0
     - +191.1
     - +90.6
     - +16.5
     - +90.6
     - +16.5
   * -
     - top
     - +101.5
     - +220.6
     - +88.0
     - +24.3
     - +88.0
     - +24.3
   * - ``scan_en``
     - partition
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
   * -
     - top
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path
   * - ``core_rst_n``
     - partition
     - +26.6
     - +94.1
     - +19.3
     - +31.8
     - +19.3
     - +31.8
   * -
     - top
     - +282.5
     - +444.9
     - +125.4
     - +69.0
     - +125.4
     - +69.0

.. end of generated ports

Every group meets its budget at both corners inside the partition and at the top. The tables read the
hand-off parasitics; the sign-off command's timing of the same layouts passes at both levels, at the
top with +18.6 ps of setup at the slow corner.


The top's share
---------------

At each pin of an outer group, on every instance, the top's worst setup slack must be at least the
partition's own slack at that port, in both modes and at both corners, or the top spends more between
its port and the pin than the partition's budget leaves it. ``make budgets`` and ``make check-budgets``
fail when it does not, and the table then lists the pins.
The share below is the budget above 280 ps less the least such difference, which is the margin. Hold is
shown for each group but not held to the partition's figure, since the top pads these inputs for the
hold that its own clock leaves and closes it in its own timing.

.. generated top_share

Generated by ``make budgets`` (``scripts/budgets.tcl``, ``scripts/budgets.py``) at commit 07364e0, from the final databases ``dint_channel.odb`` 23cb16ba618f and ``dint_top.odb`` fedba86fda1c (first digits of their SHA-256).

.. list-table::
   :header-rows: 1
   :widths: 28 12 10 10 10 10 10 10

   * - Ports
     - Budget above 280 ps
     - Top's share, slow
     - Setup margin, slow
     - Hold margin, slow
     - Top's share, fast
     - Setup margin, fast
     - Hold margin, fast
   * - ``dm_valid``, ``dm_header``, ``dm_data[3:0]``
     - input, 110 ps
     - 82.6
     - +27.4
     - -9.2
     - 47.5
     - +62.5
     - -23.6
   * - ``dm_count``, ``dm_data[83:4]``
     - input, 180 ps
     - 115.1
     - +64.9
     - -12.1
     - 52.4
     - +127.6
     - -25.3
   * - ``dm_ready``
     - output, 75 ps
     - 43.6
     - +31.4
     - +15.3
     - 38.7
     - +36.3
     - +13.2
   * - ``scan_in``
     - input, 130 ps
     - 60.0
     - +70.0
     - -13.3
     - 29.1
     - +100.9
     - -26.1
   * - ``scan_out``
     - output, 75 ps
     - 54.5
     - +20.5
     - -19.1
     - 45.5
     - +29.5
     - -3.3

.. end of generated top_share


Clock-latency budget
====================

The plan gives the top 380 ps up to the partition's clock pin and the partition 220 ps from its pin to
its registers and SRAM clock pins, against the specification's 650 ps through both levels at the slow
corner. The top's SLVT trunk brings the partition pins well under their share, while the partition's own
tree is over its share, and the sum stays within the target. The table counts the late arrival with
derates. The partition's part is measured on the partition alone from its clock pin, so the last column
of the second table adds it to each instance's pin, which is an estimate. The flat figure through both
levels is 550.8 ps at the slow corner on the router's extraction and 582.7 ps on the sign-off
command's SPEFs (``make measure-top`` on build 8 of commit 07364e0, runs/insertion.rst). The SRAM clock
pins are timed through the SRAM's typical-only view, so their figures are estimates.

.. generated clock

Generated by ``make budgets`` (``scripts/budgets.tcl``, ``scripts/budgets.py``) at commit 07364e0, from the final databases ``dint_channel.odb`` 23cb16ba618f and ``dint_top.odb`` fedba86fda1c (first digits of their SHA-256).

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Clock latency, late arrival in ps
     - Budget, slow
     - Slow
     - Fast
   * - Top, clock port to partition clock pin
     - 380
     - 256.9 to 264.9
     - 191.3 to 201.9
   * - Partition, clock pin to registers
     - 220
     - 269.8 to 319.4 (mean 294.4, 11340 pins)
     - 172.3 to 224.9 (mean 200.6, 11340 pins)
   * - Partition, clock pin to SRAM clock pins
     - 220
     - 282.7 to 302.8 (mean 289.0, 8 pins)
     - 198.2 to 224.6 (mean 208.7, 8 pins)
   * - Through both levels, latest pin and latest sink
     - 650
     - 584.3
     - 426.8

At each instance, in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Instance
     - Pin, slow, late
     - Pin, slow, early
     - Latest sink, slow
     - Pin, fast, late
     - Pin, fast, early
     - Latest sink, fast
   * - ``gen_channel[0].u_channel``
     - 257.6
     - 226.9
     - 577.0
     - 192.0
     - 169.3
     - 416.9
   * - ``gen_channel[1].u_channel``
     - 256.9
     - 226.4
     - 576.3
     - 191.3
     - 168.7
     - 416.2
   * - ``gen_channel[2].u_channel``
     - 258.8
     - 228.0
     - 578.2
     - 192.8
     - 170.0
     - 417.7
   * - ``gen_channel[3].u_channel``
     - 258.2
     - 227.6
     - 577.6
     - 192.2
     - 169.6
     - 417.1
   * - ``gen_channel[4].u_channel``
     - 264.9
     - 233.4
     - 584.3
     - 201.9
     - 178.0
     - 426.8
   * - ``gen_channel[5].u_channel``
     - 264.4
     - 233.0
     - 583.8
     - 201.4
     - 177.6
     - 426.3
   * - ``gen_channel[6].u_channel``
     - 264.3
     - 232.8
     - 583.7
     - 201.3
     - 177.5
     - 426.2
   * - ``gen_channel[7].u_channel``
     - 263.5
     - 232.2
     - 582.9
     - 200.5
     - 176.9
     - 425.4

- Slow corner: the partition's port budgets count from ``u_stage.gen_buffer[0].gen_lane[21].value[0]$_DFF_P_/CLK`` at 271.2 ps after its pin, midway between early and late, and the top's core budgets from ``u_collector.gen_port[2].u_stage_a0.gen_group[1].skid_part[57]$_DFF_P_/CLK`` at 517.3 ps.
- Fast corner: the partition's port budgets count from ``u_bank.gen_bank[0].write_data_q[189]$_DFF_P_/CLK`` at 185.6 ps after its pin, midway between early and late, and the top's core budgets from ``u_collector.gen_port[0].u_stage_b.gen_group[1].skid0_part[32]$_DFF_P_/CLK`` at 359.1 ps.

.. end of generated clock

Regenerating the tables
=======================

The tables above are generated, so that they follow the layout. ``make budgets``
runs ``scripts/budgets.tcl`` on each level's final database in each mode at the slow and fast corner,
with the hand-off parasitics of ``make handoff``, and ``scripts/budgets.py`` writes the tables between
the comments that mark them, here and in the Integration notes. The head of each table names the
commit and the final databases that it comes from. The figures above come from build 8 of commit
07364e0, whose final databases build 9 of commit 1828068 has unchanged and which reads SIGNOFF PASS at
both levels (runs/outer_budgets.rst).
