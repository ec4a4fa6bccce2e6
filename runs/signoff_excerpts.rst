Sign-off excerpts
=================

Lines from the sign-off command on the routed levels of the build that the README names.

Partition
---------

The whole run on the final database, with ``--record`` (``runs/signoff.csv``), repeated in this pass
on the GDS that the changed merge script streams. It took 18 minutes and reads SIGNOFF OPEN: 27
checks pass, and the port-register skew misses, listed in signoff/pending, are its only open items.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  design       14 of 14 items passed, 38 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  macros       7 of 7 items passed, 53 s
    PASS  crossings    2 of 2 items passed, 137 s
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  coverage     3 of 3 items passed, 272 s
    PASS  lvs          7 of 7 items passed, 291 s
    PASS  bench        15 of 15 items passed, 321 s
    PASS  parasitics   3 of 3 items passed, 367 s
    PASS  electrical   13 of 13 items passed, 368 s
    PASS  corners      11 of 11 items passed, 369 s
    PASS  slack        36 of 36 items passed, 371 s
    PASS  rtl          6 of 6 items passed, 392 s
    PASS  routing      6 of 6 items passed, 464 s
    PASS  exceptions   3 of 3 items passed, 774 s
    FAIL  clocks       8 of 10 items passed, 775 s
    PASS  constrained  19 of 19 items passed, 778 s
    PASS  drc          3 of 3 items passed, 779 s
    PASS  sdc          20 of 20 items passed, 779 s
    PASS  mutants      2 of 2 items passed, 1019 s
    PASS  gatesim      24 of 24 items passed, 1022 s
    PASS  power        3 of 3 items passed, 1368 s
    PASS  ir           2 of 2 items passed, 1482 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
            fail port_skew/func/SS/core_clk: 0.058602 ns (at most 0.034875), u_input.skid_data[1]$_DFF_P_/CLK at 0.3246, mean 0.266; 8 of 655 port registers over
            fail port_skew/func/FF/core_clk: 0.04028 ns (at most 0.034875), u_input.profiles_q[12]$_DFF_P_/CLK at 0.1418, mean 0.1821; 4 of 655 port registers over
    SIGNOFF FAIL dint_channel (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of that run: setup slack +7.5 ps, hold slack +5.1 ps, clock latency 266 ps and skew 85.8 ps at
the slow corner, static IR drop 1.05% on VDD and 0.98% on VSS (limit 1.5% a level), 63.0 mW.

Top
---

The top after the RTL changes and the SLVT trunk, through every check but bench, mutants and DRC
(``--only``, build/so/top_s5, 15 minutes). The bench (``--only lock,design,bench``) and the mutants
(``--only mutants``) ran on the same RTL on their own; DRC of the top was left out for time, as a
deck run over the whole die takes longer than this pass had left. The verdict reads FAIL: the slack
misses below, the pending rows that no longer had a miss under them (since removed), the levels
check, which wants the partition run on the GDS that the top merges (the merge script changed, so
the partition GDS was streamed again), the goals, which need the bench in the same run, and the
record, which needs a whole run with ``--record``.

::

    PASS  gatesim      24 of 24 items passed, 392 s
    PASS  power        4 of 4 items passed, 459 s
    PASS  ir           2 of 2 items passed, 783 s
    PASS  routing      6 of 6 items passed, 847 s
    PASS  clocks       16 of 16 items passed, 906 s
    PASS  sdc          21 of 21 items passed, 908 s
    lvs gds/cells pass 0 cells differ between the GDS and the database
    lvs shorts pass 0 shorts
    lvs opens pass 0 of 58925 nets open
    ir drop/VDD pass 0.82357 % (at most 1.5), 5.76 mV at clkbuf_leaf_7_clock_trunk_spine_out
    ir drop/VSS pass 0.64886 % (at most 1.5), 4.54 mV at clkbuf_leaf_9_clock_trunk_spine_out
    clocks port_skew/func/SS/core_clk pass 0.01459 ns (at most 0.034875); 0 of 1852 port registers over
    fail setup/func/SS: -0.072155 ns (at least 0), dm_valid[0] to gen_channel[0].u_channel/dm_valid;
         439 of 21471 endpoints miss, by 12.17 ns in all
    fail hold/func/FF: -0.001531 ns (at least 0), dec_ready[0] to
         u_collector.gen_port[0].u_stage_b.gen_group[0].out_part[0]$_DFFE_PP_/D; 2 of 21467 endpoints miss
    fail slew/func/SS: 8 pins over; worst dm_ready[0] 0.1695 ns (at most 0.15)
    fail port_buffers: 802 ports meet logic with no buffer or pad between

Figures of that run: setup slack -72.2 ps, hold slack -1.5 ps, 22.93 mW on the workload at the
typical corner, coverage 100% of 1,057 lines and 397 branches. The LVS check now traces the merged
GDS: the merge had dropped the partition's kit cells and vias, and copies them since. The minimum
period at the partition clock pins, which the views now take from the timer, passes.

After the partition's run, a short run of the top (``--only lock,design,bench,levels,goals``,
build/so/top_s6) read the levels check OPEN, since the partition's own run is OPEN on listed items,
and passed the bench and the goals.
