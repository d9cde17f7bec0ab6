.. ---------------------------------------------------------------------------
.. 045-tcu_top-port-hold-cells.rst : top with hold buffers as port buffers
.. ---------------------------------------------------------------------------

===================================================================
045 Top: hold buffers as port buffers, and the partitions' rings
===================================================================

1. Cause
========

Run 044's ECO did not finish: after the detailed route, the functional
inputs into the parameter-list registers and the port skids missed hold by
up to 26.5 ps at FF (26.2 ps at SS), the ECO's endpoint loop put 657 delay
cells at those registers, two for each parameter-list port, and the route
of the 1,792 changed nets stood at 536 violations after 10 passes. The
global route stage had met hold there by 4.9 ps: its estimate of the clock
wires put the top's registers 65 ps earlier than the extraction after the
detailed route (insertion 469.5 ps against 534.9 ps at SS), and the input
delays count from a register near the mean arrival, so an input path's
hold moves with the derates on the whole insertion.

Run 044's detailed route also left one M4 spacing violation at the
prefetch partition's west edge.

2. Change
=========

- Commits ``5e68c30``, ``36827f4``, ``dda22aa`` and ``5ec4fbe``
  (``flow/tcu_top/route_top.tcl``): after the global route stage's last
  route and repair, each input port whose hold slack is under 35 ps gets a
  hold buffer (HB1xp67 to HB4xp67, smallest first) as its port buffer, in
  place of the buffer that ``buffer_ports`` put there. It is a change of
  master, with no new cell or net. A cell is kept only while the port's
  setup slack stays at 30 ps or more. The cells are then legalized.
- Commit ``2c13c06`` (``flow/tcu_top/final_top.tcl``, written in run 044
  and first run here): M1 to M3 blocked over each partition's outline and
  M4 over its east and west rings, for run 044's M4 violation.

The first three versions of the port step show what a change of master
does in this flow, and each stopped or misled the stage:

- Tried one cell at a time with the timer read after each change, the
  ports read hold without their wires: a change of master drops the
  estimated parasitics of the cell's nets, and on run 044's routed
  database ``plist_data[22]`` read +20.4 ps with its wires, -20.7 ps with
  an HB1xp67 and no wires, and -53.4 ps with its own buffer put back, until
  the parasitics were estimated again. The hold repair after it found 473
  endpoints instead of 57, and the stage was stopped.
- Tried in waves, one estimate per wave, before the stage's hold repair:
  the repair stopped on EST-0104 ("inconsistent parasitics state").
- Moved after each round's hold repair, so that a new route followed: the
  next round's electrical repair stopped on EST-0104 as well. The step now
  runs once, after the last repair, and no repair of the resizer follows
  it.

3. Results
==========

The stages from the global route on ran at 8 threads on run 044's
placement and clock tree (unchanged inputs):

============================ =================== =================== ===================
Item                         Global route        Detailed route      ECO, before route
============================ =================== =================== ===================
Setup WNS, SS                -102.1 ps           -80.8 ps            (see below)
Hold WNS, FF                 +4.9 ps             -10.4 ps            \-
Ports with a hold buffer     222 of 225          \-                  \-
Route violations             \-                  12                  \-
============================ =================== =================== ===================

The global route is the same as run 044's up to the port step (setup
-102.1 ps at SS, hold +4.9 ps at FF, 0 overflow). The port step found 225
ports under 35 ps of hold and changed 222 port buffers; 12 ports stayed
under 35 ps. After the detailed route the parameter-list and port-skid
registers missed hold by at most 8.5 ps at FF, against 26.5 ps in run 044,
and the worst hold endpoint is return station 1 (-10.4 ps), a path
launched in bank 1.

The ECO's endpoint loop then added 221 delay cells (run 044: 657): 105 at
the parameter-list registers, 92 at the return stations, 22 at the port
skids. With the electrical repair's 36 buffers, the hold repair's cells
and the sized cells, 641 cells were new or resized (run 044: 1,078), and
the wires of 1,209 nets were removed for the ECO's route (run 044: 1,792).

The ECO's route of the 1,209 nets, in a new session, went from 11,560
violations after its first pass to 2,069 after its second. Its passes
took 8, 13 and over 20 minutes, against about 4 in run 044, while run
046's detailed route ran beside it, and it was stopped in its third
pass.

The detailed route ended at 12 violations after 24 passes, against 1 in
run 044, all at the prefetch partition's west edge (x = 118.8 to
119.7 um): M6 shorts and spacing between top wires, and two M2 wires
within spacing of the blockage's edge. Since they lie at the edge of the
new blockages, the detailed route stage went back to the M2 blockage of
run 044 alone (commit ``84b0a03``), which has not been run again.

4. The bank's scan_en settling time
===================================

The integration notes gave the bank's ``scan_en`` settling time from run
038, on the bank before its set-state write change. ``make timing-shift``
ran on run 043's routed bank alone (its final netlist and SPEF, its own
shift SDC, ``TIMING_TOP=tcu_bank``)::

   FIGURE shift_setup_wns_SS_ps                    7329.4        0 PASS
   FIGURE shift_hold_wns_SS_ps                       23.8        0 PASS
   FIGURE scan_en_settle_SS_ps                     2055.6   9385.0 PASS
   FIGURE shift_setup_wns_FF_ps                    8223.8        0 PASS
   FIGURE shift_hold_wns_FF_ps                        5.0        0 PASS
   FIGURE scan_en_settle_FF_ps                     1161.2   9385.0 PASS

The integration notes now give 2,055.6 ps at SS (run 038: 2,334.9 ps).
The die's figure needs the top on the final partitions and stays that of
run 042.

5. Not run
==========

Sign-off, flat timing, the clock and cross-boundary checks, scan shift and
the area checks were not run on this layout. The top's figures in the
README stay those of run 042.
