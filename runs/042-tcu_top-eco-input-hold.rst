.. ---------------------------------------------------------------------------
.. 042-tcu_top-eco-input-hold.rst : top ECO with measured input hold cells
.. ---------------------------------------------------------------------------

======================================================================
042 Top: input hold by measured delay cells, ``scan_en`` port buffer
======================================================================

1. Cause
========

Run 040's sign-off found two faults that its routed ECO made. The hold
repair put two HB4xp67 cells behind the ``gpu_rst_n`` port buffer, 297 ps
at SS for 3.2 ps of hold at FF, and ``u_reset/pin_q`` missed setup by
68.5 ps. The repair guards setup by the design's worst slack before and
after each cell, which another endpoint held at -2.1 ps, and its estimate
of the new wires was short. The hold repair with ``scan_en``'s case
lifted put its cells on the ``scan_en`` port net itself, beside its launch
buffer and bank 0's pin, so ``port_buffers`` failed.

2. Change
=========

Commit ``15eb73e``, in the top's ECO only:

- Paths from the functional inputs get a false path for hold while
  ``repair_timing -hold`` runs. The endpoint delay cells that follow read
  each cell's setup cost after it goes in, and now serve these ports too.
- After the hold repairs, one buffer goes back behind the ``scan_en`` port
  for all its loads.

The ECO ran again on run 039's detailed route, in a second checkout with a
build folder of its own (8 threads), and its results were copied into the
main build folder, whose stage hashes they match. The sign-off run was
repeated once, alone, because the first one started while the bank's own
sign-off run was rewriting its report, and read the bank as unjudged and
its power as missing.

3. Results
==========

The hold repair found 149 endpoints (307 in run 040) and added 131 cells.
The endpoint loop then added 240 delay cells (156 HB1xp67, 84 HB2xp67),
192 of them at parameter-list registers and 46 at the port skids. Each
gave 9 to 31 ps of hold for 24 to 53 ps of setup::

    eco: delay cell HB1xp67_ASAP7_75t_R at u_plist/entry0_q[167]$_DFF_P_/D:
         hold 2.2 -> 13.4 ps, setup 190.8 -> 164.5 ps

The route of every net in a new session ended its 40 passes with the same
single M2 spacing violation.

============================== ============================= =============================
Item                           Run 040                       Run 042
============================== ============================= =============================
Flow setup after ECO, SS       -69.3 ps                      -6.5 ps
Flow hold after ECO, FF        +1.0 ps                       +0.9 ps
Sign-off setup, SS             -68.5 ps, 5 endpoints         -7.3 ps, 2 endpoints (TNS -9.1 ps)
Sign-off hold, FF              +1.0 ps                       +0.9 ps
Slew pins over 320 ps, SS      158                           154
Capacitance pins               1                             1
``port_buffers``               fail (``scan_en``)            pass
Route violations               1                             1
============================== ============================= =============================

The worst setup path is now ``l2_req_ready`` into the enable of the miss
unit's clock gate (``u_miss/u_gate/u_icg/ENA``), which was not traced
further. The project's checks on run 042 with run 038's partitions:

=================================== ============= =============
Check                               Run 036       Run 042
=================================== ============= =============
Flat setup, SS                      -66.4 ps      -65.5 ps (TNS -2,554.6 ps)
Flat hold, FF                       -1.2 ps       -1.1 ps
Flop skew, SS                       107.3 ps      117.7 ps
Insertion delay, SS                 552.3 ps      547.9 ps
Tap spread, SS                      1.6 ps        4.0 ps
Cross-boundary hold, bank to top    -1.2 ps       -1.1 ps
``scan_en`` settling, SS and FF     \-            2,826.6 and 1,686.0 ps
Shift-mode hold, FF                 \-            -1.1 ps
Scan shift                          22 chains     22 chains, longest 954
Hold area, top                      5.80%         4.68%
SLVT share, die                     22.47%        23.77%
=================================== ============= =============

The flat setup misses are inside the banks' park queues (``state_q``),
as in run 036. The flat, shift-mode and cross-boundary hold misses are
one path, ``u_bank1/rsp_texels[31]`` into the top's return station 1.
The flop skew runs from the prefetch partition's earliest register
(389.7 ps) to bank 0's latest fill-buffer register (507.4 ps).

4. Not run
==========

The top was not built again on the bank of run 043, whose RTL changed, so
its figures stand on run 038's partition views.
