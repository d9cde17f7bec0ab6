.. ---------------------------------------------------------------------------
.. 020-flat-timing.rst : flat timing, clock and cross-boundary hold
.. ---------------------------------------------------------------------------

=====================================================
020 Flat timing, clock and cross-boundary hold
=====================================================

1. Run
======

The project's timing scripts (``make timing-flat timing-clock
timing-hold``, 4 threads) read the routed netlists and SPEF of every level
in one sta session at SS and FF: the top of run 019, the bank's routed
database before its hold repair and the prefetch partition's final (ECO)
database of run 018. The bank's files were named on the command line
(``TIMING_NETLISTS``, ``TIMING_PARASITICS_SS``, ``TIMING_PARASITICS_FF``),
because its ECO views do not exist.

2. Result
=========

The table gives the figures against the specification's limits.

============================== ============ ============ ============
Figure                         SS           FF           Limit
============================== ============ ============ ============
Setup WNS                      -278.6 ps    -107.0 ps    0
Setup TNS                      -45,635 ps   -541.1 ps    0
Hold WNS                       +14.3 ps     -11.9 ps     0
Hold TNS                       0            -267.9 ps    0
Insertion delay                548.8 ps     392.4 ps     595 ps
Skew across all flops          186.8 ps     135.8 ps     100 ps
Tap arrival spread             3.3 ps       3.3 ps       20 ps
Cross-boundary hold, worst     +38.0 ps     see report   0
Partly annotated drivers       8            8            0
============================== ============ ============ ============

The worst setup path is the top's grant round trip (run 019). The tap
spread meets its limit on the routed H-tree, but the partitions' own trees
and the top's register trees differ by more than 100 ps, so the skew over
all flops misses.

3. Not done
===========

Eight clock nets of the H-tree read as partly annotated, in the flow's
timing and in sign-off's parasitics check alike. The H-tree script gives
each tap buffer and the net that it drives the same name
(``clk_tap_u_bank0``), so the SPEF's internal nodes of the net
(``clk_tap_u_bank0:47``) read as pins of the buffer, and the Verilog netlist
declares the name twice, which also stops the scan shift simulation of the
top. The nets need names of their own, and the top its clock tree again.
The bank's hold-repair ECO was not included, since it did not finish.
