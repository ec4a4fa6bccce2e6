Top static IR drop
==================

The top's grid has rails on M1 and M2 under the spine's rows, M5 straps over the spine and the bands
(at a pitch of 10.8 um in the runs below, 5.4 um since commit 1a29375's sign-off run, see the last section),
and an M8 and M9 mesh of 1.6 um straps at a 10.8 um pitch over the whole die. Over each partition the M8
straps cross the partition's own M5 straps (0.12 um wide, 10.8 um pitch, 19 for each net), and a stack
of six cut rows joins them at each crossing. The partition's M5 straps are its supply pins. The
specification's 3% is shared as 1.5% for the top and 1.5% for the partition.

How the sign-off models the top
-------------------------------

The voltage of every node was rebuilt from the run's ``ir/VDD.current.csv`` and the grid's resistors
(``scripts/grid_resistors.tcl`` on the run's ``layout/final.odb``, then ``scripts/ir_by_layer.py``).
The rebuilt terminal voltages agree with ``ir/VDD.voltage.csv`` within 0.03 mV. Three points decide
the figure:

- The net is fed along every M9 strap, since the M9 straps are the block's pins. M9 carries at most
  4 nA in any segment, so its width and pitch do not enter the figure.
- A partition is one terminal, joined through 1 mOhm to a node at the centre of each of its pin
  shapes. Its 63.0 mW (90.0 mA) from the partition's own run enters the grid at those nodes.
- The partition's abstract gave each strap three shapes: the whole strap and a 24 nm stub at each
  end. Each strap's 4.7 mA thus entered at its midpoint (2.84 mA) and at its two ends.

Cause
-----

The nearest stack lay 4.5 um from the midpoint and up to 9.9 um from an end, on 0.12 um of M5
(3.86 Ohm/um). At the worst terminal (``gen_channel[7].u_channel``) the drop splits as follows,
weighted by the current of each pin node:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - VDD before
     - VSS before
     - VDD after
     - VSS after
   * - M9
     - 0
     - 0
     - 0
     - 0
   * - M8 to M9 vias
     - 0.03 mV
     - 0.03 mV
     - 0.01 mV
     - 0.01 mV
   * - M8
     - 0.71 mV
     - 0.30 mV
     - 0.23 mV
     - 0.11 mV
   * - M5 to M8 stacks
     - 5.81 mV (0.83%)
     - 5.40 mV (0.77%)
     - 1.89 mV (0.27%)
     - 1.89 mV (0.27%)
   * - partition M5 straps between stack and pin node
     - 29.25 mV (4.18%)
     - 30.28 mV (4.33%)
     - 0
     - 0.80 mV (0.11%)
   * - at the partition terminal
     - 35.8 mV (5.12%)
     - 36.0 mV (5.14%)
     - 2.13 mV (0.30%)
     - 2.81 mV (0.40%)

The midpoint node alone, on the path of its largest current, read::

    pin node (M5, 488.028, 543.240) takes 2.843 mA: M5 27.97 mV, M5-M8 stack 6.95 mV, M8 0.85 mV, M8-M9 via 0.04 mV

The model also explains the earlier findings. The partition rows start at multiples of 2.16 um, so
the M8 straps fall at a different place on each row's straps. On VDD the identical partitions read
2.63%, 5.05%, 1.96% and 5.12% from the south row to the north row, with the nearest stack 2.3, 4.2,
0.2 and 4.5 um from the midpoint. More cut rows only lower the stack's share, which is why full
stacks still read 4.35%. A top-only fix that put a stack on every pin node would still send each pin
node's current, up to 2.8 mA, through one stack of six cuts, and the third row from the south, whose
stacks already sit on the midpoint, reads 1.96%. Wider or denser M8 and M9 straps would change less than 0.1%.

Fix
---

The partition's grid script now also declares each M5 strap in 63 pieces of 2.16 um (eight rows), on
the same 2.16 um grid as the partition's corners. The whole strap and its end stubs stay in the pin, so
the top's grid script places exactly the same vias, and the top's final DEF is identical to the
previous one. The partition's metal is unchanged. Its DEF gains only the 2,394 pin shapes, and its GDS
only the matching M5.PIN shapes (50/251). The top's analysis now draws a partition's current at some 1,200
pin nodes for each net, and the pin nodes that contain a stack take it (0.395 mA a stack on VDD).

The abstract LEF that ``flow/channel/views.tcl`` writes carries the pieces without any change there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Limit
   * - top, VDD (worst point)
     - 5.12%, partition terminal
     - 1.05%, spine cell ``_42761_`` (283.797, 478.71)
     - 1.5%
   * - top, VSS (worst point)
     - 5.14%, partition terminal
     - 0.89%, spine cell ``_65585_`` (249.858, 428.22)
     - 1.5%
   * - top at the partition terminals, VDD and VSS
     - 5.12% and 5.14%
     - 0.30% and 0.40%
     -
   * - partition, VDD and VSS
     - 1.05% and 1.00%
     - 1.05% and 1.00%
     - 1.5%
   * - sum at the partition's worst cell, VDD and VSS
     - 6.17% and 6.14%
     - 1.35% and 1.40%
     - 3%

With the pieces, the M5 between two stacks is counted at neither level, since the partition's run
feeds its straps whole and the top's run ties the pieces together. To measure it, the partition ran
with its feeds at the top's stack centres instead (``power.sources``), for the two rows whose strap ends
lie furthest from a stack (7.4 and 9.9 um, and 9.6 and 7.7 um). The partition then reads 1.27% on VDD in
both rows, and 1.14% and 1.25% on VSS, against 1.05% and 1.00% with whole straps. Adding the top's drop
at the terminals gives at most 1.58% on VDD and 1.65% on VSS at the worst cell, against the
specification's 3%.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
   * - top before
     - 0d7abf3 (final build of both levels)
     - ``signoff run signoff/dint_top.toml --only ir --out build/so_ir_base -j 4`` (5.1156% and 5.1444%, as in the
       full run)
   * - top with a pieced abstract on the old DEF
     - 0d7abf3, LEF edited by hand
     - the same, with a copy of the partition's LEF whose straps were cut into the pieces alone
       (1.0493% and 0.88729%)
   * - rebuild
     - 28fcffa
     - ``make THREADS=4 gds-channel views-channel gds-top``
   * - partition after
     - 28fcffa
     - ``signoff run signoff/dint_channel.toml --only power,ir,grid,macros,routing,lvs,drc -j 4``
   * - top after
     - 28fcffa
     - ``signoff run signoff/dint_top.toml --only ir --out build/so_ir_after -j 4``
   * - partition fed at the top's stacks
     - 28fcffa
     - ``signoff run build/exp/channel_rowN.toml --only ir -j 3``, a copy of the partition's
       configuration with ``power.sources`` at the stack centres of the top's rows 1 and 3
   * - top decks after
     - 28fcffa
     - ``signoff run signoff/dint_top.toml --only drc,lvs --out build/so_top_decks -j 4``
   * - drop by layer
     - 28fcffa
     - ``scripts/grid_resistors.tcl`` with DATABASE, NET and NETWORK set, then
       ``python3 scripts/ir_by_layer.py NETWORK RUN/ir/NET.current.csv``

The rebuild reproduced the previous partition and top exactly: the same partition slack (-29.4 ps at
the slow corner after routing), and the top's eco stage again at -97.5 ps (TNS -50.8 ns) with hold
+17.6 ps and +10.6 ps. The partition's DRC found the same 19,387 markers in the same 11 rules that
stock blocks also break, and its LVS passed. The top's DRC passed on its 674 windows, with 200,634
markers in 15 rules that stock blocks also break and none in any other rule, and its LVS passed. The partition's run is needed at the top, whose ir check
takes each partition's power from the partition's own run on the same GDS. With the older run in place
the top's ir check silently counted the partitions at 0 mW (1.05% on VDD, 23.6 mW in all).

Not run
-------

- Whole sign-off runs of either level. The partition's run above is partial, and the top's check
  ``levels`` needs a whole passing run of the partition on this GDS.
- The rows ``dint_top:ir:drop/VDD`` and ``dint_top:ir:drop/VSS`` of ``signoff/pending`` now have nothing
  under them, so the top's run fails on them until they are removed.
- The M5 drop between stacks is measured with the partition's run fed at the stack centres, which
  takes the stacks as ideal. It is not part of any sign-off figure.

M5 straps at 5.4 um in the spine
--------------------------------

The clean-checkout sign-off run of commit 1a29375 read 1.77% of static drop on VDD (12.4 mV, limit
1.5%) at ``clkbuf_0_clock_spine_row3_out``, a spine clock buffer of row 3 at (244.6, 467.4) um that
drives 22 loads. Only 11 terminals lay over 1.5%, all on the same M1 and M2 rail within 3 um of that
buffer, which stood midway between two VDD straps on M5, 5 um from each. The rest of the grid read
well under 1%. Release 1.0 read 1.04% on the same grid, so the figure depends on where the tree builder
puts its largest buffers.

The M5 straps of the spine and the bands now stand 5.4 um apart (``flow/top/pdn.tcl``), which halves
the longest rail run to a strap. On the rebuilt layout the ir check of the sign-off command read
0.58% on VDD and 0.57% on VSS (``signoff run signoff/dint_top.toml --only timing,ir``), and its timing
still passed. The denser straps changed placement and the clock tree, and flat timing then moved by a
few picoseconds (runs/top_closure.rst). The partition's grid is unchanged.
