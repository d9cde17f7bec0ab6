.. ---------------------------------------------------------------------------
.. 009-tcu_prefetch-route.rst : prefetch partition routed to GDS
.. ---------------------------------------------------------------------------

=============================================
009 Prefetch partition: routing and GDS
=============================================

1. Run
======

``make route-tcu_prefetch`` takes the clock-tree database through global
routing with repair (``5_4_grt``), detailed routing, fill and the final
views (``6_final``), the GDS and the routed abstracts. Signals route on M2
to M5 and the clock on M4 and M5.

2. Global route
===============

The first global route overflowed, and it was stopped after about 80 extra
iterations without converging. A second pass on the same database, with ``-allow_congestion``,
showed where:

.. code-block:: text

   M2              104729         30351           28.98%             1 /  0 /  3
   M4              106511         13744           12.90%             1 /  0 / 17
   Total           442140         83545           18.90%             2 /  0 / 20

Every overflowing gcell lay in one column at x = 88.4 to 89.5 um, the west
edge of queue 0, in the band below the queue (y = 0 to 4 um) and in the band
above it (y = 45.6 to 48.5 um). The queues block M1 to M4, so everything
that passes them east to west uses those two bands of 2.8 um each. Lowering
the M4 and M5 reserve from 25% to 10% made it worse (total overflow 30, all
in the same column), so the reserve was not the cause and the change only
stays because it does no harm on the lightly used upper layers. With the
east region widened from 20 to 30 um, which moves both queues 10 um west,
global routing finished with no overflow at all.

The table compares the three attempts.

============================= ========= ========= ==========
Attempt                       M2        M4        Total
============================= ========= ========= ==========
east region 20 um, 25% on M4  3         17        20
east region 20 um, 10% on M4  3         27        30
east region 30 um, 10% on M4  0         0         0
============================= ========= ========= ==========

The first attempts with 30 um also showed ``scan_en`` left on one port
buffer with 1,811 loads, because ``repair_design`` skips a net held by case
analysis. The global stage now lifts that case for one more electrical
repair, which put 173 buffers on the net.

3. Timing
=========

The table gives the slack at each step, in ps, with 10 ps of hold
uncertainty and 5% OCV included. Global-route figures use the router's
parasitics, final figures the extracted ones.

=========================== ========== ========== ========== ==========
Step                        Setup SS   Setup FF   Hold SS    Hold FF
=========================== ========== ========== ========== ==========
after the tree              +28.6      +177.9     +2.9       +3.4
global route, before repair +12.7      +175.6     +0.5       -12.6
global route, after repair  +2.8       +176.0     +9.7       -9.5
routed, extracted           +14.8      +182.9     +14.9      -3.8
=========================== ========== ========== ========== ==========

After repair the worst hold endpoints are the write data of queue 1
(``u_queue1.u_ram/wd_in[23]`` at -9.5 ps at FF). Hold repair reported 158
buffers for 159 endpoints and no failure, yet the report after the
incremental route of those buffers shows these pins short. The difference
was not traced in this run.

On the routed database the same pins are the only hold misses, three of
them at FF (-3.8 ps, TNS -13.6 ps), and the worst setup endpoint is the
staging queue's input clock gate (``u_stage.u_input_gate.u_icg/ENA``,
+14.8 ps at SS). The flow has no hold repair after detailed routing yet.

4. Routing and views
====================

Detailed routing converged to zero violations after its fourth pass, and
check_antennas found no violation (the platform's LEF carries no antenna
rules). Fill was placed and the GDS, netlist, DEF and SPEF written. The
figures of the routed partition are given below.

=============================== ==================
Item                            Value
=============================== ==================
cells (without taps and fill)   8,033
cell area                       1,299.1 um2
hold buffers and delay cells    103.4 um2 (8.0%)
utilization (with macros)       60%
router violations               0
antenna violations              0
register clock arrival, SS      185.8 to 248.1 ps
register clock arrival, FF      105.6 to 161.1 ps
=============================== ==================

The abstracts (LEF, and Liberty at slow, typical and fast) are written from
the routed database, one corner per session, from extracted parasitics. The
slow view's clock insertion is 114.9 ps early and the fast view's 64.5 ps.

The stages took, on 4 threads: tree and repair 2 minutes, global route with
repair 5 minutes, detailed route 29 minutes, fill and views under a
minute, GDS 5 seconds and each abstract 15 seconds.

5. Sign-off
===========

``make signoff-tcu_prefetch`` runs ``signoff run signoff/tcu_prefetch.toml``
on ``6_final.odb``, ``6_final.gds`` and the synthesized netlist. The
verdict was ``SIGNOFF FAIL``. Placement, grid, macros, routing, DRC, LVS,
equivalence, RTL, structure, crossings, power, IR, parasitics, corners,
electrical, SDC, constraints, exceptions, bench, coverage and mutants
passed, 24 checks in all. Antenna was not applicable, because the kit has
no antenna rules. Two timing checks failed:

.. code-block:: text

   FAIL  slack   hold/func/FF: -0.003834 ns (at least 0),
                 u_queue_control1.g_write[0].word[23]$_DFF_P_/QN to u_queue1.u_ram/wd_in[23];
                 14 of 3947 endpoints miss, by 0.01356 ns in all
   FAIL  clocks  slew/func/TT: 116.17 ps (at most 60),
                 u_queue_control1.write_count[1]$_SDFF_PN0_/CLK; 31 of 1785 pins over

The hold figure equals the flow's own routed figure to the tenth of a
picosecond, and sign-off's worst setup slack (+14.2 ps at SS) is within
1 ps of it. ``gatesim`` failed on the synthesized and on the final netlist
alike, on an assertion of the top-level testbench
(``tcu_top_return_xbar.v:84`` in ``tcu_tb.dut.u_return.g_port[0]``), so its
cause lies outside this layout and was not looked into here. ``record``
failed because ``runs/signoff.csv`` has no row for the level yet.

Sign-off's figures for the routed partition are given below.

=============================== ==================
Figure                          Value
=============================== ==================
setup slack, SS                 +14.2 ps
hold slack, SS / TT / FF        +14.9 / +8.7 / -3.8 ps
clock latency                   202 ps
clock skew                      59 ps
port skew                       32 ps
clock-pin slew, TT              116 ps
power                           16.9 mW
static IR drop                  0.23%
utilization                     60.0%
=============================== ==================

The clock-slew misses lie on leaf nets of the register tree
(``clknet_4_14__leaf_clk_regs`` drives the register named above from a
BUFx12f with 13 sinks). The tree's wires are estimated as M5 while it is
built and repaired, and the leaf wires are routed lower, so the estimate
may have missed their load. That cause was not confirmed in this run.

6. Open
=======

Both misses need another pass through the tree and routing: a tighter leaf
diameter or a slew target on the tree's leaf nets, and a hold repair on
extracted parasitics after detailed routing, ahead of fill, so that the
SRAM write data of queue 1 gain their last few picoseconds. The slack
figures that touch the SRAMs are estimates, because their timing views are
typical only.
