Sign-off excerpts
=================

Lines from the sign-off command, notes and figure lines left out, in two sets of runs. The first is
build 9 (runs/outer_budgets.rst): both levels' runs in the working checkout at commit 1828068, each run
whole with ``--record`` and the locked limits beside it; the top's is its second run, repeated once the
row of build 8 was out of ``signoff/pending``. The second set is release 1.2, in a clean clone of
commit 67e5107 built with ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
(runs/release_1_2.rst); there the top's lines come from ``signoff run signoff/dint_top.toml -j 8
--record`` in the same clone, run again after the first was killed for want of memory, and ``lock`` is
not applicable, as a clean clone has no locked limits beside it.

Partition, build 9
------------------

::

    signoff 1.6d: dint_channel (block, asap7); logs in build/signoff/dint_channel
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  crossings    2 of 2 items passed, 137 s
    PASS  lvs          7 of 7 items passed, 193 s
    PASS  macros       7 of 7 items passed, 217 s
    PASS  rtl          6 of 6 items passed, 301 s
    PASS  coverage     3 of 3 items passed, 304 s
    PASS  parasitics   3 of 3 items passed, 362 s
    PASS  electrical   13 of 13 items passed, 363 s
    PASS  slack        36 of 36 items passed, 364 s
    PASS  corners      11 of 11 items passed, 364 s
    PASS  bench        15 of 15 items passed, 395 s
    PASS  exceptions   3 of 3 items passed, 872 s
    PASS  constrained  19 of 19 items passed, 873 s
    PASS  clocks       10 of 10 items passed, 873 s
    PASS  sdc          20 of 20 items passed, 874 s
    PASS  routing      6 of 6 items passed, 1067 s
    PASS  drc          3 of 3 items passed, 1431 s
    PASS  gatesim      24 of 24 items passed, 1567 s
    PASS  power        3 of 3 items passed, 1572 s
    PASS  mutants      2 of 2 items passed, 1691 s
    PASS  ir           2 of 2 items passed, 1698 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dint_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, build 9
------------

::

    signoff 1.6d: dint_top (block, asap7); logs in build/signoff/dint_top
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 37 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  placement    4 of 4 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  bench        16 of 16 items passed, 134 s
    PASS  crossings    5 of 5 items passed, 153 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  rtl          6 of 6 items passed, 207 s
    PASS  parasitics   3 of 3 items passed, 496 s
    PASS  electrical   13 of 13 items passed, 496 s
    PASS  slack        42 of 42 items passed, 501 s
    PASS  corners      11 of 11 items passed, 501 s
    PASS  grid         7 of 7 items passed, 507 s
    PASS  macros       7 of 7 items passed, 544 s
    PASS  gatesim      24 of 24 items passed, 765 s
    PASS  power        4 of 4 items passed, 812 s
    PASS  lvs          7 of 7 items passed, 1100 s
    PASS  exceptions   3 of 3 items passed, 1789 s
    PASS  clocks       16 of 16 items passed, 1790 s
    PASS  constrained  19 of 19 items passed, 1791 s
    PASS  sdc          21 of 21 items passed, 1794 s
    PASS  routing      6 of 6 items passed, 2113 s
    PASS  ir           2 of 2 items passed, 2284 s
    PASS  mutants      2 of 2 items passed, 3217 s
    PASS  drc          3 of 3 items passed, 4087 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dint_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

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
