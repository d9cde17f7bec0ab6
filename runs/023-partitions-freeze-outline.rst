.. ---------------------------------------------------------------------------
.. 023-partitions-freeze-outline.rst : partitions at the RTL-freeze outline
.. ---------------------------------------------------------------------------

==================================================
023 Partitions: rebuilt at the RTL-freeze outline
==================================================

1. Cause
========

The bank and the prefetch partition were sized with a growth of 1.35 and
came out at 55.70% and 55.77% utilization (runs 018 and 021). The outline
of the RTL freeze uses 1.335. The bank's routed ECO of run 021 repaired
setup with a 5 ps margin and slew with none, and left -6.2 ps and 17 slew
pins; the prefetch partition's ECO ended with 114 spacing violations
between clock wires and the rails. Both partitions were rebuilt from
synthesis with the committed scripts (commits ``44425c0`` to ``1e8a1e8``),
bank on 8 threads and prefetch partition on 4.

2. Changes
==========

- growth 1.335 in the sizing rules: bank 180.576 x 97.200 um, prefetch
  partition 136.080 x 49.680 um, die 374.112 x 261.360 um;
- routed ECO: setup margin 20 ps, slew and capacitance margin 10%;
- routed ECO: the tree builder's non-default rule is taken off the clock
  nets before the route (section 4).

3. Results by stage
===================

The table gives slack at SS and FF with propagated clocks, on global-route
parasitics up to the global route and extracted parasitics after it.

============================= ============ ============ ============
Stage                         Setup SS     Hold SS      Hold FF
============================= ============ ============ ============
Bank, clock tree              +0.7 ps      +18.4 ps     +2.6 ps
Bank, global route, repaired  -32.4 ps     +19.1 ps     +3.8 ps
Bank, detailed route          -41.7 ps     +11.6 ps     -7.7 ps
Prefetch, global route        +13.6 ps     +15.7 ps     +4.4 ps
Prefetch, detailed route      +27.8 ps     +18.9 ps     +1.9 ps
Prefetch, routed ECO          +22.9 ps     +18.9 ps     +6.1 ps
============================= ============ ============ ============

The bank's detailed route ended with 0 violations. Its worst setup
endpoints at global route are park-queue clock-gate enables and the data
macros' address pins.

4. Routed ECO
=============

Both ECOs stopped in pin access in their first route, which keeps the wires
of untouched nets, and then routed every net again:

.. code-block:: text

   eco: 7 new or resized cells, wires of 16 nets removed
   [ERROR DRT-1231] Pin u_expander.pending_tail\[7\]$_DFF_P_/SI does not have access point
   Error: eco_hold.tcl, 184 101 routing violations remain

The prefetch partition's first route already had 101 violations after its
first round, 86 of them M2 spacing, every one between a clock net and VDD or
VSS. All 63 nets that carry the tree builder's non-default rule were among
them, and no other net. The same ECO run with the rule taken off every net
before the route (a copy of the script, in a scratch variant) ended with 10
violations after the first round and none after the second, without a
pin-access stop. The committed ECO now does the same. The kept clock wires
keep the spacing they were routed with, and sign-off's DRC judges the
layout, not the rule.

With that change the prefetch partition's ECO added 7 hold buffers, routed
16 nets again and ended clean. The bank's ECO (132 cells added, 275 new or
resized, 577 nets) still stopped in pin access, on a fill-buffer register
next to a new cell, and its route of every net ended with 1,468 violations
(573 of them shorts on M2 and M3):

.. code-block:: text

   [ERROR DRT-1231] Pin u_fill_buffer.g_line\[0\].high_q\[103\]$_DFF_P_/SE does not have access point
   Error: eco_hold.tcl, 195 1468 routing violations remain

In run 021 the same kind of route of 349 nets converged. This ECO is larger
(20 ps of setup margin on -41.7 ps), and the cause of the pin-access stop
was not found. The bank therefore has no final database in this run.

5. Prefetch partition sign-off
==============================

``signoff run signoff/tcu_prefetch.toml --record`` on the ECO database:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 260 s
         fail port_skew/func/SS/gpu_clk: 0.057026 ns (at most 0.0469), u_issue.pf_issue[1]$_SDFF_PP0_/CLK at 0.2693, mean 0.2122; 5 of 412 port registers over
         fail port_skew/func/TT/gpu_clk: 0.049722 ns (at most 0.0469), ...; 3 of 412 port registers over
   SIGNOFF FAIL tcu_prefetch (not signed off): 26 passed; failed: clocks

Every other check passed, slack, electrical, DRC, LVS, IR drop, gatesim,
equivalence and mutants among them. The hand-off area check gives hold
buffers 5.82% of cell area, SLVT 6.31% of cells and utilization 56.23%,
which misses 56% by 0.05 points beyond one grid step (0.18): the prefetch
partition's cells grew 1.343 times in run 018, against the common 1.335.

6. Not done
===========

The bank's ECO, views, GDS and sign-off; flat timing, clock and
cross-boundary hold checks on the new databases; the bank's hand-off checks.
The port-skew miss of the prefetch partition (five registers of its issue
stage clocked 57 ps after the mean) was not repaired.
