# Saalfeld-TCU

Saalfeld-TCU is the tile-prefetching texture cache of one shader cluster of a
mobile GPU. It takes four texture lookups per cycle (56-bit requests, 136-bit
returns of four texels), holds 64 KB in four 4-way banks, and prefetches the
lines that the next tiles will need from the parameter-list stream, pinning
each to its tile until the shader finishes it. It is built RTL to GDS on
ASAP7 at 1,066 MHz (`gpu_clk`, 0.938 ns) as one hard instance: four bank
partitions (`tcu_bank`), one prefetch partition (`tcu_prefetch`) and the top
(`tcu_top`), with 35 SRAM macros.

![Routed bank partition after its ECO (run 038): logic end and tag macros to the west, the four data macros in two pairs around their channels, the 10 um texel band below them](runs/tcu_bank_routed.png)

The design is **not signed off**. After RTL freeze, tests through the
top-level ports showed three faults of the prefetch and retry logic, and the
RTL was changed for them (section *RTL freeze*). Run 038 rebuilt both
partitions from synthesis with the changed RTL and with `scan_en` timed in
shift mode: the prefetch partition is signed off (`SIGNOFF PASS`, setup
+54.9 ps at SS, hold +6.0 ps at FF), and the bank passes every sign-off
check but setup (-10.2 ps at SS on 22 pin-state registers). The top has not been
built to GDS on run 038's partitions yet (run 039 has reached its
detailed route). Its last layout, run 036, was built on
the RTL before the change and on run 034's partition views. Its sign-off
run read `SIGNOFF FAIL` (setup -18.4 ps at SS on 2 fill-data inputs, hold
met, 118 slew pins, 1 capacitance pin, 3 route violations with 1 short),
and the top, flat timing, clock and cross-boundary figures below are those
of that layout, so they describe the earlier RTL.

The partitions' figures come from run 038 (RTL, constraints and flow
scripts of commit `b7a42ec`, which the head of main equals), the top's and the flat figures from run 036 (RTL and
flow scripts of commit `c576518`), and
earlier figures from the runs named beside them. Each run's record names
the commits it was made with. Figures that rest on placement or
global-route parasitics, on interim partition views or on the SRAMs'
typical-only models with a 10% derate are estimates. Open items are listed
below and in `signoff/pending`.

## Targets and results

