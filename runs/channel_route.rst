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
each mouth in any case. Each channel was then fenced to hold only the registers on its two SRAMs' data pins,
held back a quarter of each layer from the global router, opened M1 to signals and lowered the outline
to 60%, which brought the violations to 1,000.

The RTL's timing work then added a registered writer select for each 128-bit slice and a control
register for each macro. With the same flow the global route already read -221.9 ps after repair,
and detailed routing ended with 29,413 violations after 645 s. Hold repair ran before the detailed
route, which then moved the fenced nets, so hold is missed as well. The cause is not known yet.
The likely one is the fence: the new slice registers belong beside their macro's pins, and the fence
of each channel takes only the registers that the old RTL had there.

The tree builder pads every branch to the deepest one. Insertion sits at about twice the 220 ps that
the plan gives the partition, so the block's 650 ps target is missed until the tree is built by hand.
These figures stand in signoff/pending. The top is placed on the placed partition's views meanwhile.

Shared capture register and the staging lanes
---------------------------------------------

The congestion report of the run above showed 200 to 340 tracks of horizontal overflow across every
vertical cut of the band between x = 88 and 145 um, and vertical overflow at the mouths of the pin
channels. Two causes were found in the placement.

- Each bank had its own 432-bit capture register, so 256 read wires left each channel. One capture
  register with a bank select in front of it, both fenced in the channel, halves them (RTL change).
- The placer grouped the staging lanes by buffer, not by macro slice, so each slice's lanes were spread
  over the whole band. A picture of the lane registers coloured by slice showed three repeats of the
  four slices across the band. About 1,500 nets crossed every vertical cut.

With the shared capture register and the same flow (4 threads), global routing overflowed by 13,062
tracks instead of 23,343, and detailed routing ended after 1,903 s with 9 violations, all at the east
corner of the third channel's mouth. Setup was -92.9 ps after extraction and hold +23.8 ps (slow) and
+7.4 ps (fast). The eco stage changed neither. Of the 790 failing endpoints, 432 ran from ``cw_ready``
to ``cw_data``: ``cw_ready`` reached the 432-bit output select. The RTL now selects on the FIFO count.

Three trials held the staging lanes under their macro pair with placement regions, on the same netlist.
All were stopped at global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Region of each slice's lanes
     - Setup after the tree
     - Global-route overflow
     - Where
   * - lanes at the foot of the band
     - 51 x 21 um at 65%
     - +2.3 ps
     - 40,177 tracks
     - vertical, along the tops of the regions
   * - lanes in full-height columns
     - 21 x 52 um, centred under the channel
     - -10.8 ps
     - 75,880 tracks
     - horizontal, at the sides of the columns
   * - columns with the selects that only one slice's lanes feed
     - 30 x 52 um (11 um for the last slice)
     - +1.3 ps
     - 20,116 tracks
     - horizontal, at the sides and inside the columns

The placer closes a region to every other cell, so the write data selects, which reduce about 2,000
lane outputs a slice to 640 wires, stood outside the first two kinds of region and every lane output
had to cross its edge. In the third, the chunk broadcast of the gearbox and the first-word path still
crossed every column. None beat the free placement, whose overflow the detailed router could clear, so
the lanes stay free.

With the output select on the FIFO count, placement read +1.9 ps before repair instead of -74.7 ps,
and the tree stage +3.1 ps. The same netlist was routed three ways (8 threads):

.. list-table::
   :header-rows: 1

   * - Route
     - Violations
     - Setup, slow
     - Hold, fast
   * - signals on M2 to M5
     - 10,446 (router stopped, count falling too slowly)
     - -44.5 ps
     - -0.3 ps
   * - signals on M1 to M5, then the eco stage
     - 3,831, then 3,658
     - -19.9 ps, then -17.3 ps
     - -0.8 ps, then +2.6 ps
   * - M1 to M5 with vias kept inside M1 pins
     - 4,086
     - -24.3 ps
     - +0.3 ps

