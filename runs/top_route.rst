Top clock tree, routing and ECO
===============================

The top's tree is a hand-placed trunk of buffers from the clock pin to a centre tap, quarter taps and
one tap for each pair of partition rows, with a separate branch for the spine's registers. The tree
builder works only below the clock gates and the spine branch. Delay chains ahead of the partition
taps and the spine branch meet the partitions' inside latency, read from their timing views. Signals
route on M2 to M7, the clock on M4 to M7, and power stays on M8 and M9. Figures are at the slow corner
after extraction unless named; every run below had 0 router violations and no global-route overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition views
     - Setup, slow (TNS)
     - Hold, slow
     - Hold, fast (TNS)
     - Hold cells
   * - first tree and route
     - routed partition, tree builder's tree (about 460 ps inside)
     - -141.8 ps (-11.5 ns)
     - -8.6 ps
     - -28.2 ps (-11.8 ns)
     - 2.39%
   * - eco stage with branch padding and path sizing, signals off M1
     - the same
     - -102.2 ps (-3.2 ns)
     - -12.5 ps
     - -32.0 ps (-14.1 ns)
     - 2.68%
   * - the same scripts
     - partition with its own trunk (about 250 ps inside)
     - -87.7 ps (-14.4 ns)
     - +3.0 ps
     - +0.3 ps
     - 3.22%
   * - delay chains balanced against the latest chain without delay
     - partition with its own trunk, eco setup margin
     - -50.2 ps (-2.6 ns)
     - +15.5 ps
     - -26.9 ps (-4.7 ns)
     - 3.18%
   * - RTL after the freeze changes (stage B loads on dec_ready at each bit)
     - the same, minimum period from the timer
     - -30.9 ps (-0.5 ns)
     - -6.1 ps
     - -54.1 ps (-19.5 ns)
     - 2.05%
   * - SLVT trunk on double-width wires
     - the same
     - -65.7 ps (-10.3 ns)
     - +2.8 ps
     - +1.8 ps (0)
     - 1.82%
   * - spine buffer RVT, delay after it to a hold margin of 25 ps, full stacks at the partitions
     - partition with balanced port registers
     - -114.6 ps (-44.0 ns)
     - +0.4 ps
     - +8.6 ps (0)
     - 2.47%
   * - the same, six rows of cuts in every M5 to M8 stack
     - the same
     - -97.5 ps (-50.8 ns)
     - +17.6 ps
     - +10.6 ps (0)
     - 2.94%

The last row is the build of commit 0d7abf3; the rows before it are described below. Its tree
stage put the partition clock pins at 222 to 228 ps and the spine registers at 480 to 535 ps (mean
510 ps) at the slow corner, against the partitions' registers at about 489 to 498 ps. After routing
the partition pins arrive at 248 to 259 ps and the spine registers at 485 to 528 ps (mean 508 ps).

Findings, in the order they were met:

- Hold repair on global routes padded the shared part of the ``dec_ready`` nets, which also carry the
  setup-critical paths into stage B. Its hold is now left out there, and the eco stage puts a delay
  cell on each branch that misses hold.
- With the first views the spine's mean clock, from which the top's port budgets count, ran about
  90 ps after the partitions' registers, so the ``dm_`` inputs missed setup by 88 ps. The delay chains
  were aimed at a target that moved with every global route; balancing them against the latest chain
  without delay took the miss to 50 ps.
- The tool's repair on extracted wires undid every setup move on the top, so the eco stage sizes the
  cells of the worst paths itself and keeps a change only where total setup slack improves and hold
  does not get worse. One larger buffer alone gained 61 ps on a stage B path.
- M1 router wires break V0.M1.AUX.3 in the sign-off DRC; the top routes without M1.

Open: 28 enables of stage B's output clock gates miss setup from ``dec_ready`` by up to 50.2 ps. The
gate sees the clock 91 ps before its registers and the ICGx1 needs 64 ps of setup, so 82 ps remain
for a path of 132 ps. The fix is in the slice's RTL (a registered enable, with ``dec_ready`` choosing
load or hold at each bit), which this pass has not made. The fast-corner hold misses are all on
partition inputs across the outer strips, which the top cannot pad.

Rows in the outer strips, a trial not taken
-------------------------------------------

