Own measurements
================

The project's own checks of what the sign-off command does not measure, on the final databases of the
builds named below; those of release 1.0 stand in runs/release_1_0.rst. Each prints its figure against the specification's target and fails where
it is over; each was seen to fail once on a bad input (``make measure-faults``, ``check-slvt-fault``,
``check-floorplan-fault``, ``check-reset-fault``, ``check-scan-fault``).

Build of commit 5acdb6a
-----------------------

The build before release 1.0, whose own figures release 1.0 repeated: both levels rebuilt at 8 threads after the partition's 62% outline, its registered
``dm_`` inputs and supply pins in pieces, and the top's new clock tree, port buffers and crossbar
(``make measure-channel measure-top``, ``make check-slvt``, ``make check-floorplan-channel
check-floorplan-top``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Whole block, slow
     - Whole block, fast
     - Target
     - Result
   * - Flat setup, functional mode
     - +10.8 ps slow, +93.2 ps fast
     - -48.8 ps (TNS -25.6 ns, 1,598 endpoints)
     - +79.8 ps
     - at least 0
     - missed at the slow corner
   * - Flat hold, both modes
     - +17.5 ps slow, +8.8 ps fast
     - +19.4 ps
     - +5.5 ps
     - at least 0
     - met
   * - Insertion of ``core_clk``, late derated arrival
     - 304.3 ps slow, 211.5 ps fast
     - 583.9 ps (105,346 sinks)
     - 422.8 ps
     - 650 ps
     - met
   * - Core skew, derated
     - 97.6 ps slow, 79.0 ps fast, candidate pairs
     - 115.9 ps, exact pair (bound 128.1 ps)
     - 94.7 ps, exact pair (bound 106.1 ps)
     - 120 ps
     - met
   * - Hold buffers
     - 3.72% (3,196 cells)
     - spine 4.06% (6,060 cells), block 3.78% (31,628 cells)
     -
     - under 7%
     - met
   * - Idle standard-cell power, typical corner
     - 6.55% (1.032 of 15.765 mW)
     - 9.57% (15.705 of 164.160 mW)
     -
     - at most 15%
     - met
   * - SLVT share
     - 15.9% of 37,783 cells
     - 18.8% of 379,946 cells
     -
     - at most 35%
     - met

The slow corner's skew pair is a stage B register under the row 3 spine branch (586.2 ps) against a
partition 1 SRAM row register (435.7 ps), with no timing path between them. The flat setup misses are
the ``dm_`` inputs, ``cw_data`` of row 0 into A0 and the ``dec_data`` outputs, as in the eco stage
(runs/top_closure.rst). Flat hold reads +5.5 ps at the fast corner, while the sign-off run reads
-9.0 ps on six scan paths between counters; the two extractions differ there.

Earlier build (commit 0d7abf3)
------------------------------

Partition, flat from its own clock pin (``make measure-channel``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Target
     - Result
   * - Setup, functional mode
     - +9.5 ps
     - +90.0 ps
     - at least 0
     - met
   * - Hold, functional mode
     - +7.6 ps
     - +5.4 ps
     - at least 0
     - met
   * - Insertion to flops and SRAM clock pins, late derated arrival
     - 262.5 to 312.1 ps
     - 167.4 to 221.0 ps
     - 650 ps through both levels
     - within the partition's part
   * - Core skew, derated, worst pair
     - 88.9 ps, candidate pair
     - 76.3 ps, candidate pair
     - 120 ps
     - met
   * - Hold buffers
     - 4.62% of cell area (4,123 cells, 335.6 of 7,268.3 um2)
     -
     - under 7%
     - met
   * - Idle standard-cell power
     - 5.21% of full load (0.884 of 16.952 mW, typical corner)
     -
     - at most 15%
     - met

The shift mode gives the same hold and skew, with thousands of picoseconds of setup to spare. At the
slow corner the skew pair launches at ``u_input.skid_data[1]`` (310.6 ps late) and captures at
``u_gearbox.route[10]`` (221.8 ps early). The two share only the clock pin, so there is no credit.
The mean arrivals of all sinks span 47.5 ps (slow) and 48.2 ps (fast).

Whole block, flat across both levels with extracted parasitics (``make THREADS=2 measure-top`` at
commit 8db23ea, on the final databases of both levels built at commit 0d7abf3):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Target
     - Result
   * - Setup, functional mode
     - -117.8 ps (TNS -61.3 ns, 1,984 endpoints), on ``dec_data`` outputs
     - +93.2 ps
     - at least 0
     - missed
   * - Hold, both modes
     - -18.3 ps (TNS -0.58 ns, 115 endpoints), ``dec_ready`` to stage B
     - +4.3 ps
     - at least 0
     - missed at the slow corner
   * - Insertion of ``core_clk``, late derated arrival (99,689 sinks)
     - 636.1 ps
     - 422.5 ps
     - 650 ps
     - met
   * - Insertion of ``hclk`` (1,246 sinks)
     - 215.0 ps
     - 123.5 ps
     - 650 ps
     - met
   * - Core skew, derated, worst pair
     - 165.6 ps, exact pair (bound 177.2 ps)
     - 92.2 ps, exact pair (bound 102.4 ps)
     - 120 ps
     - missed at the slow corner
   * - Hold buffers
     - 2.94% of the spine (3,018 cells), 4.41% of the block (36,002 cells, 2,931.4 of 66,521.9 um2)
     -
     - under 7%
     - met
   * - Idle standard-cell power
     - 7.36% of full load (12.171 of 165.390 mW, typical corner)
     -
     - at most 15%
     - met

The tables of this run are committed as generated files. ``runs/insertion.rst`` gives the least, mean
and largest insertion at the flops and SRAM clock pins of the spine and each partition copy, and
``runs/flat_timing.rst`` gives the worst slack, TNS and failing endpoints of each path group in both
modes at both corners, with the worst path of each. ``make measure-tables`` writes both again. At the
slow corner the spine's flops average 614.9 ps and the partitions' 552.0 to 565.7 ps. At the fast
corner the spine's flops average 385.8 ps and the partitions' 393.8 to 398.0 ps. The flat setup miss
is on outputs because the flat budget counts from the mean of all registers, partitions included,
which lies earlier than the spine's own. The hold miss is the ``dec_ready`` load select at stage B,
which the eco stage reads at +17.6 ps and sign-off meets.

The figures moved from the previous record (setup -127.6 ps, hold -28.2 ps, skew 189.0 ps, fast
insertion 411.0 ps, block hold buffers 4.88%). The partition's final database was rebuilt after that
measurement, and the top's figures had been taken with an earlier copy of it. The partition's own
figures above are the same on both.

Skew
----

Skew is taken over every pair of rising-edge ``core_clk`` sinks, flops and SRAM clock pins of the
spine and all eight partition copies, whether or not a timing path joins the two. For a pair it is the
late arrival at the launch sink, with the late derate, less the early arrival at the capture sink,
with the early derate, less the clock reconvergence pessimism credit. The credit is the largest
difference of late and early arrival on the tree pins that the two share. The derates are those of the
constraints: 5% on cells and wires, 10% on the SRAM.

The script first pairs the 200 latest with the 200 earliest sinks. A pair outside these can exceed
their worst by no more than a bound, the larger of the 201st late arrival less the earliest early
arrival and the latest late arrival less the 201st early arrival, with no credit. Where the worst
candidate pair is at least the bound, it is the figure. Otherwise the script walks the whole clock
tree up from every sink and back down from the root, keeping the latest and the earliest sink below
each pin. Two sinks that lie below different fanouts of a pin branch there, so the worst pair across
the fanouts of each pin, less that pin's credit, gives the exact worst pair. Each figure line says
which of the two it is, and names the pair, its arrivals, the credit and the branch pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - Skew
     - Source
     - Launch, late arrival
     - Capture, early arrival
     - Credit, branch pin
   * - slow
     - 165.6 ps
     - exact pair; candidates 165.6 ps, bound 177.2 ps
     - ``u_collector.gen_port[3].u_stage_b.gen_group[4].out_part[55]``, 636.1 ps
     - ``gen_channel[6].u_channel/u_gearbox.route[10]``, 453.6 ps
     - 16.8 ps, ``clock_trunk_centre/Y``
   * - fast
     - 92.2 ps
     - exact pair; candidates 92.2 ps, bound 102.4 ps
     - ``gen_channel[2].u_channel/u_bank.gen_bank[1].write_data_q[41]``, 422.5 ps
     - ``u_collector.gen_port[1].u_stage_b.group_select[0][4]``, 317.9 ps
     - 12.4 ps, ``clock_trunk_centre/Y``

At both corners the exact pair equals the worst candidate pair, so the bound alone had overstated the
slow corner's skew by 11.6 ps. The shift mode gives the same pairs. The slow pair is the latest sink of
the block, a stage B output register, against one of the earliest partition registers. No timing path
joins either pair, so a skew counted only between registers that share a path would be lower, and is
not measured. The mean arrivals of all sinks span 102.8 ps (slow) and 52.3 ps (fast).

``make measure-faults`` now also fails a skew line whose figure is not its pair's, and one that is
taken from the candidates while the bound lies above them. It times the partition with two candidates
(``SKEW_CANDIDATES=2``), which forces the walk, and requires the pair and figure of the full session
(88.9 ps, ``u_input.skid_data[1]`` to ``u_gearbox.route[10]``).

Other checks of the same build:

- SLVT share (``make check-slvt``): partition 17.1% of 39,610 cells, whole block 20.7% of 373,875 cells, against
  35%.
- Floorplan (``make check-floorplan-channel``): 205.31 x 136.08 um, 1.51:1, 59.2% at the floorplan
  against 62% (listed), 63.9% placed; four chains of 2,833 flops.
- Four-state reset run (``make check-reset``): no control output unknown in the 1,434 cycles after the minimum resets, at both levels.
- Scan shift of the routed netlists (``make check-scan``): the partition's 4 chains of 2,833 flops and the top's 37 chains (the partitions' 32, the spine's four core chains of 2,241 to 2,242 flops and its ``hclk`` chain) shift a pattern end to end.