Leaving M1 out of signal routing was tried because the sign-off DRC of the first routed partition found
two V0.M1.AUX.3 markers where the router had laid short M1 wires on cell pins. Without M1 the mouths
do not route, so M1 stays and the markers are listed. The violations of these runs lie at the mouths of
the first and third channels; the first channel's mouth is where the 40 ps of hold padding now asked
at the ``dm_`` inputs (a finding of the top's route) adds buffers under it.

A strip under each mouth, 5.4 um tall and 3 um wider than the channel on either side, was then kept
free of cells by a soft placement blockage, so that the wires leaving a channel can turn into the band
away from the pins of the cells below it. On the same netlist (4 threads) the router stopped at 1,135
violations instead of 3,831, nearly all at the mouths of the second and third channels (-43.7 ps setup,
+1.8 ps hold fast). The first channel's mouth, the worst before, kept 43.

The partition's own clock trunk came next (see below). With it the router stopped at 1,824, 2,865 and
3,027 violations in three runs that differed in the time limit of the router and the order of the scan
chains through the channels. Setup read -1.0, -22.7 and -19.9 ps after extraction, hold +6.7 to +8.8
ps at the fast corner. A count of the wires across each mouth gave about 460 for the first three
channels: 256 write data, 128 capture outputs, the SRAM controls and the scan enable tree. The markers
of these runs lay 2 to 6 um inside the channels, among the fenced cells that the placer packs at the
foot of each channel. The foot of each channel, 8 um high, is now kept free of cells as well.

With the foot of each channel kept free, the fenced cells stand 8 um and more up the channel, and the
route closed: 0 violations after 69 s of detailed routing, where every run since the shared capture
register had stopped with 1,135 to 10,446. This was the build that the README named when this record
was written (commit 9542c0f), at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Other
   * - placement (ideal clocks)
     - +21.4 ps (-125.3 ps before repair)
     -
     -
     -
   * - clock tree
     - +20.2 ps
     - +24.3 ps
     - +6.7 ps
     - registers 220.0 to 303.7 ps, SRAMs 248.4 to 253.3 ps, skew 83.7 ps; hold cells 3.01%
   * - global route, after repair
     - -78.1 ps
     - +28.4 ps
     - +5.0 ps
     -
   * - detailed route, extracted
     - -29.4 ps (TNS -478.5 ps)
     - +28.6 ps
     - +5.7 ps
     - 0 router violations, 0 antenna violations
   * - eco stage, extracted
     - +1.1 ps
     - +28.6 ps
     - +5.7 ps
     - 0 router violations after fill

The partition's own clock trunk (flow/channel/cts.tcl) replaced the tree builder's tree above the
leaves. On the same placed database, before routing, insertion at the registers fell from 431 to
477 ps to 226 to 272 ps, the SRAM clock pins from 473 to 491 ps to 250 to 256 ps, skew from 60 to
46 ps and hold cells from 6.5% to 2.6% of cell area. The worst register clock-pin slew at the typical
corner fell from 72.8 ps, over the 60 ps limit, to 42.9 ps.

Port-register balance, a trial not taken
----------------------------------------

The sign-off clocks check holds every register on a port path within 34.9 ps of the mean arrival of
all the partition's registers. The build above misses it by 58.6 ps at the slow corner and 40.3 ps at the fast one.
Reading the tree gave two causes:

- The always-on trunk's tap 2 served 11 leaf cells spread over 84 um, and the tree builder added two
  levels under it. Its far group of four leaves (``skid_data``, ``dm_header``, ``dm_valid``,
  ``ready_q``) hung on an RVT BUFx4 and came 51 ps late at the slow corner. The same group is the
  late end of the partition's flat skew pair. Every gated-trunk tap spans 26 um or less.
- ``profiles_q`` and ``enable_q`` sit on leaves of three to six registers right below a branch, and
  the always-on trunk is RVT while the port mean is set mostly by the 432 ``cw_data`` registers on
  the SLVT trunk. RVT gains more from the slow to the fast corner, so they fall 15 to 20 ps early
  there. Tap balance looks at the slow corner only.

A trial clock stage split taps whose loads span more than 30 um, resized each port register's leaf
cell towards the port mean at both corners, and put a delay buffer ahead of leaves still 15 ps
early. In the stage's own estimate the furthest port register moved from 54.2 to 13.0 ps at the slow
corner, 32.9 to 13.1 ps at the typical one and 37.0 to 20.4 ps at the fast one, and the register
skew from 84.0 to 45.2 ps, with the mean insertion unchanged. Setup after the stage fell from
+20.2 ps to -0.7 ps: ``queue_count`` to ``head_data`` had taken its margin from ``queue_count``'s
early clock, and its path carries the hold padding of the ``dm_data`` inputs. The trial was not
routed, and it is not in the flow. Hold padding on the ``dm_data`` side alone would be the next step.

Port-register balance in the eco stage
--------------------------------------

The balance now runs in the eco stage, on the routed and extracted database and ahead of the repair
rounds (flow/channel/eco.tcl). The port registers are found by query: the ends of paths from every
input other than the clock, and the starts of paths to every output. The mean is that of all 11,332
registers, as sign-off takes it (266.2 ps slow, 181.5 ps fast in the stage, against sign-off's 266.0
and 182.1 ps on the build above). Two edits follow from the causes found in the trial:

- A port register more than 19.9 ps late at the slow corner gets the RVT buffers between its tap and
  itself swapped for their SLVT twins. The footprints and pins are the same, so no wire moves. Three
  buffers under the always-on tap 2 were swapped.
- A tap whose port registers all come more than 24.9 ps early at the fast corner gets a BUFx2 ahead of
  it, placed beside the tap with every other cell held, and routed. Tap 3 of the always-on trunk, with
  the 28 registers of ``profiles_q``, ``enable_q``, the reset and wake registers and four of
  ``head_data``, got one.

.. list-table::
   :header-rows: 1

   * - Port registers about the mean
     - Slow corner
     - Fast corner
   * - before the balance
     - -26.4 to +59.1 ps
     - -39.8 to +7.0 ps
   * - after the balance
     - -21.4 to +23.7 ps
     - -25.5 to +1.2 ps

The swap moved ``ready_q``'s clock 30 ps earlier, and with it the capture of ``core_rst_n`` to
``ready_q``; the repair rounds met setup again. The eco stage's setup margin went from 5 to 12 ps: the views' session, which
times the ports without driving cells from a reference register of its own, read ``core_rst_n`` to
``ready_q`` at -3.3 ps where the stage read +4.6 ps, and its minimum period of 700.8 ps would have
failed the top's clock check. The outputs are now held to a slew of 130 ps in the eco stage, since
``dm_ready`` reaches the top's port by a short wire and its driver stood 63 um inside the partition.

.. list-table::
   :header-rows: 1

   * - Eco stage (8 threads)
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Views' minimum period (slow, typical, fast)
   * - before the balance (build above)
     - +8.7 ps
     - +28.7 ps
     - +5.7 ps
     - 687.0, 634.0, 616.7 ps
   * - with the balance, setup margin 12 ps
     - +12.4 ps
     - +7.6 ps
     - +5.4 ps
     - 693.0, 634.1, 582.4 ps

A whole sign-off run of this build (build/signoff/dint_channel, recorded in runs/signoff.csv) ended
SIGNOFF PASS: 28 checks passed. The port registers lie within 22.7 ps of the mean at SS, 21.2 ps at
TT and 26.1 ps at FF (limit 34.9 ps); setup +13.0 ps at SS, hold +4.9 ps at FF; IR drop 1.05%; the deck
found no marker outside the stock rules on its 59 windows; mutants 26 of 30 and 18 of 20.


Supply vias at an SRAM pin edge
-------------------------------

The top's sign-off DRC found 62 markers of M4.S.2 (40 nm spacing) inside every partition, at one
SRAM's pin edge (x 67.97 um in the partition), a spot that the partition's own run had not sampled.
A VSS strap on M5 runs 114 nm inside the pin edge of ``gen_bank[0].gen_macro[1]``, and its vias onto
the SRAM's M4 supply bars end 38 nm from the router's wires on that edge's pins. The partition's run
draws 59 of its 294 deck windows, the top's run others. Three fixes were tried:

.. list-table::
   :header-rows: 1

   * - Trial
     - Router violations
     - Setup, slow
     - Hold, fast
     - Port registers about the mean, fast corner
   * - straps moved from an offset of 2.4 to 2.0 um (every strap 0.5 um or more from a pin edge)
     - 1,553, at the mouth of the third pin channel
     - +11.6 ps
     - +9.3 ps
     - -29.2 to +3.9 ps
   * - straps kept, 219 supply vias within 0.2 um of a pin edge removed in the power grid stage
     - 0
     - +13.4 ps
     - +7.3 ps
     - -36.2 to 0.0 ps
   * - straps kept, 110 supply vias within 0.1 um of a pin edge removed at the end of the eco stage
     - 0
     - +12.4 ps
     - +5.4 ps
     - -25.5 to +1.2 ps

The first broke the routing of a pin-channel mouth, and sign-off's LVS read 100 shorts there. The
second changed the whole layout from the power grid on, and its port registers came 36.2 ps early at
the fast corner, against the 34.9 ps limit. The third is in the flow: the vias go after fill, on the
routed database, and every other shape stays. The eco stage's figures and the partition's views are
the same as before, and the supply bars of that macro keep the vias of the strap 10.8 um away.
