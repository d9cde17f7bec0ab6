.. ---------------------------------------------------------------------------
.. 029-tcu_top-crossing-edges.rst : crossing buffers at the ends' facing edges
.. ---------------------------------------------------------------------------

==============================================================
029 Top: strip-crossing buffers at the logic ends' facing edges
==============================================================

1. Cause
========

Run 028's sign-off still finds 960 slew pins over 320 ps at SS, most at
the far ends of strip crossings. The launch buffer of a crossing stands
beside its driver and the receive buffer among its far cells, so a
crossing net also runs inside both logic ends. Of run 028's 1,165
crossings (its detailed placement), 412 have more than 60 um of their
span inside the ends, driver and far cells together, with drivers up to
100 um from the end's edge that faces the strip. The router takes those
parts on M2 to M5, and the crossing's dont-touch keeps the repair off
them.

2. Change tried
===============

``detail_top.tcl`` in a scratch worktree of this record's parent commit,
built in a build folder of its own from run 028's placement (stage
5_1_global) on 8 threads: each launch buffer at the driver's end's
facing edge, at the driver's height; each receive buffer at the far end's
facing edge, at the height of its far cells, for every crossing but one
whose single far cell lies within 20 um of that edge. The crossing then
spans the strip between the two edges, and the wires inside the ends are
ordinary nets that the repair may buffer. 1,165 crossings launched and
833 received (run 028: the same 1,165, with receive buffers only for more
than one far cell).

3. Results
==========

Slack with propagated clocks from the flow's reports; global-route
parasitics.

================================ ========= ========= ========= =========
Stage                            Run 028   TNS       Run 029   TNS
================================ ========= ========= ========= =========
Detailed placement, after repair +2.4 ps   -515 ps   +13.2 ps  -515 ps
Clock tree                       +4.1 ps   0 ps      +1.1 ps   0 ps
Global route, first              -134.2 ps -2,459 ps -287.8 ps -33,666 ps
Round 1 start                    -46.6 ps            -128.4 ps
Round 2 start                    -91.2 ps            -100.5 ps
Global route, end                -35.3 ps  -84 ps    -205.7 ps -5,593 ps
================================ ========= ========= ========= =========

(The placement rows give the repair's own start and end of its setup
pass; TNS there is the repair's start-point figure.)

Slew and capacitance violations before the first repair round: 784
(run 028: 962), and 785 before the second (950). The worst endpoints at
the global route's end are bank 1's replay acknowledge input
(-205.7 ps) and the miss address registers (about -138 ps). At
placement, the repair sees the in-end nets with the M6 and M7 wire
model; at the global route they run on M2 to M5 from drivers that the
crossing's launch buffer no longer stands beside.

4. Decision
===========

Not adopted. The slew count fell by 18% at the global route, far from
what the sign-off limit needs, and setup fell by 170 ps. The run was
stopped at the start of its detailed route. The placement of the crossing
buffers in ``detail_top.tcl`` stays as in run 028.

This is the third attempt at the crossings' slew after larger launch
buffers and wide wires (run 028, section 2). A crossing's far-end slew
needs a repeater site midway over the strip, where the plan puts none.
