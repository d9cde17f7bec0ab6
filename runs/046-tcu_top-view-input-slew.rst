.. ---------------------------------------------------------------------------
.. 046-tcu_top-view-input-slew.rst : partition views held to an input slew
.. ---------------------------------------------------------------------------

==================================================================
046 Top: partition views written at, and held to, a 100 ps input slew
==================================================================

1. Cause
========

Flat timing on run 044's routed top before its ECO missed setup at 1,766
endpoints at SS (worst -184.2 ps), with the top's own timing on the
partition views at -74.0 ps. Grouped by unit (``find_timing_paths`` on the
same netlists and SPEFs as ``make timing-flat``), the misses are in the
banks, behind late inputs that the top drives slowly:

=============================================== ========= =========
Endpoints                                       Count     Worst (ps)
=============================================== ========= =========
bank 2 park queue state                         24        -184.2
bank 1 and bank 3 set state, pinned bits        512       -118.8
bank 1 and bank 3 set state, slot bits          1,024     -100.1
bank 1 and bank 3 fill buffer                   168       -107.2
bank 2 park queue replay entry and port         5         -81.5
bank 3 park queue state                         16        -75.6
top (fill distributor, port skids, miss unit)   17        -31.1
=============================================== ========= =========

At SS the top drove ``u_bank2/replay_ack`` at 270 ps and
``u_bank1/oldest_tile[2]`` and ``u_bank3/oldest_tile[2]`` at 555 ps and
553 ps; 1,181 of the 1,649 partition input pins were over 60 ps and 406
over 200 ps, the worst ``u_bank0/fill_data[176]`` at 622.5 ps. A
partition view gives each input a scalar setup time, taken at the slew
that the abstract session sets at the input, which was none, and it
carries no slew limit on its inputs, so neither the top's repair nor its
sign-off saw those slews. ``write_timing_model`` does take the set input
transition: at 150 ps the bank's setup time at ``replay_ack`` read
222.2 ps against 166.5 ps, at ``oldest_tile`` 257.4 ps and 243.5 ps
against 240.9 ps and 219.4 ps.

2. Change
=========

Commit ``86450fd`` (``flow/scripts/abstract.tcl``): the slow and typical
views are written with a 100 ps input transition on every data input, and
every view gives each input pin, the clock aside, a ``max_transition`` of
100 ps. The fast view keeps the sharp slew, at which an input's path is
fastest, for hold. The bank's view holds 343 inputs to the limit.

The trial ran in a second build folder from run 044's partitions and
top floorplan, at 6 threads (the top's flow runs at 8), with the global
route stage of commit ``5ec4fbe`` and the detailed route stage of commit
``2c13c06``, both as in run 045.

3. Results
==========

============================ =================== ===================
Item                         Run 045             Run 046
============================ =================== ===================
Cells after clock tree       20,293              21,294
Setup WNS after clock tree   -2.1 ps             -0.5 ps
Global route setup WNS, SS   -102.1 ps           -43.7 ps
Global route setup TNS, SS   -118.3 ps           -223.1 ps
Global route hold WNS, FF    +4.9 ps             +5.2 ps
Overflow                     0                   0
Cells after global route     21,030              22,478
Ports with a hold buffer     222                 400
============================ =================== ===================

The placement stage's electrical repair inserted 1,333 buffers on 892
nets, against 37 on 73, and the global route stage's first one 508
buffers on 371 nets, against 393 on 270. Bank 2's replay acknowledge, the worst path of runs 044 and 045 at
-102.1 ps, read -18.8 ps; the worst endpoint is port 0's skid ready
register (-43.7 ps).

Its detailed route, with the blockages of commit ``2c13c06`` that left 12
violations in run 045, stood at 128 violations after its 20th pass (136
after the 19th) and was stopped, 4 passes before the stage's end.

4. Not run
==========

The trial was not taken through the ECO, sign-off or flat timing. The
head's flow (commit ``86450fd``) builds the top with these views and with
run 044's detailed route blockage; it has not been run as a whole.
