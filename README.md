# Saalfeld-TCU

Saalfeld-TCU is the tile-prefetching texture cache of one shader cluster of a
mobile GPU. It takes four texture lookups per cycle (56-bit requests, 136-bit
returns of four texels), holds 64 KB in four 4-way banks, and prefetches the
lines that the next tiles will need from the parameter-list stream, pinning
each to its tile until the shader finishes it. It is built RTL to GDS on
ASAP7 at 1,066 MHz (`gpu_clk`, 0.938 ns) as one hard instance: four bank
partitions (`tcu_bank`), one prefetch partition (`tcu_prefetch`) and the top
(`tcu_top`), with 35 SRAM macros.

![Routed bank partition after its ECO (run 043): logic end and tag macros to the west, the four data macros in two pairs around their channels, the 10 um texel band below them](runs/tcu_bank_routed.png)

The design is **not signed off**. After RTL freeze, tests through the
top-level ports showed three faults of the prefetch and retry logic, and the
RTL was changed for them (section *RTL freeze*). Both partitions are
signed off on the changed RTL: the prefetch partition in run 038
(`SIGNOFF PASS`, setup +54.9 ps at SS, hold +6.0 ps at FF) and the bank in
run 043 (`SIGNOFF PASS`, setup +19.3 ps at SS, hold +5.0 ps at FF), after
one more bank change that takes the late `oldest_tile` input out of the
set-state write select, proven equal at every register and port. The
top's last complete build is run 042, on run 038's partitions, that is
with the bank before that change. Its sign-off read `SIGNOFF OPEN` with 25 checks
passing (setup -7.3 ps at SS on 2 endpoints, hold met, 154 slew pins, 1
capacitance pin, 1 route violation), and the top, flat timing, clock and
cross-boundary figures below are those of that layout. Runs 044, 045 and
047 rebuilt the top on the final partitions up to its routed ECO, whose
route stalled in each (section *What is closed and what is open*); the
top has no sign-off run on run 043's bank.

The bank's figures come from run 043 (RTL, constraints and flow scripts
of commit `2d72aef`), the prefetch partition's from run 038 (commit
`b7a42ec`); both partitions, rebuilt from an empty build folder before
run 044, gave the same routed databases and sign-off figures,
the top's and the flat figures from run 042 (flow of commit `15eb73e`
with the RTL before commit `64356c2`), and earlier figures from the runs
named beside them. Each run's record names the commits it was made with.
Figures that rest on placement or global-route parasitics, on interim
partition views or on the SRAMs' typical-only models with a 10% derate
are estimates. Open items are listed below and in `signoff/pending`.

## Targets and results

