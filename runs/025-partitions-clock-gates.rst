.. ---------------------------------------------------------------------------
.. 025-partitions-clock-gates.rst : partitions with low-Vt clock gates
.. ---------------------------------------------------------------------------

===========================================================
025 Partitions: far clock buffers, clock gates and views
===========================================================

1. Cause
========

Run 023 left the prefetch partition with one sign-off miss (port skew,
57.0 ps against 46.9 ps) and the bank without a final database: its
routed database missed setup by 41.7 ps at SS, and its routed ECO stopped
in pin access. Both partitions were rebuilt from synthesis with the
scripts of commits ``176f15a`` and ``63b803f``, the bank on 8 threads and
the prefetch partition on 4, on a machine with an empty build folder.

2. Changes
==========

Far clock registers (``clock_tree.tcl``). The five late port registers of
the prefetch partition's issue stage hung on the buffers that the tree
stage adds for registers more than 25 um from their leaf driver. Such a
buffer is now driven from a tap under the same clock gate within 40 um,
measured three times and kept on the tap that brings its registers
nearest the registers' mean arrival. By placement estimate the issue
stage's worst register went from 48.9 ps to 31 ps after the mean. The
SRAM branches take ungated taps only (every one was ungated before, by
its arrival, not by rule).

Clock gates (``clock_tree.tcl``). The RTL instantiates the regular-Vt
clock gate, while flops and tree buffers are low-Vt. A gate sits high in
the tree, 145 ps before the registers that drive its enable, and the
bank's worst endpoints at global route were park-queue gate enables,
where the regular cell asks 66.5 ps of setup:

.. code-block:: text

   b1_line_addr[0] (clock 279.9) ... place2541 (102 loads) ...
   u_park_queue.g_entry[6].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R, clock 134.5,
   setup 66.5)                                                   -46.3 ps

Every gate now takes the low-Vt cell of the same footprint before the tree
is built (18 in the bank, 25 in the prefetch partition). The bank's first
setup repair at global route then ended at -2.6 ps, against -46.3 ps with
the regular cell, on the same placement.

Repair on each new global route (``global_route.tcl``). The setup repair
times the nets that it changes on placement estimates; the route after it
read the bank 46 ps worse than the repair had left it. Setup is now
repaired again on each new route with a 20 ps margin, up to three rounds.

Partition views (``abstract.tcl``). ``extract_parasitics`` keeps the
parasitics in the database; the timer reads them only from a SPEF. Every
view written before this run therefore had no wire delay. With the SPEF
read, the prefetch partition's registers' mean clock arrival from its
clock pin is 200.1 ps at SS, against 169.6 ps without it, and the view's
clock-tree paths run from 142.5 to 239.5 ps, against 118.6 to 195.7 ps.
Each view now also has a file of its registers' mean, least and greatest
clock arrival, measured with the constraints' driving cell, which the top
balances its registers to (``clock_report_top.tcl``).

Routed ECO (``eco_hold.tcl``, ``eco_route.tcl``). A pin-access stop
(DRT-1231) names its pin only in the route's messages, which the ECO now
keeps: the nets of that cell and of the cells within 2 um lose their wires
and the route runs again. New cells keep one site free on either side.
The partial route is given 16 rounds; after it, every wire is removed and
the partition is routed on a new global route.

3. Results by stage
===================

Slack at SS and FF with propagated clocks, on global-route parasitics up
to the global route and extracted parasitics after it (flow reports).

=============================== ========= ========= =========
Stage                           Setup SS  Hold SS   Hold FF
=============================== ========= ========= =========
Bank, clock tree                +3.0 ps   +18.8 ps  +1.6 ps
Bank, global route, repaired    +20.2 ps  +20.2 ps  +5.1 ps
Bank, detailed route            -13.9 ps  +8.3 ps   +4.8 ps
Prefetch, clock tree            +39.2 ps  +9.3 ps   +4.6 ps
Prefetch, global route          +38.9 ps  +7.9 ps   +3.5 ps
Prefetch, detailed route        +57.2 ps  -10.7 ps  -10.4 ps
Prefetch, routed ECO            +55.9 ps  +22.1 ps  +3.4 ps
=============================== ========= ========= =========

Both detailed routes ended with 0 violations. The bank lost 34 ps of
setup from global to detailed route (run 023: 9 ps). The prefetch
partition's routed ECO added 7 cells and rerouted 16 nets; its result was
the same, byte for byte, after the ECO's route rounds changed.

4. Prefetch partition sign-off
==============================

``make signoff-tcu_prefetch SIGNOFF_ARGS=--record`` on the ECO database:

.. code-block:: text

   SIGNOFF PASS tcu_prefetch: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   setup_slack_ns=0.057128 hold_slack_ns=0.003448 port_skew_ns=0.0241
   clock_skew_ns=0.0464

Own hand-off checks on the same database: hold buffers 3.03% of cell
area, SLVT 6.63% of cells, scan shift through both chains with no wrong
bit. Utilization is 55.66% against 56 +- 0.18: the cells came to 1.296
times the synthesized area (1.343 in run 018), and the sizing rule leaves
the tap cells out (25.5 um2 here, 70.7 um2 in the bank).

5. Bank routed ECO
==================

