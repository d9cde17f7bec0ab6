.. ---------------------------------------------------------------------------
.. 018-tcu_bank-texel-stage.rst : bank texel stage, band and routing
.. ---------------------------------------------------------------------------

===================================================
018 Bank partition: texel stage, band and routing
===================================================

1. Cause
========

Run 015 left the bank's texel path 257 ps short at global route. The path
starts at a data macro, passes the word select of its channel, crosses the
band under the macros to the final select and ends at the texel register
above the texel pins. No placement shortens it, because the macros' own
clock-to-output and the band crossing already fill most of the cycle.

2. Changes
==========

The RTL registers each channel's 128-bit texel candidates at the end of B2,
next to the data macros that drive them, and makes the final select in a
cycle of its own (B3). The texel register becomes B4, and the hit latency
grows from 9 to 10 cycles of the 11 allowed. The bank floorplan keeps the
candidate registers in their channel fences and puts the final select, its
four select bits and the texel register in the band fence.

The first placement of this RTL kept the 6 um band of the earlier outline.
Its global route ended after 50 rounds with 2,172 overflowing gcell edges
(M2 1,480, M4 552), nearly all in the band under the even pair's second
macro. The 256 candidate wires, which meet there, found no horizontal track
and climbed into the channels to cross the macro at capacity 0. The sizing
therefore gives the band at least 10 um, and both partitions are sized for
the 1.35 growth from synthesis to routing that the prefetch partition
showed (run 017), so the bank grows to 181.440 x 97.200 um and the prefetch
partition to 136.512 x 49.680 um.

The scan enable is now buffered at placement. With it buffered after global
route, the repair had moved enough cells that the incremental route had
not ended after 35 minutes (run 015). The repair after global route then
stopped inside the router's incremental mode:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (78, 96) usage=65535 limit=2600

The repair now works on the first route's parasitics, and the block is
routed again from the start, which took 22 s.

3. Result
=========

The table gives the bank at each stage (SS setup, FF hold, propagated
clocks from the clock tree on).

=================== ============= ============= ============ ===========
Stage               Setup WNS     Setup TNS     Hold WNS     Overflow
=================== ============= ============= ============ ===========
Placement           -1.4 ps       -1.4 ps       +9.4 ps      \-
Clock tree          +0.5 ps       0             +3.2 ps      \-
Global route        -207.2 ps     -33,874 ps    -56.7 ps     0
(before repair)
Global route        -12.7 ps      -39.0 ps      -1.9 ps      0
=================== ============= ============= ============ ===========

The worst path at global route after repair is the clock-gating check of a
park-queue entry, whose gate sits 140 ps earlier on the clock tree than the
registers that launch its enable.

4. Detailed route and hold repair
=================================

The bank's detailed route (8 threads) started from 13,397 violations and
took 25 optimization rounds to reach none, the last 27 of them on M3
spacing in the stubborn-tile rounds. On the extracted routing the bank had
-8.5 ps of setup at SS (TNS -24.4 ps) and -13.7 ps of hold at FF (TNS
-885.8 ps).

The routed hold repair added 136 hold buffers and removed the wires of the
7,285 nets that touch a new cell or one within 3 um of it. Its detailed
route had 8,385 violations in its first round and was stopped, because the
session could not wait for it. The bank's views, its GDS and its sign-off
run therefore come from the routed database before the repair, which the
sign-off configuration was pointed at for this run only.

5. Prefetch partition
=====================

The prefetch partition was built again at its new outline. Its routed hold
repair left a scan input 20.9 ps short of hold at SS (RSZ-0064). That input's
first register sits late on the tree. The repair now puts a hold buffer at
the pin of each endpoint that it leaves, and keeps the wires of nets away
from the new cells. Its route converged in 20 minutes, with 1,627 of 7,920
nets rerouted. The partition passed sign-off:

.. code-block:: text

   SIGNOFF PASS tcu_prefetch: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

============================ ================ ================
Figure                       Run 017          Run 018
============================ ================ ================
Outline                      129.600 x 49.680 136.512 x 49.680
Setup WNS, SS                +18.5 ps         +30.9 ps
Hold WNS                     +0.45 ps         +5.8 ps
Cell area                    1,235.9 um2      1,229.0 um2
Utilization (hand-off)       58.91%           55.77%
Hold buffers (hand-off)      4.98%            4.68%
SLVT cells (hand-off)        6.43%            6.48%
============================ ================ ================

6. Not done
===========

The bank's routed hold repair did not finish, and its sign-off run read the
database before it. Both partitions' utilization is below 56% by more than
one grid step of width (bank 55.60% before its hold repair, prefetch
55.77%), because the routed cells grew 1.335 and 1.343 times their
synthesized area, against the 1.35 that the sizing allows.
