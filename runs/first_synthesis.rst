First synthesis at full size
============================

Both levels were synthesized at full size from their first RTL, at the slow corner with RVT first and
SLVT where paths need it, registers kept by name.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - First synthesis
     - Registers
     - Latest synthesis
   * - ``dint_channel``
     - 35,000 to 38,000
     - 31,656
     - 11,304
     - 29,371 (11,762 registers)
   * - ``dint_top`` spine
     - 35,000
     - 34,400
     - 9,768
     - 36,234 with the partitions as cells (10,215 registers)

The partition came out about 15% under plan. The plan counted a hold multiplexer on each of the
6,480 staging flops, and the RTL gates each staging lane's clock instead (216 lane gates), which
removes them. The planned partition size was corrected in the design plan to about 30,000 cells. With
the eight partitions the block holds about 330,000 placed cells, against about 315,000 planned. The
sign-off size check counts against the 70,000 cells of each level's locked limits, which both meet
with room.

The later drop in the partition followed the timing work of the placed-partition record, which
removed 51 constant flops and the hold multiplexers on the slice outputs.