The bank's routed database missed setup by 13.9 ps at SS and met hold
(+8.3 ps at SS, +4.8 ps at FF). Its ECO inserted 20 slew buffers, 1
load-splitting buffer and 11 hold buffers and resized 20 cells (14 by
Vt), 49 cells in all, and removed the wires of 96 nets. Its route stopped
in pin access on the same register as in run 023:

.. code-block:: text

   [ERROR DRT-1231] Pin u_fill_buffer.g_line\[0\].high_q\[103\]$_DFF_P_/SE does not have access point
   eco: pin-access stop at u_fill_buffer.g_line\[0\].high_q\[103\]$_DFF_P_, round 1
   eco: wires of 179 nets around the stop removed
   eco: 689 violations left, routing every net again

The second route held at 689 violations from its fourth round on. Routed
again in the same session, every wire removed and on a new global route,
it started at 12,036 violations and held at 689 again (159 shorts and 144
end-of-line keep-outs on M2, 101 shorts on M3; 609 of them between two
signal nets, such as ``net1922`` against three neighbours at y = 40.84 um).
The same placed database, saved and routed in a new session in the same
way (a scratch run), ended with 0 violations after 31 rounds. Why the
ECO's own session holds at 689 was not found. The committed ECO stage now
saves its placed database when its own route does not end clean and
routes every net of it in a new session (``eco_reroute.tcl``), which
ended with 0 violations:

.. code-block:: text

   eco: 689 violations left, routing every net again
   eco: placed database saved for the route of every net in a new session
   (6_eco_reroute)  Number of violations = 0.

=============================== ========= ========= =========
Stage                           Setup SS  Hold SS   Hold FF
=============================== ========= ========= =========
Bank, routed ECO                +6.6 ps   +14.0 ps  +2.6 ps
=============================== ========= ========= =========

The prefetch partition's ECO, whose own route ends clean, gave the same
DEF and netlist with the new stage.

Before the ECO had a route, sign-off was run on the routed database before
the ECO, through a copy of the bank's configuration under ``build/`` that
names that database and its GDS; the copy is not committed and its run has
no record row. It failed setup (-13.9 ps at SS, 12 endpoints), slew (268
pins over 320 ps at SS, worst 365.5 ps) and port skew (51.2 ps against
46.9 ps, one fill-buffer register); hold, DRC, LVS, IR drop and every other
check passed.

``make signoff-tcu_bank SIGNOFF_ARGS=--record`` on the ECO database:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 10 pins over; worst
                      u_fill_buffer.g_line[1].u_high_gate.u_icg_odd/ENA 336.3 ps (at most 320)
   FAIL  clocks       port_skew/func/SS: 62.7 ps (at most 46.9),
                      u_fill_buffer.g_line[1].low_q[247] at 305.3 ps, mean 242.6 ps;
                      1 of 1837 port registers over (TT 56.0 ps, FF 52.4 ps)
   SIGNOFF FAIL tcu_bank (not signed off): 25 passed; failed: clocks, electrical
   setup_slack_ns=0.0066 hold_slack_ns=0.002642

Setup, hold, DRC, LVS, routing, IR drop, gate-level simulation,
equivalence, mutants and every other check passed. The hand-off checks on
the ECO database give hold buffers 1.95% of cell area, SLVT 22.12% of
cells, scan shift through all four chains with no wrong bit, and
utilization 55.54% against 56 +- 0.14 (cells 1.280 times the synthesized
area).

6. Top trial on the new views
=============================

The top was built to global route in a separate build folder on the
prefetch partition's final views of this run and interim bank views
written, one corner per session, from the bank's routed database before
its ECO, both with wire delay. On 6 threads, which the top's pinned count
(8) does not match, so the figures are a trial.

==================================== ========= ========= =========
Top, trial views                     Setup SS  Hold SS   Hold FF
==================================== ========= ========= =========
Global route, before repair          -137.3 ps \-        \-
Global route, after repair           -177.0 ps +5.8 ps   +4.7 ps
==================================== ========= ========= =========

The worst endpoint after repair is a bank input, which the views without
wire delay had hidden:

.. code-block:: text

   replay_ack_east_q[0] (clock 424.7) ... crossing_launch8432 (BUFx6f, 59.4 fF)
   _66_ NAND2x1_ASAP7_75t_R (494.0 ps with the wire before it, slew 340.5 ps)
   u_bank0/replay_ack (setup in the view 181.5 ps)              -177.0 ps
   u_bank1/replay_ack                                            -108.0 ps
   u_bank3/scan_in[3]                                             -63.9 ps
   g_port[3].u_skid/ready_q                                       -39.8 ps

The east end's acknowledge crosses the strip from one launch buffer to
the regular-Vt NAND gate that merges it with the west end's, next to bank
0, and that gate reaches the bank pin with a 340.5 ps slew; the repair
left the path. At the clock-tree stage the partitions' taps read 63.9 ps apart
on placement estimates (run 020 measured 3.3 ps routed), and the top's
registers were balanced to 403.4 ps (west) and 437.9 ps (east) at SS.

7. Not done
===========

The top on the bank's final views past global route, its route, ECO, GDS and sign-off; flat
timing, clock and cross-boundary hold checks on routed databases of this
run. The top's crossing into ``replay_ack`` and the scan input of bank 3
were not repaired.
