Sign-off excerpts
=================

Lines from the sign-off command on the routed levels of the build that the README names.

Partition
---------

The whole run on the final database, with ``--record`` (``runs/signoff.csv``). It took 25 minutes. The
port-register skew misses stand in signoff/pending, which did not hold them yet when this run started,
so its verdict reads FAIL; with the pending rows the same result reads OPEN.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  design       14 of 14 items passed, 38 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  macros       7 of 7 items passed, 53 s
    PASS  crossings    2 of 2 items passed, 137 s
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  coverage     3 of 3 items passed, 272 s
    PASS  lvs          7 of 7 items passed, 291 s
    PASS  bench        15 of 15 items passed, 321 s
    PASS  parasitics   3 of 3 items passed, 367 s
    PASS  electrical   13 of 13 items passed, 368 s
    PASS  corners      11 of 11 items passed, 369 s
    PASS  slack        36 of 36 items passed, 371 s
    PASS  rtl          6 of 6 items passed, 392 s
    PASS  routing      6 of 6 items passed, 464 s
    PASS  exceptions   3 of 3 items passed, 774 s
    FAIL  clocks       8 of 10 items passed, 775 s
    PASS  constrained  19 of 19 items passed, 778 s
    PASS  drc          3 of 3 items passed, 779 s
    PASS  sdc          20 of 20 items passed, 779 s
    PASS  mutants      2 of 2 items passed, 1019 s
    PASS  gatesim      24 of 24 items passed, 1022 s
    PASS  power        3 of 3 items passed, 1368 s
    PASS  ir           2 of 2 items passed, 1482 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
            fail port_skew/func/SS/core_clk: 0.058602 ns (at most 0.034875), u_input.skid_data[1]$_DFF_P_/CLK at 0.3246, mean 0.266; 8 of 655 port registers over
            fail port_skew/func/FF/core_clk: 0.04028 ns (at most 0.034875), u_input.profiles_q[12]$_DFF_P_/CLK at 0.1418, mean 0.1821; 4 of 655 port registers over
    SIGNOFF FAIL dint_channel (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of that run: setup slack +7.5 ps, hold slack +5.1 ps, clock latency 266 ps and skew 85.8 ps at
the slow corner, static IR drop 1.05% on VDD and 0.98% on VSS (limit 1.5% a level), 63.0 mW.

Top
---

The first whole run on the routed top was stopped after its timing and layout checks. The top's tree
had given buffers and their output nets the same names, which the netlist reader refuses, so the
checks that read the netlist could not run. The names were changed and the top rebuilt; the rebuilt
top has not been through the whole run in this pass.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    ERROR rtl          0 of 1 items passed, 19 s
            error run: yosys exited with 1: /var/cache/dint-build/signoff/dint_top/layout/final.v:172323: ERROR: Cannot add cell `\clock_tap_row0' beca...
    ERROR structure    0 of 1 items passed, 19 s
            error run: yosys exited with 1: /var/cache/dint-build/signoff/dint_top/layout/final.v:172323: ERROR: Cannot add cell `\clock_tap_row0' beca...
    ERROR crossings    0 of 1 items passed, 19 s
            error run: yosys exited with 1: /var/cache/dint-build/signoff/dint_top/layout/final.v:172323: ERROR: Cannot add cell `\clock_tap_row0' beca...
    ERROR equiv        0 of 1 items passed, 26 s
            error run: yosys exited with 1: /var/cache/dint-build/signoff/dint_top/layout/final.v:172323: ERROR: Cannot add cell `\clock_tap_row0' beca...
    PASS  size         2 of 2 items passed, 26 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 38 s
    PASS  placement    4 of 4 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 61 s
    PASS  bench        16 of 16 items passed, 87 s
    FAIL  lvs          1 of 3 items passed, 168 s
            fail gds/cells: 1 cells differ between the GDS and the database: dint_channel is not drawn as in its library
            error run: the connections were not traced, since the cells differ
    FAIL  gatesim      0 of 13 items passed, 172 s
            error final/build: yosys exited with 1: /var/cache/dint-build/signoff/dint_top/layout/final.v:172323: ERROR: Cannot add cell `\clock_tap_ro...
            fail synth/test=workload: fails from seed1, seed2, seed3: %Error: dint_readout.sv:346: Assertion failed in dint_tb.dut.u_gen_channel[0].u_c...
            fail synth/test=latency: fails from seed1, seed2, seed3: %Error: dint_readout.sv:346: Assertion failed in dint_tb.dut.u_gen_channel[0].u_ch...
            fail synth/test=vectors: fails from seed1, seed2, seed3: %Error: dint_readout.sv:346: Assertion failed in dint_tb.dut.u_gen_channel[0].u_ch...
            fail synth/test=ports: fails from seed1, seed2, seed3: %Error: dint_readout.sv:346: Assertion failed in dint_tb.dut.u_gen_channel[0].u_chan...
            fail synth/test=commit: fails from seed1, seed2, seed3: %Error: dint_readout.sv:346: Assertion failed in dint_tb.dut.u_gen_channel[0].u_cha...
            fail synth/test=ready: fails from seed1, seed2, seed3: %Error: dint_readout.sv:346: Assertion failed in dint_tb.dut.u_gen_channel[0].u_chan...
            fail synth/test=resets: fails from seed1, seed2, seed3: %Error: dint_readout.sv:346: Assertion failed in dint_tb.dut.u_gen_channel[0].u_cha...
            fail synth/test=errors: fails from seed1, seed2, seed3: %Error: dint_readout.sv:346: Assertion failed in dint_tb.dut.u_gen_channel[0].u_cha...
            fail synth/test=config: fails from seed1, seed2, seed3: %Error: dint_readout.sv:346: Assertion failed in dint_tb.dut.u_gen_channel[0].u_cha...
            fail synth/test=idle: fails from seed1, seed2, seed3: %Error: dint_readout.sv:346: Assertion failed in dint_tb.dut.u_gen_channel[0].u_chann...
            fail synth/test=registers: fails from seed1, seed2, seed3: %Error: dint_readout.sv:346: Assertion failed in dint_tb.dut.u_gen_channel[0].u_...
    ERROR power        0 of 1 items passed, 172 s
            error run: yosys exited with 1: /var/cache/dint-build/signoff/dint_top/layout/final.v:172323: ERROR: Cannot add cell `\clock_tap_row0' beca...
    ERROR ir           0 of 1 items passed, 172 s
            error run: yosys exited with 1: /var/cache/dint-build/signoff/dint_top/layout/final.v:172323: ERROR: Cannot add cell `\clock_tap_row0' beca...
    FAIL  parasitics   0 of 3 items passed, 222 s
            fail SS: 10 of 57789 loaded nets have no or partial parasitics (unrouted or open?): clock_tap_row0, clock_tap_row1, clock_tap_row2, clock_t...
            fail TT: 10 of 57789 loaded nets have no or partial parasitics (unrouted or open?): clock_tap_row0, clock_tap_row1, clock_tap_row2, clock_t...
            fail FF: 10 of 57789 loaded nets have no or partial parasitics (unrouted or open?): clock_tap_row0, clock_tap_row1, clock_tap_row2, clock_t...
    FAIL  electrical   8 of 13 items passed, 222 s
            fail slew/func/SS: 8 pins over; worst dm_ready[0] 0.1695 ns (at most 0.15), dm_ready[2] 0.1693 ns (at most 0.15)
            fail slew/func/TT: 8 pins over; worst dm_ready[0] 0.1524 ns (at most 0.15), dm_ready[2] 0.1522 ns (at most 0.15)
            fail slew/shift/SS: 8 pins over; worst dm_ready[0] 0.1695 ns (at most 0.15), dm_ready[2] 0.1693 ns (at most 0.15)
            fail slew/shift/TT: 8 pins over; worst dm_ready[0] 0.1524 ns (at most 0.15), dm_ready[2] 0.1522 ns (at most 0.15)
            fail port_buffers: 800 ports meet logic with no buffer or pad between: ahb_addr[0], ahb_addr[1], ahb_ready, ahb_sel, ahb_size[0] and 795 more
    PASS  corners      11 of 11 items passed, 223 s
    FAIL  slack        40 of 42 items passed, 224 s
            fail setup/func/SS: -0.073992 ns (at least 0), dm_valid[0] to gen_channel[0].u_channel/dm_valid; 490 of 21471 endpoints miss, by 15.66 ns i...
            fail min_period/func/SS: -0.047715 ns (at least 0), gen_channel[0].u_channel/core_clk; 8 of 8 endpoints miss, by 0.3817 ns in all
    PASS  grid         7 of 7 items passed, 270 s
    PASS  macros       7 of 7 items passed, 281 s

Before the rename, the gate-level runs of the synthesized top already failed: at time 0, from a
random or all-ones start, the partition's RTL assertion on an unwritten group fires before the core
reset has come down the top's reset pipeline, the known miss in signoff/pending. The partition's own
timing view also reports a minimum period 47.7 ps short at its clock pin.

The rebuilt top, after the rename, through every check but bench, coverage, mutants, gate-level
simulation, power, IR drop and DRC, which this pass had no time for (``--only``, 13 minutes). The
partition's run had not been repeated with its pending rows, so the levels check reads it as failed.
The port-buffer, hold and LVS items are listed in signoff/pending; the unread AHB inputs have since
been listed under [[allow]].

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 35 s
    FAIL  structure    5 of 6 items passed, 40 s
    PASS  placement    4 of 4 items passed, 70 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  crossings    5 of 5 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  rtl          6 of 6 items passed, 104 s
    ERROR lvs          1 of 3 items passed, 180 s
    PASS  parasitics   3 of 3 items passed, 197 s
    FAIL  electrical   8 of 13 items passed, 198 s
    FAIL  slack        34 of 42 items passed, 198 s
    PASS  corners      11 of 11 items passed, 198 s
    PASS  grid         7 of 7 items passed, 242 s
    PASS  macros       7 of 7 items passed, 244 s
    PASS  routing      6 of 6 items passed, 751 s
    PASS  constrained  19 of 19 items passed, 787 s
    PASS  clocks       16 of 16 items passed, 787 s
    PASS  exceptions   3 of 3 items passed, 787 s
    PASS  sdc          21 of 21 items passed, 789 s
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL dint_top (not signed off): 16 passed; failed: structure, lvs, slack, electrical, levels; not run: bench, coverage, mutants, gatesim, f...
