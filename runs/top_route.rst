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

The last row is the build that the README names. Its tree stage put the partition clock pins at 324
to 338 ps and the spine registers at 607 to 659 ps (mean 635 ps), against the partitions' registers
at about 608 to 624 ps.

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
