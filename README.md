# Perovskite-DINT

Perovskite-DINT is the LDPC receive deinterleaver and codeword dematcher of a DOCSIS 4.0 cable modem,
implemented in ASAP7 for a 1.4336 GHz core clock. The top level `dint_top` holds eight hardened
`dint_channel` partitions, one per 192 MHz OFDM channel, each with eight `fakeram_256x128` macros, and a
spine that arbitrates the channels onto four LDPC decoder ports and holds an AHB-Lite register file.
Each partition packs the demapper's soft bits into codeword order, restores shortened and punctured
bits, and streams (16200,14400) codewords in the decoder's layout of 225 words of 72 soft bits.

![Routed top level](runs/dint_top_route.png)

![Routed partition](runs/dint_channel_route.png)

**Not signed off.** The partition `dint_channel` is signed off: its sign-off run reads SIGNOFF PASS
on all 28 checks. The top `dint_top` routes with no router violations, streams to GDS and runs the
whole sign-off command, which reads open items on setup, static IR drop and unbuffered ports. Its
DRC found no marker beyond a stock block's, and the run reads FAIL only on a pending row left with
nothing under it, since removed (runs/signoff_excerpts.rst). Its main miss is setup at the slow corner on the partitions' `dm_` inputs,
which need the spine's clock earlier against the partitions than the partitions' outputs into the
spine allow (runs/top_route.rst, "The demapper input window"). The figures below come from the build
of the commit that carries this README, at 8 threads. Open items stand in `signoff/pending` with their
figures and reasons.

| Target (specification) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, partition | 697.5 ps | sign-off setup +13.0 ps at SS, hold +4.9 ps at FF; eco stage setup +12.4 ps, hold +7.6 ps slow and +5.4 ps fast | runs/channel_route.rst, runs/signoff_excerpts.rst | met |
| Core clock at SS, 0.63 V, 100 C, top | 697.5 ps | sign-off setup -68.6 ps at SS on the `dm_` inputs (1,457 endpoints, TNS -26.7 ns) and -9.2 ps on two `dec_data` outputs; hold met at every corner (+2.6 ps at FF on the `dm_data` inputs); eco stage setup -97.5 ps (TNS -50.8 ns), hold +17.6 ps slow and +10.6 ps fast | runs/top_route.rst, runs/signoff_excerpts.rst | not met |
| Partition port registers within 5% of the period of the mean | 34.9 ps | 22.7 ps at SS, 21.2 ps at TT, 26.1 ps at FF | runs/channel_route.rst | met |
| Insertion delay, block pin to every flop and SRAM | 650 ps | 636.1 ps flat through both levels at the slow corner (99,689 sinks), 411.0 ps at the fast one; partition alone 312.1 ps | runs/measurements.rst | met |
| Core skew, flat | 120 ps | 189.0 ps flat at the slow corner with derates (115.3 ps without), 104.8 ps at the fast corner; partition alone 88.9 ps | runs/measurements.rst | not met |
| Hold buffers | under 7% of cell area | partition 4.62%, spine 2.94%, whole block 4.88% | runs/measurements.rst | met |
| Idle standard-cell power | 15% of full load | 7.24% for the block (11.9 of 164.7 mW), partition 5.21% | runs/measurements.rst | met |
| SLVT share | 35% of cells | 20.7% of 373,875 cells in the final databases (partition 17.1% of 39,610) | runs/measurements.rst | met |
| Static IR drop | 3% per rail (1.5% a level) | partition 1.05% on VDD and 1.00% on VSS; top 5.12% on VDD and 5.14% on VSS at the partitions' supply terminals, 1.05% at the spine's own cells | runs/signoff_excerpts.rst, runs/top_route.rst | not met at the top |
| DRC, no class beyond a stock block's | | partition none on its 59 windows, top none on its 674 of 3,366 windows | runs/signoff_excerpts.rst, runs/channel_route.rst | met |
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
equivalence of each level's final netlist with its RTL (`equiv-final`), the early sign-off of each placed level, the
floorplan and scan check, the SLVT share and the slack check, which fails on router violations or
negative slack that `signoff/pending` does not list. `check-port-registers` holds the synthesized
partition's `dm_` inputs to flop data pins behind one select, with no clock gate enable in their cone. `.ci/run` calls both from a clean checkout.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on the partition and then on
the top, and then the project's own checks: the partition's `dm_` port registers, floorplan and scan structure, SLVT share, slack, the
four-state reset run and the scan shift of the routed netlists (the simulator), flat timing with the
insertion table and flat skew, hold-buffer share and idle power (`measure-channel`, `measure-top`),
and the equivalence of the last netlists with the RTL as a chain of two proved steps (`equiv-final`). Each own check has a fault target that shows
it failing on a bad input (`check-port-registers-fault`, `check-floorplan-fault`, `check-slvt-fault`, `check-reset-fault`,
`check-scan-fault`, `measure-faults`, `equiv-layout-fault`). `make interface-slack` reports the worst
interface paths of both final databases and judges nothing.

Stages restart from the previous stage's saved database and are redone when the content of their inputs
changes. `make clean` removes the build.

## RTL freeze

The RTL is frozen at commit 8ec7948 ("Select the output word on the FIFO count rather than on
cw_ready"). A later RTL change needs a reason from a report, a review or a failing test, written in its
commit. Three have been made since: stage B's output gates open on registered state and `dec_ready`
picks load or hold at each bit (the top's setup miss from `dec_ready`, commit 5ee62e4), the
partition's assertions wait until a reset has been seen (the gate-level runs of the top from a random
start, commit aa65066), and every `dm_` input of the partition lands in a flop at its pin with no
clock gate enable behind it (the top's setup miss on the `dm_` inputs, commit 72d950c,
`runs/input_port_registers.rst`).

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
