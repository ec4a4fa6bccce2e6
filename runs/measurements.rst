Own measurements
================

The project's own checks of what the sign-off command does not measure, on the final databases of the
build that the README names. Each prints its figure against the specification's target and fails where
it is over; each was seen to fail once on a bad input (``make measure-faults``, ``check-slvt-fault``,
``check-floorplan-fault``, ``check-reset-fault``, ``check-scan-fault``).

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
   * - Core skew, derated (without derates)
     - 88.9 ps (47.5 ps)
     - 76.3 ps (48.2 ps)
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

The shift mode gives the same hold and skew, with thousands of picoseconds of setup to spare. The
skew runs from ``u_gearbox.route[10]`` to ``u_input.skid_data[1]`` at the slow corner.

Whole block, flat across both levels with extracted parasitics (``make measure-top``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Target
     - Result
   * - Setup, functional mode
     - -127.6 ps (TNS -80.3 ns), on ``dec_data`` outputs
     - +101.9 ps
     - at least 0
     - missed
   * - Hold, both modes
     - -28.2 ps (TNS -3.7 ns), ``dec_ready`` to stage B
     - +6.0 ps
     - at least 0
     - missed at the slow corner
   * - Insertion of ``core_clk``, late derated arrival (99,689 sinks)
     - 636.1 ps
     - 411.0 ps
     - 650 ps
     - met
   * - Insertion of ``hclk`` (1,246 sinks)
     - 215.0 ps
     - 123.5 ps
     - 650 ps
     - met
   * - Core skew, derated (without derates)
     - 189.0 ps (115.3 ps)
     - 104.8 ps (56.3 ps)
     - 120 ps
     - missed at the slow corner
   * - Hold buffers
     - 2.94% of the spine (3,018 cells), 4.88% of the block (40,330 cells, 3,247.4 of 66,589.4 um2)
     -
     - under 7%
     - met
   * - Idle standard-cell power
     - 7.24% of full load (11.921 of 164.740 mW, typical corner)
     -
     - at most 15%
     - met

The insertion table (``build/measure/dint_top/insertion.rst``) shows the corners apart. At the slow
corner the spine's flops average 614.9 ps and the partitions' 540 to 554 ps; at the fast corner both
average about 386 ps. The skew pair runs from a partition's SRAM slice register to stage B's output
register. The flat setup miss is on outputs because the flat budget counts from the mean of all
registers, partitions included, which lies earlier than the spine's own. The hold miss is the
``dec_ready`` load select at stage B, which the eco stage reads at +17.6 ps and sign-off meets.

Other checks of the same build:

- SLVT share (``make check-slvt``): partition 17.1% of 39,610 cells, whole block 20.7% of 373,875 cells, against
  35%.
- Floorplan (``make check-floorplan-channel``): 205.31 x 136.08 um, 1.51:1, 59.2% at the floorplan
  against 62% (listed), 63.9% placed; four chains of 2,833 flops.
- Four-state reset run (``make check-reset``): no control output unknown in the 1,434 cycles after the minimum resets, at both levels.
- Scan shift of the routed netlists (``make check-scan``): the partition's 4 chains of 2,833 flops and the top's 37 chains (the partitions' 32, the spine's four core chains of 2,241 to 2,242 flops and its ``hclk`` chain) shift a pattern end to end.
