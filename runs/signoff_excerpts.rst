Sign-off excerpts
=================

Lines from the sign-off command, notes and figure lines left out, in two sets of runs. The first is
the build of commit 7063981 (runs/outer_budgets.rst), which is not signed off: each level's run is
whole and recorded with ``--record``, in the working checkout with the locked limits beside it. The
partition's run predates the row of its DRC marker in ``signoff/pending``, so it reads FAIL where a
run with that row reads OPEN. The second set is release 1.2, in a clean clone of commit 67e5107 built
with ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` (runs/release_1_2.rst); there
the top's lines come from ``signoff run signoff/dint_top.toml -j 8 --record`` in the same clone,
run again after the first was killed for want of memory, and ``lock`` is not applicable, as a clean
clone has no locked limits beside it.

Partition, build of commit 7063981
----------------------------------

::

    signoff 1.6d: dint_channel (block, asap7); logs in build/signoff/dint_channel
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 25 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    6 of 6 items passed, 35 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  crossings    2 of 2 items passed, 148 s
    PASS  lvs          7 of 7 items passed, 192 s
    PASS  equiv        6 of 6 items passed, 567 s
    PASS  parasitics   3 of 3 items passed, 735 s
    PASS  electrical   13 of 13 items passed, 735 s
    PASS  corners      11 of 11 items passed, 735 s
    PASS  slack        36 of 36 items passed, 736 s
    PASS  coverage     3 of 3 items passed, 842 s
    PASS  exceptions   3 of 3 items passed, 1180 s
    PASS  constrained  19 of 19 items passed, 1180 s
    PASS  clocks       10 of 10 items passed, 1181 s
    PASS  sdc          20 of 20 items passed, 1181 s
    PASS  macros       7 of 7 items passed, 1226 s
    PASS  rtl          6 of 6 items passed, 1330 s
    PASS  bench        15 of 15 items passed, 1334 s
    PASS  routing      6 of 6 items passed, 1422 s
    PASS  power        3 of 3 items passed, 1649 s
    PASS  ir           2 of 2 items passed, 2028 s
    PASS  gatesim      24 of 24 items passed, 2154 s
    FAIL  drc          3 of 4 items passed, 2220 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (70.21, 11.21) in dint_channel; stock blocks have none
    PASS  mutants      2 of 2 items passed, 2386 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dint_channel (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, build of commit 7063981
----------------------------

::

    signoff 1.6d: dint_top (block, asap7); logs in build/signoff/dint_top
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 48 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  placement    4 of 4 items passed, 126 s
    PASS  crossings    5 of 5 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  rtl          6 of 6 items passed, 422 s
    PASS  coverage     3 of 3 items passed, 493 s
    PASS  bench        16 of 16 items passed, 575 s
    PASS  parasitics   3 of 3 items passed, 603 s
    PASS  electrical   13 of 13 items passed, 603 s
    PASS  slack        42 of 42 items passed, 611 s
    PASS  corners      11 of 11 items passed, 611 s
    PASS  grid         7 of 7 items passed, 630 s
    PASS  lvs          7 of 7 items passed, 1020 s
    PASS  macros       7 of 7 items passed, 1254 s
    PASS  power        4 of 4 items passed, 1360 s
    PASS  exceptions   3 of 3 items passed, 1700 s
    PASS  clocks       16 of 16 items passed, 1700 s
    PASS  constrained  19 of 19 items passed, 1700 s
    PASS  sdc          21 of 21 items passed, 1702 s
    PASS  routing      6 of 6 items passed, 2174 s
    PASS  gatesim      24 of 24 items passed, 2318 s
    PASS  ir           2 of 2 items passed, 2650 s
    PASS  mutants      2 of 2 items passed, 4667 s
    PASS  drc          3 of 3 items passed, 6295 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail dint_channel: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dint_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Release 1.2, partition
----------------------

::

    signoff 1.6d: dint_channel (block, asap7); logs in build/signoff/dint_channel
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    6 of 6 items passed, 23 s
    PASS  grid         7 of 7 items passed, 25 s
    PASS  design       14 of 14 items passed, 35 s
    PASS  crossings    2 of 2 items passed, 66 s
    PASS  macros       7 of 7 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  lvs          7 of 7 items passed, 184 s
    PASS  electrical   13 of 13 items passed, 298 s
    PASS  parasitics   3 of 3 items passed, 302 s
    PASS  corners      11 of 11 items passed, 302 s
    PASS  slack        36 of 36 items passed, 303 s
    PASS  rtl          6 of 6 items passed, 314 s
    PASS  routing      6 of 6 items passed, 331 s
    PASS  bench        15 of 15 items passed, 609 s
    PASS  exceptions   3 of 3 items passed, 612 s
    PASS  constrained  19 of 19 items passed, 612 s
    PASS  clocks       10 of 10 items passed, 612 s
    PASS  sdc          20 of 20 items passed, 613 s
    PASS  drc          3 of 3 items passed, 1010 s
    PASS  power        3 of 3 items passed, 1026 s
    PASS  ir           2 of 2 items passed, 1124 s
    PASS  gatesim      24 of 24 items passed, 1152 s
    PASS  mutants      2 of 2 items passed, 1220 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dint_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Release 1.2, top
----------------

::

    signoff 1.6d: dint_top (block, asap7); logs in build/signoff/dint_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 30 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 44 s
    PASS  coverage     3 of 3 items passed, 85 s
    PASS  placement    4 of 4 items passed, 91 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  crossings    5 of 5 items passed, 128 s
    PASS  rtl          6 of 6 items passed, 228 s
    PASS  bench        16 of 16 items passed, 350 s
    PASS  grid         7 of 7 items passed, 352 s
    PASS  equiv        6 of 6 items passed, 356 s
    PASS  parasitics   3 of 3 items passed, 378 s
    PASS  electrical   13 of 13 items passed, 380 s
    PASS  corners      11 of 11 items passed, 383 s
    PASS  slack        42 of 42 items passed, 384 s
    PASS  macros       7 of 7 items passed, 448 s
    PASS  power        4 of 4 items passed, 681 s
    PASS  lvs          7 of 7 items passed, 790 s
    PASS  gatesim      24 of 24 items passed, 852 s
    PASS  exceptions   3 of 3 items passed, 1191 s
    PASS  constrained  19 of 19 items passed, 1191 s
    PASS  clocks       16 of 16 items passed, 1191 s
    PASS  sdc          21 of 21 items passed, 1193 s
    PASS  routing      6 of 6 items passed, 1493 s
    PASS  ir           2 of 2 items passed, 1587 s
    PASS  mutants      2 of 2 items passed, 3040 s
    PASS  drc          3 of 3 items passed, 3687 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dint_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
