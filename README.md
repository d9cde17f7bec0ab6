# Saalfeld-TCU

Saalfeld-TCU is the tile-prefetching texture cache of one shader cluster of a
mobile GPU. It takes four texture lookups per cycle (56-bit requests, 136-bit
returns of four texels), holds 64 KB in four 4-way banks, and prefetches the
lines that the next tiles will need from the parameter-list stream, pinning
each to its tile until the shader finishes it. It is built RTL to GDS on
ASAP7 at 1,066 MHz (`gpu_clk`, 0.938 ns) as one hard instance: four bank
partitions (`tcu_bank`), one prefetch partition (`tcu_prefetch`) and the top
(`tcu_top`), with 35 SRAM macros.

![Placed top level: banks in the quadrants, the prefetch partition in the middle of the strip, top logic at both ends](runs/tcu_top_placed.png)

The design is **not signed off**. The RTL, testbench, constraints and every
level's placement exist at full size. The prefetch partition is routed to
GDS and has had one full sign-off run, which failed on hold at FF by 3.8 ps
and on clock-pin slew. The bank stops at global route with overflow, and the
top has not passed its clock tree.

## Targets and results

The figures below come from commit `50b6424` and the runs named in the last
column. Placed timing rests on placed partition views and placement
parasitics, and every macro figure on typical-only SRAM models with a 10%
derate, so all timing figures are estimates.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained lookups per cycle | 4 | 4.000 | bench `workload` | met (RTL) |
| Hit latency | at most 11 cycles | 9 cycles | bench `workload` | met (RTL) |
| Placed WNS at SS, bank | within 5% (-47 ps) | +3.3 ps | `make place-tcu_bank` (runs 005) | met at placement |
| Placed WNS at SS, prefetch | within 5% (-47 ps) | +116.8 ps | `make place-tcu_prefetch` (runs 004) | met at placement |
| Placed WNS at SS, top | within 5% (-47 ps) | -1.7 ps | `make place-tcu_top` (runs 007) | met at placement |
| Routed setup and hold, prefetch partition | 0 ps | setup +14.8 ps at SS, hold -3.8 ps at FF | `make signoff-tcu_prefetch` (runs 009) | hold open |
| Signed-off setup and hold of the top, flat | 0 ps | not run | | open |
| Insertion delay | at most 595 ps | not run | | open (no clock tree) |
| Skew across all flops | at most 100 ps | not run | | open |
| Tap arrival spread, SS and FF | at most 20 ps | not run | | open |
| Hold buffers | under 10% of cell area | not run | | open |
| Partition utilization | 56% | bank 53.9%, prefetch 56.0% placed | runs 002, 004, 005 | bank low, see below |
| Plain channels | at most 12 um | 4.32 um | runs 002 | met (floorplan) |
| SLVT share | at most 35% of cells | bank 15.8%, prefetch 13.7%, top 28.0% | runs 004, 005, 007 | met at placement |
| Static IR drop | at most 3% per rail (1% in a partition) | prefetch 0.23%, others not run | runs 009 | open |
| Cells | about 111,000 | 99,183 synthesized | runs 001, 007 | see below |
| SRAM macros | 35 | 35 | RTL | met |

The synthesized sizes are 20,319 cells per bank, 6,184 for the prefetch
partition and 11,723 for the top. The prefetch partition needs less than a
third of its planned 20,000 cells, and no logic was added to reach a size.
The fill-buffer size stays at its planned 2 lines, which puts the bank
nearest its own estimate of 20,000 cells. Scaled by the bank's Yosys counts
at each size (12,619, 15,650 and 19,028 cells at 1, 2 and 3 lines, an
estimate), 3 lines would give about 24,700 cells per bank and 116,700 in all,
nearer the planned total only because the prefetch partition falls short.
The bank outline was derived from an earlier synthesis, so the placed bank
sits at 53.9% until the outline is fixed again at RTL freeze.

## What is closed and what is open

Closed: the specification and interface, the design review table, the
Murphi models of the bank protocol and their findings, the RTL of every level,
the testbench (twelve runs, all passing, also at one and three fill lines and
with assertions on), the constraints of both modes at every level, and
placement of every level at full size on its designed floorplan.

Open, each listed in `signoff/pending` or in the run table:

- Mutants: the testbench does not yet catch enough of the drawn mutants at
  every level (see `signoff/pending`).
- Bank routing: global route overflows by 43,208 (runs 010), because the
  fill-buffer beat registers feed both pairs of data macros across a
  floorplan with no horizontal passage.
- Prefetch sign-off (runs 009): hold -3.8 ps at FF on queue write data,
  clock-pin slew 116 ps at TT against 60, and the gate-level simulation,
  where an RTL assertion in the return crossbar fires from a random start
  before reset has acted.
- The top's clock H-tree, routing, GDS, extracted timing and IR drop: not run.
- The flat timing, tap-arrival, cross-boundary hold, hold-buffer and IR
  scripts of the hand-off do not exist yet.
- Retries have no progress bound: a woken retry can lose its free line to a
  newer miss again and again (seen as waits of several thousand cycles in the
  testbench at one fill line).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), Verilator,
Python 3 and, for `make model` only, Murphi through the `rumur` package.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: everything that CI runs |
| `make bench` | `signoff` design and bench checks at every level |
| `make bench-sizes` | every bench run with assertions, and at one and three fill lines |
| `make check-model` | regenerates the reference model's expected files and compares |
| `make model` | the Murphi models (outside CI) |
| `make place-tcu_bank`, `place-tcu_prefetch`, `place-tcu_top` | synthesis through placement of a level |
| `make early` | `signoff --early` on every level |

`build/` holds every generated file. Link it to a folder outside the
checkout to keep results between checkouts; each stage reruns only when the
content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification (datasheet)
- `doc/interface.rst`: ports, registers, formats and collision outcomes
- `doc/design_review.rst`: review findings and their cover
- `doc/protocol_check.rst`: the Murphi models and their findings
- `doc/integration.rst`: integration notes
- `runs/index.rst`: the table of runs, with a record of each
