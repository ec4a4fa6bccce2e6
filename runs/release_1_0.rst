Release 1.0
===========

Release 1.0 is commit c8d8c7a. **It is not signed off**: the partition ``dint_channel`` reads SIGNOFF
PASS and the top ``dint_top`` SIGNOFF OPEN, with setup at the slow corner open (below). The figures
here come from one run of ``make signoff`` in a clean clone of that commit with an empty build folder,
and from ``make budgets measure-tables`` on the same build afterwards.

The run
-------

::

  git clone <repository> checkout && cd checkout && git checkout c8d8c7a
  ln -s <empty folder> build
  make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

It started at 09:19 and ended at 12:00 UTC on 2026-12-25 (2 hours 40 minutes), and ``make`` exited with
status 2, as one of the project's own checks (flat setup) fails on a listed miss. Both levels were synthesized, laid out
to GDS and signed off in that run; ``runs/signoff.csv`` holds the figures that it recorded.

Verdicts
--------

::

  SIGNOFF PASS dint_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN dint_top (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a clean clone, which has no locked limits beside it to compare; the
limits that the run applied are the committed ``signoff/*.limits.toml``. The open item of the top:

::

  OPEN  slack        40 of 42 items passed, 479 s
        fail setup/func/SS: -0.055521 ns (at least 0), dm_data[227] to gen_channel[2].u_channel/dm_data[59];
             1589 of 32869 endpoints miss, by 28.53 ns in all
        fail output_setup/func/SS: -0.002807 ns (at least 0),
             u_collector.gen_port[1].u_stage_b.gen_group[2].out_part[0]$_DFFE_PP_/QN to dec_data[560];
             1 of 1847 endpoints miss, by 0.002807 ns in all

Both stand in ``signoff/pending`` of the release commit. ``signoff run --release`` was not run, as the
top does not read SIGNOFF PASS.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dint_channel``
     - ``dint_top``
   * - Setup at SS (func)
     - +12.4 ps
     - -55.5 ps, 1,589 endpoints, TNS -28.5 ns
   * - Hold at FF, SS (both modes)
     - +7.6 ps, +18.6 ps
     - +3.6 ps, +15.8 ps
   * - Port register skew at SS, TT, FF
     - 27.5, 20.1, 29.3 ps (limit 34.9)
     - 13.3, 10.9, 9.6 ps
   * - Clock slew at TT
     - 36.5 ps
     - 42.6 ps
   * - Static IR drop, VDD and VSS
     - 0.91%, 0.76%
     - 1.04%, 1.13% (partitions counted at 62.18 mW each)
   * - Power at full load, TT
     - 62.2 mW
     - 527.9 mW
   * - DRC
     - 0 violations (258 rules)
     - 0 violations (258 rules, 637 windows)
   * - LVS, gate-level simulation, equivalence, crossings
     - pass
     - pass
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 27 of 30 (one more proved equivalent), 14 of 20
   * - Line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - Die
     - 200.07 by 133.92 um, 26,793 um2
     - 489.888 by 643.68 um
   * - Bench: subcarriers a cycle, codeword cycles, first word latency
     - 7.993, 225, 12
     - 7.993, 225, 12

The sign-off command timed the top against the partition's Liberty views; its flat view is the
project's own measurement below.

Own checks
----------

The project's own checks ran after the two sign-off runs in the same ``make signoff``. Each line is
its result in that run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-port-registers``
     - pass: 90 input ports reach 181 flops through at most 2 cells, one port each
   * - ``check-floorplan-channel``, ``-top``
     - pass: partition 200.07 by 133.92 um, 1.49:1, 61.7% at the floorplan, macros and pin channels
       as planned; top with 8 partitions, channels of 8.64 um, spine 69.9 um wide; scan chains complete
       and balanced at both levels
   * - ``check-slvt``
     - pass: partition 15.9% of 37,783 cells, block 18.8% of 379,954
   * - ``check-slack``
     - pass: partition eco setup +16.0 ps, hold +8.1 ps; top eco setup -44.7 ps (listed), hold +1.6 ps;
       top hold stage +0.7 ps at the fast corner on the sign-off extraction; 0 router violations
   * - ``check-reset``
     - pass at both levels: no control output unknown in 1,434 cycles after reset (four-state)
   * - ``check-scan``
     - pass: the routed netlists shift through all 4 chains of the partition and all 37 of the top
   * - ``measure-channel``
     - pass: the partition timed alone from its clock pin, setup +10.8 ps and hold +17.5 ps at the
       slow corner, hold +8.8 ps at the fast one; insertion 304.3 ps slow and 211.5 ps fast; skew
       97.6 ps slow and 79.0 ps fast; hold buffers 3.72%; idle 6.55% of full load (1.03 of 15.8 mW)
   * - ``measure-top``
     - fails on flat setup -48.8 ps at the slow corner (TNS -25.6 ns), listed; flat hold +19.4 ps
       slow and +5.5 ps fast; insertion 583.9 ps slow and 422.8 ps fast; flat skew 115.9 ps slow and
       94.7 ps fast (exact pairs); hold buffers 4.06% of the spine and 3.78% of the block; idle 9.57%
       of full load (15.7 of 164.2 mW)
   * - ``equiv-final``
     - pass: both levels EQUIVALENT, synthesized netlist against the RTL and final netlist against the
       synthesized one
   * - ``handoff``
     - pass at both levels: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC and manifest

The flat figures are tabulated in runs/insertion.rst and runs/flat_timing.rst, which ``make
measure-tables`` wrote from this build.

Open at release 1.0
-------------------

- Top setup at the slow corner, -55.5 ps on 1,589 endpoints (TNS -28.5 ns), mostly the partitions'
  ``dm_`` inputs: the port budget counts from the late, derated arrival of the reference register and
  the partition captures on the early arrival at its pin, about 40 ps across the two levels, and the
  top's port buffer and hold cells add the rest (runs/top_closure.rst).
- Top output setup, -2.8 ps on one ``dec_data`` output.
- Flat setup across both levels at the slow corner (the same paths).
- A weakness found after the run was started: the sign-off command's extraction gives the top's
  straight trunk runs more delay than the router's own, so the flat skew read on the sign-off SPEFs
  is 135.9 ps at the slow corner against 120 ps, where the own measurement of this release reads
  115.9 ps (runs/top_closure.rst). The release's own checks read only the router's extraction.

Since the release
-----------------

Commit 36687eb resizes the buffers on the late decoder outputs in the hold stage; a timing run of the
sign-off command on that layout reads output setup met. Later commits judge the flat figures on the
sign-off command's SPEFs as well (``check-flat-timing-signoff-rc``). Neither is part of release 1.0.
