Sign-off excerpts
=================

Lines from the sign-off command in the run of release 1.1: one ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a clean clone of commit b9b015a with an empty build folder
(runs/release_1_1.rst). Each level's run is whole and recorded; its figures stand in
``runs/signoff.csv``. Notes and the figure lines are left out. ``lock`` is not applicable in a clean
clone, which has no locked limits beside it to compare.

Partition
---------

::

    signoff 1.6d: dint_channel (block, asap7); logs in build/signoff/dint_channel
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 17 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  crossings    2 of 2 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 69 s
    PASS  lvs          7 of 7 items passed, 155 s
    PASS  macros       7 of 7 items passed, 294 s
    PASS  rtl          6 of 6 items passed, 327 s
    PASS  electrical   13 of 13 items passed, 334 s
    PASS  parasitics   3 of 3 items passed, 335 s
    PASS  corners      11 of 11 items passed, 335 s
    PASS  slack        36 of 36 items passed, 336 s
    PASS  bench        15 of 15 items passed, 470 s
    PASS  exceptions   3 of 3 items passed, 652 s
    PASS  constrained  19 of 19 items passed, 653 s
    PASS  clocks       10 of 10 items passed, 653 s
    PASS  sdc          20 of 20 items passed, 653 s
    PASS  coverage     3 of 3 items passed, 749 s
    PASS  routing      6 of 6 items passed, 994 s
    PASS  gatesim      24 of 24 items passed, 1217 s
    PASS  drc          3 of 3 items passed, 1227 s
    PASS  mutants      2 of 2 items passed, 1345 s
    PASS  power        3 of 3 items passed, 1377 s
    PASS  ir           2 of 2 items passed, 1454 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dint_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Top
---

::

    signoff 1.6d: dint_top (block, asap7); logs in build/signoff/dint_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  size         2 of 2 items passed, 30 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  placement    4 of 4 items passed, 81 s
    PASS  coverage     3 of 3 items passed, 95 s
    PASS  crossings    5 of 5 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  bench        16 of 16 items passed, 280 s
    PASS  rtl          6 of 6 items passed, 287 s
    PASS  grid         7 of 7 items passed, 365 s
    PASS  parasitics   3 of 3 items passed, 421 s
    PASS  electrical   13 of 13 items passed, 423 s
    PASS  slack        42 of 42 items passed, 428 s
    PASS  corners      11 of 11 items passed, 431 s
    PASS  macros       7 of 7 items passed, 453 s
    PASS  power        4 of 4 items passed, 571 s
    PASS  gatesim      24 of 24 items passed, 681 s
    PASS  lvs          7 of 7 items passed, 758 s
    PASS  exceptions   3 of 3 items passed, 1252 s
    PASS  clocks       16 of 16 items passed, 1253 s
    PASS  constrained  19 of 19 items passed, 1253 s
    PASS  sdc          21 of 21 items passed, 1254 s
    PASS  ir           2 of 2 items passed, 1394 s
    PASS  routing      6 of 6 items passed, 2012 s
    PASS  mutants      2 of 2 items passed, 3176 s
    PASS  drc          3 of 3 items passed, 3962 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dint_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