Each figure names the run that made it (records in `runs/`).

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained lookups per cycle | 4 | 4.000 | bench `workload` | met (RTL) |
| Hit latency | at most 11 cycles | 10 cycles | bench `workload` | met (RTL) |
| Mutants caught | at least 85% | bank 30 of 30 drawn and 20 of 20 control, prefetch 29 of 30 and 19 of 20 (survivors 18 and 90, one more set aside by rule), top 30 of 30 and 20 of 20, on the mended RTL | `signoff --only mutants` | met; prefetch 18 and 90 argued equivalent (specification section 11.1) |
| Line coverage | at least 90% | bank 100%, prefetch 99.3%, top 99.8%; branches 100% at every level | `signoff --only coverage` | met |
| Setup and hold, prefetch partition (routed ECO) | 0 ps | setup +54.9 ps at SS, hold +6.0 ps at FF, in both modes; `SIGNOFF PASS` | run 038 | met |
| Setup and hold, bank partition (routed ECO) | 0 ps | setup +19.3 ps at SS, hold +5.0 ps at FF, in both modes; `SIGNOFF PASS` (run 038: -10.2 ps on the RTL before the set-state write change) | run 043 | met |
| Setup and hold, top (routed ECO, final views) | 0 ps | setup -7.3 ps at SS (2 endpoints, `l2_req_ready` into the miss unit's clock-gate enable); hold met at every corner (+0.9 ps at FF); 1 route violation; `SIGNOFF OPEN` | run 042 (run 038's partitions) | open |
| Setup and hold, flat with extracted parasitics | 0 ps | setup -65.5 ps at SS and +101.0 ps at FF, hold +12.6 ps at SS and -1.1 ps at FF | run 042 (`make timing-flat`) | open |
| Cross-boundary hold, SS and FF | 0 ps | bank to top -1.1 ps at FF (bank 1's texel return), top to bank +18.2 ps at FF, every other boundary at least +15.8 ps | run 042 (`make timing-hold`) | open |
| Insertion delay | at most 595 ps | 547.9 ps at SS, 398.1 ps at FF | run 042 (`make timing-clock`) | met |
| Skew across all flops | at most 100 ps | 117.7 ps at SS, 96.6 ps at FF | run 042 (`make timing-clock`) | open |
| Tap arrival spread, SS and FF | at most 20 ps | 4.0 ps and 4.5 ps | run 042 (`make timing-clock`) | met |
| Hold buffers | under 10% of cell area | prefetch 2.87% (run 038), bank 1.63% (run 043), top 4.68% (run 042) | runs 038, 042, 043 | met |
| Partition utilization | 56% | bank 55.71% against 56 +- 0.14 (run 043), prefetch 57.95% against 56 +- 0.18 (run 038) | runs 038, 043 | open |
| Plain channels | at most 12 um | 4.344 um | run 042 (`make handoff-area`) | met |
| SLVT share | at most 35% of cells | prefetch 10.59% (run 038), bank 20.04% (run 043), top 29.33%, die 23.77% with run 038's bank (run 042) | runs 038, 042, 043 | met |
| Static IR drop | 1% in a partition, 2% in the top | bank 0.47% (run 043), prefetch 0.30% (run 038), top 1.41% (run 042) | runs 038, 042, 043 | met |
| Scan shift through every chain | every chain | all 22 chains of the top shifted from the die's pins with no wrong bit, every length as recorded, longest 954 flops, on run 042's routed database with run 038's partitions; the bank of run 043 passes alone (longest chain 931 flops), the prefetch partition in run 038 (952 flops) | runs 038, 042, 043 (`make handoff-scan`) | met |
| Four-state reset | no unknown control output | none | run 014, CI | met (RTL) |
| Cells | about 111,000 | 108,650 synthesized (4 x 22,163 in run 043, 7,238 in run 038, the top's 12,760 in run 042) | synthesis | see below |
| SRAM macros | 35 | 35 | RTL | met |

The prefetch partition needs well under half of its planned 20,000 cells,
and no logic was added to reach a size. The fill-buffer size stays at its
planned 2 lines.

## What is closed and what is open

Closed: the specification and interface, the design review table, the
Murphi models of the bank protocol with the retry rule, the RTL of every
level, the testbench (twelve runs, each also at one and three fill lines
with assertions on, on RTL and on the synthesized netlists), mutants and
coverage at every level, the constraints of both modes, both partitions
signed off on the changed RTL (runs 038 and 043), and the project's own
scan, reset, area, flat timing, clock, cross-boundary hold and `scan_en`
settling checks (`make handoff`, `make timing`).

Open, each listed in `signoff/pending` where it has a row:

- Top on the final partitions (run 043's bank, run 038's prefetch
  partition), runs 044 to 047, none finished. Run 047 ran the head's
  flow (commit `86450fd`: partition views written at a 100 ps input slew
  and holding their inputs to it, hold buffers as the port buffers of 369
  short-hold input ports, M2 blocked over the partitions) as a whole:
  global route -24.1 ps of setup at SS and +4.8 ps of hold at FF with no
  overflow; detailed route 2 violations (one M4 spacing in the prefetch
  partition's ring at its south-west corner), setup -18.4 ps at SS and
  hold -10.4 ps at FF. Its ECO (705 new or resized cells, 1,371 nets'
  wires removed) sized setup to +5.1 ps in the flow, but the route of
  those nets stood at 1,095 violations after 9 passes and was stopped;
  1,134 of the 1,285 violations at its fifth pass lie in the 4.3 um
  channel between the banks' north edges and the prefetch partition and
  at its two mouths. Runs 044 and 045 stalled there too (536 and 2,069
  violations when stopped); run 042's ECO, on run 038's partitions,
  routed to one. So the top has no GDS and no sign-off on the final
  partitions. Earlier steps: run 044 (flow of commit `bed8646`) routed
  with setup -74.0 ps and hold -25.1 ps behind the functional inputs; run
  045 (commit `5ec4fbe`) added the port hold buffers (hold -10.4 ps
  instead of -25.1 ps, 221 endpoint delay cells instead of 657); its
  ring blockages (commit `2c13c06`) left 12 route violations and were
  taken back (commit `84b0a03`); run 046 tried the slew-held views in a
  second build folder (global route -43.7 ps against -102.1 ps).
- Top (run 042, on run 038's partitions): `SIGNOFF OPEN`, 25 checks
  passing and every miss on the pending list. Setup -7.3 ps at SS on 2 endpoints: `l2_req_ready` into the
  enable of the miss unit's clock gate, not traced further. Hold meets at
  every corner (+0.9 ps at FF). 154 pins over the slew limit at SS (118
  in run 036): crossings' receive buffers and repeaters and the fill
  distributor's data registers. 1 pin over its capacitance limit. 1 M2
  spacing violation between `bank_rsp_texels[365]` and the prefetch
  partition at its west edge (x = 120.3 um), which runs 036, 039 and 040
  also left there; run 036's short is gone. IR drop, DRC, LVS,
  crossings (with the static entry on `miss_fill_line[1]` and
  `replay_entry[3]` alone) and clocks pass. The check of levels reads the
  bank's run 038 as open. The copies read `credit_return` and
  `fill_write_req` across the strip, which the bank's 375 ps output
  budget does not cover.
- Top, run 040: the same layout before the ECO change of commit
  `15eb73e` missed setup by 68.5 ps on `gpu_rst_n`, behind two HB4xp67
  hold cells that the ECO's hold repair had put there, and failed
  `port_buffers` on `scan_en`. Run 042 repeated the ECO with the
  functional inputs' hold left to the measured endpoint delay cells and
  one buffer behind the `scan_en` port.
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
- Flat timing (run 042 with run 038's partitions): setup -65.5 ps at SS
  (the banks' park-queue state registers, as in run 036); hold -1.1 ps
  at FF on bank 1's texel return into the top's return station 1, which
  the cross-boundary check and the shift-mode check show too. On the
  final partitions, before the top's ECO: run 044 read -184.2 ps at SS
  (1,766 failing endpoints, 1,749 of them in the banks behind inputs that
  the top drove at up to 555 ps), and run 047, with the slew-held views,
  -88.5 ps (TNS -75,997.8 ps, 1,722 endpoints, all but 35 in banks 1
  and 3's set-state and fill-buffer registers). The worst path enters
  bank 1 at `oldest_tile`, whose strip crossing (a held net, which no
  repair buffers) ends in a 274.4 ps stage at the bank's input buffer,
  while the top's own timing on the views read -17.7 ps on that pin; the
  other endpoints' paths were not traced; hold -12.5 ps at FF into return station 3, before
  the ECO's hold repair.
- Clock (run 042): skew 117.7 ps at SS against 100 ps (96.6 ps at FF),
  from the prefetch partition's earliest register to bank 0's latest
  fill-buffer register. Before the ECO, run 044: 119.4 ps at SS, 95.5 ps
  at FF, insertion 552.9 ps, tap spread 4.1 ps; run 047: 121.8 ps at SS,
  98.4 ps at FF, insertion 549.6 ps, tap spread 5.3 ps.
- Utilization: prefetch 57.95% against 56 +- 0.18 (run 038), bank 55.71%
  against 56 +- 0.14 (run 043). The outline was fixed at RTL freeze from
  the synthesized areas of that RTL. The prefetch partition's tile
  tracking added about 120 flops and their counters (7,238 synthesized
  cells against 6,110), and the bank's set-state write change took logic
  out (22,163 cells against 22,458). No logic is added to reach a size.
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
runs 039 to 042 the top on them. Sign-off's setup miss in run 038's bank
changed the bank's RTL once more (commit `64356c2`): a prefetch hit of a
finished tile writes its set back with the values it read, so that the
late `oldest_tile` input reaches only the written pin and slot bits, not
the write select of all 64 sets. `scripts/equiv_bank.sh` proves every
register, output and SRAM input of the bank equal to the RTL before it
(Yosys, 16,710 equivalence cells), and fails when the tile check is taken
out of the prefetch pin update. Run 043 rebuilt the bank with it.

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
| `make bench-sizes` | every bench run with assertions, at one, two and three fill lines |
| `scripts/equiv_bank.sh COMMIT` | the bank's RTL proven equal to that of an earlier commit (Yosys, outside CI, about 5 minutes) |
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
