.. ---------------------------------------------------------------------------
.. 028-tcu_top-eco-repair.rst : the top with electrical repair in its ECO
.. ---------------------------------------------------------------------------

=============================================================
028 Top: output flops on the top's chains, repair in the ECO
=============================================================

1. Cause
========

Run 027 left the top with these sign-off misses: 1,461 slew pins, 16
capacitance pins, setup at ``scan_out[21]`` (the top's last chain ends in
the east end, 300 um from its pin), hold at FF on the parameter-list
inputs, and 58 spacing violations where the routed ECO rerouted wires
beside wide wires. A database from before the ECO also drove the
partition chains' scan outputs twice, because the port-name nets were
renamed only in the ECO. This run builds the top again from placement to
GDS on the same partition views (run 025, unchanged), with the flow
scripts of this record's commit, on 8 threads, and runs sign-off and the
project's checks on it. The RTL is unchanged.

2. Probes on run 027's databases
================================

Each probe ran in a scratch session on run 027's databases, outside the
flow.

Slew at the crossings' far ends. Of the 1,461 slew pins in run 027's
sign-off, 339 are crossing receive buffers' inputs and 227 fill-data
registers' inputs that a crossing reaches directly; 728 are scan-enable
pins, and the rest other loads. No electrical repair ran after the last
global route. On the routed database, 602 of the 1,165 crossings exceed
320 ps at their far end at SS in the flow's extraction. Their launch
buffers are BUFx6f in 600 of them: a crossing's net is dont-touch, so the
electrical repair neither buffers nor sizes it. The routes run about 300
um on M6 and 90 um on M7 for a span of 150 to 250 um, with 20 to 160 um
more on M2 to M5 inside the ends (five crossings read from the DEF; the
worst, 1.5 ns, runs 570 um in all).

- Launch buffer size, all 1,165 swapped on the routed database:
  BUFx12f 495 over the limit, BUFx16f 477, BUFx24 456 (each costing 4 to
  10 ps of setup), BUFx16f SLVT 459 with setup unchanged.
- Wide wires: a global route of run 027's database with the 300 worst of
  381 slow crossings widened (three times the minimum width) did not
  converge: the router took the rule off crossings to reduce congestion
  (GRT-0273) batch after batch, and the probe was stopped.

The crossings' wire resistance, not their drivers, sets their slew, and
the strip has no room to widen them. A crossing needs a repeater midway,
over the prefetch partition or in the channels beside it, where the
floorplan has no rows.

Repair of the last global route in the router's incremental mode. On
run 027's database, after a full global route (setup -26.9 ps at SS),
``repair_design`` and ``repair_timing`` reached +11.5 ps, and the
incremental route of the changed nets took it to -36.4 ps, with the
slew and capacitance count unchanged (951 to 1,008). This was not taken
into the flow.

