.. ---------------------------------------------------------------------------
.. 031-partitions-scan-ends.rst : both partitions rebuilt, scan ends on the free clock
.. ---------------------------------------------------------------------------

==================================================================
031 Partitions: scan chain ends on the free clock, ECO slew margin
==================================================================

1. Cause
========

Run 025 left the bank with two sign-off misses:

- Port skew: the first flop of scan chain 3, a port register only as the
  load of ``scan_in[3]``, stood on fill line 1's gated clock branch,
  62.7 ps after the mean arrival against the 46.9 ps limit.
- Slew: 10 pins over 320 ps at SS (worst 336.3 ps). The routed ECO's
  electrical repair had a 10% slew margin, and the route of every net in
  a new session that followed its held route moved these pins over again.

The build folder of earlier runs was not available on this machine, so
both partitions were built again from synthesis in any case.

2. Change
=========

- ``scan_stitch.tcl`` (both partitions): once a chain's flops are chosen
  and its end set next to its ``scan_out`` pin, a chain whose first or
  last flop stands behind a clock gate takes instead its free-clock flop
  nearest the pin at that end (a flop whose clock pin hangs on the clock
  port's net before the tree is built). The stage prints how many chain
  ends are on the free clock.
- ``eco_hold.tcl`` (both partitions): the electrical repair's slew and
  capacitance margins go from 10% to 20%.

Both partitions were built from synthesis to GDS and their views with
``make route-tcu_bank route-tcu_prefetch`` (bank on 8 threads, prefetch
partition on 4, side by side), with the flow scripts of the commit that
adds this record, and signed off with ``make signoff-LEVEL
SIGNOFF_ARGS=--record``. Each took about 80 minutes to its views.

3. Results
==========

Scan stitching: ``8 of 8 chain ends on free-clock flops`` in the bank
(chains of 922, 923, 922 and 923 flops) and ``4 of 4`` in the prefetch
partition (892 and 893 flops).

Flow timing (worst slack, ps; setup at SS, hold at FF):

================ ============ ============ ============ ============
Stage            Bank setup   Bank hold    Prefetch     Prefetch
                                           setup        hold
================ ============ ============ ============ ============
Clock tree       +3.0         +1.6         +40.0        +4.6
Global route     +21.5        +5.2         +38.1        +5.9
Detailed route   -7.4         +2.4         +58.8        +1.9
Routed ECO       +18.5        +6.2         +57.8        +6.5
================ ============ ============ ============ ============

The bank's detailed route ended with 0 violations in 48 minutes; neither
ECO route held, so neither needed the route in a new session. The bank's
ECO added 60 cells (45 repair buffers, no hold buffer at an endpoint pin),
the prefetch partition's 7.

Sign-off:

- Prefetch partition: ``SIGNOFF PASS``, setup +60.7 ps at SS, hold
  +6.5 ps at FF, port skew 22.4 ps, utilization 55.66%.
- Bank: setup +19.1 ps at SS, hold +6.2 ps at FF, port skew 35.2 ps
  against 46.9 ps (62.7 ps in run 025), so the port-skew miss is gone and
  its pending row is removed. Slew: 9 pins over 320 ps at SS (worst
  ``_18044_/A`` 323.4 ps), none at TT or FF. All nine are loads of one
  net that the ECO's electrical repair made (``load_slew4168``, a
  BUFx4f_ASAP7_75t_L driving eight gates and a BUFx16f). The repair times
  a new net on its estimate before the net is routed, and the 20% margin
  did not cover the routed wire. The first sign-off run failed the
  clocks check only on the stale port-skew row; it was run again with the
  row removed (section 4).

Own checks (``make handoff-area-LEVEL handoff-scan-LEVEL``):

.. code-block:: text

   FIGURE hold_area_pct_tcu_bank             1.88        <10.0 PASS
   FIGURE slvt_cells_pct_tcu_bank           22.25       <=35.0 PASS
   FIGURE utilization_pct_tcu_bank          55.56     56+-0.14 FAIL
   FIGURE hold_area_pct_tcu_prefetch         3.03        <10.0 PASS
   FIGURE slvt_cells_pct_tcu_prefetch        6.65       <=35.0 PASS
   FIGURE utilization_pct_tcu_prefetch      55.66     56+-0.18 FAIL
   FIGURE scan_chains_tcu_bank                          4        4 PASS
   FIGURE scan_chain_longest_tcu_bank                 923     1000 PASS
   FIGURE scan_bit_errors_tcu_bank                      0        0 PASS
   FIGURE scan_chains_tcu_prefetch                      2        2 PASS
   FIGURE scan_chain_longest_tcu_prefetch             893     1000 PASS
   FIGURE scan_bit_errors_tcu_prefetch                  0        0 PASS

4. Decision
===========

Both changes stay. The bank's remaining slew miss needs a repair after
the ECO's route, on the routed net, which costs another ECO route; it
stays pending. A change to the bank now changes its views and forces the
top to be built again, which did not fit this run.
