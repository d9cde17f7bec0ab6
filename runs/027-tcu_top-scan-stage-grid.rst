.. ---------------------------------------------------------------------------
.. 027-tcu_top-scan-stage-grid.rst : the top with its scan stage and new grid
.. ---------------------------------------------------------------------------

============================================================
027 Top: scan input stage, grid over the banks, port buffers
============================================================

1. Cause
========

Run 026 left the top with sign-off misses that each had a traced cause:
equivalence and the RTL check on the flow's scan flops in front of the
partition chains, DRC on M5 bends and on double-width M6 and M7 wires, an
LVS short, IR drop of 3.34%, 51 ports without a buffer, and a scan chain
of 1,001 flops. This run builds the top again from synthesis to GDS on
the same partition views (run 025, unchanged), with the RTL and flow
scripts of this record's commit, on 8 threads, and runs sign-off and the
project's checks on it.

2. Changes
==========

Scan input stage (RTL after freeze, with run 026 as the reason). Sign-off
compares each partition's inputs with the RTL, so the scan flop that the
flow put in front of each partition chain failed equivalence and the RTL
check on all 18 partition scan inputs. The top's RTL now registers each
partition chain's scan input once (``scan_in_stage_q``), and the flow
places that flop beside its pin with its SI on its D. Synthesis puts an
inverter behind the flop's QN, so the scan shift check now follows
inverters to the partition pin and takes each chain's polarity from the
level that the flushing zeros leave, where it took it from the chain's
length (all 18 partition chains read inverted on the placed database
before this change). Design-review row R3-2 covers the change.

Top chains. The west end holds 2,001 of the top's own flops, more than two
chains of 1,000. The flops are now walked west end first and cut into
four chains of 941 and 942 flops; the third starts at the west end's last
rows and crosses the strip once.

M5 blockages before the grid (``pdn_top.tcl``). The partitions' M5
obstruction lists were laid as routing blockages only at the route stage,
so ``pdngen`` drew the top's M5 straps across every partition, over the
partitions' own M5 wiring. A trace of run 026's GDS found 677 M5.AUX.3
bends on the whole die (124 in sign-off's 206 windows), all where a top
strap meets a partition's M5 shape, and one net joining VDD, VSS and 21
partition pins, among them ``bank_fill_data[134]`` and ``[245]``. The
blockages are now laid before the grid, and the stage stops if a top M5
strap lies over one.

M6 and M8 straps over the bank rows (``pdn_top.tcl``). The IR analysis
puts a partition's power on the centre line of its M5 supply pins. The M6
straps lay 4.2 and 6.6 um off that line over the south banks, so each
bank's 0.12 um pins carried its 78 mA alone and dropped 12.8 mV of the
23.3 mV (a scratch run with the layers above M5 at no resistance); over
the north banks a strap lay 0.16 um from the line, which is why they
dropped about 12 mV. The M6 and M8 pitch is now 10.368 um, a fifteenth
of the distance between the bank rows' centres, with one M6 pair
straddling each row's centre line and two more flanking it. Scratch runs
of sign-off's IR script on the floorplan with this grid read 1.31% on VDD
and 1.36% on VSS, with the prefetch partition's 16.9 mW included.

Wide wires (``clock_top.tcl``, ``route_top.tcl``). The deck allows no M6
or M7 width at an even multiple of the minimum (M6.W.3, M7.W.3), and a
wire wider than the minimum needs 0.072 um of spacing. The clock trunk's
and the widened crossings' rules are now three times the minimum width
(0.096 um), with 0.096 um and 0.072 um of spacing. The routed ECO no
longer patches the crossings' spacing.

Port buffers (``detail_top.tcl``). Every port now meets one buffer, placed
at the edge of the logic end nearest its pin. A first trial put each
buffer at the cells that it serves, which left the reset input 103 ps of
wire behind its weak driver (-104 ps at global route after the first
repair); that trial was stopped.

Tap stub guides (``route_top.tcl``). Each tap buffer's stub to its
partition pin gets guides of its own: one M6 run at the buffer's height,
one M7 run along the pin's column and a stack of every layer over each
pin, in place of the router's guides.

Electrical repair in each global-route round (``route_top.tcl``). A new
route's detours load drivers that met their limits on the last one, so
``repair_design`` now runs in each repair round, and a round is skipped
only when setup keeps its margin and no slew or capacitance limit is
broken.

3. Results by stage
===================

Slack with propagated clocks, from the flow's reports (placement and
global-route parasitics up to the global route, extracted after it).

