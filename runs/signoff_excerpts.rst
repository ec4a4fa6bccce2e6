Sign-off excerpts
=================

Lines from the sign-off command on this RTL, run from a clean checkout as CI runs it. The top's mutant
miss has since been listed in signoff/pending, so the same check now ends open rather than failed.

Partition, function checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        15 of 15 items passed, 51 s
    PASS  mutants      2 of 2 items passed, 263 s

Top, function checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 54 s
    FAIL  mutants      1 of 2 items passed, 1132 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent); see build/signoff/dint_top/mutants/mutants.csv

Early sign-off of the placed partition and top::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 6 s
    PASS  exceptions   3 of 3 items passed, 118 s
    PASS  constrained  19 of 19 items passed, 118 s
    PASS  sdc          20 of 20 items passed, 119 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 10 s
    PASS  constrained  19 of 19 items passed, 78 s
    PASS  exceptions   3 of 3 items passed, 78 s
    PASS  sdc          21 of 21 items passed, 80 s
