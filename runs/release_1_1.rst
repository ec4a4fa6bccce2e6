Release 1.1
===========

Release 1.1 is commit b9b015a. Both levels read SIGNOFF PASS in one run of ``make signoff`` in a clean
clone of that commit with an empty build folder. The project's own flat timing still misses two
figures at the slow corner (below), listed in ``signoff/pending``. The figures here come from that run.

The run
-------

::

  git clone <repository> checkout && cd checkout && git checkout b9b015a
  make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

It started at 16:28 UTC on 2026-12-25. Both levels were synthesized, laid out to GDS and signed off in
that run, the partition by 17:09 and the top by 18:15; the own checks followed until 18:37. ``make``
exits non-zero, since flat timing misses its targets. ``runs/signoff.csv`` holds the figures that the run recorded.
A CI rehearsal (``.ci/run`` on a clean clone of the same commit, empty HOME) ran beside it and passed.

Verdicts
--------

::

  SIGNOFF PASS dint_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dint_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a clean clone, which has no locked limits beside it to compare; the
limits that the run applied are the committed ``signoff/*.limits.toml``. ``signoff run --release`` was
not run in this session.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dint_channel``
     - ``dint_top``
   * - Setup at SS (func)
     - +21.8 ps
     - +0.8 ps
   * - Hold at FF, SS (both modes)
     - +7.8 ps, +11.9 ps
     - +8.2 ps, +18.5 ps
   * - Port register skew (worst corner, limit 34.9 ps)
     - 29.1 ps
     - 25.4 ps
   * - Clock slew at TT
     - 36.5 ps
     - 39.5 ps
   * - Static IR drop, worst rail (limit 1.5% a level)
     - 0.91%
     - 0.58%
   * - Power at full load, TT
     - 62.1 mW
     - 526.9 mW
   * - DRC
     - 0 violations
     - 0 violations
   * - LVS, gate-level simulation, equivalence, crossings
     - pass
     - pass
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 14 of 20
   * - Line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - Die
     - 200.07 by 133.92 um, 26,793 um2
     - 489.888 by 643.68 um
   * - Bench: subcarriers a cycle, codeword cycles, first word latency
     - 7.993, 225, 12
     - 7.993, 225, 12

The top's setup margin is thin (+0.8 ps). The sign-off command times the top against the partition's
Liberty views; its flat view is the project's own measurement below.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-slack``
     - pass: partition eco setup +20.7 ps; top eco setup +2.8 ps, hold +8.0 ps; top hold stage on the
       sign-off extraction setup +1.7 ps, hold +4.1 ps; 0 router violations
   * - flat timing, router's extraction (``measure-top``)
     - fails: setup -0.2 ps at the slow corner on ``dec_data[1337]`` (one endpoint), core skew 122.1 ps
       at the slow corner (limit 120) between ``head_count[3]`` of partition 4 and a lane register of
       partition 1; hold +13.6 and +8.4 ps, insertion 548.7 ps (394.3 ps fast), fast-corner skew
       99.4 ps; the shift mode alike
   * - flat timing, sign-off SPEFs (``check-flat-timing-signoff-rc``)
     - fails: setup -9.3 ps (TNS -45.5 ps) on decoder outputs of port 3, skew 130.1 ps at the slow
       corner (112.1 ps fast); hold +3.8 and +6.9 ps, insertion 579.3 ps
   * - flat timing of the partition alone
     - pass
   * - hold buffers
     - pass: top 4.95% of its cell area, whole block 3.74% (the count includes the hold stage's 28
       clock buffers for setup)
   * - idle power
     - pass: block 9.75% (15.9 of 162.9 mW), partition 6.58% (1.03 of 15.7 mW), limit 15%
   * - ``check-port-registers``
     - pass: 90 input ports reach 181 flops through at most 2 cells, one port each
   * - ``check-floorplan-channel``, ``-top``
     - pass: partition 200.07 by 133.92 um, 1.49:1, 61.7% at the floorplan; top with 8 partitions,
       channels of 8.64 um, spine 69.9 um wide; scan chains complete and balanced at both levels
   * - ``check-slvt``
     - pass: partition 16.0% of 37,583 cells, block 18.6% of 380,442
   * - ``check-reset``
     - pass at both levels: no control output unknown in 1,434 cycles after reset (four-state)
   * - ``check-scan``
     - pass: the routed netlists shift through all 4 chains of the partition and all 37 of the top

   * - ``equiv-final``
     - pass: both levels EQUIVALENT, synthesized netlist against the RTL and final netlist against
       the synthesized one
   * - ``handoff``
     - pass: the hand-off views and manifests of both levels

``make`` ended with status 2 at 18:37 UTC, from the two flat timing checks alone.

What changed since release 1.0
------------------------------

- The partition's eco stage trims the delay chains ahead of every input register and repairs the
  demapper inputs with the top's share of their window taken off (commit 18b0e70).
- Stage B's next states, next words and loads are kept nets in the RTL (commit a7e1c93).
- The top's eco stage repairs to a setup margin of 15 ps; its hold stage sizes and skews the late
  ends on the sign-off extraction (commits fbb9119, 1a29375, b9b015a).
- The M5 straps of the top's spine and bands stand 5.4 um apart (commit b9b015a).

The records are ``top_closure.rst`` and ``top_ir.rst``.