The sign-off run lists 800 ports without a buffer, ``dm_ready`` over its output slew limit, and fast
corner hold misses on the partition inputs, all across the 10 um outer strips, which the floorplan
keeps free of cells. A trial floorplan gave the strips 4,224 short rows, 7.8 um wide, with a tap on
each (``tapcell`` missed 11 rows at the partition corners, which got one by script), and the
placement stage put a buffer on every port other than the clocks and the decoder ports (818 cells,
BUFx2 SLVT on inputs and BUFx4 SLVT on outputs), held against repair. The power straps already reach
the strips. In that trial only ``dec_ready`` met logic without a buffer after the tree, ``dm_ready``
met its slew limit at placement, and no input missed fast-corner hold before routing. Setup on the
``dm_`` inputs after the tree fell from -80.8 to -123.0 ps: the input buffer costs about 19 ps, and
the constraints' reference register came out 26 ps later. The trial stopped before routing, and it
is not in the flow. The eco stage would also need the hold exclusion of the outer inputs lifted, so
that repair can pad them in the new rows.

RTL after the freeze changes
----------------------------

With stage B's output gates opened on registered state, no ``dec_ready`` path was left among the
worst after the tree, and the eco stage ended at -30.9 ps (TNS -513 ps) at the slow corner. A
sign-off run of that build (build/so/top_s4, stopped after its timing checks, since the next row
replaced the build) read setup -32.3 ps from ``cw_data`` of partition 5 to stage B, 1,358 endpoints
and -11.9 ns in all, and hold -52.9 ps at the fast corner on 731 outer-strip inputs. The partition
views' minimum period from the timer took away the min_period misses. The spine's registers ran
about 50 ps before the partitions' registers after routing (mean 612.6 ps against pins at 365 to
392 ps), which is what the outer-strip inputs' hold reads.

SLVT trunk on double-width wires
--------------------------------

The RVT trunk buffers saw 70 to 144 ps of input slew and took 49 to 73 ps each, and each trunk wire
another 22 to 40 ps. The router already took the trunk to M7, and the path to row 3 is as short as
the floorplan allows. SLVT buffers (BUFx16f) at the same 150 um spacing, with a non-default rule of
twice the width and spacing on M4 to M7 for the trunk nets, brought the partition clock pins from
355 to 379 ps to 202 to 221 ps in the tree stage, and the spine's registers came down with them.
Repeaters every 100 um, BUFx24 at the centre and quarter taps, and SLVT or RVT buffers below the
spine buffer were tried and gained nothing or lost setup.

