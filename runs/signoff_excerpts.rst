Sign-off excerpts
=================

Lines from the sign-off command on the routed levels of the build that the README names (commit
5acdb6a for the layout, with the pending rows and sign-off configuration of the commits after it). Each
is a whole run with ``--record``, whose figures stand in ``runs/signoff.csv``. Notes and the figure
lines are left out.

Partition
---------

The first whole run of this build (``-j 6``, 39 minutes) passed every check but one: its DRC found no
marker under the pending row ``dint_channel:drc:rule/V0.M1.AUX.3``, which fails a run as a stale row.
The row was removed and the run repeated (``-j 4``, into a folder of its own so that the top's run,
which reads the partition's default folder, was not disturbed):

::

    signoff 1.6d: dint_channel (block, asap7); logs in build/signoff_channel_pass
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  lvs          7 of 7 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  rtl          6 of 6 items passed, 286 s
    PASS  crossings    2 of 2 items passed, 307 s
    PASS  parasitics   3 of 3 items passed, 731 s
    PASS  electrical   13 of 13 items passed, 731 s
    PASS  slack        36 of 36 items passed, 733 s
    PASS  corners      11 of 11 items passed, 733 s
    PASS  macros       7 of 7 items passed, 737 s
    PASS  routing      6 of 6 items passed, 1170 s
    PASS  coverage     3 of 3 items passed, 1216 s
    PASS  power        3 of 3 items passed, 1474 s
    PASS  exceptions   3 of 3 items passed, 1572 s
    PASS  constrained  19 of 19 items passed, 1572 s
    PASS  clocks       10 of 10 items passed, 1572 s
    PASS  sdc          20 of 20 items passed, 1573 s
    PASS  ir           2 of 2 items passed, 1824 s
    PASS  bench        15 of 15 items passed, 1837 s
    PASS  drc          3 of 3 items passed, 2385 s
    PASS  gatesim      24 of 24 items passed, 2413 s
    PASS  mutants      2 of 2 items passed, 2602 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dint_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of that run: setup slack +12.4 ps at SS and hold slack +7.6 ps, port registers within 27.5 ps
of the mean at SS, 20.1 ps at TT and 29.3 ps at FF (limit 34.9 ps), IR 0.91% on VDD and 0.76% on VSS
(limit 1.5% a level), 62.2 mW, die area 26,793 um2 (goal at most 26,800), coverage 100% of 802 lines
and 325 branches, mutants 26 of 30 and 18 of 20. The deck found no marker outside the rules that stock
blocks also break.

Top
---

The whole run (``-j 8``, with ``--record``) was still in its DRC check, at about 400 of its 637 windows,
when this record was landed, so it gave no verdict and wrote no figures; the ``dint_top`` rows of
``runs/signoff.csv`` are still those of the earlier build (commit 0d7abf3). The lines it had printed
by then:

::

    signoff 1.6d: dint_top (block, asap7); logs in build/signoff/dint_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 53 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 72 s
    PASS  design       14 of 14 items passed, 128 s
    PASS  placement    4 of 4 items passed, 129 s
    PASS  coverage     3 of 3 items passed, 138 s
    PASS  crossings    5 of 5 items passed, 172 s
    PASS  rtl          6 of 6 items passed, 247 s
    PASS  equiv        6 of 6 items passed, 479 s
    PASS  parasitics   3 of 3 items passed, 559 s
    PASS  electrical   13 of 13 items passed, 563 s
    PASS  corners      11 of 11 items passed, 567 s
    FAIL  slack        38 of 42 items passed, 567 s
            fail hold/func/FF: -0.00904 ns (at least 0), gen_counter[16].u_counter.count[16]$_DFF_P_/QN to gen_counter[15].u_counter.count[17]$_DFF_P_/SI; 6 of 32865 endpoints miss, by 0.02311 ns in all
            fail hold/shift/FF: -0.00904 ns (at least 0), gen_counter[16].u_counter.count[16]$_DFF_P_/QN to gen_counter[15].u_counter.count[17]$_DFF_P_/SI; 6 of 32865 endpoints miss, by 0.02311 ns in all
            fail setup/func/SS: -0.055521 ns (at least 0), dm_data[227] to gen_channel[2].u_channel/dm_data[59]; 1587 of 32869 endpoints miss, by 28.48 ns in all [open: the dm_ inputs, cw_data of row 0 into A0 and stage B paths; see dint_top/flow/eco_setup]
            fail output_setup/func/SS: -0.002807 ns (at least 0), u_collector.gen_port[1].u_stage_b.gen_group[2].out_part[0]$_DFFE_PP_/QN to dec_data[560]; 1 of 1847 endpoints miss, by 0.002807 ns in all [open: dec_data outputs from stage B's output registers, placed without regions; see dint_top/flow/eco_setup]
    PASS  bench        16 of 16 items passed, 570 s
    PASS  grid         7 of 7 items passed, 645 s
    PASS  macros       7 of 7 items passed, 734 s
    PASS  power        4 of 4 items passed, 922 s
    PASS  lvs          7 of 7 items passed, 1099 s
    PASS  gatesim      24 of 24 items passed, 1157 s
    PASS  exceptions   3 of 3 items passed, 1686 s
    PASS  clocks       16 of 16 items passed, 1687 s
    PASS  constrained  19 of 19 items passed, 1687 s
    PASS  sdc          21 of 21 items passed, 1690 s
    PASS  routing      6 of 6 items passed, 2156 s
    PASS  ir           2 of 2 items passed, 2168 s
    PASS  mutants      2 of 2 items passed, 3680 s

Figures read from that run: setup -55.5 ps at SS on 1,587 endpoints (TNS -28.5 ns), output setup
-2.8 ps on one ``dec_data`` output, hold -9.0 ps at FF on six counter scan paths, and every other timing
item met. The port buffer check, which had found 801 unbuffered ports, passes. IR reads 1.04% on VDD
and 1.13% on VSS in the run's ``ir/VDD.log`` and ``ir/VSS.log`` (limit 1.5%, 5.12% and 5.14% before).
Mutants pass at both bars. DRC and the checks after it were not read.
