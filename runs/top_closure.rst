Closure of the top: clocks, port buffers, demapper inputs and crossbar
======================================================================

These runs follow the first full pass (runs/top_route.rst). Each changed one cause of the top's
misses. Figures are from the eco stage at the slow corner after extraction unless named, and the
interface groups from ``make interface-slack`` on the final databases. Every run had 0 router
violations after the eco stage. All were run at 8 threads except the first two (4).

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Eco setup (TNS)
     - Eco hold slow, fast
     - ``dm_``
     - partition to spine
     - spine to partition
     - ``dec_data``
     - Flat skew, slow
   * - first full pass (0d7abf3)
     - -97.5 ps (-50.8 ns)
     - +17.6, +10.6 ps
     - -97.5 ps
     - +13.2 ps
     - -21.9 ps
     - -24.5 ps
     - 189.0 ps (bound)
   * - spine on the row taps, port buffers (af1524e)
     - -52.9 ps (-7.6 ns)
     - +26.0, +12.3 ps
     - -52.9 ps
     - -5.5 ps
     - +30.8 ps
     - -12.7 ps
     - 121.6 ps
   * - trunk halves balanced (5beb8c9)
     - -40.9 ps (-5.6 ns)
     - +28.6, +8.0 ps
     - -40.9 ps
     - -4.9 ps
     - +26.1 ps
     - -5.6 ps
     - 111.7 ps
   * - crossbar A0, A1, B and the 62% partition, regions dropped (0ba1c40 before the trim)
     - -75.2 ps (-36.9 ns)
     - +29.4, +5.1 ps
     - -75.2 ps
     - -27.0 ps
     - +40.7 ps
     - -5.7 ps
     - not run
   * - partition's ``dm_`` padding trimmed (0ba1c40)
     - -39.8 ps (-2.4 ns)
     - +21.5, +7.6 ps
     - -39.8 ps
     - +1.6 ps
     - +54.2 ps
     - -24.0 ps
     - see below

Spine registers on the row taps
-------------------------------

The spine's registers used to hang on one branch from the centre tap, and the eco stage added delay
buffers after that branch for the ``dm_`` inputs' hold. That branch was RVT and ran about 70 ps
after the partitions at the slow corner after extraction. Each row tap now feeds, besides its two
partition pins, a spine branch of SLVT buffers, and each spine sink joins the branch of the nearest
tap. A branch gets SLVT stages until its registers meet the row's partition registers and then the
root size that leaves the least gap over both corners. On global routes the branches end within
6 ps of the partitions at the slow corner and 8 to 18 ps early at the fast one. The two halves of the
trunk then stood 36.6 ps apart summed over both corners, since the north half carries more of the
spine, and the quarter buffers now take the sizes that bring the halves together. The stages move
the halves apart again, so they are sized once more after the branches stand.

The outer strips now have rows beside the partitions, with a held buffer at every switching port
(2,646 cells), and repair pads the demapper inputs there. The sign-off check of port buffers passed
on that build (``signoff run --only slack,electrical,clocks``), where it had found 801 ports without
one.

The crossbar in placement
-------------------------

The new collector was first placed with exclusive regions: A0 just above the codeword pins of row 1,
A1 between those of rows 2 and 3, and stage B of each port under its own data pins, each cut into
bands with free rows between them for the selects. That left -516.5 ps on global routes after
placement, with words crossing 70 to 170 um of congested spine at detours of up to 4.7. Regions for
stage B alone left -135.7 ps, and for stage B's output registers alone -97.9 ps. Placed freely, the
same netlist read -2.3 ps. The placer keeps each stage's selects next to its registers, which a
region cannot do without letting other cells in, so the collector is placed without regions and the
plan's places are not held.

The demapper inputs
-------------------

With the registers at the partition pin, the partition's ``dm_`` paths still carried eight to ten
delay cells, about 250 ps at the slow corner, for the 40 ps of extra hold that the partition had been
asked to cover for the top. The top now pads these inputs in its strips, so the partition's minimum
input delay is 0, and the eco stage takes the surplus cells off each chain while its hold at the fast
corner keeps 10 ps over one cell (435 cells). The partition's worst ``dm_data`` setup against its own
budget went from +14.1 to +57.2 ps, and the top's from -75.2 to -39.8 ps.

What is left on these inputs is mostly the budgets' own derates. The port budget counts from the late
arrival of the reference register (552.3 ps at the slow corner with the 5% derate) and the partition
registers are captured on the early arrival at the partition pin, which costs about 40 ps across the
two levels; the top's port buffer and strip wire take about 22 ps more.

Hold on the sign-off extraction
-------------------------------

