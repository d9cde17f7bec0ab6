# Saalfeld-TCU

Saalfeld-TCU is the tile-prefetching texture cache of one shader cluster of a
mobile GPU. It takes four texture lookups per cycle (56-bit requests, 136-bit
returns of four texels), holds 64 KB in four 4-way banks, and prefetches the
lines that the next tiles will need from the parameter-list stream, pinning
each to its tile until the shader finishes it. It is built RTL to GDS on
ASAP7 at 1,066 MHz (`gpu_clk`, 0.938 ns) as one hard instance: four bank
partitions (`tcu_bank`), one prefetch partition (`tcu_prefetch`) and the top
(`tcu_top`), with 35 SRAM macros.

![Placed bank partition (run 015): logic end and tag macros to the west, the four data macros in two pairs around their channels, the texel band below them](runs/tcu_bank_placed.png)

The design is **not signed off**, and the RTL is not yet frozen. The
prefetch partition is routed to GDS and signed off (`SIGNOFF PASS`, run
017), though its utilization (58.9%) misses the 56% target. The bank
partition routes globally without overflow on its clock-tree database, but
its texel path misses setup by 257 ps on the global-route estimate, and its
detailed route has not been reached (run 015). The top has its clock H-tree
and its register trees; its global route converged in a trial session (run
016), but the stage has not been rerun with that setting on the final
partition views, so the top has no routed database, GDS or flat timing yet.

## Targets and results

Each figure names the run that made it (records in `runs/`). Runs 015
(bank) and 017 (prefetch partition) were made with the RTL and flow of
commit `bc8e48f`, and the prefetch partition's last hold repair with the
change committed after it; runs 012, 013, 014 and 016 were made on earlier
states, as their records say. Figures that rest on placement or
global-route parasitics, on interim partition views or on the SRAMs'
typical-only models with a 10% derate are estimates.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained lookups per cycle | 4 | 4.000 | bench `workload` | met (RTL) |
| Hit latency | at most 11 cycles | 10 cycles | bench `workload` | met (RTL) |
| Mutants caught | at least 85% | bank 30 of 30, prefetch 29 of 30, top passes | `signoff --only mutants` | met |
| Line coverage | at least 90% | bank 100%, prefetch 99.2%, top 99.8% | `signoff --only coverage` | met |
| Setup and hold, prefetch partition (routed) | 0 ps | setup +18.5 ps at SS, hold +0.45 ps at SS and +0.86 ps at FF | run 017 (`SIGNOFF PASS`) | met |
| Setup and hold, bank partition | 0 ps | clock tree: +0.5 ps SS, -11.1 ps FF; global route before repair: -256.7 ps SS, -26.7 ps FF | run 015 | open |
| Setup and hold, top, flat with extracted parasitics | 0 ps | not run (no routed top or bank) | | open |
| Insertion delay | at most 595 ps | 535.2 ps at SS (estimate) | run 012 | estimate |
| Skew across all flops | at most 100 ps | 246.0 ps at SS (estimate) | run 012 | open |
| Tap arrival spread, SS and FF | at most 20 ps | 6.1 ps and 4.0 ps (clock nets routed alone) | run 012 | estimate |
| Hold buffers | under 10% of cell area | prefetch 4.98%, bank 3.0% at its clock tree, top 5.9% at its clock tree | runs 017, 015, 012 | met where measured |
| Partition utilization | 56% | prefetch 58.91% routed, bank 57% placed | runs 017, 015 | open |
| Plain channels | at most 12 um | 4.34 um | run 014 | met |
| SLVT share | at most 35% of cells | bank 20.6% placed, prefetch 6.43% routed, top 28.0% placed | runs 015, 017, 014 | met where measured |
| Static IR drop | 1% in a partition, 2% in the top | prefetch 0.24% | run 017 | open for bank and top |
| Scan shift through every chain | every chain | 22 chains, no wrong bit (bank at its clock tree, top placed) | run 014 | met where run |
| Four-state reset | no unknown control output | none | run 014, CI | met (RTL) |
| Cells | about 111,000 | 100,354 synthesized (4 x 20,604, 6,113, 11,825) | synthesis | see below |
| SRAM macros | 35 | 35 | RTL | met |

The prefetch partition needs less than a third of its planned 20,000 cells,
and no logic was added to reach a size. The fill-buffer size stays at its
planned 2 lines, which puts the bank nearest its own estimate of 20,000
cells.

## What is closed and what is open

Closed: the specification and interface, the design review table, the
Murphi models of the bank protocol, the RTL of every level, the testbench
(twelve runs, also at one and three fill lines and with assertions on, on
RTL and on the synthesized netlists), mutants and coverage at every level,
the constraints of both modes, the prefetch partition to GDS with a
passing sign-off run, and the project's own scan, reset, area, flat timing, clock
and cross-boundary hold checks (`make handoff`, `make timing`).

Open, each listed in `signoff/pending` or in the run table:

- Bank: the texel path from the data macros through the channels'
  pre-select to the texel register in the band misses setup by 257 ps on
  the global-route estimate (run 015). A register at the pre-select output
  of each channel would split it for one cycle of hit latency (9 to 10,
  against 11); this RTL change has not been made. The bank's detailed
  route, hold repair and sign-off have not been reached.
- Top: the global router keeps only 4 of 9 M6 tracks over the partitions'
  M5 obstruction, which leaves the strip crossings too few tracks. With the
  obstruction given to the top as a routing blockage the route converged
  (run 016); the partitions' views and the top's route stage do not do that
  yet, and the stages then have to be run on the bank's routed views. The
  partitions' scan outputs miss the 515 ps west-edge budget in functional
  mode by up to 205 ps, and the skew over all flops is 246 ps, because the
  partitions' own trees differ by 186 ps (run 012).
- Utilization: both partitions are above 56% because their final cells
  grew more than the 16% that the sizing allows (prefetch 1.45 times its
  synthesized area). The outline is to be derived again from the routed
  areas before RTL freeze.
- Retries have no progress bound: a woken retry can lose its free line to a
  newer miss again and again (seen as waits of several thousand cycles in the
  testbench at one fill line).
- Entry 3 of the prefetch queue's write buffer is never filled, so its flops
  serve no function (the two uncovered lines); one mutant there survives.
- The prefetch partition keeps less than 1 ps of hold at SS and FF, where
  flat timing is expected to read a block's hold some ps worse than the
  block alone (run 017).

## RTL freeze

Not declared. The die plan as it stands is 365.472 x 252.720 um (92,362
um2, 1.45:1), with banks of 176.256 x 92.880 um and a prefetch partition of
129.600 x 49.680 um, from `flow/scripts/sizes.tcl`. It is not yet the
outline that 56% gives, because both partitions grew more than planned, and
the bank and the top are not routed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), Verilator,
Icarus Verilog, Python 3 and, for `make model` only, Murphi through the
`rumur` package.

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
| `make route-tcu_bank`, `route-tcu_prefetch`, `route-tcu_top` | a level to GDS and its views |
| `make handoff` | scan shift, four-state reset and area checks |
| `make timing` | flat timing, clock and cross-boundary hold checks at SS and FF |
| `make signoff` | every level to GDS, `signoff` on each, then `timing` and `handoff` |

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
