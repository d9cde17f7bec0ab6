.. ---------------------------------------------------------------------------
.. 047-tcu_top-slew-held-views.rst : top on the slew-held partition views
.. ---------------------------------------------------------------------------

=====================================================================
047 Top: the whole flow on the slew-held views, and its ECO route
=====================================================================

1. Purpose
==========

Run the top's flow of commit ``86450fd`` as a whole, on the final
partitions (run 043's bank, run 038's prefetch partition): partition
views written at a 100 ps input slew and holding their inputs to it (run
046), hold buffers as the short-hold ports' port buffers (run 045), and
M2 alone blocked over the partitions in the detailed route (run 044).

2. How it ran
=============

On commit ``8bec85c`` (the flow as of ``86450fd``), alone on the machine,
at 8 threads: ``make abstract-tcu_bank abstract-tcu_prefetch`` rebuilt the
three views of each partition, one corner per session (343 bank inputs and
277 prefetch inputs held to 100 ps), and ``make route-tcu_top`` rebuilt the
top from global placement. The floorplan, grid and scan stages were
unchanged and kept.

3. Results
==========

Flow figures (the flow's timer; SS setup, FF hold, propagated clocks):

============================ ============ ============ ============
Item                         Run 045      Run 046      Run 047
============================ ============ ============ ============
Cells after clock tree       20,293       21,294       21,294
Setup WNS after clock tree   -2.1 ps      -0.5 ps      -0.5 ps
Global route setup WNS, SS   -102.1 ps    -43.7 ps     -24.1 ps
Global route setup TNS, SS   -118.3 ps    -223.1 ps    -86.6 ps
Global route hold WNS, FF    +4.9 ps      +5.2 ps      +4.8 ps
Overflow                     0            0            0
Cells after global route     21,030       22,478       22,429
Ports with a hold buffer     222          400          369
Detailed route violations    12           128 (20      2
                                          passes,
                                          stopped)
Routed setup WNS, SS         -80.8 ps     \-           -18.4 ps
Routed setup TNS, SS         -326 ps      \-           -432.2 ps
Routed hold WNS, FF          -10.4 ps     \-           -10.4 ps
============================ ============ ============ ============

Run 046's global route ran with the blockages of commit ``2c13c06``; run
047's differs from it in the stage's last repair round, which ended at
-24.1 ps instead of -43.7 ps.

- Port step: 372 input ports under 35 ps of hold, 369 port buffers
  changed, 6 ports left under it.
- Detailed route: 24 passes, from 16,507 violations to 2. Both are one M4
  spacing at (120.305, 107.328) um, on net ``net18805`` (a repair buffer
  south of the prefetch partition to another in the west end), whose wire
  runs in the partition's ring, 1.07 um inside its south-west corner,
  within spacing of the view's M4 obstruction. It is the same mechanism
  as run 044's M4 violation at that edge.
- Worst routed setup endpoints at SS: port 3's candidate bank register
  (-18.4 ps) and ``u_bank1/oldest_tile[2]`` and ``u_bank3/oldest_tile[2]``
  (-17.7 ps and -16.9 ps).

4. ECO
======

The ECO stage's repair on the routed database:

- ``repair_design``: 177 buffers on 219 nets; the ECO's own electrical
  step 58 buffers, with 133 violations left on held nets (the strip
  crossings and input wires);
- setup by sizing: 37 endpoints, 12 cells resized, flow WNS +5.1 ps at
  the 5 ps margin;
- hold: 308 hold buffers, then 145 delay cells at endpoint pins
  (parameter-list registers, port skids, return stations);
- 705 new or resized cells; 16 more strip crossings and 11 clock nets
  carry a wide rule, so the wires of 1,371 nets were removed.

The route of those nets in a new session went 14,178, 3,096, 2,294,
1,521, 1,285, 1,202, 1,132, 1,097 and 1,095 violations over 9 passes of
about 4 to 8 minutes each, and was stopped in its tenth. The same
placed database routed again for 5 passes at 8 threads gave the same
counts to the last pass (1,285), and its violation report was read:

================================== =======
Tile (20 um, lower-left corner)    Count
================================== =======
(240, 100) um                      459
(120, 100) um                      457
(100, 100) um                      218
(240, 140) um                      80
elsewhere                          71
================================== =======

The banks' north edges lie at y = 101.52 um and the prefetch partition's
south edge at y = 105.84 um (x from 119.23 to 255.31 um), so 1,134 of the
1,285 violations are in that 4.3 um channel and at its two mouths, the
prefetch partition's south-west and south-east corners. By type: 253 M2
shorts, 177 M4 shorts, 129 and 96 end-of-line keep-outs on M4 and M2, 73
M6 shorts. The nets most often named are bank texel returns
(``bank_rsp_texels``), fill data (``bank_fill_data``) and return station
crossings, all routed through the channel, and VDD. Runs 044 and 045
stalled the same way (536 and 2,069 violations when stopped), while run
042, on run 038's partitions, routed its ECO to one violation. The cause
inside the channel (the wide crossings removed and rerouted with the
touched nets, or the ECO's cells at the mouths) was not separated. A
probe repeated the ECO with the 27 nets of a wide rule (16 strip
crossings, 11 clock nets) left with their wires, 1,344 nets rerouted: its
route gave 12,795 and 2,610 violations after passes 0 and 1 (against
14,178 and 3,096) and stopped in pin access (DRT-1231, a return
station 3 register's SI pin) in pass 2, so it does not settle the cause
either; the flow's own route handles such a stop with a new session,
which the probe did not run.

5. Flat timing and the own checks before the ECO
================================================

``make timing-flat timing-clock timing-hold timing-shift`` ran with the
top's netlist and SPEFs of the detailed route stage and the partitions'
final ones (a probe with those files named on the command line, the
checks' own scripts):

=============================== ========================= ================
Check                           Run 044, before its ECO   Run 047, before
                                                          its ECO
=============================== ========================= ================
Flat setup, SS                  -184.2 ps                 -88.5 ps (TNS
                                                          -75,997.8 ps)
Flat setup, FF                  \-                        +104.5 ps
Flat hold, SS and FF            \-, -13.0 ps              -0.1, -12.5 ps
Bank to top hold, FF            \-                        -12.5 ps
Top to bank hold, FF            \-                        +18.0 ps
Insertion delay, SS and FF      552.9, 399.7 ps           549.6, 396.9 ps
Flop skew, SS and FF            119.4, 95.5 ps            121.8, 98.4 ps
Tap spread, SS and FF           4.1, 4.0 ps               5.3, 5.8 ps
Shift setup, SS                 \-                        +6,744.8 ps
scan_en settling, SS and FF     \-                        2,740.2, 1,693.6 ps
=============================== ========================= ================

Flat setup fails at 1,722 endpoints (1,766 in run 044), grouped as in run
046's table: banks 1 and 3 set-state pinned bits (256 each, worst
-88.5 ps), slot bits (509 each, -69.9 ps), fill-buffer address and state
(78 each, -76.9 ps at ``fill_write_req``), bank 3's park-queue state (1,
-2.5 ps) and 35 at the top (port candidates, stations and skids,
-30.8 ps). Banks 0 and 2 have no failing
endpoint. Only the worst path was traced: it runs from ``u_tiles/oldest_q[2]``
through the strip crossing's launch buffer and repeater (``crossing_repeat17000``,
BUFx12f, 57.0 fF on four loads) into bank 1's input buffer, whose stage
takes 274.4 ps with the wire, then 400 ps of bank logic into the pinned
bits; bank 1's registers are clocked 90 ps before the top's launching
register at SS. The crossing nets are held, so neither the ECO's
electrical step nor ``repair_design`` buffers them, and the top's own
timing, on the views' scalar setup at 100 ps, read -17.7 ps on the same
pin. The hold misses are bank 3's texel returns into the top's return
station 3, which the ECO's hold repair works on.

These are figures of the layout before its ECO, not of a delivered
layout: the ECO adds a ``scan_en`` port buffer and hold cells, so the
die's settling time in the integration notes stays that of run 042.

6. Not run
==========

The ECO's route did not finish, so the top has no GDS on the final
partitions, and sign-off, scan shift and the area checks were not run on
this layout. The top's sign-off figures in the README stay those of run
042.