The sign-off run of build 5acdb6a read hold -9.0 ps at the fast corner in both modes on six scan
paths from ``gen_counter[16]`` (row 0's spine branch) to ``gen_counter[15]`` (row 2's), where the
eco stage had read +1.6 ps. The eco stage's own extraction of the same final database gave that path
+14.8 ps, and the sign-off command's SPEF, read into the same timing session, -9.0 ps: the whole gap
lies in the parasitics, not in constraints or libraries. The two extractions give the trunk's long
nets the same resistance along each path (2,407 and 2,420 ohm from the centre buffer to
``quarter0``, 1,956 and 1,962 ohm to ``quarter1``), but the sign-off extraction models the straight
142 um M7 run to ``quarter1`` as one resistor with its capacitance at the ends, where the eco
stage's extraction splits it into 46 pieces. Its Elmore delay from the centre buffer is 69.4 ps to
``quarter1`` against 38.9 ps in the eco stage's extraction, and 44.2 against 35.9 ps to
``quarter0``, whose run has jogs. At the fast corner, the north half's taps therefore come 20 to 25
ps later than the flow plans.

The top now has a hold stage after the eco stage (``flow/top/hold.tcl``): the sign-off command
extracts the eco stage's layout (``signoff run --only parasitics``, about 8 minutes at 4 cores), the
stage reads that SPEF at both corners and puts a delay cell ahead of each end under a 4 ps margin,
the smallest that reaches it. An end that already meets hold is padded only where its setup stays
met. On build c8d8c7a it found 20 ends under the margin, padded 8 (five scan inputs of counters and
three demapper inputs whose hold was negative), left 12 demapper inputs that meet hold at 0.7 to 3.6
ps, where a cell would have cost 16 ps of setup each, and routed the change with 0 router
violations. A timing run of the sign-off command on that layout (``--only timing``) read hold +3.6
ps at the fast corner in both modes, and setup unchanged at -55.5 ps.

The decoder outputs leave stage B's registers through small buffers on long wires that repair put in
before the sign-off extraction was known. Since commit 36687eb the hold stage first resizes, on the
worst path of each late output, the buffers and inverters within their family and threshold voltage
where the output gains and the total negative slack does not lose. On the same layout it resized 156
cells and left no output late in the flow's view (104 before); a timing run of the sign-off command
then read output setup met (it had read -2.8 ps on ``dec_data[560]``), hold +2.8 ps at the fast
corner, and setup -57.5 ps on 1,659 endpoints (TNS -31.7 ns). That setup figure moved from -55.5 ps
only because the budgets' reference register is now another one, 1.9 ps later: the worst path, from
``dm_data[227]``, is the same cell for cell.

The same difference reaches flat timing. The project's flat measurement reads its own extraction; on
build 5acdb6a it gave flat skew 115.9 ps at the slow corner. The same measurement on build c8d8c7a,
read with the sign-off command's SPEFs of both levels in place of its own, gives 135.9 ps at the
slow corner and 119.1 ps at the fast one, flat insertion 629.2 ps, flat hold +0.2 ps (slow) and +4.3
ps (fast), and flat setup -54.7 ps. The flat skew on the sign-off extraction exceeds the
specification's 120 ps; the measurement that the own check makes does not show it. It is listed in
the README's open items.

Trunk repeaters every 75 um, a trial not taken
----------------------------------------------

The trunk gets a repeater wherever a run would be longer than its step. With the step at 75 um in
place of 150 um (17 trunk buffers in place of 13), no straight run is longer than 71 um, and the two
extractions come closer: flat skew at the slow corner 123.0 ps on the project's own extraction and
119.7 ps on the sign-off command's SPEFs (105.2 ps at the fast corner), flat insertion 622.5 ps. But
setup got worse: the eco stage read -52.8 ps (against -44.7 ps), the hold stage -61.2 ps on the
sign-off extraction (against -54.0 ps), and flat setup on the sign-off SPEFs read -64.4 ps (TNS
-45.1 ns, against -54.7 ps and -27.6 ns). The worst flat skew pair lies inside the partitions' own
spread (97.6 ps in a partition alone) more than on the trunk, so neither step meets 120 ps on both
extractions. The step stays at 150 um. The trial ran from the clock tree stage of build c8d8c7a at 4
threads.

The demapper inputs' window, a next step
----------------------------------------

