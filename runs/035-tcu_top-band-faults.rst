.. ---------------------------------------------------------------------------
.. 035-tcu_top-band-faults.rst : top with the repeater bands' faults addressed
.. ---------------------------------------------------------------------------

=========================================================
035 Top: repeater band faults, scan enable, held inputs
=========================================================

1. Cause
========

Run 033's sign-off of the top (``SIGNOFF FAIL``) left these misses that
came from the flow rather than from the design:

- VSS drop 8.30% at a repeater in the north band's top row, which lies on
  the bank's 1.08 um grid halo, whose edge rail finds no M5 strap.
- 2 route violations and 1 short at the south band's east end, where 82
  HB4 hold cells of the global-route stage filled the band's last 7 um.
  Most stood between a prefetch partition pin (``pf_line_addr``) and a
  bank's prefetch-slot register in the east end; the others sat on
  ``tex2_req_data`` input wires.
- Setup -65.2 ps on the parameter-list inputs: a hold cell of the
  global-route stage sat between each pin and its port buffer, where the
  port wire's slew made it cost 159 ps at SS. The dont-touch meant for
  these input wires had not reached the database.
- 448 scan-enable pins over the slew limit at SS. The clock-tree stage
  buffers ``scan_en`` (its case analysis lifted for one electrical
  repair) on placement estimates of M6 and M7. Routed on the lower
  layers, one BUFx24 there drove 103 SE pins at 460.8 ps.
- 23 drivers in the parameter-list decoder over their capacitance limit,
  which the ECO's ``repair_design`` had found and left.

2. Change
=========

With the flow scripts of commit ``ca1eb33``, on run 034's partition views:

- ``floorplan_top.tcl``: both bands stay one row (0.27 um) off the grid
  halo on the banks' side too, as they already did on the prefetch
  partition's side: 6 rows each (south 102.870 to 104.490 um, north
  156.870 to 158.490 um).
- ``bands_top.tcl``, used by the clock-tree, global-route and ECO
  stages: every HB delay cell that the hold repair leaves in a band is
  moved to the mean place of its loads, inside the logic end nearest to
  them, before the legalization. A trial on run 033's global-route
  database moved 16 such cells only to the end's facing edge, and the
  legalizer put all 16 back into the band; placed at their loads, none
  went back.
- ``detail_top.tcl``: the input wires are held by ``setDoNotTouch`` on
  the database net, and the stage stops unless every marked wire is held
  in the database. The legalizer's reach is that of the later stages
  (240 by 120 um): with the narrower bands, 56 repeaters of the return
  path's crossings, whose half-way points lie close together, found no
  site within the default reach (DPL-0036, first placement of this run).
- ``route_top.tcl`` and ``eco_top.tcl``: the scan enable's case analysis
  is lifted for each electrical repair on the global route's and the
  extraction's parasitics.
- ``electrical_top.tcl`` (ECO): after ``repair_design``, a driver still
  over its capacitance limit gets a buffer beside it that takes its
  loads, and load pins still over the slew limit get a buffer among
  them. On run 033's routed database (a trial in the ECO's order, before
  any route) it added 93 buffers and left 89 violations on held nets.

3. Results
==========

Placement: 1,165 crossings launched, 804 received at the far end, 582
repeaters in the south band and 583 in the north band, 773 input wires
held in the database. Legalization moved cells by 4.9 um on average and
90.4 um at most, and raised HPWL by 10%.

Flow timing (worst slack, ps; SS unless named):

===================================== ========== ========== ==========
Stage                                 Setup SS   Hold SS    Hold FF
===================================== ========== ========== ==========
Clock tree                            -2.2       +16.9      +4.4
Global route, first                   -246.2     +14.6      +1.2
===================================== ========== ========== ==========

The first global route's worst endpoints are the skid buffers' ready
registers of ports 2 and 3 (-246.2 ps), on the path from bank 3's
``credit_return`` through the grant logic. With placement parasitics on
the clock-tree database the same path met by 14.2 ps. Run 033's first
global route read -132.1 ps.

The first repair took setup to -53.4 ps (38 endpoints) and put 57 hold
cells in; 31 delay cells were moved out of the bands. Routed again, the
top read -197.7 ps before repair round 1, with 465 slew and capacitance
violations (646 in run 033).

Round 1's setup repair then stopped the stage: ``[CRITICAL ODB-0445] No
undo_updateField support for type dbTechNonDefaultRule``, while undoing a
move, after 9 more crossings had been widened. The stage now holds every
net with a non-default rule from the repair while it runs and gives each
its own dont-touch state back afterwards (5 nets were held that were not
already), and it was run again from its start.

Second attempt, with the wide nets held: the first repair reached only
-100.4 ps (127 endpoints; -53.4 ps when the 5 receive-side wide nets could
be repaired), and routed again the top read -269.0 ps before repair round
1, with 488 slew and capacitance violations. Each repair round ran about
an hour on one thread. The stage was stopped there by hand, since its
setup moved away from the first repair's figure with every new route and
the run could not reach sign-off in the time left.

4. Decision
===========

The floorplan, band, input-hold, scan-enable and ECO changes stay in the
flow, unmeasured past global route. The global route's drift after each
repair (-53.4 to -197.7 ps, then -100.4 to -269.0 ps), with the grant
logic's paths from bank 3's ``credit_return`` at its worst, is the next
thing to trace, before another detailed route. Holding the wide nets
cost the first repair 47 ps, so the ODB-0445 stop needs another cure
(for example widening only the held crossing nets, not the receive-side
fanout). The top's sign-off figures stay run 033's.
