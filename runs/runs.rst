Runs
====

Each row is a run that decided something; its record gives the paths and the reasons. Slack is at
the slow corner, hold at the named corner. Placement slack is against ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Router violations
     - Cells
   * - channel_placement, first RTL
     - dint_channel
     - placement
     - +23.2 ps
     - 0
     -
     -
     -
     - 36,885
   * - channel_placement, review fixes in
     - dint_channel
     - placement
     - -34.7 ps
     - -363 ps
     -
     -
     -
     - 35,114
   * - channel_placement, shortened RTL, 60%
     - dint_channel
     - placement
     - +16.3 ps
     - 0
     -
     -
     -
     - 33,359
   * - channel_route, fenced channels
     - dint_channel
     - detailed route
     - -73.7 ps
     - -4,711 ps
     - +3.2 ps (fast)
     - 18,831 at global route
     - 1,000
     -
   * - channel_route, shortened RTL
     - dint_channel
     - detailed route
     - -131.3 ps
     - -26,276 ps
     - -66.5 ps (fast)
     - not read
     - 29,413
     -
   * - top_placement, placed partition views
     - dint_top
     - placement
     - -4.2 ps
     - -8.0 ps
     -
     - none
     -
     - 49,907 in the spine
   * - channel_route, shared capture register
     - dint_channel
     - eco stage
     - -92.9 ps
     - -27,918 ps
     - +7.4 ps (fast)
     - 13,062 at global route
     - 9
     -
   * - channel_route, output select on the FIFO count, M1 to M5
     - dint_channel
     - eco stage
     - -17.3 ps
     - -67 ps
     - +2.6 ps (fast)
     - not read
     - 3,658
     -
   * - channel_route, own clock trunk, room at the channel mouths
     - dint_channel
     - eco stage, GDS, sign-off
     - +8.7 ps
     - 0
     - +5.7 ps (fast)
     - 14,000 tracks at global route, cleared by the router
     - 0
     - 29,097 synthesized
   * - channel_route, port registers balanced in the eco stage
     - dint_channel
     - eco stage, GDS, sign-off (SIGNOFF PASS)
     - +12.4 ps
     - 0
     - +5.4 ps (fast)
     - none
     - 0
     - 29,097 synthesized, 39,610 final
   * - top_route, balanced delay chains
     - dint_top
     - eco stage, GDS, sign-off
     - -50.2 ps
     - -2,610 ps
     - -26.9 ps (fast)
     - none
     - 0
     - 3.18% hold cells
   * - top_route, RTL after the freeze changes
     - dint_top
     - eco stage, GDS, part of the sign-off
     - -30.9 ps
     - -513 ps
     - -54.1 ps (fast)
     - none
     - 0
     - 38,311 synthesized, 2.05% hold cells
   * - top_route, SLVT trunk on double-width wires
     - dint_top
     - eco stage, GDS, sign-off without DRC
     - -65.7 ps
     - -10,310 ps
     - +1.8 ps (fast)
     - none
     - 0
     - 1.82% hold cells
   * - top_route, spine delayed after its buffer, hold margin 3 ps
     - dint_top
     - eco stage, GDS
     - -65.8 ps
     - -28,400 ps
     - +7.6 ps (fast)
     - none
     - 0
     -
   * - top_route, hold margin 25 ps, full partition grid vias
     - dint_top
     - eco stage, GDS, sign-off
     - -114.6 ps
     - -43,994 ps
     - +8.6 ps (fast)
     - none
     - 0
     - 373,505 final in the block, 2.47% hold cells
   * - top_route, hold margin 25 ps, six-row grid vias in every stack (build 0d7abf3)
     - dint_top
     - eco stage, GDS, sign-off
     - -97.5 ps
     - -50,800 ps
     - +10.6 ps (fast)
     - none
     - 0
     - 373,875 final in the block, 2.94% hold cells
   * - input_port_registers, ``dm_`` inputs at pin registers
     - dint_channel
     - synthesis
     - +4 ps (estimate)
     - 0
     -
     -
     -
     - 29,755
   * - channel_outline, 62% outline, registers at their pins (attempt 3)
     - dint_channel
     - eco
     - +24.7 ps
     - 0
     - +8.0 ps fast
     - 14,369
     - 0
     -
   * - channel, 62% outline, registered ``dm_`` inputs, ``dm_`` minimum delay 0
     - dint_channel
     - eco
     - +12.5 ps
     - 0
     - +9.1 ps fast
     -
     - 0
     -
   * - channel, ``dm_`` padding trimmed, ``cfg_`` budget 385 ps, pins in pieces (build 5acdb6a; release 1.0's partition is the same)
     - dint_channel
     - eco
     - +16.0 ps
     - 0
     - +8.1 ps fast
     -
     - 0
     -
   * - top_closure, spine on the row taps, port buffers
     - dint_top
     - eco
     - -52.9 ps
     - -7.6 ns
     - +12.3 ps fast
     -
     - 0
     -
   * - top_closure, trunk halves balanced
     - dint_top
     - eco
     - -40.9 ps
     - -5.6 ns
     - +8.0 ps fast
     -
     - 0
     -
   * - top_closure, crossbar A0, A1, B with regions
     - dint_top
     - placement
     - -516.5 ps (global routes)
     - -238.6 ns
     -
     - 2,053
     -
     -
   * - top_closure, crossbar placed freely, partition ``dm_`` padding trimmed
     - dint_top
     - eco
     - -39.8 ps
     - -2.4 ns
     - +7.6 ps fast
     -
     - 0
     -
   * - top_closure, with the partition's ``cfg_`` budget and pins in pieces
     - dint_top
     - eco
     - -44.7 ps
     - -19.2 ns
     - +1.6 ps fast
     -
     - 0
     -
   * - top_closure, hold stage on the sign-off extraction (release 1.0, c8d8c7a), sign-off timing
     - dint_top
     - hold
     - -55.5 ps
     - -28.5 ns
     - +3.6 ps fast
     -
     - 0
     -
   * - top_closure, trunk repeaters every 75 um (a trial), on the sign-off extraction
     - dint_top
     - hold
     - -61.2 ps
     - -35.0 ns
     - +0.6 ps fast
     -
     - 0
     -
   * - top_closure, late decoder outputs resized in the hold stage (36687eb), sign-off timing
     - dint_top
     - hold
     - -57.5 ps
     - -31.7 ns
     - +2.8 ps fast
     -
     - 0
     -
   * - top_closure, partition inputs trimmed to the chains ahead of registers (18b0e70)
     - dint_channel
     - eco
     - +20.7 ps
     - 0
     - +5.6 ps fast
     -
     - 0
     -
   * - top_closure, stage B's load terms kept alone (a trial not taken)
     - dint_top
     - eco
     - -96.9 ps
     - -134 ns
     - +8.2 ps fast
     -
     - 0
     -
   * - top_closure, stage B's kept nets and the trimmed partition, late ends sized and skewed (1a29375), on the sign-off extraction
     - dint_top
     - hold
     - +10.0 ps
     - 0
     - +4.8 ps fast
     -
     - 0
     -
   * - release 1.1 (b9b015a), clean-checkout ``make signoff``, sign-off timing
     - dint_top
     - hold
     - +0.8 ps
     - 0
     - +8.2 ps fast
     -
     - 0
     - 79,778
   * - top_closure, partition taps balanced on global routes, top built against the new views
       (9773119), flat timing
     - dint_top
     - hold
     - -27.3 ps flat
     - -180.5 ps flat
     - +9.2 ps slow, flat
     -
     - 0
     -
   * - release 1.2 (67e5107), clean build, sign-off timing
     - dint_channel
     - eco
     - +12.3 ps
     - 0
     - +3.8 ps typical
     -
     - 0
     - 37,511
   * - release 1.2 (67e5107), clean build, sign-off timing; decoder outputs with the flat share
       (c7c43a2)
     - dint_top
     - hold
     - +18.9 ps
     - 0
     - +1.7 ps fast
     -
     - 0
     - 79,080
   * - outer_budgets, build 1: outer budgets from release 1.2's group slacks (7ffd9f1), sign-off timing
     - dint_top
     - hold
     - -11.2 ps
     - -1,091 ps
     -
     -
     - 0
     -
   * - outer_budgets, build 2: always-on taps of at most 36 um (3ef32c9), sign-off timing
     - dint_top
     - hold
     - -4.6 ps
     - -4.6 ps
     -
     -
     - 0
     -
   * - outer_budgets, build 2's hold layout with the vt stage's swaps, sign-off timing
     - dint_top
     - vt
     - +0.7 ps
     - 0
     - +7.0 ps
     -
     - 0
     -
   * - outer_budgets, build 3: budgets by class (96983c9) and the vt stage (d22e324), sign-off timing
     - dint_channel
     - eco
     - +9.9 ps
     - 0
     - +4.1 ps fast
     -
     - 1 DRC marker
     - 39,181
   * - outer_budgets, build 3, sign-off timing
     - dint_top
     - vt
     - +2.6 ps
     - 0
     - +9.6 ps fast
     -
     - 0
     - 79,929
   * - outer_budgets, build 4: partition tree with centres at the halves' middles (6143f7c), eco stage
     - dint_channel
     - eco
     - +4.8 ps
     - 0
     - +5.1 ps fast
     -
     - 0
     -
   * - outer_budgets, build 5: centres at the middle, early leaves delayed (f3dcc1b, 222e295), sign-off
     - dint_channel
     - eco
     - +5.5 ps
     - 0
     - +3.8 ps fast
     -
     - 0
     - 39,254
   * - outer_budgets, build 5, hold stage on the sign-off extraction
     - dint_top
     - hold
     - -16.8 ps
     - -4,019 ps
     - +6.3 ps fast
     -
     -
     -
   * - outer_budgets, build 6: decoder ports' window at placement, scan flop sizes (807e3c7), vt stage
     - dint_top
     - vt
     - +10.7 ps
     - 0
     - +4.9 ps fast
     -
     - 0
     -
   * - outer_budgets, build 7: scan outputs' hold left to the hold stage (4f4befc), sign-off timing
     - dint_top
     - vt
     - +18.6 ps
     - 0
     - +0.7 ps fast
     -
     - 0
     - 77,616
   * - outer_budgets, build 8: dec_ready ends padded for flat timing (07364e0), sign-off timing
     - dint_top
     - vt
     - +18.6 ps
     - 0
     - +0.7 ps fast
     -
     - 0
     - 77,617
   * - outer_budgets, build 9: GDS without time stamps (1828068), partition sign-off timing
     - dint_channel
     - eco
     - +5.5 ps
     - 0
     - +3.8 ps fast
     -
     - 0
     - 39,254
   * - outer_budgets, build 9, top sign-off timing
     - dint_top
     - vt
     - +18.6 ps
     - 0
     - +0.7 ps fast
     -
     - 0
     - 77,617

Records: ``first_synthesis.rst``, ``input_port_registers.rst``, ``channel_placement.rst``,
``channel_route.rst``, ``channel_outline.rst``, ``top_closure.rst``, ``release_1_0.rst``, ``release_1_1.rst``, ``release_1_2.rst``, ``outer_budgets.rst``, ``top_ir.rst``,
``insertion.rst``, ``flat_timing.rst``, ``top_placement.rst``, ``top_route.rst``, ``mutants.rst``,
``measurements.rst``, and excerpts of the sign-off reports in ``signoff_excerpts.rst``;
``signoff.csv`` holds the sign-off command's recorded figures. Pictures: ``dint_channel_place.png`` and ``dint_top_place.png`` of the placed levels, and
``dint_channel_route.png`` and ``dint_top_route.png`` of the routed ones, and ``dint_top_units.png`` of
the top's units and clock trunk.