The top's worst ``dm_`` path in release 1.0 carries the port buffer and two RVT delay cells, 78 ps at
the slow corner, of which the two cells (57 ps) are there for hold at the fast corner, where they give
about 24 ps. Hold at the partition pin is set by the partition's view: its hold arc at the ``dm_``
pins is 134.7 ps after the partition's clock pin at the fast corner, since the registers at these
pins are clocked late inside the partition. The partition's sign-off names one of them as its
latest port register: ``u_input.head_count[3]`` at 284.2 ps against a mean of 256.7 ps at the slow
corner, 27.5 ps late, within the specification's 34.9 ps for port registers. Clocking the ``dm_``
input registers earlier by the two cells' 24 ps at the fast corner, about 38 ps at the slow one with
the SLVT clock path's spread of about 1.6 between the corners, would bring them to about 10 ps before
the mean, still inside that bound. The top would then need neither cell for hold, which returns 57 ps
at the slow corner against the 38 ps that the earlier capture costs: about 19 ps of setup, from the
delay cells' larger spread between the corners (2.4 times). That would leave the worst ``dm_`` path
near -36 ps, so it is a step, not the closure. This is estimated from the reports, not run; it
changes the partition's clock tree and needs both levels rebuilt and signed off again.

That step was not taken. The section below found the larger cause inside the partition's view.

Input padding, stage B's load and the late ends
-----------------------------------------------

The sign-off timing of the layout of commit 36687eb missed setup on two groups, not one: the
demapper inputs (184 endpoints, worst -57.5 ps from ``dm_data[227]``) and ``dec_ready`` into stage B
(1,475 endpoints, worst -48.9 ps on ``group_pick`` and ``out_part`` of port 2). Each was fixed at its
cause, and the rest was then closed on the sign-off extraction.

**Partition input padding.** The partition's slow view put a setup arc of 122.5 ps at
``dm_data[59]``. The head register's path there runs through the input buffer, the load select and
five delay cells (183 ps at the slow corner), with 78.9 ps of hold left at the fast corner. The
cells stand after the load select, where they serve the pin and the skid entry, and the eco stage's
trim had followed only the input's own net, so it never saw them. The trim now also takes the chain
that ends at each input register's data pin, and it covers the configuration, reset and
``cw_ready`` inputs too, since the views' session read ``cfg_profiles[10]`` 16 ps worse than the eco
stage and the view's minimum period then exceeded the clock period (700.7 ps). Repair in the eco
stage sees the demapper inputs with 100 ps less of their window, the part that the top spends on the
port buffer, its delay cells and the budget's derates; the views keep the SDC's budget. The trim took
442 cells (173 before). The partition ends at +20.7 ps setup and +5.6 ps hold in the eco stage, and
its sign-off timing passed (36 of 36 items).

.. list-table:: Partition view arcs at the pins (ps)
   :header-rows: 1

   * - Pin
     - Setup, slow, before
     - Setup, slow, after
     - Hold, fast, before
     - Hold, fast, after
   * - ``dm_data[59]``
     - 122.5
     - -30.3
     - 89.0
     - 89.1
   * - ``dm_count[0]``
     - 107.6
     - -25.5
     - 87.8
     - 88.0
   * - ``dm_valid``
     - 125.0
     - 18.9
     - 7.6
     - 46.5
   * - ``dm_header``
     - 110.9
     - 20.0
     - 45.2
     - 59.0
   * - ``cfg_profiles[10]``
     - 23.7
     - -49.5
     - 46.3
     - 81.4
   * - ``core_rst_n``
     - 13.2
     - -13.2
     - 56.5
     - 66.0

Setup arcs are the largest entry of the view's table and hold arcs the smallest. The hold arcs grew
where a trimmed chain had served the short path as well, and the top now pads those inputs in its
strips and in the spine. The top's hold cells went from 4.06% to 5.70% of its cell area.

**Stage B's load.** Synthesis had built each group's load from ``dec_ready`` through two OR gates
(the first with the reset term, shared by all groups) and a buffer tree, so the decoder's ready
crossed two gates and the long wire from the north pins before reaching each bit's select. In the
RTL the next states for a taken and a held word, each group's next word, its load terms from flops and
its load are now kept nets (commit a7e1c93). A first try kept only the load terms: synthesis then
merged the select into a per-bit OA332, and the top read -45.2 ps on global routes after placement
(-6.3 ps before) and -96.9 ps after routing, so that form was dropped. With all four kept, placement
read -4.0 ps on global routes and the eco stage met setup on its own extraction.