Spacing beside wide wires in the ECO. A non-default rule with the wide
wires' spacing (0.072 um on M6 and M7) on each of the 1,020 rerouted nets
left 14,663 violations after the first pass of the ECO's detailed route
(4,935 in run 027's ECO), and was dropped. Routing the 16 widened
crossings again with the touched nets instead left 7,977 after the first
pass, and the route converged as before.

3. Changes
==========

Output flops on the top's own chains (``scan_top.tcl``). A top chain whose
last flop stands in the east end ends on one more scan flop beside its
west pin, with D and SI both on the chain, as the partition chains do.
Chains 20 and 21 take one each, and the chains are 941, 942, 943 and 943
flops long. The stitch log names them on a line of its own.

Port-name nets renamed at scan (``scan_top.tcl``). The partition chains'
old scan-output nets keep a port's name once their retiming flops take
the ports, and were renamed only in the routed ECO, so that a database
from before the ECO drove those ports twice. The scan stage now renames
them (18 nets); the ECO's renaming stays and finds none.

Launch buffers of the crossings (``detail_top.tcl``): BUFx16f SLVT in
place of BUFx6f, from the probe above.

Routed ECO (``eco_top.tcl``):

- ``repair_design`` runs first, on the extracted parasitics in the
  router's incremental mode; the crossings keep their dont-touch.
- Hold paths from an input port keep 20 ps of margin in the ECO's own
  delay-cell loop, where other paths keep 5 ps: the parameter-list inputs
  met 5 ps before the ECO's route and missed by 13.7 ps at FF in sign-off
  after it.
- Every widened crossing is routed again with the nets that the ECO
  touches, so that the router keeps their rule's spacing (section 2).
- The ECO's detailed route ends after 40 passes.

Scratch ECO on run 027's routed database with these ECO changes (6
threads, beside the flow's run): the electrical repair found 97 slew
violations and put 31 buffers on 107 nets; the ECO changed 513 cells,
rerouted 1,040 nets and ended with 0 route violations at its 53rd pass.
Its extracted timing read setup -50.2 ps at SS (run 027's ECO: -21.9 ps)
and hold +10.5 ps at SS and +1.5 ps at FF (run 027: -11.1 ps and
-13.1 ps). The worst setup path is the reset input into the reset
block's settle register, through a hold cell of the global-route stage
(HB4xp67, 227.4 ps at a 167 ps slew) and one of the ECO's delay cells
(33.7 ps), whose setup cost the loop had put at 25 ps; the next are
parameter-list inputs through two HB4xp67 hold cells of the
global-route stage.

Detailed route (``final_top.tcl``). This run's route reached one
violation at its 16th pass (46 minutes) and kept it; its 43rd and 46th
passes, on stubborn tiles, took 9 and 10 minutes, and the 53rd over half
an hour, so the route was stopped. The route now ends after 24 passes,
and a violation that it leaves goes to sign-off's routing and DRC checks,
as before.

ECO route in a new session (``eco_top.tcl``, ``eco_top_route.tcl``,
``eco_top_reroute.tcl``, ``eco_top_finish.tcl``, ``top.mk``). The ECO's
detailed route stopped in its second pass on a pin without access
(DRT-1231 at the scan-enable pin of ``u_fill/g_end[1].data_q[42]``). The
retry in the same session, with the wires of the 354 nets of the cells
within 2 um of the stop removed, began from 6,633 violations before it had
routed anything and stayed at 6,635 from its 14th pass on; it was stopped.
A second retry that also removed every wire that the stopped route had
been given began from the same 6,633, so the router keeps state from a
stopped route. The ECO now saves its placed database when its route stops
in pin access, with the wires of the stopped route's nets and of the nets
around the stop removed, and the make recipe routes it in a new session
and ends the ECO there. The same-session retry in the shared
``eco_route.tcl`` is no longer called by the top; it was left unchanged,
since that file is also an input of the partitions' ECO stage.

Delay cells of the ECO (``eco_top.tcl``): each insertion now reports the
endpoint's hold and setup slack before and after, and an endpoint whose
setup falls under the floor gets no second cell.

4. Results by stage
===================

Slack with propagated clocks, from the flow's reports (placement and
global-route parasitics up to the global route, extracted after it).

================================ ========= ========= ========= =========
Stage                            Setup SS  TNS SS    Hold SS   Hold FF
================================ ========= ========= ========= =========
Clock tree                       +4.1 ps   0 ps      +11.6 ps  +2.8 ps
Global route, first              -134.2 ps -2,459 ps +14.1 ps  +1.4 ps
Global route, after two rounds   -35.3 ps  -84 ps    +15.2 ps  +4.8 ps
Detailed route (24 passes)       -84.0 ps  -698 ps   -22.7 ps  -16.7 ps
================================ ========= ========= ========= =========

The round starts read -46.6 ps and -91.2 ps (run 027: -216.4 ps first,
-200.9 ps and -35.4 ps at the round starts, -56.6 ps at the end). The
last route is again not repaired; its worst endpoint is port 2's skid
register behind the reset input.

The second detailed route (24 passes) reached one violation at its 16th
pass and ended with it, which the stage reports and keeps for sign-off's
routing check. Its worst setup endpoints are the port skid registers
behind the reset input (-84.0 ps, run 027: -95.6 ps at bank 0's replay
acknowledge) and the parameter-list registers (-69.7 ps); hold misses
are parameter-list and return-station inputs. The taps arrived within
6.9 ps at SS and 5.5 ps at FF, insertion 567.8 ps at SS, and skew across
all flops read 134.5 ps and 99.4 ps, from the flow's extraction.

Scan shift simulation (``make handoff-scan-tcu_top`` with
``HANDOFF_STAGE_tcu_top=5_3_cts``, on this run's clock-tree database with
the partitions' routed netlists): all 22 chains shift from the die's pins
with no wrong or unknown bit and every length as recorded.

.. code-block:: text

   18     flop               941      941        0        0  ok
   19     flop               942      942        0        0  ok
   20     flop               943      943        0        0  ok
   21     flop               943      943        0        0  ok
   FIGURE scan_chains_tcu_top                          22       22 PASS
   FIGURE scan_chain_longest_tcu_top                  943     1000 PASS
   FIGURE scan_bit_errors_tcu_top                       0        0 PASS

Run 027's database from before its ECO could not be checked this way,
since it drove the partition chains' scan outputs twice.

Routed ECO, on the extracted parasitics of the detailed route (8
threads):

- Before the ECO: setup -84.0 ps at SS (TNS -596.5 ps), hold -26.5 ps
  at SS and -23.6 ps at FF.
- Electrical repair: 119 slew and 23 capacitance violations found, 22
  cells resized and 44 buffers put on 134 nets.
- Setup repair by sizing: -84.0 ps to -23.7 ps (3 endpoints left, the
  port skid registers behind the reset input).
- Hold repair: 619 endpoints, 506 hold buffers, -26.5 ps to -5.1 ps.
- Delay cells at endpoints: 12 HB1xp67 in three rounds. Each cost 23.9
  to 31.9 ps of setup at SS (read after the insertion), against the 25 ps
  that the loop assumes.
- 601 new or resized cells, 13 more widened crossings, wires of 1,205
  nets removed. The route stopped in pin access in its second pass, and
  the new-session route (section 3) routed 1,559 nets: 11,378 violations
  after its first pass and 0 after its 22nd, in 48 minutes.

================================ ========= ========= ========= =========
Stage                            Setup SS  TNS SS    Hold SS   Hold FF
================================ ========= ========= ========= =========
Routed ECO                       -65.1 ps  -427 ps   -8.7 ps   -9.2 ps
================================ ========= ========= ========= =========

The ECO's worst setup endpoints are parameter-list registers
(``u_plist/entry0_q[26]``, -65.1 ps) and port 3's skid register behind
the reset input (-42.0 ps). Taps within 6.9 ps at SS and 5.3 ps at FF.

5. Sign-off
===========

``signoff run signoff/tcu_top.toml --out build/signoff/tcu_top -j 6
--record`` on this run's GDS: ``SIGNOFF FAIL`` (25 checks passed; slack
failed; routing, electrical and levels open). Passed among others:
equivalence, RTL, structure, crossings, parasitics, clocks, constraints,
exceptions, gate-level simulation, mutants, coverage, power, IR drop, LVS,
and DRC on 206 of the die's 1,026 windows.

- Setup: -53.9 ps at SS, 12 endpoints missing by 243.9 ps in all, from
  ``plist_data[26]`` to ``u_plist/entry0_q[26]``. The port's 31 fF wire
  from the north edge brings a 255 ps slew into a hold cell of the
  global-route stage (HB4xp67, 202.8 ps at SS), followed by one of the
  ECO's hold buffers. Run 027's worst endpoints, the reset input into the
  east port skid registers, no longer lead.
- Output setup at ``scan_out[21]``: met (-22.2 ps in run 027). The row
  for it in ``signoff/pending`` was removed.
- Hold: -10.8 ps at SS, -12.2 ps at TT and -15.8 ps at FF, one or two
  endpoints, ``plist_data[175]`` into ``u_plist/entry0_q[175]``.
- Slew: 960 pins over 320 ps at SS and FF, 881 at TT (run 027: 1,461,
  1,259, 1,312); worst ``crossing_receive10020/A`` 1.172 ns at SS.
- Capacitance: 19 pins (run 027: 16), worst ``u_plist/_1181_/Y``
  44.99 fF against 23.04 fF.
- Routing: 84 M6 and 10 M7 spacing violations (run 027: 58), all
  between wires that the ECO rerouted and the clock trunk or tap stubs
  (``clk_trunk``, ``clk_tap_u_prefetch``, ``clk_tap_u_bank1``). None lies
  beside a widened crossing any more, since those were rerouted with the
  ECO's nets.
- Levels: the bank's own run says OPEN (unchanged).

Every miss stands in ``signoff/pending`` with this run's figure.

6. Own checks
=============

On this run's final netlists and the flow's extraction (``make -k timing
handoff-scan-tcu_top handoff-area``):

.. code-block:: text

   FIGURE setup_wns_SS_ps                          -130.6        0 FAIL
   FIGURE setup_tns_SS_ps                        -91542.0        0 FAIL
   FIGURE hold_wns_SS_ps                             -6.3        0 FAIL
   FIGURE setup_wns_FF_ps                            63.2        0 PASS
   FIGURE hold_wns_FF_ps                             -0.4        0 FAIL
   FIGURE insertion_delay_SS_ps                     592.8      595 PASS
   FIGURE flop_skew_SS_ps                           129.1      100 FAIL
   FIGURE tap_spread_SS_ps                            7.8       20 PASS
   FIGURE insertion_delay_FF_ps                     433.2      595 PASS
   FIGURE flop_skew_FF_ps                           101.2      100 FAIL
   FIGURE tap_spread_FF_ps                            6.6       20 PASS
   FIGURE hold_bank_to_top_SS_ps                     11.5        0 PASS
   FIGURE hold_bank_to_top_FF_ps                     -0.4        0 FAIL
   FIGURE hold_top_to_bank_FF_ps                     12.4        0 PASS
   FIGURE hold_prefetch_to_top_FF_ps                 30.8        0 PASS
   FIGURE hold_top_to_prefetch_FF_ps                 83.2        0 PASS
   FIGURE hold_area_pct_tcu_top                      6.00        <10.0 PASS
   FIGURE slvt_cells_pct_tcu_top                    29.89       <=35.0 PASS
   FIGURE slvt_cells_pct_die                        22.50       <=35.0 PASS
   FIGURE plain_channel_max_um                      4.344       <=12.0 PASS
   FIGURE scan_chains_tcu_top                          22       22 PASS
   FIGURE scan_chain_longest_tcu_top                  943     1000 PASS
   FIGURE scan_bit_errors_tcu_top                       0        0 PASS

Flat setup misses lie inside the banks: bank 2's fill-buffer beat data
(``u_bank2/u_fill_buffer.beat_data_q[220]``, -130.6 ps) and the set-state
pinned registers of banks 1 and 3 (about -75 ps), whose inputs come
through the bank's own input hold cells from the top's wires. The
cross-boundary hold miss at FF is bank 3's ``rsp_texels[3]`` into the east
return station, whose clock arrives 45.5 ps after the bank's register.
The area check counts 33 delay cells that hold repair did not name
outside the hold-buffer share.

7. Not done
===========

- Slew at the crossings' far ends: a crossing needs a repeater site
  midway, which the floorplan does not give (section 2 and run 029).
- Spacing between the ECO's rerouted wires and the clock trunk and tap
  stubs (94 violations); run 030 routes every wide net again with the
  ECO's nets and clears them.
- Parameter-list inputs: setup through the global-route stage's hold
  cells at the ports, and hold at FF in sign-off.
- The last global route is still not repaired; repair in the router's
  incremental mode did not hold on run 027's database (section 2).
- The delay-cell loop's setup cost (25 ps) is under the measured 23.9 to
  31.9 ps; it was not changed in this run.
- The bank was not rebuilt: its scan chains still start on a gated flop,
  and its slew after the new-session route is not repaired.
