Sign-off excerpts
=================

Lines from the sign-off command on the routed levels of the build that the README names. Each is a
whole run with ``--record``, whose figures stand in ``runs/signoff.csv``.

Partition
---------

The run took 28 minutes (``-j 6``) and reads SIGNOFF PASS.

::

    signoff 1.6d: dint_channel (block, asap7); logs in build/signoff/dint_channel
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  lvs          7 of 7 items passed, 140 s
    PASS  crossings    2 of 2 items passed, 267 s
    PASS  rtl          6 of 6 items passed, 313 s
    PASS  routing      6 of 6 items passed, 364 s
    PASS  macros       7 of 7 items passed, 364 s
    PASS  coverage     3 of 3 items passed, 449 s
    PASS  parasitics   3 of 3 items passed, 515 s
    PASS  electrical   13 of 13 items passed, 515 s
    PASS  slack        36 of 36 items passed, 516 s
    PASS  corners      11 of 11 items passed, 516 s
    PASS  bench        15 of 15 items passed, 735 s
    PASS  exceptions   3 of 3 items passed, 833 s
    PASS  clocks       10 of 10 items passed, 834 s
    PASS  constrained  19 of 19 items passed, 834 s
    PASS  sdc          20 of 20 items passed, 835 s
    PASS  power        3 of 3 items passed, 1305 s
    PASS  ir           2 of 2 items passed, 1501 s
    PASS  drc          3 of 3 items passed, 1538 s
    PASS  gatesim      24 of 24 items passed, 1559 s
    PASS  mutants      2 of 2 items passed, 1646 s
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

The run took 50 minutes (``-j 12``) and reads SIGNOFF FAIL. The pending rows at the time of the run
still carried the previous build's figures, and the output setup, IR and DRC rows were added after
it, with the figures below; ``signoff/pending`` gives each reason. Long lines are cut.

::

    signoff 1.6d: dint_top (block, asap7); logs in build/signoff/dint_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 67 s
    PASS  crossings    5 of 5 items passed, 101 s
    PASS  bench        16 of 16 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  rtl          6 of 6 items passed, 147 s
    PASS  parasitics   3 of 3 items passed, 238 s
    OPEN  electrical   12 of 13 items passed, 238 s
            fail port_buffers: 801 ports meet logic with no buffer or pad between: ahb_addr[0], ahb_addr[10], ahb_addr[11], ahb_addr[1], ahb_addr[9] and 796 more
    PASS  corners      11 of 11 items passed, 247 s
    FAIL  slack        40 of 42 items passed, 247 s
            fail output_setup/func/SS: -0.009192 ns (at least 0), u_collector.gen_port[1].u_stage_b.gen_group[2].out_part[31]$_DFFE_PP_/QN to dec_data[591]; 2 of 1847 endpoints miss, by 0.016...
            fail setup/func/SS: -0.068616 ns (at least 0), dm_valid[6] to gen_channel[6].u_channel/dm_valid; 1457 of 21471 endpoints miss, by 26.68 ns in all
    PASS  grid         7 of 7 items passed, 280 s
    PASS  macros       7 of 7 items passed, 458 s
    PASS  gatesim      24 of 24 items passed, 557 s
    PASS  power        4 of 4 items passed, 593 s
    PASS  lvs          7 of 7 items passed, 1014 s
    FAIL  ir           0 of 2 items passed, 1059 s
            fail drop/VDD: 5.1156 % (at most 1.5), 35.8 mV at gen_channel[7].u_channel (388.176, 506.195)
            fail drop/VSS: 5.1444 % (at most 1.5), 36 mV at gen_channel[5].u_channel (388.078, 361.424)
    PASS  exceptions   3 of 3 items passed, 1198 s
    PASS  clocks       16 of 16 items passed, 1198 s
    PASS  constrained  19 of 19 items passed, 1198 s
    PASS  sdc          21 of 21 items passed, 1201 s
    PASS  routing      6 of 6 items passed, 1238 s
    PASS  mutants      2 of 2 items passed, 2409 s
    FAIL  drc          3 of 4 items passed, 2972 s
            fail rule/M4.S.2: 62 of 'Min. horizontal spacing between M4 : 40nm' at (77.91, 300.10) in dint_top, (77.95, 300.10) in dint_top, (77.91, 304.71) in dint_top and 59 more; stock blo...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dint_top (not signed off): 25 passed; failed: ir, drc, slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Figures of that run: setup slack -68.6 ps at SS on ``dm_valid[6]`` (1,457 of 21,471 endpoints,
-26.68 ns in all), output setup -9.2 ps on two ``dec_data`` outputs, hold slack +2.6 ps at FF on the
``dm_data`` inputs, static IR drop 5.12% on VDD and 5.14% on VSS at the partitions' supply terminals,
527.7 mW, coverage 100% of 1,057 lines and 397 branches, mutants 28 of 30 and 14 of 20. The deck ran
on 674 of the die's 3,366 windows; the rules that the six-row stacks cleared (M6.W.2, V7.M7.EN.1)
read no markers on those windows, where the build with full stacks at the partitions read 523
and 102.

With the new pending rows, a short run on the same build (``--only lock,slack,electrical,ir``,
build/so_check) reads slack, electrical and IR OPEN, each item under its row. The DRC row was not
run again, as the deck alone takes about 50 minutes here.
