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

The new-session route then went on: 43 violations after pass 19, 2 from
pass 29 to its limit of 40, so 2 route violations remain (listed in the
ECO's route report). The ECO ended with setup -80.4 ps at SS and hold
+11.2 ps at SS and +2.4 ps at FF (flow extraction). Its worst setup
endpoint is a parameter-list register: ``plist_data[0]`` comes through
a hold cell of the global-route stage (HB4xp67, 159.0 ps at SS on the
port wire's 183.6 ps slew), the port buffer, and a second hold cell
(118.3 ps), and the register's clock arrives 72.6 ps before the register
that the input delay counts from (408.8 against 481.4 ps).

So the input wires were not held. In the saved placement database the
wire from ``plist_data[0]`` to its port buffer carries no dont-touch,
while all 1,165 ``crossing_mid`` nets, set the same way in the same
script, carry it. The cause was not found; the flag set on the database
net itself (``setDoNotTouch``) would not depend on the timer's name
lookup.

4. Status and next steps
========================

The GDS and the routed picture were written after the ECO; sign-off and
the own checks follow in section 5.

Next:

- Keep the global-route stage's repair and hold cells out of the bands'
  last rows at each end, or give the nets that partition pins drive across
  the strip their own band repeater at placement, so that the bands' ends
  do not crowd.
- Spread the repeaters whose half-way point lies beyond a band's end
  along the band instead of stacking them at 1 um from it.
- Hold the input wires on the database net, and look at the
  parameter-list registers' early clock, which takes 72.6 ps of the
  inputs' setup window.

5. Sign-off and own checks
==========================

Sign-off (``signoff run signoff/tcu_top.toml --out build/signoff/tcu_top
-j 8 --record``): ``SIGNOFF FAIL``, 23 checks passed, among them
equivalence, RTL, gate-level simulation, mutants, clocks and DRC (206 of
1,026 windows); failed routing, IR, LVS and slack; open electrical and
levels (the bank's own run is OPEN). Slack failed also on the hold row,
which had nothing left under it and is removed. With the pending rows
updated to this run, the six checks that did not pass, run again alone
(``--only slack,routing,ir,lvs,electrical,levels`` into a folder of their
own), read every one OPEN, none FAIL. Against run 030:

================================ ================= =================
Item                             Run 030           Run 033
================================ ================= =================
Setup, SS                        -65.2 ps (10)     -65.2 ps (10)
Hold, worst corner               -14.9 ps (FF)     met
Slew pins, SS / TT / FF          1,004/920/996     577/524/578
Worst slew                       1.172 ns          608.5 ps
Capacitance pins, SS             19                23
Routing violations               0                 2 (1 short)
LVS                              pass              1 short
IR drop                          pass              VSS 8.30%
================================ ================= =================

Of the 577 slew pins at SS, 37 are receive buffers' inputs and 19
repeaters' inputs; about 430 are scan-enable pins (``SE``) of the top's
flops. ``scan_en`` is held by case analysis, so ``buffer_ports`` gives it
no port buffer, and its net crosses the strip to every flop of both ends.

The IR miss is new with the bands: the worst node is a repeater in the
north band's top row (248.454, 158.76 um), whose VSS rail lies on the
edge of the bank's 1.08 um grid halo and finds no M5 strap. The bands
were kept one row off the prefetch partition's halo for the same reason
(PDN-0178), but not off the banks'.

The setup miss is the parameter-list inputs, as in section 3. Hold now
meets at every corner, and its pending row is removed.

Own checks (``make -k timing handoff-scan-tcu_top handoff-area``):

.. code-block:: text

   FIGURE setup_wns_SS_ps                           -75.9        0 FAIL
   FIGURE setup_tns_SS_ps                        -43864.4        0 FAIL
   FIGURE hold_wns_SS_ps                             11.2        0 PASS
   FIGURE setup_wns_FF_ps                            86.8        0 PASS
   FIGURE hold_wns_FF_ps                              0.2        0 PASS
   FIGURE insertion_delay_SS_ps                     548.0      595 PASS
   FIGURE flop_skew_SS_ps                           111.6      100 FAIL
   FIGURE tap_spread_SS_ps                            6.8       20 PASS
   FIGURE insertion_delay_FF_ps                     398.2      595 PASS
   FIGURE flop_skew_FF_ps                            97.3      100 PASS
   FIGURE tap_spread_FF_ps                            6.4       20 PASS
   FIGURE hold_bank_to_top_SS_ps                     16.9        0 PASS
   FIGURE hold_prefetch_to_top_SS_ps                 75.2        0 PASS
   FIGURE hold_top_to_bank_SS_ps                     68.4        0 PASS
   FIGURE hold_top_to_prefetch_SS_ps                204.8        0 PASS
   FIGURE hold_bank_to_top_FF_ps                      0.2        0 PASS
   FIGURE hold_prefetch_to_top_FF_ps                 37.4        0 PASS
   FIGURE hold_top_to_bank_FF_ps                     12.1        0 PASS
   FIGURE hold_top_to_prefetch_FF_ps                 88.4        0 PASS
   FIGURE scan_chains_tcu_top                          22       22 PASS
   FIGURE scan_chain_longest_tcu_top                  943     1000 PASS
   FIGURE scan_bit_errors_tcu_top                       0        0 PASS
   FIGURE hold_area_pct_tcu_top              5.01        <10.0 PASS
   FIGURE slvt_cells_pct_tcu_top            28.64       <=35.0 PASS
   FIGURE plain_channel_max_um              4.344       <=12.0 PASS
   FIGURE slvt_cells_pct_die                22.43       <=35.0 PASS

Flat setup is -75.9 ps at SS (run 030: -129.4 ps): the parameter-list
inputs, then bank 3's park-queue state and set-state pinned registers
(-52.6 to -59.7 ps).
