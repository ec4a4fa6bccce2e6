Partition clock tree and routing
================================

The partition's tree hangs the SRAM clock pins on the register tree beside each pin channel, and hold
is repaired at the slow and fast corners before routing. Detailed routing runs on M1 to M5 with 8
threads. Figures are at the slow corner unless named, extracted after routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Insertion, registers
     - Skew
     - Hold cells
     - Router violations
     - Setup
     - Hold
   * - first route, RTL before the timing work
     - 62%
     -
     -
     -
     - 9,266
     - not read
     - not read
   * - fenced channels, layer margin, M1 open
     - 60%
     - 413 to 465 ps
     - 52 ps
     - 5.8%
     - 1,000
     - -73.7 ps
     - +3.2 ps (fast)
   * - the same flow on the shortened RTL
     - 60%
     - 402 to 451 ps, SRAMs 432 to 469 ps
     - 67.5 ps
     - 6.2%
     - 29,413
     - -131.3 ps
     - -66.5 ps (fast), -15.2 ps (slow)

The first routes failed at the mouths of the pin channels. The placer filled the channels between the
SRAMs with logic, so 992 nets had to cross a mouth of 811 tracks, and about 550 SRAM data nets cross
each mouth in any case. We fenced each channel to hold only the registers on its two SRAMs' data pins,
held back a quarter of each layer from the global router, opened M1 to signals and lowered the outline
to 60%, which brought the violations to 1,000.

The RTL's timing work then added a registered writer select for each 128-bit slice and a control
register for each macro. With the same flow the global route already read -221.9 ps after repair,
and detailed routing ended with 29,413 violations after 645 s. Hold repair ran before the detailed
route, which then moved the fenced nets, so hold is missed as well. We have not found the cause yet.
The likely one is the fence: the new slice registers belong beside their macro's pins, and the fence
of each channel takes only the registers that the old RTL had there.

The tree builder pads every branch to the deepest one. Insertion sits at about twice the 220 ps that
the plan gives the partition, so the block's 650 ps target is missed until the tree is built by hand.
These figures stand in signoff/pending. The top is placed on the placed partition's views meanwhile.
