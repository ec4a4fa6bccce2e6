# Perovskite-DINT

Perovskite-DINT is the LDPC receive deinterleaver and codeword dematcher of a DOCSIS 4.0 cable modem,
implemented in ASAP7 for a 1.4336 GHz core clock. The top level `dint_top` holds eight hardened
`dint_channel` partitions, one per 192 MHz OFDM channel, each with eight `fakeram_256x128` macros, and a
spine that arbitrates the channels onto four LDPC decoder ports and holds an AHB-Lite register file.
Each partition packs the demapper's soft bits into codeword order, restores shortened and punctured
bits, and streams (16200,14400) codewords in the decoder's layout of 225 words of 72 soft bits.

![The top: partitions in grey, the spine's units in colour and the clock trunk in white](runs/dint_top_units.png)

The picture (runs/dint_top_units.png, `make runs-pictures`) shows the routed top without its supply
mesh: the eight partitions in grey, the collector's first stages A0 (red) and A1 (orange) and stage B
(green), the arbiter and collector control (cyan), the register file and crossings (blue), the counters
(purple), the relays (magenta), other cells in grey and the hand-placed clock trunk in white.

**The layout of main is signed off.** Main holds the counter crossing's mend for core resets
(commit 3653211) and the partition's outer port budgets with the top's share in them, laid out as
build 9 of commit 1828068 (runs/outer_budgets.rst): SIGNOFF PASS at both levels, and every one of the
project's own checks passes. Build 9's final databases are those of build 8 (the partition of commit
222e295, the top of commit 07364e0); its GDS files are written without time stamps. The figures below
are those of build 9. Release 1.2 (commit b05cbbf) is the last release.

| Target (specification) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, partition | 697.5 ps | sign-off setup +5.5 ps at SS, hold +5.4 ps at SS, +10.2 ps at TT and +3.8 ps at FF | runs/outer_budgets.rst | met |
| Core clock at SS, 0.63 V, 100 C, top | 697.5 ps | sign-off setup +18.6 ps at SS, hold +14.8 ps at SS, +7.1 ps at TT and +0.7 ps at FF | runs/outer_budgets.rst | met |
| Port registers within 5% of the period of the mean | 34.9 ps | partition 24.8 ps, top 26.7 ps (worst corner) | runs/outer_budgets.rst | met |
| Insertion delay, block pin to every flop and SRAM | 650 ps | 550.8 ps flat through both levels at the slow corner (105,347 sinks), 396.7 ps at the fast one; 582.7 ps on the sign-off SPEFs | runs/insertion.rst | met |
| Core skew, flat | 120 ps | 103.5 ps at the slow corner and 91.0 ps at the fast one on the router's extraction; 110.9 and 98.4 ps on the sign-off command's SPEFs | runs/flat_timing.rst | met |
| Flat timing across both levels, both modes | setup and hold at least 0 | setup +14.8 ps at the slow corner, hold +3.8 ps slow and +5.3 ps fast, on the router's extraction; on the sign-off SPEFs setup +17.5 ps and hold +5.0 and +3.8 ps | runs/flat_timing.rst | met |
| Hold buffers | under 7% of cell area | spine 4.16%, whole block 4.88%, partition 5.03% | runs/outer_budgets.rst | met |
| Idle standard-cell power | 15% of full load | block 9.80% (16.7 of 170.9 mW), partition 7.01% (1.18 of 16.8 mW) | runs/outer_budgets.rst | met |
| SLVT share | 35% of cells | 21.5% of 391,649 cells in the final databases (partition 19.4% of 39,254) | `make check-slvt` | met |
| Static IR drop | 3% per rail (1.5% a level) | partition 0.90%, top 0.69% (worst rail each) | runs/outer_budgets.rst | met |
| DRC, no class beyond a stock block's | | partition none on the 59 of 294 windows that the deck sampled; top none on 637 of 3,185 | runs/outer_budgets.rst | met |
| Last soft bit to first decoder word | 14 cycles | 12 | bench run `latency` | met |
| Throughput, eight channels | 7.9 subcarriers a cycle | 7.993 | bench run `workload` | met |
| Codeword transfer | 225 cycles | 225 | bench runs with `dec_ready` high | met |
| Mutants caught (sign-off bars 26 of 30, 14 of 20) | | partition 26 of 30 and 18 of 20; top 27 of 30 and 14 of 20 | runs/mutants.rst | met |
| Equivalence of the final netlists with the RTL | | both levels EQUIVALENT (synthesized netlist against the RTL, final netlist against the synthesized one) | sign-off equiv and `make equiv-final` | met |
| Coverage (sign-off bar 90% of lines and branches) | | 100% of lines and branches at both levels | sign-off coverage | met |
| Partition outline | about 1.5:1 at 62% | 200.070 by 133.920 um, 26,793 um2, 1.49:1, 61.7% at the floorplan | `make check-floorplan-channel` | met |
| Channels between partitions | at most 10 um | 8.64 um | `make check-floorplan-top` | met |

## Releases

- **1.2**, commit b05cbbf, 2026-12-25: a clean clone of commit 67e5107 built and signed off at 8 threads
  (runs/release_1_2.rst); the commits up to the tag change only documents, pictures and
  `signoff/pending`. SIGNOFF PASS at both levels and every own check passes. `signoff run --release`
  passes at both levels on the working build, whose layouts are the same as the clone's.
- **1.1**, commit b9b015a, 2026-12-25: one `make signoff` at 8 threads from a clean clone
  (runs/release_1_1.rst). SIGNOFF PASS at both levels; the own flat timing misses as above.
  `signoff run --release` has not been run on it.
- **1.0**, commit c8d8c7a, 2026-12-25: not signed off, as the top's setup at the slow corner
  was open (runs/release_1_0.rst).

## Building and testing

The test command is `make test`: the reference model's tests and the sign-off command's design, bench,
mutant and coverage checks at both levels. `make ci-flow` runs both levels at full size through
synthesis, floorplan, power grid, scan, placement, clock tree, routing, the ECO stage (which at the
partition also routes again the nets of the router's M1 jumpers across cell pins, listed by
`scripts/m1_jumpers.py`), the top's hold
stage (which reads the sign-off command's extraction of the ECO layout), the top's vt stage (which
reads the extraction of the hold stage's layout and swaps RVT cells on paths within 15 ps of setup to
their SLVT twins) and GDS, then the
equivalence of each level's final netlist with its RTL (`equiv-final`), the early sign-off of each placed
level, the floorplan and scan check, the SLVT share and the slack check, which fails on router
violations or negative slack that `signoff/pending` does not list. `check-port-registers` holds the
synthesized partition's `dm_` inputs to flop data pins behind one select, with no clock gate enable in
their cone. `.ci/run` runs the test beside the flow from a clean checkout.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on the partition and then on the
top, and then the project's own checks: the partition's `dm_` port registers, floorplan and scan
structure, SLVT share, slack, the four-state reset run and the scan shift of the routed netlists (the
simulator), flat timing with the insertion table and flat skew (on the router's own extraction and
again on the sign-off command's SPEFs), hold-buffer share and idle power
(`measure-channel`, `measure-top`), the equivalence of the last netlists with the RTL as a chain of two
proved steps (`equiv-final`), the hand-off views (`handoff`) and the top's share at each outer pin of
every partition against the partition's budget (`check-budgets`). Each own check has a fault target that
shows it failing on a bad input (`check-port-registers-fault`, `check-floorplan-fault`,
`check-slvt-fault`, `check-reset-fault`, `check-scan-fault`, `measure-faults`, `equiv-layout-fault`,
`handoff-fault`, `budgets-fault`).

`make handoff` writes the hand-off views of both levels into `build/handoff/LEVEL/` (GDS, LEF, Liberty
at three corners, netlists, SPEF at two corners, the SDC of each mode and a manifest), `make budgets`
regenerates the measured tables of `doc/budgets.rst` and `doc/integration.rst`, `make measure-tables`
the insertion table and the flat timing summary under `runs/`, `make runs-pictures` the layout pictures,
and `make interface-slack` reports the worst interface paths of both final databases and judges nothing.

Stages restart from the previous stage's saved database and are redone when the content of their inputs
changes. `make clean` removes the build.

## RTL freeze

The RTL is frozen at commit 8ec7948 ("Select the output word on the FIFO count rather than on
cw_ready"). A later RTL change needs a reason from a report, a review or a failing test, written in its
commit. Six have been made since: stage B's output gates open on registered state and `dec_ready`
picks load or hold at each bit (the top's setup miss from `dec_ready`, commit 5ee62e4), the
partition's assertions wait until a reset has been seen (the gate-level runs of the top from a random
start, commit aa65066), every `dm_` input of the partition lands in a flop at its pin with no
clock gate enable behind it (the top's setup miss on the `dm_` inputs, commit 72d950c,
`runs/input_port_registers.rst`), and each decoder port's collector has a first stage for each pair of
rows and a three-entry stage B (the top's interface timing with balanced clocks, commit ff37755,
reviewed as in `doc/design_review.rst`), and stage B's next states, next words and loads are kept nets,
so that `dec_ready` passes one gate to each bit's select (the top's sign-off setup miss from
`dec_ready`, -48.9 ps, commit a7e1c93), and the counter crossing's late reset no longer loads a
shadow (`STORED_COUNT` 0 read 0 during a core reset in `test=resets`, commit 3653211).

## Tools

- `signoff`, the machine's sign-off command, is the project's sign-off; only SIGNOFF PASS is signed off.
- Synthesis, place and route, simulation and equivalence use the team's tools, listed with their versions
  and steps in [tools/README.rst](tools/README.rst).
- OpenROAD and KLayout draw the layout pictures and merge the GDS; Verilator runs the bench for the
  sign-off command.
- Python 3 with pytest runs the reference model's tests.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and the simulation models of the macro and the clock gate |
| `model/` | the Python reference model and the generator of the directed cases in `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages of each level |
| `tools/` | synthesis script, make includes of the tools |
| `scripts/` | the project's own checks and the picture script |
| `designs/`, `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | design plan, interface specification, review table |
| `runs/` | run table, run records and layout pictures |
