Release 1.2
===========

Release 1.2 is commit b05cbbf. Its layout comes from commits 9773119 (the partition's taps balanced on wires
estimated from a global route) and c7c43a2 (the top's decoder outputs repaired, skewed and sized with a
30 ps flat share off their window). A clean clone of commit 67e5107, with an empty build folder, built
both levels to GDS and signed them off; the commits after c7c43a2 up to the tag change only documents,
pictures, ``runs/signoff.csv`` and ``signoff/pending``.
Both levels read SIGNOFF PASS, and every one of the project's own checks passes. The figures here come
from that clone's build.

The run
-------

::

  git clone <repository> checkout && cd checkout && git checkout 67e5107
  make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

It started at 20:50 UTC on 2026-12-25, with an empty HOME, beside other runs on the same machine. The
build of both levels, the partition's sign-off (SIGNOFF PASS) and the project's own checks completed
in it. The top's sign-off did not: the kernel's out-of-memory killer stopped it after its power check,
while two other sign-off runs and a simulation of the own checks were running, and the activity
simulation of ``measure-top`` was killed the same way. Those two were run again in the same clone and
build folder, with nothing rebuilt, once memory was free::

  make -k measure-top THREADS=4                                  # 22:10 to 22:18, passes
  signoff run signoff/dint_top.toml -j 8 --record                # 22:20 to 23:21, SIGNOFF PASS

A CI rehearsal (``.ci/run`` on a clean clone of commit 391f3c9, which differs from 67e5107 only in
``signoff/pending``, with an empty HOME) ran from 23:24 to 23:52 and passed.

The clone's final DEFs of both levels are the same, line for line apart from their headers, as those of
the working build that first measured these figures, so the working build's runs below describe the
same layouts.

Verdicts
--------

::

  SIGNOFF PASS dint_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dint_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a clean clone, which has no locked limits beside it to compare; the
limits that the run applied are the committed ``signoff/*.limits.toml``. On the working build, with the
locked limits beside it, ``signoff run --release`` (the release bars, with nothing open) read::

  SIGNOFF PASS dint_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dint_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dint_channel``
     - ``dint_top``
   * - Setup at SS (func)
     - +12.3 ps
     - +18.9 ps
   * - Hold, worst corner (both modes)
     - +3.8 ps at TT, +5.1 ps at FF, +6.0 ps at SS
     - +1.7 ps at FF, +8.8 ps at TT, +23.4 ps at SS
   * - Port register skew (worst corner, limit 34.9 ps)
     - 22.9 ps
     - 17.4 ps
   * - Clock slew at TT (limit 60 ps)
     - 41.8 ps
     - 34.7 ps
   * - Static IR drop, worst rail (limit 1.5% a level)
     - 0.88%
     - 0.69%
   * - Power at full load, TT
     - 62.4 mW
     - 529.3 mW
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
   * - Bench: subcarriers a cycle, codeword cycles, first word latency
     - 7.993, 225, 12
     - 7.993, 225, 12

The top's hold at the fast corner is thin (+1.7 ps, ``dec_ready[2]`` into ``out_part[33]`` of port 2),
and its minimum-period check of the partition views at the slow corner leaves 1.6 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-slack``
     - pass: partition eco setup +13.3 ps, hold +5.2 ps; top eco setup +15.5 ps, hold +9.5 ps; top hold
       stage on the sign-off extraction setup +4.5 ps, hold +8.8 ps; 0 router violations
   * - flat timing, router's extraction (``measure-top``)
     - pass: setup +3.6 ps at the slow corner, +128.8 ps at the fast one; hold +9.2 and +7.3 ps; core
       skew 110.6 and 96.1 ps (exact pairs); insertion 551.0 and 401.3 ps; the shift mode alike
   * - flat timing, sign-off SPEFs (``check-flat-timing-signoff-rc``)
     - pass: setup +11.3 ps, hold +7.3 and +6.0 ps, core skew 116.7 and 102.5 ps, insertion 578.3 and
       427.9 ps
   * - flat timing of the partition alone
     - pass: skew 88.1 ps at the slow corner
   * - hold buffers
     - pass: top 4.39% of its cell area, whole block 3.78% (the count includes the hold stage's 17
       clock buffers for setup), partition 3.65%
   * - idle power
     - pass: block 9.78% (16.2 of 165.8 mW), partition 6.96% (1.12 of 16.0 mW), limit 15%
   * - ``check-port-registers``
     - pass: 90 input ports reach 181 flops through at most 2 cells, one port each
   * - ``check-floorplan-channel``, ``-top``
     - pass: partition 200.07 by 133.92 um, 1.49:1, 61.7% at the floorplan; top with 8 partitions,
       channels of 8.64 um, spine 69.9 um wide; scan chains complete and balanced at both levels
   * - ``check-slvt``
     - pass: partition 16.6% of 37,511 cells, block 19.3% of 379,168
   * - ``check-reset``
     - pass at both levels: no control output unknown in 1,434 cycles after reset (four-state)
   * - ``check-scan``
     - pass: the routed netlists shift through all 4 chains of the partition and all 37 of the top
   * - ``equiv-final``
     - pass: both levels EQUIVALENT, synthesized netlist against the RTL and final netlist against
       the synthesized one
   * - ``handoff``
     - pass: the hand-off views and manifests of both levels

What changed since release 1.1
------------------------------

- The partition's tree stage sizes its taps on wires estimated from a global route (commit 9773119).
  The partition's registers run from 249.8 to 299.7 ps late at the slow corner (246.0 to 304.7 ps).
- The top's eco stage repairs the decoder outputs against a window 30 ps shorter than the SDC's, and
  the hold stage skews and sizes against it (commit c7c43a2), since flat timing counts their budget
  from a partition register with less common clock path.
- ``signoff/pending`` lists nothing (commit 391f3c9).

The record of the trials is ``top_closure.rst``, section "The partition's clock spread".
