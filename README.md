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

**Release 1.1 (commit b9b015a) reads SIGNOFF PASS at both levels.** In its clean-checkout run of
`make signoff` (runs/release_1_1.rst) the partition `dint_channel` passes all 27 checks that apply and
the top `dint_top` all 28, including setup and hold at every corner, DRC, LVS, IR drop, clocks, port
buffers, gate-level simulation, mutants and coverage. Two of the project's own figures still miss,
both in flat timing at the slow corner: setup by 0.2 ps on one decoder output and core skew by 2.1 ps
(122.1 ps against 120 ps), and on the sign-off command's SPEFs by 9.3 ps and 10.1 ps. They stand in
`signoff/pending` with their causes. The top's sign-off setup margin is thin (+0.8 ps). The figures
below are those of that run unless a row names another.

| Target (specification) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, partition | 697.5 ps | sign-off setup +21.8 ps at SS, hold +7.8 ps at FF | release 1.1 | met |
| Core clock at SS, 0.63 V, 100 C, top | 697.5 ps | sign-off setup +0.8 ps at SS, hold +8.2 ps at FF | release 1.1; runs/top_closure.rst | met |
| Port registers within 5% of the period of the mean | 34.9 ps | partition 29.1 ps, top 25.4 ps (worst corner) | release 1.1 | met |
| Insertion delay, block pin to every flop and SRAM | 650 ps | 548.7 ps flat through both levels at the slow corner (105,346 sinks), 394.3 ps at the fast one; 579.3 ps on the sign-off SPEFs | release 1.1, runs/insertion.rst | met |
| Core skew, flat | 120 ps | 122.1 ps at the slow corner and 99.4 ps at the fast one on the router's extraction, each the exact worst pair; 130.1 and 112.1 ps on the sign-off command's SPEFs | release 1.1; runs/top_closure.rst | not met at the slow corner |
| Flat timing across both levels, both modes | setup and hold at least 0 | setup -0.2 ps at the slow corner on one decoder output, hold +13.6 ps slow and +8.4 ps fast, on the router's extraction; on the sign-off SPEFs setup -9.3 ps (TNS -45.5 ps) and hold +3.8 and +6.9 ps | release 1.1, runs/flat_timing.rst | setup not met |
| Hold buffers | under 7% of cell area | spine 4.95%, whole block 3.74% | release 1.1 | met |
| Idle standard-cell power | 15% of full load | block 9.75% (15.9 of 162.9 mW), partition 6.58% (1.03 of 15.7 mW) | release 1.1 | met |
| SLVT share | 35% of cells | 18.6% of 380,442 cells in the final databases (partition 16.0% of 37,583) | release 1.1 (`make check-slvt`) | met |
| Static IR drop | 3% per rail (1.5% a level) | partition 0.91%, top 0.58% (worst rail each) | release 1.1, runs/top_ir.rst | met |
| DRC, no class beyond a stock block's | | 0 violations at both levels | release 1.1 | met |
| Last soft bit to first decoder word | 14 cycles | 12 | bench run `latency` | met |
| Throughput, eight channels | 7.9 subcarriers a cycle | 7.993 | bench run `workload` | met |
| Codeword transfer | 225 cycles | 225 | bench runs with `dec_ready` high | met |
| Mutants caught (sign-off bars 26 of 30, 14 of 20) | | partition 26 of 30 and 18 of 20; top 27 of 30 and 14 of 20 | release 1.1, runs/mutants.rst | met |
| Equivalence of the final netlists with the RTL | | both levels EQUIVALENT (synthesized netlist against the RTL, final netlist against the synthesized one) | sign-off equiv in release 1.1; `make equiv-final` in the CI rehearsal of b9b015a | met |
| Coverage (sign-off bar 90% of lines and branches) | | 100% of lines and branches at both levels | release 1.1 | met |
| Partition outline | about 1.5:1 at 62% | 200.070 by 133.920 um, 26,793 um2, 1.49:1, 61.7% at the floorplan | release 1.1 (`make check-floorplan-channel`) | met |
| Channels between partitions | at most 10 um | 8.64 um | release 1.1 (`make check-floorplan-top`) | met |

## Releases

- **1.1**, commit b9b015a (tag v1.1), 2026-12-25: one `make signoff` at 8 threads from a clean clone
  (runs/release_1_1.rst). SIGNOFF PASS at both levels; the own flat timing misses as above.
  `signoff run --release` has not been run on it.
- **1.0**, commit c8d8c7a (tag v1.0), 2026-12-25: not signed off, as the top's setup at the slow corner
  was open (runs/release_1_0.rst).

## Building and testing

The test command is `make test`: the reference model's tests and the sign-off command's design, bench,
mutant and coverage checks at both levels. `make ci-flow` runs both levels at full size through
synthesis, floorplan, power grid, scan, placement, clock tree, routing, the ECO stage, the top's hold
stage (which reads the sign-off command's extraction of the ECO layout) and GDS, then the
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
proved steps (`equiv-final`) and the hand-off views (`handoff`). Each own check has a fault target that
shows it failing on a bad input (`check-port-registers-fault`, `check-floorplan-fault`,
`check-slvt-fault`, `check-reset-fault`, `check-scan-fault`, `measure-faults`, `equiv-layout-fault`,
`handoff-fault`).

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
commit. Five have been made since: stage B's output gates open on registered state and `dec_ready`
picks load or hold at each bit (the top's setup miss from `dec_ready`, commit 5ee62e4), the
partition's assertions wait until a reset has been seen (the gate-level runs of the top from a random
start, commit aa65066), every `dm_` input of the partition lands in a flop at its pin with no
clock gate enable behind it (the top's setup miss on the `dm_` inputs, commit 72d950c,
`runs/input_port_registers.rst`), and each decoder port's collector has a first stage for each pair of
rows and a three-entry stage B (the top's interface timing with balanced clocks, commit ff37755,
reviewed as in `doc/design_review.rst`), and stage B's next states, next words and loads are kept nets,
so that `dec_ready` passes one gate to each bit's select (the top's sign-off setup miss from
`dec_ready`, -48.9 ps, commit a7e1c93).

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
