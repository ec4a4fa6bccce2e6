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

**Not signed off.** The partition `dint_channel` is signed off: its sign-off run reads SIGNOFF PASS on
all 28 checks. The top `dint_top` routes with no router violations, and its sign-off run reads open
items on setup at the slow corner (the partitions' `dm_` inputs, `cw_data` of row 0 into stage A0 and
one `dec_data` output) and a hold miss of 9.0 ps at the fast corner on six scan paths between counters,
which the flow read as met. That run was still in its DRC check when this was landed, so it has no verdict yet; every other check that it had finished passes (runs/signoff_excerpts.rst). The figures below come from the build of the commit that carries
this README, at 8 threads (runs/top_closure.rst, runs/signoff_excerpts.rst). Open items stand in
`signoff/pending` with their figures and reasons.

| Target (specification) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, partition | 697.5 ps | sign-off setup +12.4 ps at SS, hold +7.6 ps; eco stage setup +16.0 ps, hold +12.9 ps slow and +8.1 ps fast | runs/signoff_excerpts.rst | met |
| Core clock at SS, 0.63 V, 100 C, top | 697.5 ps | sign-off setup -55.5 ps at SS (1,587 endpoints, TNS -28.5 ns) on the `dm_` inputs, `cw_data` of row 0 into A0 and stage B paths, -2.8 ps on one `dec_data` output; hold -9.0 ps at FF on six counter scan paths; eco stage setup -44.7 ps (TNS -19.2 ns), hold +19.0 ps slow and +1.6 ps fast | runs/top_closure.rst, runs/signoff_excerpts.rst | not met |
| Partition port registers within 5% of the period of the mean | 34.9 ps | 27.5 ps at SS, 20.1 ps at TT, 29.3 ps at FF | runs/signoff_excerpts.rst | met |
| Insertion delay, block pin to every flop and SRAM | 650 ps | 583.9 ps flat through both levels at the slow corner (105,346 sinks), 422.8 ps at the fast one; partition alone 304.3 ps | runs/measurements.rst, runs/insertion.rst | met |
| Core skew, flat | 120 ps | 115.9 ps at the slow corner and 94.7 ps at the fast one, each the exact worst pair; partition alone 97.6 ps | runs/measurements.rst | met |
| Hold buffers | under 7% of cell area | partition 3.72%, spine 4.06%, whole block 3.78% | runs/measurements.rst | met |
| Idle standard-cell power | 15% of full load | block 9.57% (15.7 of 164.2 mW), partition 6.55% (1.03 of 15.8 mW) | runs/measurements.rst | met |
| SLVT share | 35% of cells | 18.8% of 379,946 cells in the final databases (partition 15.9% of 37,783) | `make check-slvt` | met |
| Static IR drop | 3% per rail (1.5% a level) | partition 0.91% on VDD and 0.76% on VSS; top 1.04% on VDD and 1.13% on VSS (5.12% and 5.14% before the partition's pins were pieced); at most 1.95% and 1.89% summed at a partition cell | runs/signoff_excerpts.rst, runs/top_ir.rst | met |
| DRC, no class beyond a stock block's | | partition none; top not read for this build (its run was still in DRC, about 400 of 637 windows), none on 674 windows of the earlier build | runs/signoff_excerpts.rst | met at the partition, open at the top |
| Last soft bit to first decoder word | 14 cycles | 12 | bench run `latency` | met |
| Throughput, eight channels | 7.9 subcarriers a cycle | 7.993 | bench run `workload` | met |
| Codeword transfer | 225 cycles | 225 | bench runs with `dec_ready` high | met |
| Mutants caught (sign-off bars 26 of 30, 14 of 20) | | partition 26 of 30 and 18 of 20; top 27 of 30 (one more proved equivalent) and 14 of 20 | runs/mutants.rst, runs/signoff_excerpts.rst | met |
| Equivalence of the final netlists with the RTL | | both levels EQUIVALENT, as a chain of two proved steps (synthesized netlist against the RTL, final netlist against the synthesized one) | `make equiv-final` | met |
| Coverage (sign-off bar 90% of lines and branches) | | 100% of lines and branches at both levels (partition 802 lines and 325 branches; top, with nothing left uncovered in its run) | runs/signoff_excerpts.rst | met |
| Partition outline | about 1.5:1 at 62% | 200.070 by 133.920 um, 26,793 um2, 1.49:1, 61.7% at the floorplan | runs/channel_outline.rst | met |
| Channels between partitions | at most 10 um | 8.64 um | `make check-floorplan-top` | met |

## Releases

No release has been made. Release 1.0 follows the closure of the open items above, or their listing
as misses after three attempts each, from a clean checkout and one `make signoff`.

## Building and testing

The test command is `make test`: the reference model's tests and the sign-off command's design, bench,
mutant and coverage checks at both levels. `make ci-flow` runs both levels at full size through
synthesis, floorplan, power grid, scan, placement, clock tree, routing, the ECO stage and GDS, then the
equivalence of each level's final netlist with its RTL (`equiv-final`), the early sign-off of each placed
level, the floorplan and scan check, the SLVT share and the slack check, which fails on router
violations or negative slack that `signoff/pending` does not list. `check-port-registers` holds the
synthesized partition's `dm_` inputs to flop data pins behind one select, with no clock gate enable in
their cone. `.ci/run` runs the test beside the flow from a clean checkout.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on the partition and then on the
top, and then the project's own checks: the partition's `dm_` port registers, floorplan and scan
structure, SLVT share, slack, the four-state reset run and the scan shift of the routed netlists (the
simulator), flat timing with the insertion table and flat skew, hold-buffer share and idle power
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
commit. Three have been made since: stage B's output gates open on registered state and `dec_ready`
picks load or hold at each bit (the top's setup miss from `dec_ready`, commit 5ee62e4), the
partition's assertions wait until a reset has been seen (the gate-level runs of the top from a random
start, commit aa65066), every `dm_` input of the partition lands in a flop at its pin with no
clock gate enable behind it (the top's setup miss on the `dm_` inputs, commit 72d950c,
`runs/input_port_registers.rst`), and each decoder port's collector has a first stage for each pair of
rows and a three-entry stage B (the top's interface timing with balanced clocks, commit ff37755,
reviewed as in `doc/design_review.rst`).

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
