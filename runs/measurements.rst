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
     - +5.6 ps
     - +82.9 ps
     - at least 0
     - met
   * - Hold, functional mode
     - +28.7 ps
     - +5.7 ps
     - at least 0
     - met
   * - Insertion to flops and SRAM clock pins, late derated arrival
     - 257 to 349 ps
     - 152 to 221 ps
     - 650 ps through both levels
     - within the partition's part
   * - Core skew, derated (without derates)
     - 127.5 ps (85.7 ps)
     - 89.5 ps (62.5 ps)
     - 120 ps
     - missed at the slow corner
   * - Hold buffers
     - 4.61% of cell area (4,121 cells, 335.5 of 7,276.3 um2)
     -
     - under 7%
     - met
   * - Idle standard-cell power
     - 5.17% of full load (0.879 of 16.99 mW, typical corner)
     -
     - at most 15%
     - met

The shift mode gives the same hold and skew, with thousands of picoseconds of setup to spare. The
skew runs from ``u_gearbox.route[10]`` to ``u_input.skid_data[1]``, one of the late small leaf groups
of the partition's tree that also fail the sign-off's port-register skew.

Other checks of the same build:

- SLVT share (``make check-slvt``): partition 17.3% of 39,672 cells, whole block 20.5% of 371,891
  cells, against 35%.
- Floorplan (``make check-floorplan-channel``): 205.31 x 136.08 um, 1.51:1, 59.2% at the floorplan
  against 62% (listed), 63.9% placed; four chains of 2,833 flops.
- Four-state reset run (``make check-reset``): no control output unknown in the 1,434 cycles after
  the minimum resets, at both levels.
- Scan shift of the routed netlists (``make check-scan``): the partition's 4 chains of 2,833 flops and
  the top's 37 chains (the partitions' 32, the spine's four core chains of 2,241 to 2,242 flops and
  its ``hclk`` chain of 1,246) shift a pattern end to end.
- Whole block, flat across both levels with extracted parasitics (``make measure-top``), after the
  SLVT trunk: setup -49.4 ps (TNS -9.5 ns) slow and +100.8 ps fast, hold -28.7 ps slow (``dec_ready``
  to stage B's output register, TNS -1.9 ns) and +5.7 ps fast, the same in shift mode; insertion
  576.5 ps at the slow corner and 392.5 ps at the fast one against 650 ps, ``hclk`` 202.1 ps; core
  skew 155.0 ps derated (91.6 ps without) slow and 113.3 ps (66.5 ps) fast against 120 ps, from the
  partition's ``u_input.skid_data[1]`` leaf group; hold buffers 1.82% of the spine and 4.27% of the
  block; idle power 7.40% of full load (12.2 of 164.9 mW). The insertion table is written to
  ``build/measure/dint_top/insertion.rst``. The build before the SLVT trunk read an insertion of
  752.7 ps and a core skew of 191.7 ps derated.
