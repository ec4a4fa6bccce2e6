# Perovskite-DINT

Perovskite-DINT is the LDPC receive deinterleaver and codeword dematcher of a DOCSIS 4.0 cable modem,
implemented in ASAP7 for a 1.4336 GHz core clock. The top level `dint_top` holds eight hardened
`dint_channel` partitions, one per 192 MHz OFDM channel, each with eight `fakeram_256x128` macros, and a
spine that arbitrates the channels onto four LDPC decoder ports and holds an AHB-Lite register file.
Each partition packs the demapper's soft bits into codeword order, restores shortened and punctured
bits, and streams (16200,14400) codewords in the decoder's layout of 225 words of 72 soft bits.

![Placed top level](runs/dint_top_place.png)

**Not signed off.** The RTL and bench are complete and both levels are placed at full size. The
partition has a clock tree and is routed, but its routing leaves 29,413 violations and misses setup and
hold; the top has no clock tree or routing yet, and the whole sign-off run has not been made. The figures below come
from the commit that carries this README, by the runs named.

| Target (specification) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 697.5 ps | partition routed: -131.3 ps setup, -66.5 ps hold (fast corner); top placed with ideal clocks: -4.2 ps | runs/channel_route.rst, runs/top_placement.rst | not met |
| Insertion delay, block pin to every flop and SRAM | 650 ps | partition alone 402 to 469 ps against its 220 ps share; top tree not built | runs/channel_route.rst | not met |
| Core skew, flat | 120 ps | partition alone 67.5 ps; flat not measured | runs/channel_route.rst | open |
| Hold buffers | under 7% of cell area | partition 6.2% | runs/channel_route.rst | partition only |
| Idle standard-cell power | 15% of full load | not measured | | open |
| SLVT share | 35% of cells | 18.5% of 316,779 placed cells | runs/top_placement.rst | met at placement |
| Static IR drop | 3% per rail (1.5% a level) | not measured | | open |
| Last soft bit to first decoder word | 14 cycles | 12 | bench run `latency` | met |
| Throughput, eight channels | 7.9 subcarriers a cycle | 7.993 | bench run `workload` | met |
| Codeword transfer | 225 cycles | 225 | bench runs with `dec_ready` high | met |
| Mutants caught (sign-off bars 26 of 30, 14 of 20) | | top 28 of 30 and 12 of 20; partition passes | runs/mutants.rst | top listed miss |
| Partition outline | about 1.5:1 at 62% | 1.51:1 at 59.6% | runs/channel_route.rst | listed miss |
| Channels between partitions | at most 10 um | 8.64 um | runs/top_placement.rst | met |

What is open stands in `signoff/pending`, with its figure and reason: the sign-off command's items and
the project's own flow and floorplan items. The run records in `runs/` give the history.

## Building and testing

The test command is `make test`: the reference model's tests and the sign-off command's design, bench
and mutant checks at both levels. `make ci-flow` runs the flow at full size (synthesis, floorplan, power
grid, scan, placement, and for the partition the clock tree, routing and GDS), then the equivalence of
each synthesized netlist with its RTL, the early sign-off of each placed level, the floorplan and scan
check, the SLVT share and the slack check. `.ci/run` calls both from a clean checkout.

Stages restart from the previous stage's saved database and are redone when the content of their inputs
changes. `make clean` removes the build.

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
