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
runs/signoff_excerpts.rst) reads its worst setup at +9.9 ps from ``dm_data[70]``, where the table reads
+10.0 ps.

.. generated ports

Generated by ``make budgets`` (``scripts/budgets.tcl``, ``scripts/budgets.py``) at commit 74fc054, from the final databases ``dint_channel.odb`` 56ccf619ca4a and ``dint_top.odb`` 976c85a79599 (first digits of their SHA-256).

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
     - +11.9
     - +97.7
     - +52.3
     - +59.2
     - +52.3
     - +59.2
   * -
     - top
     - +44.8
     - +156.8
     - +48.8
     - +37.0
     - +48.8
     - +37.0
   * - ``dm_count``, ``dm_data[83:4]``
     - partition
     - +10.0
     - +99.8
     - +16.8
     - +6.2
     - +16.8
     - +6.2
   * -
     - top
     - +12.3
     - +198.9
     - +93.6
     - +24.3
     - +93.6
     - +24.3
   * - ``dm_ready``
     - partition
     - +56.2
     - +197.9
     - +131.3
     - +48.7
     - +131.3
     - +48.7
   * -
     - top
     - +87.0
     - +238.1
     - +152.0
     - +61.2
     - +152.0
     - +61.2
   * - ``cw_valid``, ``cw_first``, ``cw_last``, ``cw_profile``, ``cw_data``, ``cw_req``
     - partition
     - +54.8
     - +172.3
     - +88.5
     - +18.1
     - +88.5
     - +18.1
   * -
     - top
     - +49.9
     - +292.2
     - +105.6
     - +34.2
     - +105.6
     - +34.2
   * - ``cw_ready``
     - partition
     - +11.6
     - +148.7
     - +35.8
     - +10.6
     - +35.8
     - +10.6
   * -
     - top
     - +105.4
     - +366.9
     - +215.8
     - +91.8
     - +215.8
     - +91.8
   * - ``cfg_enable``, ``cfg_profiles``
     - partition
     - +63.9
     - +132.1
     - +15.0
     - +20.4
     - +15.0
     - +20.4
   * -
     - top
     - +109.0
     - +349.0
     - +117.8
     - +68.4
     - +117.8
     - +68.4
   * - ``stat_dropped``, ``stat_errored``
     - partition
     - +59.2
     - +197.1
     - +105.7
     - +15.7
     - +105.7
     - +15.7
   * -
     - top
     - +119.7
     - +413.1
     - +116.9
     - +27.4
     - +116.9
     - +27.4
   * - ``scan_in``
     - partition
     - +10.1
     - +128.3
     - +104.0
     - +45.4
     - +104.0
     - +45.4
   * -
     - top
     - +52.4
     - +216.4
     - +94.6
     - +21.6
     - +94.6
     - +21.6
   * - ``scan_out``
     - partition
     - +77.8
     - +190.6
     - +86.8
     - +20.9
     - +86.8
     - +20.9
   * -
     - top
     - +106.2
     - +231.0
     - +86.3
     - +26.5
     - +86.3
     - +26.5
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
     - +32.7
     - +100.5
     - +31.4
     - +36.7
     - +31.4
     - +36.7
   * -
     - top
     - +254.6
     - +439.3
     - +135.1
     - +79.7
     - +135.1
     - +79.7

.. end of generated ports

Every group meets its budget at both corners inside the partition and at the top. The tables read the
hand-off parasitics; the sign-off command's timing of the same layouts passes at both levels, at the
top with +2.6 ps of setup at the slow corner.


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

Generated by ``make budgets`` (``scripts/budgets.tcl``, ``scripts/budgets.py``) at commit 74fc054, from the final databases ``dint_channel.odb`` 56ccf619ca4a and ``dint_top.odb`` 976c85a79599 (first digits of their SHA-256).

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
     - 90.9
     - +19.1
     - -7.6
     - 52.3
     - +57.7
     - -23.0
   * - ``dm_count``, ``dm_data[83:4]``
     - input, 180 ps
     - 186.5
     - -6.5
     - +56.5
     - 87.2
     - +92.8
     - +8.9
   * - ``dm_ready``
     - output, 75 ps
     - 44.2
     - +30.8
     - +20.7
     - 34.8
     - +40.2
     - +12.5
   * - ``scan_in``
     - input, 130 ps
     - 88.0
     - +42.0
     - -9.4
     - 42.5
     - +87.5
     - -24.0
   * - ``scan_out``
     - output, 75 ps
     - 46.6
     - +28.4
     - -3.9
     - 34.6
     - +40.4
     - +2.5

Where the top spends more than the budget leaves it:

