Counter crossing mend and outer budgets
=======================================

Two faults of release 1.2 were mended in one change, and both levels were laid out again.

- A core reset alone could make ``STORED_COUNT`` 0 read 0 while ``core_rst_n`` was still low. The
  counter crossing's late reset cleared its request, and when the request stood at 1 that was a toggle,
  which the ``hclk`` side took as a transfer of the cleared count into shadow 0. The held word now carries
  ``hold_valid``, which the late reset clears and the receiver requires (commit 3653211). ``test=resets``
  ends with eight core resets at 32 to 120 cycles and spread phases, with every counter read back to
  back through them; on the RTL before the mend it failed 4 of the 8 resets (commits 2f1ef2f, da2a684).
- The partition timed its outer ports with the whole 280 ps outside its pins, while the top spends part
  of that window between its port and the pin. The partition's outer budgets now carry the top's share,
  and its eco stage repairs against its constraints with nothing set back (commits 7ffd9f1, 96983c9).

Every build below started from an empty build folder at 8 threads; the later ones rebuilt from the
stage whose inputs changed.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Build
     - Change
     - Result
   * - 1
     - Outer budgets 385, 360, 355 and 395 ps, from release 1.2's worst group slacks (7ffd9f1)
     - Partition sign-off FAIL on port skew: ``u_input.head_count[2]`` 50.6 ps after the mean of the
       port registers (limit 34.9 ps). The always-on trunk had split its loads into two taps by count,
       and the eastern tap's loads lay 145 um apart, so the tree builder added two levels below it. One
       DRC marker, V0.M1.AUX.3. The top built on its views missed sign-off setup by 11.2 ps on
       ``dec_ready[3]`` into stage B's ``out_part`` (294 endpoints).
   * - 2
     - Always-on taps span at most 36 um (3ef32c9)
     - Partition sign-off passes every check but ``record`` (not run with ``--record``); setup +14.5 ps,
       hold +6.5 ps. The top missed sign-off setup by 4.6 ps on ``dec_ready[1]`` into ``out_part[42]``
       of port 1. ``make check-budgets`` failed: the top's slack lay below the partition's at 668 of
       the 720 demapper input pins, by up to 59.6 ps.
   * - 3
     - Budgets by class from build 2's pin figures (96983c9); the top's vt stage (d22e324)
     - See below.

Build 2 showed that the top's share depends on the pin's role. The count and the data bits above the
profile go straight into the head and skid registers, whose short paths the top pads for hold: 125 to
165 ps at the slow corner. ``dm_valid``, ``dm_header`` and the profile bits are decoded on arrival and
get no padding: 44 to 92 ps. Each budget of build 3 takes the largest share of its class with 15 ps of
margin, rounded up to 5 ps (doc/budgets.rst, section Derivation).

On build 2's top, sign-off's own timing read the worst ``dec_ready`` path 5.9 ps later than the flow
on the same sign-off parasitics. The vt stage swaps RVT cells on paths within 15 ps of setup to their
SLVT twins, which have the same outline and pins. Applied to build 2's hold layout it swapped 12
``AO22x1`` load selects and sign-off setup went from -4.6 to +0.7 ps, with hold +7.0 ps. On build 3 it
found no RVT cell to swap.

Build 3
-------

The layout of build 3 comes from the tree of commit 7063981; the commits after it change only the
budget scripts' output, documents and records.

::

  dint_channel: SIGNOFF FAIL, 27 passed; failed: drc (record not applicable)
    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (70.21, 11.21)
  dint_top: SIGNOFF FAIL, 28 passed; failed: levels (record not applicable)
    fail dint_channel: no run of its own has judged this GDS

