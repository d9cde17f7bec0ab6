.. ---------------------------------------------------------------------------
.. 033-tcu_top-repeater-bands.rst : the top with repeater bands on run 031's views
.. ---------------------------------------------------------------------------

==================================================================
033 Top: repeater bands and held input wires, on run 031's views
==================================================================

1. Cause
========

Run 030 left the top with 1,004 slew pins at SS, most at the strip
crossings' far ends, and with setup -65.2 ps and hold -14.9 ps at FF on
the parameter-list inputs. Run 032 tried repeater bands beside the
prefetch partition and held input wires at global route on interim
views. The partitions were built again in run 031, so the top had to be
built again on their final views in any case.

2. Change
=========

The flow of run 032 (repeater bands, one repeater on each strip
crossing, input wires to the port buffers kept from repair), built from
synthesis on run 031's final partition views with ``make route-tcu_top``
on 8 threads, with the flow scripts of the commit that adds run 032's
record. The routed ECO was first run with its route in the same session
and stopped by hand at 348 violations after 10 passes (107 of them M2
shorts). From then on the ECO saves its placed database and the make
recipe routes it in a new session (commit ``b96c01e``), and the ECO was
run again from its start.

3. Results
==========

Placement: 1,165 crossings launched, 804 received at the far end, 582
repeaters in the south band and 583 in the north band; 773 input wires
held. Setup +12.3 ps with placement parasitics, hold +11.0 ps.

Flow timing (worst slack, ps):

===================================== ========== ========== ==========
Stage                                 Setup SS   Hold SS    Hold FF
===================================== ========== ========== ==========
Clock tree                            +5.3       +4.9       +4.9
Global route, first                   -132.1     +0.7       -4.4
Global route, end (two rounds)        -21.8      +14.7      +3.9
Detailed route (1 violation)          -36.3      -16.1      -15.5
===================================== ========== ========== ==========

Run 028 on run 025's views, for comparison: global route -134.2 ps first
and -35.3 ps at its end; detailed route -84.0 ps setup, hold -22.7 ps at
SS and -16.7 ps at FF.

Slew and capacitance violations in the global route's repair rounds: 646
before round 1 and 528 before round 2 (run 028: 962 before round 1).
After the detailed route, the ECO's electrical repair found 74 slew and
31 capacitance violations on the flow's extraction (run 028: 119 and 23).

Clock after the detailed route (flow extraction): insertion 527.5 ps at
SS and 381.7 ps at FF, skew across all flops 114.7 ps and 90.5 ps, tap
spread 6.1 ps and 4.2 ps.

The detailed route's worst setup endpoints are port 3's skid ready
register (-36.3 ps) and parameter-list registers (-22.4 ps); its worst
hold endpoints are parameter-list registers (-16.1 ps at SS), which the
ECO's delay-cell loop took up.

Routed ECO: 357 new or resized cells, 5 delay cells at endpoint pins,
the wires of 731 nets removed (19 more widened crossings, 11 clock nets
with a wide rule). Its route converged slowly: 4,898 violations after
the first pass, 348 after the tenth, 191 after the thirteenth. A probe
(not part of the flow) that routed the same placed database for three
passes put 453 violations on record, 306 of them within x 250 to 260 um
at the east ends of both bands (y 100 to 110 and 150 to 160 um). There,
from x 250 um to the bands' ends at 255.3 um, stand 113 cells besides
the repeaters: 110 hold cells (HB4xp67) of the global-route stage, 2
wire buffers and 1 slew buffer. The hold repair puts its cells near
their loads, here presumably the prefetch partition's pins on its north
and south edges (the east span ends at x 253 um, which was not traced
further), and its legalization moves them to the nearest rows, which are
now the bands. Before the bands they went into the logic ends.

4. Status and next steps
========================

When this record was written, the ECO's route in a new session stood at
138 violations after 15 passes (of at most 40), each pass then taking
about five minutes. There is no GDS and no sign-off run of run 033 yet,
so the top's sign-off figures remain run 030's.

Next:

- Keep the global-route stage's repair and hold cells out of the bands'
  last rows at each end, or give the nets that partition pins drive across
  the strip their own band repeater at placement, so that the bands' ends
  do not crowd.
- Spread the repeaters whose half-way point lies beyond a band's end
  along the band instead of stacking them at 1 um from it.
