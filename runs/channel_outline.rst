Partition outline at 62%
========================

The locked goal holds the partition to 26,800 um2, the specification's 62% starting utilization
over the 8 macros (11,235.8 um2) and about 5,380 um2 of logic. The outline before this work was
205.308 by 136.080 um (27,938 um2, 59.2%, 1.51:1) with four pin channels of 17.874 um, and it routed
clean (runs/channel_route.rst). The partition now stands in a 200.070 by 133.920 um outline
(26,793 um2, 61.7% at the floorplan, 1.49:1), which routes clean and meets setup and hold after the
eco stage.

Where the area goes
-------------------

On the 59.2% build the placed cells fill the pin channels to only 4 to 15%, since each channel holds
just the registers on its two macros' data pins, while the band under the macros holds 6,519 um2 of
the 7,269 um2 of cells, at 62% of its area. The macros are 84 um tall, so at a fixed area the band
height and the aspect are tied: 26,800 um2 leaves a band of 49.9 um at 1.49:1, 52.1 um at 1.45:1
and 54.2 um at 1.40:1. Each micron of pin channel width costs the band about 85 um2.

The last pair uses 48 of its 128 data bits, and its unused write pins are tied off, so its mouth
carries about 340 wires against about 460 for each other channel. Its channel now takes 14.04 um, the
narrowest that keeps taps in its rows, and the three full channels share the rest of the width. The
floorplan finds the narrow pair by counting the read pins that drive a load.

Attempts
--------

Overflow is the route stage's first global route (tracks, ``GRT-9038``). The split by area is taken
from a global route run again after the route stage's repair, in tracks over gcells; that of
attempt 1 is from the same outline with the tie cells fenced. Setup is at the slow corner after
extraction, hold at the fast one.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Overflow
     - Band, channels
     - Router violations
     - Setup, hold
   * - 59.2% build (commit 0d7abf3)
     - 205.308 x 136.080 um, 1.51:1, channels 17.874 um
     - 10,929
     - 9,018, 7,058
     - 0
     - -29.4 ps, +5.7 ps
   * - 1, outline only
     - 200.070 x 133.920 um, 1.49:1, channels 17.388 and 14.040 um
     - 19,135
     - 19,688, 1,913
     - 60
     - -56.4 ps, +3.6 ps
   * - 2a, taller band
     - 196.938 x 136.080 um, 1.45:1, channels 16.362 and 14.040 um
     - 14,800
     - 14,056, 8,112
     - not routed
     -
   * - 2b, the same, placement density 0.62
     - as 2a
     - 11,829
     - 7,037, 11,144
     - 2,500 (stopped)
     - -16.4 ps, +9.8 ps
   * - 2c, tallest band
     - 193.860 x 138.240 um, 1.40:1, channels 15.336 and 14.040 um
     - 6,024
     - 6,214, 1,244
     - 0
     - -14.1 ps, +6.1 ps
   * - 3a, registers at their pins
     - as 1
     - 25,129
     - 21,917, 37
     - not routed
     -
   * - 3b, registers at their pins, placement density 0.62
     - as 1
     - 14,369
     - 12,922, 2
     - 0
     - -44.4 ps, +8.7 ps

Attempt 1 (``make THREADS=4 route-channel``, commit 68031d1) only resized the outline. The router
stopped after 880 s with 60 violations. Of these, 49 lay in the band along the supply strap at
x = 142.8 um, 7 um east of the third channel's mouth (M2 and M4 shorts and end-of-line spacing), 5 on
tied-off write pins of the last pair at 110 to 124 um, and 6 at the ``ce_in`` and ``we_in`` pins at
the top of the first channel. The congestion map shows why: the mouths overflowed less than before,
but the band's horizontal overflow doubled, in columns at every M5 strap, whose via stacks down to
the M2 rails take M3 and M4 tracks. Repair had left the 160 tie cells of the last pair in one row at
the foot of its channel, so each one's wire ran up the channel to its pin. Tie cells on data pins
now join the channel's fence and stand beside their pin (flow/channel/pin_channels.tcl), from the
placement stage on.

Attempt 2 moved area from the channels to the band. The 2a to 2c runs are the stage scripts of the
final commit run one by one in a scratch folder (``laypnr -exit STAGE.tcl``), without the register
placement of attempt 3, with the outline height set to 136.08 or 138.24 um, and with the placement
density of 0.7 unless named. At 1.45:1 the band overflow fell by a quarter, but the lowest 12 um of
the channels overflowed more. Placement at a density of 0.62 halved the band's overflow again, and
the router then stopped at 2,500 violations on M3 and M5 in the lowest 12 um of the second and third
channels. The cause lay in the channels: the placer packed the fenced registers into the lower 35 to
45 um of each channel, more densely still at 0.62, so every write wire ran up past the read
registers to pins 39 to 76 um up. Only at 1.40:1, where the narrower channels
let the registers spread over 63 um, did the channels clear, and that outline routed clean in 138 s.
It sits at the low end of the floorplan check (1.4 to 1.6), so the search went on.

