.. ---------------------------------------------------------------------------
.. 040-tcu_top-mended-signoff.rst : top sign-off on run 038's partitions
.. ---------------------------------------------------------------------------

===================================================================
040 Top: routed ECO and sign-off on run 038's partitions
===================================================================

1. Cause
========

Run 039 stopped the top at the start of its routed ECO. This run finishes
it on the same database, so that the top's sign-off, the clock checks and
the static crossing entry of design-review row R3-8 are judged on the
mended RTL for the first time.

2. Change
=========

None. ``make route-tcu_top`` resumed at the ECO stage from run 039's
detailed route (flow scripts of commit ``b7a42ec``, 8 threads), and
``signoff run signoff/tcu_top.toml -j 4 --record`` followed.

3. Results
==========

The ECO's electrical repair added 51 buffers and left 129 violations on
held nets. Its setup repair took the flow's figure from -29.9 ps to
-2.1 ps (``g_port[3].u_skid/ready_q``), and its hold repair put 213 cells
on 307 endpoints. The route of every net in a new session ended its 40
passes with 1 violation, the M2 spacing fault of run 039.

Sign-off read ``SIGNOFF FAIL``, with 24 checks passing:

============================== ============================= =============================
Item                           Run 036                       Run 040
============================== ============================= =============================
Setup, SS                      -18.4 ps, 2 endpoints         -68.5 ps, 5 endpoints (TNS -89.3 ps)
Hold, worst corner             +0.9 ps                       +1.0 ps at FF
Slew pins over 320 ps, SS      118                           158
Capacitance pins               1                             1
Route violations               3 (1 short)                   1 (no short)
``port_buffers``               pass                          fail (``scan_en``)
IR drop                        pass                          pass (1.45%)
DRC, crossings, clocks         pass                          pass
Levels                         bank OPEN                     bank FAIL (run 038)
============================== ============================= =============================

The worst setup path is new. It runs from ``gpu_rst_n`` through its port
buffer and two HB4xp67 cells that the ECO's hold repair added, 297 ps at
SS, to ``u_reset/pin_q``::

    515.0  983.9 ^ input external delay
     24.9 1015.4 ^ input8642/Y (BUFx10_ASAP7_75t_SL)
    144.8 1158.8 v hold16216/Y (HB4xp67_ASAP7_75t_R)
    152.5 1311.3 v hold16123/Y (HB4xp67_ASAP7_75t_R)
                    -69.3   slack (VIOLATED)      (flow, after the ECO)

Before the ECO this endpoint had +195.0 ps of setup and +1.8 ps of hold at
FF, against the repair's 5 ps margin. The repair's setup guard compares the
design's worst slack before and after each cell, and another endpoint held
that at -2.1 ps, while its estimate of the new wires was short.

``port_buffers`` failed because the hold repair with ``scan_en``'s case
lifted (added in run 038) put two HB4xp67 cells on the port net itself,
beside its launch buffer and bank 0's pin. The static crossing entry
naming only ``miss_fill_line[1]`` and ``replay_entry[3]`` passed. The
short of run 036 is gone, so its two pending rows (routing and LVS) fail
as stale.

4. Not run
==========

The project's flat timing, clock, cross-boundary hold and scan checks were
not run on this layout. Run 042 repeats the ECO with both faults above
addressed.
