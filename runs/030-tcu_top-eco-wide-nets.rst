.. ---------------------------------------------------------------------------
.. 030-tcu_top-eco-wide-nets.rst : the top's ECO with every wide net rerouted
.. ---------------------------------------------------------------------------

==================================================================
030 Top: routed ECO with the clock's wide nets routed again
==================================================================

1. Cause
========

Run 028's sign-off found 84 M6 and 10 M7 spacing violations, all between
wires that its routed ECO rerouted and the clock trunk or tap stubs, the
wide wires that the ECO left in place. The detailed router keeps a new
wire at the minimum spacing from a fixed wide wire where the technology
asks 0.072 um.

2. Change
=========

``eco_top.tcl``: every net with a non-default rule, not only the widened
strip crossings, is routed again with the nets that the ECO touches. The
trunk and the tap stubs keep their global-route guides on M6 and M7. This
run rerouted 11 clock nets with the clock's wide rule besides the 13
widened crossings, 1,216 nets in all.

The run repeated run 028's routed ECO on run 028's detailed route (same
placement, clock tree and routes), with this record's flow scripts, on 8
threads, in a scratch checkout and build folder whose flow and sign-off
files equal this record's commit; its results were then taken into the
build folder. Its sign-off run had no lock folder beside that checkout,
so its lock check read N/A. The lock check alone, run in the project's
checkout at the commit that adds this record (``signoff run
signoff/tcu_top.toml --only lock`` with a folder of its own), passed 2 of
2 items.

3. Results
==========

The ECO stopped in pin access at the same pin as in run 028, and its
new-session route went from 11,906 violations after its first pass to 0
(about 60 minutes). Flow timing after the ECO: setup -76.6 ps at SS (run
028: -65.1 ps), hold -8.1 ps at SS and -8.6 ps at FF (-8.7 and -9.2 ps).

Sign-off (``signoff run signoff/tcu_top.toml --out build/signoff/tcu_top
-j 8 --record``): ``SIGNOFF FAIL``, 24 checks passed. Routing: no spacing
violation (run 028: 94); the check failed only because its pending row
had nothing left under it, and the row is removed. Slack failed for the
same reason on the output-setup row (removed in run 028's commit) and on
its own misses:

================================ ============= =============
Item                             Run 028       Run 030
================================ ============= =============
Setup, SS                        -53.9 ps (12) -65.2 ps (10)
Hold, SS / FF                    -10.8 / -15.8 -10.0 / -14.9
Slew pins, SS / TT / FF          960/881/960   1,004/920/996
Capacitance pins                 19            19
Routing spacing violations       94            0
DRC (206 windows), LVS, equiv    pass          pass
================================ ============= =============

The setup and hold misses are the parameter-list inputs, as in run 028.
The 44 more slew pins at SS were not traced.

Own checks (``make -k timing handoff-scan-tcu_top handoff-area``):

.. code-block:: text

   FIGURE setup_wns_SS_ps                          -129.4        0 FAIL
   FIGURE setup_tns_SS_ps                        -84530.5        0 FAIL
   FIGURE hold_wns_SS_ps                             -3.1        0 FAIL
   FIGURE setup_wns_FF_ps                            62.7        0 PASS
   FIGURE hold_wns_FF_ps                              0.3        0 PASS
   FIGURE insertion_delay_SS_ps                     591.5      595 PASS
   FIGURE flop_skew_SS_ps                           132.5      100 FAIL
   FIGURE tap_spread_SS_ps                            9.5       20 PASS
   FIGURE insertion_delay_FF_ps                     432.5      595 PASS
   FIGURE flop_skew_FF_ps                           104.8      100 FAIL
   FIGURE tap_spread_FF_ps                            9.2       20 PASS
   FIGURE hold_bank_to_top_FF_ps                      0.3        0 PASS
   FIGURE hold_top_to_bank_FF_ps                     10.6        0 PASS
   FIGURE hold_prefetch_to_top_FF_ps                 31.3        0 PASS
   FIGURE hold_top_to_prefetch_FF_ps                 83.3        0 PASS
   FIGURE hold_area_pct_tcu_top                      6.00        <10.0 PASS
   FIGURE slvt_cells_pct_tcu_top                    29.89       <=35.0 PASS
   FIGURE scan_chains_tcu_top                          22       22 PASS
   FIGURE scan_chain_longest_tcu_top                  943     1000 PASS
   FIGURE scan_bit_errors_tcu_top                       0        0 PASS

4. Decision
===========

Adopted: the routing check is clean, at 11 ps more setup on the already
failing parameter-list inputs and 44 more slew pins. This run's figures
replace run 028's in the README and in ``signoff/pending``.

5. Not done
===========

- Parameter-list inputs: the hold cells of the global-route stage stand
  between the port and its buffer, where the port wire's slew makes them
  slow; keeping the port nets off the hold repair, so that hold delay goes
  behind the port buffer, is untried.
- Slew at the crossings' far ends (run 029), capacitance, flop skew, flat
  timing inside the banks, and the bank's own sign-off.
