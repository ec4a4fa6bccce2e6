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

**Release 1.0 (commit c8d8c7a) is not signed off.** In its clean-checkout run of `make signoff`
(runs/release_1_0.rst) the partition `dint_channel` reads SIGNOFF PASS on all 27 checks that apply, and
the top `dint_top` reads SIGNOFF OPEN: 27 checks pass, including DRC, LVS, IR drop, clocks, port
buffers, gate-level simulation, mutants and coverage, and setup at the slow corner stays open on the
partitions' `dm_` inputs (-55.5 ps) and on one `dec_data` output (-2.8 ps). The figures below are those
of that run unless a row names another. Open items stand in `signoff/pending` with their figures and
reasons.

| Target (specification) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, partition | 697.5 ps | sign-off setup +12.4 ps at SS, hold +7.6 ps at FF | release 1.0 | met |
| Core clock at SS, 0.63 V, 100 C, top | 697.5 ps | sign-off setup -55.5 ps at SS (1,589 endpoints, TNS -28.5 ns), mostly the `dm_` inputs, and -2.8 ps on one `dec_data` output; hold +3.6 ps at FF | release 1.0; runs/top_closure.rst | not met |
| Partition port registers within 5% of the period of the mean | 34.9 ps | partition 27.5, 20.1, 29.3 ps at SS, TT, FF; top 13.3, 10.9, 9.6 ps | release 1.0 | met |
| Insertion delay, block pin to every flop and SRAM | 650 ps | 583.9 ps flat through both levels at the slow corner (105,346 sinks), 422.8 ps at the fast one; 629.2 ps on the sign-off SPEFs (c8d8c7a) | release 1.0, runs/insertion.rst | met |
| Core skew, flat | 120 ps | 115.9 ps at the slow corner and 94.7 ps at the fast one on the router's extraction, each the exact worst pair; 135.9 and 119.1 ps on the sign-off command's SPEFs (c8d8c7a) | release 1.0; runs/top_closure.rst | met on the router's extraction, not on the sign-off SPEFs |
| Flat timing across both levels, both modes | setup and hold at least 0 | setup -48.8 ps at the slow corner (TNS -25.6 ns) on the same paths as the top's, hold +19.4 ps slow and +5.5 ps fast, on the router's extraction; on the sign-off command's SPEFs setup -54.7 ps and hold +0.2 and +4.3 ps (c8d8c7a) | release 1.0, runs/flat_timing.rst; runs/top_closure.rst | setup not met |
| Hold buffers | under 7% of cell area | partition 3.72%, spine 4.06%, whole block 3.78% | release 1.0 | met |
| Idle standard-cell power | 15% of full load | block 9.57% (15.7 of 164.2 mW), partition 6.55% (1.03 of 15.8 mW) | release 1.0 | met |
| SLVT share | 35% of cells | 18.8% of 379,954 cells in the final databases (partition 15.9% of 37,783) | release 1.0 (`make check-slvt`) | met |
| Static IR drop | 3% per rail (1.5% a level) | partition 0.91% on VDD and 0.76% on VSS; top 1.04% on VDD and 1.13% on VSS; at most 1.95% and 1.89% summed at a partition cell (build 5acdb6a, whose IR figures are the same) | release 1.0, runs/top_ir.rst | met |
| DRC, no class beyond a stock block's | | 0 violations of 258 rules at both levels | release 1.0 | met |
| Last soft bit to first decoder word | 14 cycles | 12 | bench run `latency` | met |
| Throughput, eight channels | 7.9 subcarriers a cycle | 7.993 | bench run `workload` | met |
| Codeword transfer | 225 cycles | 225 | bench runs with `dec_ready` high | met |
| Mutants caught (sign-off bars 26 of 30, 14 of 20) | | partition 26 of 30 and 18 of 20; top 27 of 30 (one more proved equivalent) and 14 of 20 | release 1.0, runs/mutants.rst | met |
| Equivalence of the final netlists with the RTL | | both levels EQUIVALENT, as a chain of two proved steps (synthesized netlist against the RTL, final netlist against the synthesized one) | release 1.0 (`make equiv-final`) | met |
| Coverage (sign-off bar 90% of lines and branches) | | 100% of lines and branches at both levels | release 1.0 | met |
| Partition outline | about 1.5:1 at 62% | 200.070 by 133.920 um, 26,793 um2, 1.49:1, 61.7% at the floorplan | release 1.0 (`make check-floorplan-channel`) | met |
| Channels between partitions | at most 10 um | 8.64 um | release 1.0 (`make check-floorplan-top`) | met |

## Releases

- **1.0**, commit c8d8c7a (tag v1.0), 2026-12-25: one `make signoff` at 8 threads from a clean clone
  (runs/release_1_0.rst). Not signed off: the top's setup at the slow corner is open, as above.
  `signoff run --release` was not run, since the top does not read SIGNOFF PASS.

Since release 1.0, the top's hold stage also resizes the buffers on late decoder outputs (commit
36687eb; a timing run of the sign-off command then reads output setup met and setup -57.5 ps), and
the flat figures are judged on the sign-off command's SPEFs as well. These are not part of release 1.0.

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