After routing, the partition pins arrive at 210 to 215 ps and the spine registers at 499 to 532 ps
(mean 513 ps). Both corners meet hold after the eco stage, the outer-strip inputs included, with
1,848 hold cells (1.82% of the top's cell area). Setup misses by 65.7 ps (TNS -10.3 ns) on the
``dm_`` inputs: the port budget counts from a spine register at 552 ps, and the partition asks
100 ps of setup at its pin, which holds the partition's own 40 ps of input hold padding. The ``dm_``
inputs thus see a window of about 290 ps between the spine's mean and the partition pin, for setup,
and their hold sets its other edge; moving the spine earlier trades one for the other. Widening the
window needs the partition's input padding moved onto the top's side, where the outer strips now
have no rows (see the trial above).


Demapper input hold on the routed database
------------------------------------------

The ``dm_`` inputs cross the outer strips on straight wires, so their hold at the fast corner rests on
the spine's clock against the partition pins alone. The tree stage balances the two on estimates,
and with the balanced partition the routed databases missed it on these inputs by up to 20.1 ps after
extraction.
The eco stage now first gives the spine buffer its RVT twin, which has the same footprint and moves
no wire, and then adds BUFx2 SLVT delay buffers after it, at its loads, until that hold reaches a
margin. A delay buffer ahead of the spine buffer had the trunk's centre net routed again, which slowed
the branch to rows 2 and 3 by about 40 ps at the fast corner and cost 36 ps of hold there.

The margin was first 3 ps. On that build the eco stage read the ``dm_`` hold at +7.6 ps and the
sign-off run read -14.3 ps: its extraction gave the trunk's centre net 62.7 fF of wire against about
44 fF in the flow. The margin is now 25 ps. Each step of delay costs these inputs about twice its
delay in setup at the slow corner.

The eco stage also used to size the cells of the worst paths itself. With 874 late ends from
``dec_ready`` it ran for over an hour, and its 242 changes rerouted the trunk near a row of
partitions. It is taken out, and setup is left to the repair rounds.

.. list-table::
   :header-rows: 1

   * - Build
     - Spine delay buffers
     - Setup, slow (TNS), eco stage
     - ``dm_`` hold, fast, eco stage
     - Sign-off setup, SS
     - Sign-off hold, FF
   * - margin 25 ps, full stacks at the partitions
     - 4 (the limit)
     - -114.6 ps (-44.0 ns)
     - +19.4 ps
     - -107.3 ps, 1,770 endpoints
     - +0.6 ps
   * - margin 25 ps, six rows of cuts in every stack (build 0d7abf3)
     - 3
     - -97.5 ps (-50.8 ns)
     - +25.5 ps
     - -68.6 ps, 1,457 endpoints
     - +2.6 ps

The demapper input window
-------------------------

``make interface-slack`` reads the worst path of each interface group on the final databases. On
build 0d7abf3:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, slow corner
     - Hold, fast corner
   * - ``dm_valid`` into the partitions
     - -97.5 ps
     - +61.9 ps
   * - ``dm_header``
     - -74.4 ps
     - +89.0 ps
   * - ``dm_count``
     - -81.7 ps
     - +28.2 ps
   * - ``dm_data``
     - -91.1 ps
     - +27.8 ps
   * - partition outputs into the spine (``cw_data`` to stage B)
     - +13.2 ps
     - +33.6 ps
   * - spine registers into the partitions (``cw_ready``, ``cfg_profiles``)
     - -21.9 ps
     - +48.4 ps
   * - ``dec_data`` outputs
     - -24.5 ps
     - +64.5 ps

Inside the partition, against its own budgets of 280 ps and -40 ps from its reference register, the
same inputs keep -0.2 to +22.7 ps of setup and 24.6 to 85.8 ps of hold. The ``dm_data`` paths hold up
to seven delay cells for that hold, about 250 ps at the slow corner for about 100 ps at the fast one,
and ``dm_valid`` reaches the enables of the input skid gates through ten levels of logic.

At the top, the ``dm_`` budget counts from the spine's reference register, whose clock arrives at
615 ps at the slow corner, while the partition counts from its own, at its pin (248 to 259 ps) plus
289 ps inside. The spine's reference thus comes some 70 ps after the partitions' at the slow corner,
and that, with the wire across the strip and the view's rounding of the partition's inside, is the
miss. Moving the spine earlier does not close it at the slow corner alone: the paths from the
partitions into stage B keep 13.2 ps and lose whatever the spine gains. The ``dm_`` inputs need the
spine's reference about 85 ps earlier against the partitions than ``cw_data`` into stage B allows,
before the fast corner's hold is counted. The corners widen the gap, as the spine's tree (about ten
levels of RVT buffers and gates) runs about twice as slow at the slow corner as at the fast one, and
the partition's path to its registers, mostly wire on its SLVT trunk, only about 1.4 times. The
delay buffers after the spine buffer, which the fast corner's hold asks for, cost the ``dm_`` inputs
about twice their delay at the slow corner.

Closing it needs slack inside the partition on these inputs or on ``cw_data``: a register ahead of
the skid gates' enables, hold padding for ``dm_data`` in cells that change less from corner to
corner, or a shorter hop from the partitions into stage B. Each is a change to the RTL or the
partition, and none was made in this pass.

Grid vias, DRC and IR drop
--------------------------

Under the 1.6 um M8 straps the M5 to M8 stacks took 20 rows of cuts. The sign-off DRC of the build
with full stacks at the partitions read 523 markers of M6.W.2 (widest M6 of 640 nm, the stack's M6
landing being 1.536 um) and 102 of V7.M7.EN.1 (21 rows of V7 over 20 of V6). Six rows of cuts keep
the landings at 422 nm, with V6 and V7 alike, and every stack, in the spine and over the partitions,
now takes six. The sign-off run of build 0d7abf3 read neither rule on its 674 windows, nor the
62 markers of M4.S.2 that the build before it had inside the partitions at one SRAM's pin edge,
which the partition's eco stage now removes (see "Partition clock tree and routing", section
"Supply vias at an SRAM pin edge").

The static IR drop of the top reads 5.12% on VDD and 5.14% on VSS against the top's 1.5% share, at
the partitions' supply terminals. The top's run takes each partition's 63.0 mW from the partition's
own record and draws it there, while the spine's own cells see at most 1.05% on VDD and 0.89% on
VSS. Cut rows explain little of it: full stacks at the partitions read 4.35%. A run on a layout with
full stacks everywhere and without the partition's record, so with no power drawn by the
partitions, read 1.62% on VDD at a spine clock buffer. The earlier figure of 0.82% came from a run
of the previous layout and was not repeated. How the drop inside the partitions' M5 straps adds up
under that load is not yet understood, and the item stays listed.