Attempt 3 placed the channels' cells from their pins. After global placement, each fenced cell is
moved to the height of the macro pins it serves, a write register beside its own macro's pin and a
read select with its capture register midway between the two macros' pins, and no lower than the
8 um foot that the floorplan keeps free (``place_at_pins`` in flow/channel/pin_channels.tcl). The
wires inside a channel then cross it on M4, and the channels' overflow fell to almost nothing (3a).
The band's overflow stayed, so the placement density also went from 0.7 to 0.62 (3b), which spreads
the band's cells along its whole length instead of packing its middle. That run routed clean on the
1.49:1 outline in 284 s, and the eco stage met setup and hold::

    Route: detailed route, 284 s
    Route: 0 router violations after fill
    Route: extracted, slow corner, setup -44.4 ps (TNS -1613.0), hold 22.4 ps (TNS 0.0)
    ECO: port registers after balance, slow corner, port registers from -14.3 to +39.2 ps about the mean of 264.2 ps
    ECO: 0 router violations after fill
    ECO: final, slow corner, setup 24.7 ps (TNS 0.0), hold 18.7 ps (TNS 0.0)
    ECO: final, fast corner, setup 101.4 ps (TNS 0.0), hold 8.0 ps (TNS 0.0)

The write registers now stand up to 76 um from the band, and the worst paths after routing run from
the staging buffers to them (``closed_slice`` to ``write_data_q``). The eco stage's repair rounds
recover them.

Result
------

The 1.49:1 outline of attempt 3b is the partition's outline (``make THREADS=4 eco-channel``,
commit 4de8acb, 7.5 minutes from the floorplan on at 4 threads). It meets the
goal and the specification's 62% at about 1.5:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - 59.2% build
     - 62% build
   * - Outline
     - 205.308 x 136.080 um, 27,938 um2, 1.51:1
     - 200.070 x 133.920 um, 26,793 um2, 1.49:1
   * - Pin channels
     - 17.874 um (four)
     - 17.388 um (three), 14.040 um
   * - Utilization at the floorplan, placed (floorplan check)
     - 59.2%, 63.9%
     - 61.7% (62.0% of the planned logic), 66.6%
   * - Hold cells after the tree
     - 3.01% of cell area
     - 3.21%
   * - Detailed route
     - 0 violations
     - 0 violations
   * - Eco stage: setup slow, hold slow and fast
     - +12.4 ps, +7.6 ps, +5.4 ps
     - +24.7 ps, +18.7 ps, +8.0 ps
   * - Cell area after the eco stage
     - 18,611 um2 with macros
     - 18,591 um2

``make check-floorplan-channel`` passes every item with its present numbers, once the pending row
of the starting utilization is gone. Two sign-off runs on this build
(``signoff run signoff/dint_channel.toml --only slack,clocks,electrical`` and ``--only
placement,macros,grid,routing,antenna,ir,drc,lvs``, each with ``-j 4`` and an ``--out`` of its own)
gave::

    PASS  electrical   13 of 13 items passed, 347 s
    PASS  slack        36 of 36 items passed, 348 s
    FAIL  clocks       9 of 10 items passed, 684 s
            fail port_skew/func/SS/core_clk: 0.037179 ns (at most 0.034875), u_input.head_count[0]$_DFF_P_/CLK at 0.3018, mean 0.2646; 5 of 655 port registers over
    figures: period_ns=0.6975 setup_slack_ns=0.013635 hold_slack_ns=0.007319
    PASS  ir           2 of 2 items passed, 1286 s
    FAIL  drc          3 of 4 items passed, 1338 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (194.37, 6.34) in dint_channel; stock blocks have none
    figures: die_area_um2=26793 core_area_um2=26793 cell_area_um2=7249.9 wire_length_um=5.1177e+05

Placement, grid, macros, LVS and routing passed as well. Both misses now stand in signoff/pending.

- The five late port registers are ``head_count``, ``head_data``, ``head_header`` and ``skid_data`` of
  the input unit, on the always-on trunk's tap 2, whose loads reach from x = 11.7 to 115.6 um here
  (22.7 to 115.6 um before). The tap's spread is the cause that runs/channel_route.rst names, and the
  evener band placement widened it. The input unit's registers are moving to the outer pins, which
  changes these loads, so the tree stage is the place to mend it.
- The DRC marker lies on a 36 nm M1 piece that the router laid on a cell pin in the band, near the
  inner edge. Signals route on M1 because the mouths did not route without it. Both builds hold about
  8,000 M1 pieces shorter than 60 nm, and the deck draws 59 of 294 windows, so the marker is of the
  kind that runs/channel_route.rst lists and is not a result of the outline.

Not run: the whole sign-off, the top on the new partition views, and the gate-level, equivalence and
power checks of the new layout.
