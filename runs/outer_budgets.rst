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
     - See section Build 3.
   * - 4
     - Partition tree: each centre buffer in the middle of its half, a branch buffer of its own for
       each pin channel's taps, leaf cells sized within their tap (6143f7c); the partition's eco stage
       routes again the nets of M1 jumpers across pin arms (4cd6786); the top's eco stage trims the
       demapper inputs' delay cells (b87e25a)
     - Partition only, not signed off. The eco stage found 33 jumpers and none after one round. On the
       sign-off extraction at the slow corner the half of the gated trunk away from the root gate was
       clocked about 40 ps after the other (registers' late arrivals 258.9 to 321.1 ps), so the
       centres went back to the middle.
   * - 5
     - Centres side by side at the middle again; the partition's eco stage delays leaves whose earliest
       register lies more than 20 ps under the mean (f3dcc1b); the views read the constraints after
       the wires (222e295)
     - Partition: SIGNOFF PASS (see Build 7). Its slow view had first given a minimum period of
       702.8 ps, with the reference register of the port budgets taken before extraction; with the
       constraints read after the wires, 684.3 ps. The top built on it read ``dec_ready`` into stage B
       at -66.4 ps after its tree (TNS -15.2 ns) and -16.8 ps in its hold stage on the sign-off
       extraction, where resizing left 429 ends late: stage B's output registers lay 60 um further
       south than on build 3 (mean y 483.2 against 542.9 um), and the worst ends were SDFHx1
       registers with 25.7 ps of setup time. Stopped.
   * - 6
     - The top's placement judges the decoder ports with 50 ps taken off their windows, the derates
       that the tree adds to a port path, and scan flops may change size among the SDFH cells
       (807e3c7)
     - Stage B's output registers at mean y 557.8 um; tree stage -13.4 ps (TNS -36.7 ps) on global
       routes, route stage +25.1 ps on its extraction, vt stage +10.7 ps and +4.9 ps of hold.
       Flat core skew 103.5 ps on the router's extraction and 110.9 ps on the sign-off SPEFs. ``make
       check-budgets`` failed on ``scan_out``: the eco stage's repair rounds had put three delay cells
       (111 ps at the slow corner) behind ``scan_out[2]`` of partition 1 alone, 63.7 ps over the 75 ps
       that the budget leaves the top. Its sign-off run was stopped after ``power``.
   * - 7
     - The eco stage's repair rounds leave the hold of the partitions' scan outputs to the hold stage
       (4f4befc)
     - Top: SIGNOFF PASS, 29 checks (setup +18.6 ps at SS, hold +0.7 ps at FF), and ``make
       check-budgets`` passes. Flat timing on the sign-off SPEFs read hold -0.2 ps at the slow corner
       from ``dec_ready[1]`` into ``out_part[49]`` of port 1's stage B, where the top's sign-off read
       +8.4 ps: flat timing counts ``dec_ready``'s budget from a partition register, which shares only
       the trunk's first stages with stage B. The next ``dec_ready`` end kept 14.8 ps at that corner.
   * - 8
     - The hold stage pads ``dec_ready`` ends under 13 ps of hold at the slow corner (07364e0)
     - See section Build 8.
   * - 9
     - The GDS writer leaves out time stamps (1828068)
     - See section Build 9.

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

Build 8
-------

Build 8 is not signed off. Its top passes every sign-off check but ``levels``, which needs a PASS of
the partition's own run on the same GDS. In the second checkout, make wrote the partition's GDS
again from the same final DEF, since the clone's files were newer than the copied build, and the
merge put that file into the top's GDS. Its SHA-256 differs from the GDS that the partition's run
judged (42b514b6 against 2da4602a), and no run of the partition has judged it. The item stands in
``signoff/pending``. A partition run on that GDS, followed by a whole top run, or ``make signoff``
from a clean checkout, settles it. Build 7, one delay cell less, passed both levels' sign-off, and
missed only flat hold on the sign-off SPEFs by 0.2 ps.

The layout of build 8 comes from the tree of commit 07364e0. The partition's flow files have not
changed since commit 222e295, so its layout is that of builds 5 to 7, and its sign-off run of build 5
stands for it. The top was laid out again from its hold stage, in a second checkout of the same tree
with a copy of build 7's databases, while build 7's sign-off ran; its hold stage padded the one
``dec_ready`` end under 13 ps of hold at the slow corner.

::

  dint_channel: SIGNOFF PASS, 28 passed (build 5, commit 222e295 with the DRC row taken out of
                signoff/pending)
  dint_top:     SIGNOFF FAIL, 28 passed; failed: levels (commit 07364e0)

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dint_channel``
     - ``dint_top``
   * - Setup at SS (func)
     - +5.5 ps (``dm_data[36]`` into ``u_input.skid_data[36]``)
     - +18.6 ps (``dec_ready[1]`` into ``group_skid_valid[2][1]`` of port 1's stage B)
   * - Hold
     - +5.4 ps at SS, +10.2 ps at TT, +3.8 ps at FF
     - +14.8 ps at SS, +7.1 ps at TT, +0.7 ps at FF (``dec_ready[1]`` into ``group_pick[4][0]`` of
       port 1's stage B)
   * - Port registers about their mean
     - 24.8 ps (limit 34.9 ps)
     - 26.7 ps
   * - Static IR drop, worst rail
     - 0.90%
     - 0.69%
   * - DRC
     - no marker on the 59 of 294 windows that the deck sampled
     - no marker on the 637 of 3,185 windows that the deck sampled
   * - Mutants caught
     - 26 of 30, 18 of 20
     - 27 of 30, 14 of 20
   * - Power at full load, TT
     - 63.0 mW
     - 29.3 mW for the spine's cells alone, as ``levels`` failed; build 7, with one cell fewer and
       ``levels`` passed, read 533.1 mW with the partitions

The partition's eco stage listed 35 M1 jumpers across pin arms on its route and none after one round.
``scripts/m1_jumpers.py`` had listed the run under build 3's marker among 33 on that build's routed
DEF, and it stops with an error on a DEF without its COMPONENTS or NETS section.
Its slow view gives a minimum period of 684.3 ps, the fast one 602.4 ps and the typical one 626.2 ps.

.. list-table:: The thin margins of release 1.2
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Margin
     - Release 1.2
     - Build 3
     - Build 8
     - Limit
   * - Top's hold at the fast corner (sign-off)
     - +1.7 ps
     - +9.6 ps
     - +0.7 ps
     - 0
   * - Flat core skew at the slow corner, sign-off SPEFs
     - 116.7 ps
     - 127.9 ps
     - 110.9 ps
     - 120 ps
   * - Top's minimum-period slack on the partition view at the slow corner
     - 1.6 ps
     - 12.4 ps
     - 13.2 ps (684.3 ps)
     - 0

The top's hold at the fast corner is thinner than in release 1.2. Its worst end is a ``dec_ready``
branch into stage B, which the eco stage pads to 8 ps on its own estimate before detailed routing;
the vt stage's swaps to SLVT and the sign-off extraction take the rest. It is met.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``check-slack``
     - pass: partition eco stage setup +14.8 ps and hold +5.2 ps; top eco stage +15.8 and +5.4 ps; hold
       stage on the sign-off extraction +10.2 and +4.9 ps, vt stage +10.7 and +4.9 ps; 0 router violations
   * - flat timing, router's extraction
     - pass: setup +14.8 ps slow and +131.1 ps fast, hold +3.8 and +5.3 ps, core skew 103.5 and
       91.0 ps, insertion 550.8 and 396.7 ps
   * - flat timing, sign-off SPEFs
     - pass: setup +17.5 ps slow and +124.6 ps fast, hold +5.0 and +3.8 ps, core skew 110.9 and
       98.4 ps, insertion 582.7 and 427.6 ps (build 7: hold -0.2 ps at the slow corner)
   * - flat timing of the partition alone
     - pass: skew 88.3 ps at the slow corner and 76.6 ps at the fast one (build 3: 92.3 ps)
   * - hold buffers
     - pass: top 4.16%, whole block 4.88%, partition 5.03%
   * - idle power
     - pass: block 9.80% (16.7 of 170.9 mW), partition 7.01% (1.18 of 16.8 mW)
   * - ``check-budgets``
     - pass: the top's share at the slow corner is 82.6 ps of the decoded inputs' 110 ps, 115.1 ps of the
       registered inputs' 180 ps (build 3: 186.5 ps), 43.6 ps of ``dm_ready``'s 75 ps, 60.0 ps of ``scan_in``'s
       130 ps and 54.5 ps of ``scan_out``'s 75 ps
   * - ``check-slvt``
     - pass: partition 19.4% of 39,254 cells, block 21.5% of 391,649
   * - ``check-reset``, ``check-scan``
     - pass at both levels (4 chains in the partition, 37 at the top); the scan run reads the top's
       routed database, which build 8 shares with build 7
   * - ``equiv-final``, ``handoff``, ``check-port-registers``, ``check-floorplan-channel``, ``-top``
     - pass

A CI rehearsal (``.ci/run`` on a clean clone of commit 4f4befc, with an empty HOME) passed in 50
minutes beside the top's sign-off run of build 7. Its partition and top reached the same eco-stage
figures as the working build.

Build 9
-------

Build 9 is signed off: SIGNOFF PASS at both levels, and every own check passes. It was built in the
working checkout at commit 1828068 from build 7's databases, which make kept where their inputs had
not changed: the partition's stages and views were not run again, and the top ran again from its eco
stage's sign-off extraction through the hold and vt stages to GDS. Its final databases have the same
SHA-256 as build 8's (``dint_channel.odb`` 23cb16ba618f, ``dint_top.odb`` fedba86fda1c), so its
layouts, timing and measured figures are those of build 8 above.

Commit 1828068 writes the GDS without the time stamps of its header and structures. Written twice from
the partition's final DEF, the file had the same SHA-256 both times (b9ea6741). Before it, a new
checkout wrote the partition's GDS again from an unchanged DEF with another SHA-256, which is how build
8's top merged a file that no partition run had judged.

::

  dint_channel: SIGNOFF PASS, 28 passed, on the GDS b9ea6741
  dint_top:     SIGNOFF PASS, 29 passed

The top's first run of build 9 read SIGNOFF FAIL on ``levels`` alone: the partition's GDS now matched
the one its run had judged, and the check failed the row of build 8 that still stood in
``signoff/pending``, as nothing failed under it. The row was taken out and the top's run repeated whole
(``-j 12``; the partition's ran at ``-j 8``).

.. list-table:: Sign-off figures of build 9 that build 8 did not have
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dint_channel``
     - ``dint_top``
   * - Power at full load, TT
     - 63.0 mW
     - 533.1 mW with the eight partitions
   * - ``levels``
     - not applicable (no hardened block)
     - pass

The other sign-off figures, the thin margins of release 1.2 and the own checks' results are those
listed for build 8. The own checks were run again on build 9 and read the same figures:
``check-port-registers``, ``check-floorplan-channel``, ``check-floorplan-top``, ``check-slvt``,
``check-slack``, ``equiv-final``, ``handoff``, ``check-budgets``, ``check-reset``, ``check-scan``,
``measure-channel`` and ``measure-top`` (flat timing on the router's extraction and on the sign-off
SPEFs, hold buffers, idle power).

A CI rehearsal (``.ci/run`` on a clean clone of commit fd6e2bb, with an empty HOME) passed in 57
minutes. Its flow wrote a partition GDS and a top GDS with the same SHA-256 as build 9's signed-off
files (b9ea6741 and 1f5c680d), so the signed-off layout rebuilds from the committed files.
