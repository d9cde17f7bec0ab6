# Saalfeld-TCU

Saalfeld-TCU is the tile-prefetching texture cache of one shader cluster of a
mobile GPU. It takes four texture lookups per cycle (56-bit requests, 136-bit
returns of four texels), holds 64 KB in four 4-way banks, and prefetches the
lines that the next tiles will need from the parameter-list stream, pinning
each to its tile until the shader finishes it. It is built RTL to GDS on
ASAP7 at 1,066 MHz (`gpu_clk`, 0.938 ns) as one hard instance: four bank
partitions (`tcu_bank`), one prefetch partition (`tcu_prefetch`) and the top
(`tcu_top`), with 35 SRAM macros.

![Routed bank partition (run 018): logic end and tag macros to the west, the four data macros in two pairs around their channels, the 10 um texel band below them](runs/tcu_bank_routed.png)

The design is **not signed off**. The RTL is frozen (section below). Every
level is routed to GDS and has had a sign-off run. The prefetch partition
passes (`SIGNOFF PASS`, run 018). The bank partition fails on setup (-10.8
ps), hold (-11.3 ps, before its routed hold repair, which did not finish)
and slew, and passes DRC, LVS, IR drop and the gate-level simulation (run
018). The top, routed on interim partition views, fails on timing, slew, an
H-tree naming fault, two pin shorts and one LVS short (run 019); its DRC,
IR drop, power, gate-level simulation, equivalence, structure, crossing
and mutant checks had not finished when this was written. The bank's
texel path, 257 ps short in run 015, now takes two pipeline stages, which
makes the hit latency 10 cycles of the 11 allowed. Open items are listed
below and in `signoff/pending`.

## Targets and results

Each figure names the run that made it (records in `runs/`). Runs 018 to
020 were made with the RTL of commit `c5c219e` and the flow scripts of
commits `c5c219e` to `b1d9aaa`, as their records say; earlier runs were
made on earlier states. Figures that rest on placement or global-route parasitics, on
interim partition views or on the SRAMs' typical-only models with a 10%
derate are estimates.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained lookups per cycle | 4 | 4.000 | bench `workload` | met (RTL) |
| Hit latency | at most 11 cycles | 10 cycles | bench `workload` | met (RTL) |
| Mutants caught | at least 85% | passes at every level; survivors: bank 1 of 53 drawn, prefetch 2 of 53, top 3 of 52 | `signoff --only mutants`, CI at `b1d9aaa` | met, survivors open |
| Line coverage | at least 90% | bank 100%, prefetch 99.2%, top 99.8% | `signoff --only coverage` | met |
| Setup and hold, prefetch partition (routed) | 0 ps | setup +30.9 ps at SS, hold +5.8 ps | run 018 (`SIGNOFF PASS`) | met |
| Setup and hold, bank partition (routed) | 0 ps | setup -10.8 ps at SS, hold -11.3 ps at FF (before its hold repair) | run 018 | open |
| Setup and hold, top (routed, interim views) | 0 ps | setup -278.6 ps at SS, hold -38.2 ps at SS and -27.1 ps at FF | run 019 | open |
| Setup and hold, flat with extracted parasitics | 0 ps | setup -278.6 ps at SS and -107.0 ps at FF, hold +14.3 ps at SS and -11.9 ps at FF | run 020 (`make timing-flat`) | open |
| Cross-boundary hold, SS and FF | 0 ps | top to bank -11.9 ps at FF, every other boundary at least +27.4 ps | run 020 (`make timing-hold`) | open |
| Insertion delay | at most 595 ps | 548.8 ps at SS | run 020 (`make timing-clock`) | met |
| Skew across all flops | at most 100 ps | 186.8 ps at SS, 135.8 ps at FF | run 020 (`make timing-clock`) | open |
| Tap arrival spread, SS and FF | at most 20 ps | 3.3 ps and 3.3 ps | run 020 (`make timing-clock`) | met |
| Hold buffers | under 10% of cell area | prefetch 4.68%, bank 3.13%, top 5.8% | runs 018, 019 | met |
| Partition utilization | 56% | prefetch 55.77%, bank 55.60% (routed) | run 018 | open |
| Plain channels | at most 12 um | 4.32 um | sizes | met |
| SLVT share | at most 35% of cells | prefetch 6.48%, bank 21.50% | run 018 | met |
| Static IR drop | 1% in a partition, 2% in the top | prefetch 0.19%, bank 0.47% | run 018 | met in the partitions, top not judged yet |
| Scan shift through every chain | every chain | bank 4 and prefetch 2 chains shifted with no wrong bit; the top netlist does not compile (run 020) | runs 018, 020 (`make handoff-scan`) | open |
| Four-state reset | no unknown control output | none | run 014, CI | met (RTL) |
| Cells | about 111,000 | 105,799 synthesized (4 x 21,966, 6,110, 11,825) | synthesis | see below |
| SRAM macros | 35 | 35 | RTL | met |

