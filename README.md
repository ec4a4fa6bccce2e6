# Perovskite-DINT

Perovskite-DINT is the LDPC receive deinterleaver and codeword dematcher of a DOCSIS 4.0 cable modem,
implemented in ASAP7 for a 1.4336 GHz core clock. The top level `dint_top` holds eight hardened
`dint_channel` partitions, one per 192 MHz OFDM channel, each with eight `fakeram_256x128` macros, and a
spine that arbitrates the channels onto four LDPC decoder ports and holds an AHB-Lite register file.
Each partition packs the demapper's soft bits into codeword order, restores shortened and punctured
bits, and streams (16200,14400) codewords in the decoder's layout of 225 words of 72 soft bits.

![Routed top level](runs/dint_top_route.png)

![Routed partition](runs/dint_channel_route.png)

**Not signed off.** Both levels are routed at full size with no router violations, streamed to GDS and
judged by the sign-off command. The partition meets setup and hold after its ECO stage and its sign-off
run is OPEN, failing only the port-register skew, which is listed. The top meets hold in the flow and
misses setup at its slow corner on the partitions' `dm_` inputs; its sign-off run (all checks but DRC,
bench and mutants, which ran on their own, see `runs/signoff_excerpts.rst`) and the project's own
measurements are recorded in `runs/`. The figures below come from the build of the commit that carries
this README, at 8 threads, by the runs named. Open items stand in `signoff/pending` with their figures
and reasons.

| Target (specification) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, partition | 697.5 ps | setup +8.7 ps, hold +28.7 ps slow and +5.7 ps fast (flow, extracted); sign-off slack passes | runs/channel_route.rst, runs/signoff_excerpts.rst | met |
| Core clock at SS, 0.63 V, 100 C, top | 697.5 ps | setup -65.7 ps at the slow corner (TNS -10.3 ns), hold +2.8 ps slow and +1.8 ps fast after the eco stage; sign-off read setup -72.2 ps and hold -1.5 ps at FF on two `dec_ready` paths | runs/top_route.rst, runs/signoff_excerpts.rst | not met |
| Insertion delay, block pin to every flop and SRAM | 650 ps | 576.5 ps flat through both levels at the slow corner (late derated arrival, 99,689 sinks); partition alone 257 to 349 ps | runs/measurements.rst | met |
| Core skew, flat | 120 ps | 155.0 ps flat at the slow corner with derates, 91.6 ps without, 113.3 ps at the fast corner; partition alone 127.5 ps (85.7 ps) | runs/measurements.rst | not met |
| Hold buffers | under 7% of cell area | partition 4.61%, spine 1.82%, whole block 4.27% | runs/measurements.rst, runs/top_route.rst | met |
| Idle standard-cell power | 15% of full load | 7.40% for the block (12.2 of 164.9 mW), partition 5.17% | runs/measurements.rst | met |
| SLVT share | 35% of cells | 20.5% of 371,891 cells in the final databases (partition 17.3%) | runs/measurements.rst | met |
| Static IR drop | 3% per rail (1.5% a level) | partition 1.05% on VDD and 0.98% on VSS, top 0.82% and 0.65% | runs/signoff_excerpts.rst | met |
| Last soft bit to first decoder word | 14 cycles | 12 | bench run `latency` | met |
| Throughput, eight channels | 7.9 subcarriers a cycle | 7.993 | bench run `workload` | met |
| Codeword transfer | 225 cycles | 225 | bench runs with `dec_ready` high | met |
| Mutants caught (sign-off bars 26 of 30, 14 of 20) | | partition 26 of 30 and 18 of 20; top 28 of 30 and 14 of 20 | runs/mutants.rst | met |
| Equivalence of the final netlists with the RTL | | both levels EQUIVALENT, as a chain of two proved steps (synthesized netlist against the RTL, final netlist against the synthesized one) | tools/README.rst | met |
| Coverage (sign-off bar 90% of lines and branches) | | 100% of lines and branches at both levels | runs/signoff_excerpts.rst | met |
| Partition outline | about 1.5:1 at 62% | 1.51:1 at 59.2% | runs/channel_route.rst | listed miss |
| Channels between partitions | at most 10 um | 8.64 um | runs/top_placement.rst | met |

## Building and testing

The test command is `make test`: the reference model's tests and the sign-off command's design, bench
and mutant checks at both levels. `make ci-flow` runs both levels at full size through synthesis,
floorplan, power grid, scan, placement, clock tree, routing, the ECO stage and GDS, then the
equivalence of each synthesized netlist with its RTL, the early sign-off of each placed level, the
floorplan and scan check, the SLVT share and the slack check, which fails on router violations or
negative slack that `signoff/pending` does not list. `.ci/run` calls both from a clean checkout.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on the partition and then on
the top, and then the project's own checks: floorplan and scan structure, SLVT share, slack, the
four-state reset run and the scan shift of the routed netlists (the simulator), flat timing with the
insertion table and flat skew, hold-buffer share and idle power (`measure-channel`, `measure-top`),
and the equivalence of the last netlists with the RTL as a chain of two proved steps (`equiv-final`). Each own check has a fault target that shows
it failing on a bad input (`check-floorplan-fault`, `check-slvt-fault`, `check-reset-fault`,
`check-scan-fault`, `measure-faults`, `equiv-layout-fault`).

Stages restart from the previous stage's saved database and are redone when the content of their inputs
changes. `make clean` removes the build.

## RTL freeze

The RTL is frozen at commit 8ec7948 ("Select the output word on the FIFO count rather than on
cw_ready"). A later RTL change needs a reason from a report, a review or a failing test, written in its
commit. Two have been made since, both described in `doc/plan.rst`: stage B's output gates open on
registered state and `dec_ready` picks load or hold at each bit (the top's setup miss from `dec_ready`,
commit 5ee62e4), and the partition's assertions wait until a reset has been seen (the gate-level runs
of the top from a random start, commit aa65066).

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