================================ ========= ========= ========= =========
Stage                            Setup SS  TNS SS    Hold SS   Hold FF
================================ ========= ========= ========= =========
Clock tree                       -1.1 ps   -1.1 ps   +14.9 ps  +2.7 ps
Global route, first              -216.4 ps -13,401   +11.7 ps  +0.1 ps
Global route, after two rounds   -56.6 ps  -67 ps    +14.3 ps  +4.6 ps
Detailed route                   -95.6 ps  -358 ps   -32.1 ps  -26.1 ps
Routed ECO                       -21.9 ps  -93 ps    -11.1 ps  -13.1 ps
================================ ========= ========= ========= =========

The round starts read -200.9 ps and -35.4 ps; the last route is not
repaired, and it left bank 0's replay acknowledge at -56.6 ps. The
detailed route ended with 0 violations. The first ECO stopped on a path
point without a pin (STA-2204) in its new crossing search, the second on
congestion in its incremental route (GRT-0116), which is now left to the
detailed router; the third widened 1 crossing, added 6 hold buffers and
8 delay cells, rerouted 897 nets and ended with 0 violations.

With the stub guides the taps arrived within 3.3 ps at SS at the detailed
route (27.9 ps in run 026), and insertion fell to 569.9 ps.

4. Sign-off
===========

``signoff run signoff/tcu_top.toml --out build/signoff/tcu_top -j 8
--record``. The bank's and prefetch partition's own runs were run again on
their unchanged GDS first (bank OPEN on port skew and slew, prefetch
``SIGNOFF PASS``), since a bench run without its own folder had emptied
theirs.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 1461 pins over; worst crossing_receive10020/A 1.403 ns
                      capacitance/func/SS: 16 pins over; worst u_plist/_1410_/Y 52.26 fF
   FAIL  slack        setup/func/SS: -18.4 ps, gpu_rst_n to g_port[3].u_skid/ready_q; 5 endpoints
                      output_setup/func/SS: -22.2 ps, to scan_out[21]
                      hold/func/FF: -13.7 ps, plist_data[145] to u_plist/entry1_q[145]; 13 endpoints
   OPEN  routing      rules/Metal_Spacing/M6: 56, M7: 2 (rerouted nets beside wide wires)
   PASS  ir           drop/VDD 1.3437 % (at most 2); drop/VSS 1.4586 %
   PASS  drc          (206 of 1026 windows) no marker beyond the stock blocks' rules
   PASS  lvs          no short, no open
   PASS  equiv, rtl   every partition input equal
   OPEN  levels       tcu_bank: its own run says OPEN

Equivalence, RTL, IR, DRC, LVS and the port-buffer item failed only on
their pending rows of run 026, which no longer matched a miss and are now
removed. Mutants, coverage, bench, gate-level simulation, crossings and
the other checks passed.

5. Own checks
=============

================================== =============== =============== ========
Figure                             SS              FF              Limit
================================== =============== =============== ========
Flat setup                         -92.9 ps        +69.4 ps        0
Flat hold                          -1.3 ps         +0.6 ps         0
Insertion delay                    588.6 ps        429.4 ps        595 ps
Skew across all flops              118.9 ps        101.2 ps        100 ps
Tap arrival spread                 2.0 ps          2.6 ps          20 ps
Hold, bank to top                  +13.1 ps        +2.1 ps         0
Hold, top to bank                  +61.5 ps        +14.0 ps        0
Hold, prefetch to top              +75.4 ps        +42.8 ps        0
Hold, top to prefetch              +203.9 ps       +81.8 ps        0
================================== =============== =============== ========

The worst flat path starts at the east end's replay acknowledge register,
crosses the strip to a NAND2x1 beside bank 0 (334 ps with a 262.6 ps
slew) and passes the bank's own input hold cell (HB4xp67, 175.7 ps) into
its park queue. Hand-off: hold buffers 6.17% of the top's cell area, SLVT
24.31% of its cells (21.56% of the die's), channels 4.344 um. The scan
shift simulation passes on all 22 chains (longest 942 flops), with no
wrong or unknown bit.

6. Not done
===========

The slew at the crossings' far ends, the reset input's crossing, the
unrepaired last global route, the top's own chains that end 300 um from
their pins, and the spacing that the ECO's reroute leaves beside wide
wires stand in ``signoff/pending``. The bank was not rebuilt.