**Late ends on the sign-off extraction.** With both changes and a setup margin of 15 ps in the top's
eco repair, the eco stage ended at +4.7 ps, and the hold stage read -5.8 ps on the sign-off
extraction, on ``dec_ready`` into stage B's ``group_pick`` copies. These registers are clocked about
20 ps ahead of the mean at the slow corner and launch paths with 50 ps or more to spare. The hold
stage now sizes every function on the late paths, gives each register under a 10 ps margin a small
clock buffer where its launched paths keep the margin and its own hold keeps 20 ps (33 registers),
and sizes once more after its hold padding. Without the margin, the ends that read +0.4 ps in the
stage read -5.5 ps at sign-off (12 endpoints), as the new clock wires had no parasitics yet, and flat
timing read -2.9 ps on one ``out_part`` end behind a hold cell.

.. list-table:: Top, slow corner
   :header-rows: 1

   * - Run
     - Eco stage, own extraction
     - Hold stage, sign-off extraction
     - Sign-off timing
     - Flat setup, own extraction
   * - layout of 36687eb
     - -44.7 ps (TNS -19.2 ns)
     - -54.0 ps
     - -57.5 ps, 1,659 endpoints
     - -48.8 ps
   * - load terms kept alone (not taken)
     - -96.9 ps (TNS -134 ns)
     - not run
     - not run
     - not run
   * - all four kept, demapper chains trimmed
     - 0.0 ps
     - -12.6 ps
     - -13.5 ps, 43 endpoints; view minimum period -3.2 ps
     - not run
   * - every input trimmed, eco margin 15 ps
     - +4.7 ps
     - -5.8 ps
     - not run
     - not run
   * - late ends sized and skewed, no margin
     - +4.7 ps
     - +0.4 ps
     - -5.5 ps, 12 endpoints
     - -2.9 ps
   * - margin 10 ps, sized again after padding (1a29375)
     - +4.7 ps
     - +10.0 ps
     - met, slack 42 of 42 items
     - +6.5 ps
   * - M5 straps at 5.4 um, skew held under the latest clock (b9b015a, release 1.1)
     - +2.8 ps
     - +1.7 ps
     - met, +0.8 ps
     - -0.2 ps, skew 122.1 ps
   * - partition taps balanced on global routes, decoder outputs with a 30 ps flat share (c7c43a2,
       release 1.2)
     - +15.5 ps
     - +4.5 ps
     - met, +18.9 ps
     - +3.6 ps, skew 110.6 ps

The last row's flat timing also met hold (+8.4 ps at the fast corner), skew (113.6 ps) and insertion
(527.9 ps), all on the project's own extraction, and on the sign-off SPEFs setup +5.8 ps and skew
119.5 ps. Its sign-off run then failed the top's static IR drop (1.77%, runs/top_ir.rst), and the
denser M5 straps that fixed it moved placement and the clock tree. On that layout a skewed copy became
the latest sink of flat timing (skew 124.2 ps), so the hold stage now keeps a skewed register's clock
no later than the top's latest before skewing and its launched paths 20 ps. The last row is release
1.1 (``release_1_1.rst``): both levels pass sign-off, and flat timing misses by 0.2 ps on one decoder
output and by 2.1 ps of core skew, now between two partition registers, whose own spread (about 97 ps,
with the always-on RVT trunk late at the slow corner) is most of it. On the sign-off SPEFs it reads
setup -9.3 ps and skew 130.1 ps. The runs were at 8 threads.

The partition's clock spread
----------------------------

