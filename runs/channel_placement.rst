Partition placement
===================

The partition was placed at full size from its first synthesis, at the slow corner with both SS
libraries, the SRAM's typical view with 10% derate, 5% derates on cells and nets, 20 ps setup
uncertainty, scan flops, the instantiated clock gates and ideal clocks.

.. list-table::
   :header-rows: 1

   * - RTL
     - Outline
     - Before setup repair
     - After repair
     - Worst path after repair
   * - first (review fixes not in)
     - 62%
     - -246.6 ps
     - +23.2 ps
     - ``cw_ready`` to the FIFO count
   * - review fixes in
     - 62%
     - -123.7 ps
     - -34.7 ps, TNS -363 ps
     - ``head_data`` to ``total_left``, 18 cells
   * - header, claim and writer select shortened
     - 62%
     - -47.5 ps
     - +25.0 ps
     - ``head_data`` to the S mod 5 register
   * - the same
     - 60%, fenced channels
     - -19.5 ps
     - +16.3 ps
     - ``head_data`` to the S mod 5 register

The fixes of the second design review lengthened the beat decode: the header totals, the first count
and the staging buffer claim all fell in one cycle, 18 to 22 cells deep, and the writer's buffer select
fanned out to 432 write-data bits through four buffer levels. The RTL now loads the complement of S+P
with the adder in two halves, counts information chunks modulo 4 and takes (14400-S) mod 5 from the
header, keeps a registered one-hot writer select for each 128-bit slice, and registers the 216 lane
clock-gate enables. No cycle was added.

The slack before repair moves by up to 100 ps between netlists that differ only in names, so RTL
changes are judged by the worst paths they remove rather than by that figure. The worst paths left end at the
write-data registers, whose staging lanes the placer leaves 42 to 53 um from their pin channel.