The prefetch partition needs less than a third of its planned 20,000 cells,
and no logic was added to reach a size. The fill-buffer size stays at its
planned 2 lines.

## What is closed and what is open

Closed: the specification and interface, the design review table, the
Murphi models of the bank protocol, the RTL of every level, the testbench
(twelve runs, also at one and three fill lines and with assertions on, on
RTL and on the synthesized netlists), mutants and coverage at every level,
the constraints of both modes, the prefetch partition to GDS with a passing
sign-off run, every level routed to GDS, and the project's own scan, reset, area,
flat timing, clock and cross-boundary hold checks (`make handoff`, `make
timing`).

Open, each listed in `signoff/pending`:

- Bank (run 018): the routed bank misses setup by 10.8 ps at SS on 22
  endpoints (clock-gate checks and set-state pins, whose gates sit early on
  the tree) and hold by 11.3 ps at FF on 64 endpoints (tag macro inputs),
  and 141 pins of the texel pre-select exceed the 320 ps slew limit, where
  the word-select bits fan out along the 84 um channels. Its routed hold
  repair (136 buffers) was stopped in its detailed route for time, so its
  views, GDS and sign-off come from the routed database before the repair.
  The outputs `miss_fill_line[1]` and `replay_entry[3]` are constant at this
  size; an `[[allow]]` entry with that reason was added after the sign-off
  run.
- Top (run 019): built on interim partition views from the clock-tree
  databases, so sign-off finds the bank's LEF changed. Setup misses by 279
  ps at SS on the grant round trip of a far request, which crosses the
  strip twice in one cycle (port candidate, far bank's arbiter, port
  station's clock-gate enable); this needs an RTL change that registers the
  grant at the port's end. The partitions' scan outputs miss the 515 ps
  west-edge budget by up to 181 ps; they need a retiming register for each
  chain at the west edge. Hold misses by 36.5 ps at SS and 26.8 ps at FF at
  input ports, because the top has no routed hold repair stage yet, and
  1,402 pins exceed the slew limit, most of them on strip crossings.
- Flat timing (run 020): setup -278.6 ps at SS and -107.0 ps at FF, hold
  +14.3 ps at SS and -11.9 ps at FF (top to bank); skew across all flops
  186.8 ps against 100 ps, because the partitions' own trees and the top's
  register trees differ by more than 100 ps.
- The H-tree script gives each tap buffer and the net that it drives the
  same name (`clk_tap_u_bank0`). The SPEF's nodes of those 8 nets then read
  as pins of the buffer, so they are partly annotated in sign-off and in
  flat timing, and the top's Verilog netlist declares the names twice, which
  stops the top's scan shift simulation. The nets need names of their own
  and the top its clock tree again.
- Utilization: bank 55.60% (before its hold repair) and prefetch 55.77%,
  against 56% within one grid step of width. The outline of the RTL freeze
  below corrects both.
- Mutant 28 of the bank (a pin set on an invalid way of set 6 at reset)
  survives. The victim is the lowest invalid way and the first fill writes
  the pin, so no port shows it; the RTL assertion on pinned invalid ways
  catches it in `make bench-sizes`. Sign-off's equivalence proof stopped at
  its frame limit.
- The top's mutant draw on this RTL leaves three survivors, none with a
  test yet: the invalidate's quiet count (`quiet_q == 2'd3` inverted), a
  tile-slot write of set 36 in bank 2 whose select is stuck at 1, and a
  fill-buffer `free_next` term stuck at 0. The prefetch partition keeps
  survivors 19 (a tile-window bit that may be equivalent) and 90 (the
  unreachable write-buffer entry below).
- Retries have no progress bound: a woken retry can lose its free line to a
  newer miss again and again (seen as waits of several thousand cycles in the
  testbench at one fill line).
- Entry 3 of the prefetch queue's write buffer is never filled, so its flops
  serve no function (the two uncovered lines); one mutant there survives.

## RTL freeze

Declared with this commit. The RTL is frozen at the bank's two-stage texel
select (commit `c5c219e`, hit latency 10 cycles). After freeze an RTL change
needs a reason from a report, a review or a failing test; the top's grant
round trip and scan outputs (run 019) are such reports.

The outline that gives 56% utilization comes from the routed areas of run
018: 3,524 um2 of bank cells and 1,254 um2 of prefetch cells, 1.335 and
1.343 times their synthesized areas. With a growth of 1.335 in the sizing
rules (`flow/scripts/sizes.tcl`) the outline is:

| Item | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 374.112 | 261.360 | 97,778 |
| Bank partition | 180.576 | 97.200 | 17,552 |
| Prefetch partition | 136.080 | 49.680 | 6,760 |

With the routed areas of run 018 this outline gives 55.9% in the bank
(56.0% with its 136 hold buffers) and 56.0% in the prefetch partition. The
partitions of runs 018 and 019 were built two grid steps (bank, 181.440 um)
and one grid step (prefetch partition, 136.512 um) wider, on a die of
375.840 x 261.360 um, with the growth of 1.35 that the sizing rules still
hold; the next pass applies the outline above.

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