Release 1.1's flat core skew, 122.1 ps at the slow corner on the router's extraction and 130.1 ps on
the sign-off SPEFs, paired a late register of partition 4 with an early one of partition 1. Of it,
the partition alone holds 98.0 ps (latest late arrival at the slow corner less earliest early
arrival, router's extraction): its registers ran from 246.0 to 304.7 ps late. The taps beside the
centre buffers came out up to 40 ps ahead of those in the pin channels (tap outputs from 207.6 to
248.3 ps), and the latest registers hung on the pin channels' taps and on the always-on trunk. The
tree stage had sized the taps towards the median on wires estimated from placement, which reckon
neither the detours of the branch wires up the channels nor the load of the routed trunk. Each trial
below was judged on the routed partition of its own build, at 8 threads.

.. list-table:: Partition alone, slow corner, router's extraction
   :header-rows: 1

   * - Trial
     - Registers, late arrival
     - Result
   * - Release 1.1 (b9b015a)
     - 246.0 to 304.7 ps
     - partition skew 98.0 ps
   * - Trunk nets above the taps at twice the width and spacing on M4 and M5
     - no gain at the channel taps
     - the wire from branch 1 to the channel taps of slice 0 took 20.1 and 23.6 ps, against 20.0 and
       22.6 ps before, with slews of 69 and 77 ps at the taps: the wires' capacitance, not their
       resistance, sets the delay. Not taken
   * - Always-on trunk of SLVT buffers
     - 231.7 to 295.6 ps
     - its registers became the earliest, and its RVT taps, held to a 60 ps slew, could not slow them
       enough. Not taken
   * - With that trunk, taps resized on the routed wires and their nets routed again (towards the
       0.75 point of the taps' means, both ways)
     - 231.9 to 305.3 ps after the resize
     - the latest registers, in the pin channels, came 10 ps later. Not taken
   * - The same, only slowing taps, towards the 0.9 point
     - 231.7 to 304.6 ps after the resize
     - rerouting the branch nets made the channel taps 6 to 7 ps later (inputs 201.7 and 204.2 ps
       before, 207.3 and 211.0 ps after). Not taken
   * - Pin-channel taps in the band below each channel's mouth
     - 232.5 to 355.7 ps
     - the tap's own wire up the channel is slow: channel taps up to 350.5 ps in the tree stage.
       Not taken
   * - Taps balanced on estimates from a global route in the tree stage, and on the routed wires
       swapped to their other threshold voltage only (no route), towards the 0.9 point
     - 248.3 to 301.3 ps
     - the swap added 1.7 ps at the late end (248.3 to 299.6 ps before it). The swap was not taken
   * - Taps balanced on estimates from a global route in the tree stage (9773119)
     - 249.8 to 299.7 ps
     - partition skew 87.4 ps, earliest early arrival 212.3 ps. Taken

The trials' figures come from the eco stage's own log on the routed partition, before its repair,
read before or right after the trial's step; the first and last rows are the final partitions read
alone.

With the taken partition, release 1.1's top read a flat core skew of 116.1 ps on the router's
extraction (122.1 ps). The top built against the new views (commit 9773119) read 110.6 ps, the pair
now ``capture_q[25]`` in the pin channel of partition 6 (551.0 ps late) and a lane register of
partition 1 (424.5 ps early), with 15.9 ps of common path credit at the trunk's centre buffer.

**Trunk halves, a trial not taken.** In that flat reading partitions 4 to 7 run about 7 ps behind
partitions 0 to 3; on release 1.1's top the north half's pins came 9.6 ps after the south half's on
the router's extraction, over wires of the same length (143.0 and 144.7 um), where the tree stage's
global-route estimate had them within 3 ps. The eco stage would size the two quarter buffers again on
the extracted wires. The sizes that close the gap on the extraction (south BUFx8, north BUFx12f) lost
it in the new route: with the centre net routed again as well, the north half came out 55 ps late
(gap summed over both corners 17.0 ps before, 112.5 ps after); keeping the centre net's wire and
routing only the south quarter's output net, that net came out 8 ps faster than before and the gap
read 44.1 ps. The router's new wires, not the buffers, set the result, so the trunk stays as the tree
stage builds it.

**Decoder outputs in flat timing.** The same top build read flat setup -27.3 ps at the slow corner
(TNS -180.5 ps), on decoder outputs of stage B in row 2, while the top's own stages met them. Their
budget counts from the register nearest the mean clock arrival: in the top's timing a stage A
register of row 2, which shares the trunk and the row's spine branch with stage B (45.0 ps of common
path credit), and in flat timing a lane register of partition 2, which shares only the trunk's first
stages (15.9 ps). The hold stage had also clocked ``out_part[25]`` of port 2 17.6 ps later for its own
setup, which the top's timing allowed with its launch margin. The eco stage now repairs the decoder
outputs against a window 30 ps shorter than the SDC's, and the hold stage sizes and skews against
the same window (commit c7c43a2); both set the SDC's budget back before their last report. Flat
setup then read +3.6 ps at the slow corner, with the skew unchanged at 110.6 ps.

With both changes the top's sign-off timing met setup by 18.9 ps at the slow corner (+0.8 ps in
release 1.1), the worst path still from ``dec_ready[2]`` into stage B's ``out_part``; these runs do not
separate the two changes' shares of that gain. Hold is thinner: +1.7 ps at the fast
corner from ``dec_ready[2]`` to ``out_part[33]`` of port 2 (+8.2 ps in release 1.1), and the
partition view's minimum period lies 1.6 ps inside the clock period at the slow corner. Flat timing met every figure in
both modes at both corners, on the router's extraction (setup +3.6 ps, hold +9.2 and +7.3 ps, skew
110.6 and 96.1 ps, insertion 551.0 and 401.3 ps) and on the sign-off command's SPEFs (setup +11.3 ps,
hold +7.3 and +6.0 ps, skew 116.7 and 102.5 ps, insertion 578.3 and 427.9 ps). The skew on the
sign-off SPEFs keeps 3.3 ps to its limit. These are the figures of release 1.2 (``release_1_2.rst``),
whose clean build gave the same layouts as the working build that first measured them.
