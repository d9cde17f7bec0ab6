.. ---------------------------------------------------------------------------
.. 044-tcu_top-final-bank.rst : top rebuilt on the bank of run 043
.. ---------------------------------------------------------------------------

====================================================================
044 Top: rebuilt on the bank of run 043, stopped in the ECO's route
====================================================================

1. Cause
========

Run 042 built the top on run 038's partitions, and the bank's RTL changed
after it (run 043), so the top had to be built again from synthesis on the
final bank views. Run 042 also left three misses whose causes its figures
show:

- One M2 spacing violation between a top wire and the prefetch
  partition at its west edge. A partition's abstract obstructs M1 to M4
  only over its core, 1.08 um inside the outline, and the top router ran
  a wire in that ring.
- Cross-boundary hold of -1.1 ps at FF from bank 1's texel return into
  the top's return station 1. The ECO met its 5 ps margin there in the
  flow's extraction, and sign-off read +0.9 ps.
- The ECO's larger hold margin for input ports never reached a bus port,
  because the escaped port name that it looked up matched nothing in the
  timer.

2. Change
=========

- Commit ``b338f11``: the detailed route stage lays an M2 routing
  blockage over each partition's outline. Every partition pin is on M5.
- Commit ``2c326b5``: the ECO's endpoint loop tells an input port by the
  start pin itself, and paths launched in a partition keep a 10 ps hold
  margin.

Both partitions were first rebuilt from an empty build folder. Their
routed databases came out identical to runs 038 and 043 (the committed
pictures did not change), and their sign-off runs read ``SIGNOFF PASS``
again with the same figures (prefetch +54.9 ps and +6.0 ps, bank +19.3 ps
and +5.0 ps).

3. Results
==========

The stages up to the detailed route ran at 8 threads from synthesis:

============================ =================== ===================
Item                         Global route        Detailed route
============================ =================== ===================
Setup WNS, SS                -102.1 ps           -74.0 ps (TNS -392.9 ps)
Hold WNS, FF                 +4.9 ps             -25.1 ps (TNS -3,584.7 ps)
Overflow                     0                   \-
Route violations             \-                  1
Cells (without taps, fill)   21,030              21,030
Hold area                    4.6%                4.6%
============================ =================== ===================

The worst setup path at both stages is bank 2's replay acknowledge from
the east end. Its strip crossing was not widened, and the NAND2x1 at its
far end, 106 um from the repeater, took 383 ps at global route::

    1   12.3  277.6  383.3  976.6 ^ _064_/Y (NAND2x1_ASAP7_75t_R)
              278.5    9.3  986.0 ^ u_bank2/replay_ack (tcu_bank)
                                  -102.1   slack (VIOLATED)

The routed hold misses are the parameter-list and port skid registers
behind the functional inputs (-26.4 ps at FF), which the ECO repairs. With
M2 blocked, the single route violation moved to M4 at the same edge::

    violation type: Metal Spacing
        srcs: net:bank_rsp_texels\[329\] inst:u_prefetch
        bbox = (120.2690, 142.5600) - (120.3120, 142.5840) on Layer M4

The ECO sized the setup paths to -6.1 ps (``u_bank1/oldest_tile[2]``)
and widened 4 more crossings. Its hold repair added 301 cells, and the
endpoint loop 657 delay cells, against 240 in run 042, at the
parameter-list registers and port skids, which now kept the 20 ps port
margin. The route of the 1,792 changed nets in a new session went from
9,026 violations to 536 in 10 passes of about 4 minutes each, and was
stopped. The ECO was repeated with a 10 ps margin for ports (commit
``bed8646``) in a second build folder: its endpoint loop added 687 cells,
since most of these endpoints start at -26 ps and need a cell at any
margin. Its route of 1,816 nets went from 8,950 violations to 550 in 8
passes and was stopped as well.

Flat timing and the clock check ran on the detailed route before the ECO
(``make timing-flat timing-clock`` with the top's netlist and SPEF of that
stage and the partitions' final ones):

============================== ================ ===================
Check                          Run 042          Run 044, before ECO
============================== ================ ===================
Flat setup, SS                 -65.5 ps         -184.2 ps
Flat hold, FF                  -1.1 ps          -13.0 ps
Insertion delay, SS and FF     547.9, 398.1 ps  552.9, 399.7 ps
Flop skew, SS and FF           117.7, 96.6 ps   119.4, 95.5 ps
Tap spread, SS and FF          4.0, 4.5 ps      4.1, 4.0 ps
============================== ================ ===================

The flat setup misses are again bank 2's park-queue state registers, and
the path shows why the top's sign-off does not see them. The bank's view
gives each input a scalar setup time, taken at the sharp slew of the
bank's own budget (a BUFx2 driver, 11.6 ps at the pin). At the top, the
NAND2x1 at the crossing's far end drives the pin at 270 ps, and the
bank's input hold cell then takes 172.9 ps where it took 103.6 ps alone::

    1   10.9  270.2  355.6 1017.6 ^ _064_/Y (NAND2x1_ASAP7_75t_R)
    1    0.7   39.3  172.9 1190.5 ^ u_bank2/hold3668/Y (HB4xp67_ASAP7_75t_R)
    ...
                            -184.2   slack (VIOLATED)

The same input and hold cell led run 036's flat misses. The flat hold
misses at FF are the parameter-list registers and return station 1,
which the ECO repairs.

4. Next
=======

- The partition budgets assume a sharp slew at every input, and nothing
  at the top holds a partition's input pins to it. The top's constraints
  need a maximum transition on those pins, so that the repairs buffer
  them, and the partitions' slow views need that transition at their
  inputs, so that their setup times cover it.

- Commit ``2c13c06`` blocks M1 to M3 over each partition's outline and M4
  over its east and west rings, where no pin lies, for the violation on
  M4. It has not been run.
- The input hold cells go one to each register of the parameter list's
  two entries, so each port gets two. One cell at the port buffer would
  halve them, but run 040 showed such a cell's setup cost on
  ``gpu_rst_n``.

5. Not run
==========

Sign-off, flat timing, the clock and cross-boundary checks, scan shift and
the area checks of run 044 were not run, since its ECO did not finish.
The top's figures in the README stay those of run 042.
