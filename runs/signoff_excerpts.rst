Sign-off excerpts
=================

Lines from the sign-off command in the run of release 1.0: one ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a clean clone of commit c8d8c7a with an empty build folder
(runs/release_1_0.rst). Each level's run is whole and recorded; its figures stand in
``runs/signoff.csv``. Notes are left out. ``lock`` is not applicable in a clean clone, which has no
locked limits beside it to compare.

Partition
---------

::

    signoff 1.6d: dint_channel (block, asap7); logs in build/signoff/dint_channel
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  crossings    2 of 2 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 139 s
    PASS  lvs          7 of 7 items passed, 218 s
    PASS  bench        15 of 15 items passed, 339 s
    PASS  parasitics   3 of 3 items passed, 354 s
    PASS  electrical   13 of 13 items passed, 354 s
    PASS  slack        36 of 36 items passed, 356 s
    PASS  corners      11 of 11 items passed, 356 s
    PASS  macros       7 of 7 items passed, 441 s
    PASS  rtl          6 of 6 items passed, 497 s
    PASS  routing      6 of 6 items passed, 576 s
    PASS  exceptions   3 of 3 items passed, 831 s
    PASS  constrained  19 of 19 items passed, 832 s
    PASS  clocks       10 of 10 items passed, 832 s
    PASS  sdc          20 of 20 items passed, 833 s
    PASS  coverage     3 of 3 items passed, 1357 s
    PASS  power        3 of 3 items passed, 1384 s
    PASS  drc          3 of 3 items passed, 1405 s
    PASS  ir           2 of 2 items passed, 1525 s
    PASS  mutants      2 of 2 items passed, 1768 s
    PASS  gatesim      24 of 24 items passed, 1770 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dint_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures of that run: setup slack +12.4 ps at SS and hold slack +7.6 ps at FF, port registers within
27.5 ps of the mean at SS, 20.1 ps at TT and 29.3 ps at FF (limit 34.9 ps), IR 0.91% on VDD and 0.76%
on VSS (limit 1.5% a level), 62.2 mW, die area 26,793 um2 (goal at most 26,800), coverage 100% of lines
and branches, mutants 26 of 30 and 18 of 20. The deck found no marker outside the rules that stock
blocks also break.

Top
---

::

    signoff 1.6d: dint_top (block, asap7); logs in build/signoff/dint_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 48 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 58 s
    PASS  placement    4 of 4 items passed, 84 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  crossings    5 of 5 items passed, 147 s
    PASS  rtl          6 of 6 items passed, 312 s
    PASS  bench        16 of 16 items passed, 342 s
    PASS  grid         7 of 7 items passed, 438 s
    PASS  parasitics   3 of 3 items passed, 471 s
    PASS  electrical   13 of 13 items passed, 473 s
    PASS  corners      11 of 11 items passed, 477 s
    OPEN  slack        40 of 42 items passed, 479 s
            fail setup/func/SS: -0.055521 ns (at least 0), dm_data[227] to gen_channel[2].u_channel/dm_data[59];
         1589 of 32869 endpoints miss, by 28.53 ns in all [open: -55.5 ps, 1,587 endpoints (TNS -28.5 ns), from dm_data[227] into partition 2 and on cw_data of row 0 into A0 and stage B paths;
         see dint_top/flow/eco_setup]
            fail output_setup/func/SS: -0.002807 ns (at least 0), u_collector.gen_port[1].u_stage_b.gen_group[2].out_part[0]$_DFFE_PP_/QN to dec_data[560];
         1 of 1847 endpoints miss, by 0.002807 ns in all [open: -2.8 ps on one dec_data output from stage B's output register of port 1, placed without regions;
         see dint_top/flow/eco_setup]
    PASS  macros       7 of 7 items passed, 480 s
    PASS  power        4 of 4 items passed, 819 s
    PASS  lvs          7 of 7 items passed, 1100 s
    PASS  gatesim      24 of 24 items passed, 1613 s
    PASS  exceptions   3 of 3 items passed, 1630 s
    PASS  clocks       16 of 16 items passed, 1631 s
    PASS  constrained  19 of 19 items passed, 1632 s
    PASS  sdc          21 of 21 items passed, 1634 s
    PASS  ir           2 of 2 items passed, 2141 s
    PASS  routing      6 of 6 items passed, 2286 s
    PASS  mutants      2 of 2 items passed, 3863 s
    PASS  drc          3 of 3 items passed, 5067 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dint_top (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

Figures of that run: setup slack -55.5 ps at SS on 1,589 of 32,869 endpoints (TNS -28.5 ns) and -2.8
ps on one ``dec_data`` output, both listed; hold slack +3.6 ps at FF and +15.8 ps at SS in both modes;
port registers within 13.3 ps of the mean at SS, 10.9 ps at TT and 9.6 ps at FF; clock slew 42.6 ps;
0 ports without a buffer; IR 1.04% on VDD and 1.13% on VSS, with each partition at the 62.18 mW of its
own run; 527.9 mW at full load; DRC without violations on 637 windows; mutants 27 of 30 (one more
proved equivalent) and 14 of 20; coverage 100% of lines and branches.

After the release, a timing run of the sign-off command (``--only timing``) on the layout of commit
36687eb, whose hold stage resizes the buffers on late decoder outputs, read:

::

    FAIL  slack        41 of 43 items passed, 496 s
          fail pending/output_setup/func/SS: nothing fails under the pending row
               dint_top:slack:output_setup/func/SS: remove the row
          fail setup/func/SS: -0.057509 ns (at least 0), dm_data[227] to gen_channel[2].u_channel/dm_data[59];
               1659 of 32869 endpoints miss, by 31.74 ns in all

The output row was removed in that commit.