The top's ``levels`` check needs the partition's own run to read PASS on the same GDS. The
partition's run read FAIL on its DRC marker, so ``levels`` failed, and the top's power figure holds
only the spine's cells. With the marker's row now in ``signoff/pending`` the partition's run reads
OPEN, which leaves the top OPEN too; neither run was repeated with that row. Every other check of the
top passes: setup, hold, clocks (port registers within 20.6 ps), IR drop (0.73%), DRC on 637 of the
die's 3,185 windows, LVS, gate-level simulation, mutants (27 of 30, 14 of 20) and coverage.

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dint_channel``
     - ``dint_top``
   * - Setup at SS (func)
     - +9.9 ps
     - +2.6 ps (``dec_ready[2]`` into ``group_pick[0][1]`` of port 2)
   * - Hold, worst corner
     - +4.1 ps at FF, +6.5 ps at TT
     - +9.6 ps at FF
   * - Power at full load, TT
     - 62.9 mW
     - 31.2 mW for the spine's cells; the partitions are not added while their run fails

.. list-table:: The thin margins of release 1.2
   :header-rows: 1
   :widths: 46 18 18 18

   * - Margin
     - Release 1.2
     - Build 3
     - Limit
   * - Top's hold at the fast corner (sign-off)
     - +1.7 ps
     - +9.6 ps
     - 0
   * - Flat core skew at the slow corner, sign-off SPEFs
     - 116.7 ps
     - 127.9 ps
     - 120 ps
   * - Top's minimum-period slack on the partition view at the slow corner
     - 1.6 ps
     - 12.4 ps (685.1 ps)
     - 0

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``check-slack``
     - pass: partition eco setup +12.4 ps, hold +5.3 ps; top eco +19.3 and +1.3 ps; hold stage on the
       sign-off extraction +11.4 and +4.0 ps; vt stage alike; 0 router violations
   * - flat timing, router's extraction
     - pass: setup +12.4 ps slow and +111.7 ps fast, hold +16.1 and +4.5 ps, core skew 119.7 and
       101.6 ps, insertion 559.3 and 409.6 ps
   * - flat timing, sign-off SPEFs
     - fail: core skew 127.9 ps at the slow corner (110.6 ps fast); setup +6.2 ps, hold +13.7 and
       +3.0 ps, insertion 587.1 and 436.4 ps
   * - flat timing of the partition alone
     - pass: skew 92.3 ps at the slow corner
   * - hold buffers
     - pass: top 4.48%, whole block 3.80%, partition 3.66%
   * - idle power
     - pass: block 9.61% (16.6 of 172.9 mW), partition 6.86% (1.15 of 16.7 mW). The block's activity
       runs were killed once for want of memory beside two sign-off runs and passed when run again alone
   * - ``check-budgets``
     - fail: ``dm_count`` and ``dm_data[83:4]`` need 186.5 ps of the top at ``dm_data[29]`` of
       ``gen_channel[1]``, 6.5 ps over their 180 ps; the other classes keep 19 to 42 ps
   * - ``check-slvt``
     - pass: partition 20.1% of 39,181 cells, block 21.9% of 393,369
   * - ``check-reset``, ``check-scan``
     - pass at both levels (4 chains in the partition, 37 at the top)
   * - ``equiv-final``, ``handoff``, ``check-port-registers``, ``check-floorplan-channel``, ``-top``
     - pass

Open
----

The misses stand in ``signoff/pending``, and the block is not signed off on this layout. Release 1.2
stays the signed-off release.

- The partition's DRC marker: a router wire, not a design rule of the change. The two earlier builds
  of the same flow showed one marker of the same rule and none.
- Flat core skew on the sign-off SPEFs: the partition's bank write registers behind tap 1 of the trunk
  arrive about 100 ps after its earliest registers, against 88 ps in release 1.2.
- The registered demapper inputs' share: the budget came from build 2's layout, whose views asked less
  hold at the skid registers' pins.

The budgets and the layout feed each other, so the next build has to take the shares of this one and
keep a larger margin on the registered class.

A CI rehearsal (``.ci/run`` on a clean clone of commit a4872a2, with an empty HOME) passed in 57
minutes while the top's sign-off ran beside it.
