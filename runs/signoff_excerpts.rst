Sign-off excerpts
=================

Lines from the sign-off command on the routed levels of the build that the README names. Each is a
whole run with ``--record``, whose figures stand in ``runs/signoff.csv``.

Partition
---------

The run took 36 minutes (``-j 6``) and reads SIGNOFF PASS.

::

    signoff 1.6d: dint_channel (block, asap7); logs in build/signoff/dint_channel
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 18 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    6 of 6 items passed, 21 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  design       14 of 14 items passed, 32 s
    PASS  crossings    2 of 2 items passed, 85 s
    PASS  lvs          7 of 7 items passed, 110 s
    PASS  parasitics   3 of 3 items passed, 324 s
    PASS  electrical   13 of 13 items passed, 324 s
    PASS  slack        36 of 36 items passed, 325 s
    PASS  corners      11 of 11 items passed, 325 s
    PASS  macros       7 of 7 items passed, 365 s
    PASS  equiv        6 of 6 items passed, 392 s
    PASS  coverage     3 of 3 items passed, 450 s
    PASS  bench        15 of 15 items passed, 598 s
    PASS  exceptions   3 of 3 items passed, 639 s
    PASS  constrained  19 of 19 items passed, 640 s
    PASS  clocks       10 of 10 items passed, 640 s
    PASS  sdc          20 of 20 items passed, 641 s
    PASS  routing      6 of 6 items passed, 962 s
    PASS  rtl          6 of 6 items passed, 1257 s
    PASS  power        3 of 3 items passed, 1445 s
    PASS  drc          3 of 3 items passed, 1740 s
    PASS  ir           2 of 2 items passed, 1786 s
    PASS  gatesim      24 of 24 items passed, 2077 s
    PASS  mutants      2 of 2 items passed, 2152 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dint_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of that run: setup slack +13.0 ps at SS and hold slack +4.9 ps at FF, port registers within
22.7 ps of the mean at SS, 21.2 ps at TT and 26.1 ps at FF (limit 34.9 ps), static IR drop 1.05% on
VDD and 1.00% on VSS (limit 1.5% a level), 63.0 mW, coverage 100% of 802 lines and 321 branches,
mutants 26 of 30 and 18 of 20. The deck ran on 59 of the die's 294 windows and found no marker
outside the rules that stock blocks also break.

Top
---

The run took 54 minutes (``-j 14``), after the partition's eco stage had removed the supply vias at
the SRAM pin edge, and reads SIGNOFF FAIL. Its DRC found no marker beyond a stock block's; it fails
only because the pending row for the M4 spacing markers had nothing left under it, and that row has
since been removed. The run was not repeated without it. Slack, IR and the port buffers read OPEN
under their rows in ``signoff/pending``. Long lines are cut.

::

    signoff 1.6d: dint_top (block, asap7); logs in build/signoff/dint_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 43 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  placement    4 of 4 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 97 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  bench        16 of 16 items passed, 125 s
    PASS  crossings    5 of 5 items passed, 128 s
    PASS  rtl          6 of 6 items passed, 155 s
    PASS  parasitics   3 of 3 items passed, 301 s
    OPEN  electrical   12 of 13 items passed, 301 s
            fail port_buffers: 801 ports meet logic with no buffer or pad between: ahb_addr[0], ahb_addr[10], ahb_addr[11], ahb_addr[1], ahb_addr[9] and 796 more
    OPEN  slack        40 of 42 items passed, 304 s
            fail setup/func/SS: -0.068616 ns (at least 0), dm_valid[6] to gen_channel[6].u_channel/dm_valid; 1457 of 21471 endpoints miss, by 26.68 ns in all
            fail output_setup/func/SS: -0.009192 ns (at least 0), u_collector.gen_port[1].u_stage_b.gen_group[2].out_part[31]$_DFFE_PP_/QN to dec_data[591]; 2 of 1847 endpoints miss, by 0.016...
    PASS  corners      11 of 11 items passed, 304 s
    PASS  grid         7 of 7 items passed, 394 s
    PASS  macros       7 of 7 items passed, 517 s
    PASS  gatesim      24 of 24 items passed, 578 s
    PASS  power        4 of 4 items passed, 661 s
    PASS  lvs          7 of 7 items passed, 1098 s
    OPEN  ir           0 of 2 items passed, 1141 s
            fail drop/VDD: 5.1156 % (at most 1.5), 35.8 mV at gen_channel[7].u_channel (388.176, 506.195)
            fail drop/VSS: 5.1444 % (at most 1.5), 36 mV at gen_channel[5].u_channel (388.078, 361.424)
    PASS  routing      6 of 6 items passed, 1372 s
    PASS  exceptions   3 of 3 items passed, 1414 s
    PASS  clocks       16 of 16 items passed, 1415 s
    PASS  constrained  19 of 19 items passed, 1415 s
    PASS  sdc          21 of 21 items passed, 1418 s
    PASS  mutants      2 of 2 items passed, 2479 s
    FAIL  drc          3 of 4 items passed, 3202 s
            fail pending/rule/M4.S.2: nothing fails under the pending row dint_top:drc:rule/M4.S.2: remove the row
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dint_top (not signed off): 25 passed; failed: drc; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Figures of that run: setup slack -68.6 ps at SS on ``dm_valid[6]`` (1,457 of 21,471 endpoints,
-26.68 ns in all), output setup -9.2 ps on two ``dec_data`` outputs, hold slack +2.6 ps at FF on the
``dm_data`` inputs, static IR drop 5.12% on VDD and 5.14% on VSS at the partitions' supply terminals,
527.7 mW, coverage 100% of 1,057 lines and 397 branches, mutants 28 of 30 and 14 of 20. The deck ran
on 674 of the die's 3,366 windows. On the same windows the build with full via stacks at the
partitions read 523 markers of M6.W.2 and 102 of V7.M7.EN.1, and the build before the via removal
62 of M4.S.2.