- ``dm_count``, ``dm_data[83:4]`` in mode func at the slow corner: the top's setup slack at ``gen_channel[1].u_channel/dm_data[29]`` is 6.5 ps below the partition's.
- ``dm_count``, ``dm_data[83:4]`` in mode shift at the slow corner: the top's setup slack at ``gen_channel[1].u_channel/dm_data[18]`` is 6.5 ps below the partition's.

.. end of generated top_share


Clock-latency budget
====================

The plan gives the top 380 ps up to the partition's clock pin and the partition 220 ps from its pin to
its registers and SRAM clock pins, against the specification's 650 ps through both levels at the slow
corner. The top's SLVT trunk brings the partition pins well under their share, while the partition's own
tree is over its share, and the sum stays within the target. The table counts the late arrival with
derates. The partition's part is measured on the partition alone from its clock pin, so the last column
of the second table adds it to each instance's pin, which is an estimate. The flat figure through both
levels is 559.3 ps at the slow corner on the router's extraction and 587.1 ps on the sign-off
command's SPEFs (``make measure-top`` on the build of commit 7063981, runs/insertion.rst). The SRAM clock pins are timed through the SRAM's typical-only view, so their figures are
estimates.

.. generated clock

Generated by ``make budgets`` (``scripts/budgets.tcl``, ``scripts/budgets.py``) at commit 74fc054, from the final databases ``dint_channel.odb`` 56ccf619ca4a and ``dint_top.odb`` 976c85a79599 (first digits of their SHA-256).

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Clock latency, late arrival in ps
     - Budget, slow
     - Slow
     - Fast
   * - Top, clock port to partition clock pin
     - 380
     - 259.9 to 269.9
     - 199.1 to 207.6
   * - Partition, clock pin to registers
     - 220
     - 252.8 to 318.9 (mean 285.0, 11340 pins)
     - 157.2 to 227.9 (mean 193.2, 11340 pins)
   * - Partition, clock pin to SRAM clock pins
     - 220
     - 274.7 to 293.5 (mean 280.5, 8 pins)
     - 197.4 to 217.3 (mean 204.4, 8 pins)
   * - Through both levels, latest pin and latest sink
     - 650
     - 588.8
     - 435.5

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
     - 260.7
     - 229.2
     - 579.6
     - 199.8
     - 175.8
     - 427.7
   * - ``gen_channel[1].u_channel``
     - 259.9
     - 228.6
     - 578.8
     - 199.1
     - 175.2
     - 427.0
   * - ``gen_channel[2].u_channel``
     - 262.5
     - 230.8
     - 581.4
     - 201.4
     - 177.3
     - 429.3
   * - ``gen_channel[3].u_channel``
     - 261.9
     - 230.4
     - 580.8
     - 200.8
     - 176.8
     - 428.7
   * - ``gen_channel[4].u_channel``
     - 267.7
     - 235.6
     - 586.6
     - 205.4
     - 180.9
     - 433.3
   * - ``gen_channel[5].u_channel``
     - 267.3
     - 235.4
     - 586.2
     - 205.0
     - 180.6
     - 432.9
   * - ``gen_channel[6].u_channel``
     - 269.9
     - 237.5
     - 588.8
     - 207.6
     - 182.8
     - 435.5
   * - ``gen_channel[7].u_channel``
     - 269.2
     - 237.1
     - 588.1
     - 206.9
     - 182.3
     - 434.8

- Slow corner: the partition's port budgets count from ``u_stage.gen_buffer[0].gen_lane[57].value[1]$_DFF_P_/CLK`` at 262.5 ps after its pin, midway between early and late, and the top's core budgets from ``gen_channel[4].u_cfg_relay.stage[0][8]$_DFF_P_/CLK`` at 516.6 ps.
- Fast corner: the partition's port budgets count from ``u_readout.gen_entry[0].data_q[299]$_DFF_P_/CLK`` at 178.8 ps after its pin, midway between early and late, and the top's core budgets from ``u_collector.gen_port[1].u_stage_b.gen_group[5].skid0_part[47]$_DFF_P_/CLK`` at 362.1 ps.

.. end of generated clock

Regenerating the tables
=======================

The tables above are generated, so that they follow the layout. ``make budgets``
runs ``scripts/budgets.tcl`` on each level's final database in each mode at the slow and fast corner,
with the hand-off parasitics of ``make handoff``, and ``scripts/budgets.py`` writes the tables between
the comments that mark them, here and in the Integration notes. The head of each table names the
commit and the final databases that it comes from. The figures above come from the build of commit
7063981 (runs/outer_budgets.rst), which is not signed off.