Each figure names the run that made it (records in `runs/`).

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained lookups per cycle | 4 | 4.000 | bench `workload` | met (RTL) |
| Hit latency | at most 11 cycles | 10 cycles | bench `workload` | met (RTL) |
| Mutants caught | at least 85% | bank 30 of 30 drawn and 20 of 20 control, prefetch 29 of 30 and 19 of 20 (survivors 18 and 90, one more set aside by rule), top 30 of 30 and 20 of 20, on the mended RTL | `signoff --only mutants` | met; prefetch 18 and 90 argued equivalent (specification section 11.1) |
| Line coverage | at least 90% | bank 100%, prefetch 99.3%, top 99.8%; branches 100% at every level | `signoff --only coverage` | met |
| Setup and hold, prefetch partition (routed ECO) | 0 ps | setup +54.9 ps at SS, hold +6.0 ps at FF, in both modes; `SIGNOFF PASS` | run 038 | met |
| Setup and hold, bank partition | 0 ps | setup -10.2 ps at SS (22 endpoints, pin-state registers from the `oldest_tile` inputs), hold met; `SIGNOFF FAIL` on setup alone (+19.1 ps and `SIGNOFF PASS` in run 034, on the RTL before the change) | run 038 | open |
| Setup and hold, top (routed ECO, final views) | 0 ps | setup -18.4 ps at SS (2 endpoints, fill-data inputs); hold met at every corner (+0.9 ps); 3 route violations (1 short); `SIGNOFF FAIL` | run 036 | open |
| Setup and hold, flat with extracted parasitics | 0 ps | setup -66.4 ps at SS and +79.6 ps at FF, hold +13.6 ps at SS and -1.2 ps at FF | run 036 (`make timing-flat`) | open |
| Cross-boundary hold, SS and FF | 0 ps | bank to top -1.2 ps at FF (3 endpoints of bank 0's texel return), top to bank +15.3 ps at FF, every other boundary at least +15.6 ps | run 036 (`make timing-hold`) | open |
| Insertion delay | at most 595 ps | 552.3 ps at SS, 401.8 ps at FF | run 036 (`make timing-clock`) | met |
| Skew across all flops | at most 100 ps | 107.3 ps at SS, 95.9 ps at FF | run 036 (`make timing-clock`) | open |
| Tap arrival spread, SS and FF | at most 20 ps | 1.6 ps and 1.9 ps | run 036 (`make timing-clock`) | met |
| Hold buffers | under 10% of cell area | prefetch 2.87%, bank 1.46% (run 038), top 5.80% (run 036) | runs 036, 038 | met |
| Partition utilization | 56% | bank 55.99% against 56 +- 0.14, prefetch 57.95% against 56 +- 0.18 | run 038 | bank met, prefetch open |
| Plain channels | at most 12 um | 4.344 um | run 036 (`make handoff-area`) | met |
| SLVT share | at most 35% of cells | prefetch 10.59%, bank 23.68% (run 038), top 28.72%, die 22.47% (run 036) | runs 036, 038 | met |
| Static IR drop | 1% in a partition, 2% in the top | both partitions pass in run 038; the top passes in run 036 with the bands one row off the banks' grid halo (VSS 8.30% in run 033) | runs 036, 038 | met |
| Scan shift through every chain | every chain | all 22 chains of the top shifted from the die's pins with no wrong bit, every length as recorded, longest 943 flops, on run 036's routed database; both partitions pass in run 038 (longest chains 931 and 952 flops) | runs 036, 038 (`make handoff-scan`) | met |
| Four-state reset | no unknown control output | none | run 014, CI | met (RTL) |
| Cells | about 111,000 | 108,895 synthesized (4 x 22,458 and 7,238 in run 038, the top's 11,825 in run 036) | synthesis | see below |
| SRAM macros | 35 | 35 | RTL | met |

The prefetch partition needs well under half of its planned 20,000 cells,
and no logic was added to reach a size. The fill-buffer size stays at its
planned 2 lines.

## What is closed and what is open

Closed: the specification and interface, the design review table, the
Murphi models of the bank protocol with the retry rule, the RTL of every
level, the testbench (twelve runs, each also at one and three fill lines
with assertions on, on RTL and on the synthesized netlists),
mutants and coverage at every level, the constraints of both modes, both
partitions rebuilt on the mended RTL (run 038) with the prefetch partition
signed off, and the project's own scan, reset, area, flat timing, clock,
cross-boundary hold and `scan_en` settling checks (`make handoff`, `make
timing`).

Open, each listed in `signoff/pending` where it has a row:

- Bank (run 038): setup -10.2 ps at SS on 22 endpoints (TNS -63.4 ps).
  Each path runs from an `oldest_tile` input (375 ps budget) through 16
  gates of the pin update (484 ps, nearly all super-low threshold) into a
  `pinned_q` register, which is clocked 35 ps before the register that
  the input delay counts from. The routed ECO's setup repair reached
  +1.9 ps on its estimate, and the route of the nets it changed took the
  flow's figure to -8.9 ps. A trial of threshold swaps on the failing
  paths, outside the flow, reached -5.4 ps after 3 swaps, since the rest
  were super-low threshold already. Run 034 met these paths (+19.1 ps) on
  the RTL before the change.
- Top: not built to GDS on run 038's partitions. Run 039 reached the end
  of its detailed route (global route setup -5.6 ps at SS, hold +4.8 ps
  at FF, no overflow; detailed route setup -29.9 ps and hold -31.2 ps at
  FF before the routed ECO, 1 M2 spacing violation at the prefetch
  partition's west edge). Its sign-off, flat timing, the
  clock checks across all flops, the cross-boundary hold checks and the
  flat `scan_en` settling time therefore still stand on run 036, which
  was built on the RTL before the change, and the top's pending rows give
  run 036's figures.
- Top (run 036): `SIGNOFF FAIL`. Setup -18.4 ps at SS (2 endpoints):
  fill-data inputs, whose registers are clocked some 75 ps before the
  register that the input delay counts from, so two hold cells stand
  behind the port buffer. Hold meets at every corner. 118 pins over the
  slew limit at SS (577 in run 033): 35 crossings' receive buffers and
  repeaters (worst 707.3 ps), 36 flop D pins, mostly fill data, 7 inputs
  of the H-tree's node buffers; no scan-enable pin. 1 pin over its
  capacitance limit. 3 route violations with 1 short (routing and LVS) at
  the prefetch partition's west edge, beside the south band's west end.
  IR drop passes. The copies read `credit_return` and `fill_write_req`
  across the strip, which the bank's 375 ps output budget does not cover.
  Run 036's sign-off ran with `scan_en` under a case in both modes and
  with the top's static crossing entry on whole buses; both are changed
  now (design-review rows R3-7 and R3-8) and have not been judged at the
  top.
- Top, runs 035 to 037 (flow of commit `ca1eb33` and later, on run 034's
  views): bands one row off the banks' halo, hold cells moved out of the
  bands to their loads, input wires held on the database nets, `scan_en`
  freed for each electrical repair, ECO buffers for what `repair_design`
  leaves (run 035, stopped at global route); the banks' 112 strip
  crossings built like every other crossing, only held wires widened
  (run 036, commit `f736cde`), and a new route session after a pin-access
  stop in the ECO (commit `c576518`); a resistance-aware global route (run
  037, commit `b7d0283`: the stage ended at +15.7 ps setup and +5.0 ps
  hold at FF, but its detailed route stood at 1,712 violations, most on M6
  and V6, after 9 passes and was stopped; the flow was set back to run
  036's global route).
- Crossing slew: three attempts without a repeater missed it (larger
  launch buffers, wide wires, buffers at the ends' facing edges, runs 028
  and 029). The fourth, a repeater half way in bands of rows beside the
  prefetch partition (runs 032 and 033), took the crossings' slew pins to
  56 (worst 608.5 ps against 1.172 ns), and brought the band faults above.
- Flat timing (run 036): setup -66.4 ps at SS (bank 3's park-queue
  registers, from a top register over a crossing); hold -1.2 ps at FF on
  bank 0's texel return into the top's return station 0, which the
  cross-boundary check shows too.
- Clock (run 036): skew 107.3 ps at SS against 100 ps (95.9 ps at FF).
- Utilization (run 038): prefetch 57.95% against 56 +- 0.18 (the bank
  meets it with 55.99%). The outline was fixed at RTL freeze from
  the synthesized areas of that RTL. The prefetch partition's tile
  tracking added about 120 flops and their counters (7,238 synthesized
  cells against 6,110).
- The prefetch partition keeps mutant survivors 18 (the expander's
  candidate for y bit 13, the top Morton code bit) and 90 (write-buffer
  entry 2 of prefetch queue 0). Neither changes an output under legal
  inputs (specification, section 11.1), and sign-off's own proof does not
  decide them. The bank's and the top's draws leave no survivor.
- Entry 3 of the prefetch queue's write buffer is never filled, so its flops
  serve no function (the two uncovered lines).

## RTL freeze

Declared with this commit. The RTL is frozen at the bank's two-stage texel
select (commit `c5c219e`, hit latency 10 cycles). After freeze an RTL change
needs a reason from a report, a review or a failing test. The top's grant
round trip (runs 019 and 022) was such a report, and commits `44425c0` and
`1e8a1e8` changed the top's RTL for it (grant copies, station enables,
replay acknowledges at each end) with the same behaviour at every port
(run 024). The scan outputs of run 019
are addressed in the flow by a retiming flop of the top on each partition
chain (run 022), without an RTL change. Run 026 added one on each partition
chain's input as well, which sign-off's equivalence and RTL checks
rejected, so the top's RTL now registers each partition chain's scan input
(`scan_in_stage_q`, run 027, design-review row R3-2); both checks pass.
Three faults that tests through the top-level ports showed changed the RTL
again (design-review rows R3-4 to R3-6, bench runs `prefetch`, `dr6` and
`dr4`): the parser counts its lag behind the oldest tile in 20 bits
(commit `1bf16c5`), a prefetch of a done tile is dropped wherever it waits
in the prefetch partition (commit `7c90670`), and a bank keeps a FREE fill
line for its oldest retry and wakes its retries by age, while the top's
bank arbiter moves its round-robin pointer on new demands only (commits
`94336c4` and `7c4e431`). Run 038 rebuilt both partitions with them, and
run 039 the top, which has reached its detailed route (global route
setup -5.6 ps at SS, hold +4.8 ps at FF, no overflow, where run 036 ended
that stage at -55.7 ps; detailed route setup -29.9 ps, 1 spacing
violation at the prefetch partition's west edge, before its routed ECO).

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
partitions of runs 018 to 022 were built two grid steps (bank, 181.440 um)
and one grid step (prefetch partition, 136.512 um) wider, on a die of
375.840 x 261.360 um, with a growth of 1.35. The sizing rules hold 1.335
from run 023 on, which gave the prefetch partition 56.23%; run 025 gave
55.66% and 55.54% (section above).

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
| `make timing` | flat timing, clock and cross-boundary hold checks at SS and FF, and the flat `scan_en` settling time in shift mode (`make timing-shift`) |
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
