.. ---------------------------------------------------------------------------
.. 034-partitions-routed-slew.rst : slew buffers on the partitions' routed wires
.. ---------------------------------------------------------------------------

=================================================================
034 Partitions: slew buffers on the routed wires after the ECO
=================================================================

1. Cause
========

After run 031 the bank's own sign-off was OPEN on slew alone: 9 pins
over 320 ps at SS (worst ``_18044_/A`` 323.4 ps), every one a load of
``net4163``. The routed ECO's ``repair_design`` had made that net (a
BUFx4f_ASAP7_75t_L, ``load_slew4168``, driving eight gates and a
BUFx16f). In the ECO's session the routed nets' parasitics come from the
SPEF, a net that the repair makes has no wire in the timer's view, and
its 20% slew margin did not cover the wire that the route then gave it.

2. Change
=========

- ``eco_slew.tcl`` (both partitions), a new session at the end of the
  ECO stage, on the ECO's final database and its extracted SPEF:
  load pins over the slew limit, read from ``report_check_types
  -max_slew -violators``, get a BUFx4f_ASAP7_75t_L among them, one per
  net, so that the long wire ends on one pin. Only the new buffers are
  legalized (every other cell locked), only the touched nets are routed
  again, and ``eco_finish.tcl`` then fills, writes the database and the
  views, and extracts again. A database without a violating load is left
  as it is. A violation at a driver's output stops the stage.
- ``flow.mk``: the ECO recipe runs ``eco_slew.tcl`` after the ECO and
  its route in a new session, and removes the final database if it
  fails.

A first form ran ``repair_design`` on the extracted wires inside the
ECO's own session, ahead of the fill and the database write. It found
the bank's violation and changed nothing: ``repair_design`` buffers a
net along an estimated Steiner tree, which a routed database read with
its SPEF does not have. A buffer among the violating loads was then
added in the same place, and the bank's sign-off run on that build
failed routing (8,529 M2 minimum-area violations, among others), DRC
(wires of the database missing from the GDS) and LVS: the extraction
had dropped the router's patches from the wires in memory before the
database was written. The stage therefore writes the database only
before extracting, and the buffers go in a session of their own.

Both partitions' ECO stages were run again with ``make route-tcu_bank
route-tcu_prefetch`` (bank on 8 threads, prefetch partition on 4), with
the flow scripts of the commit that adds this record, and signed off
with ``signoff run signoff/LEVEL.toml --out build/signoff/LEVEL -j N
--record``.

3. Results
==========

- Bank: ``eco: 9 load pins over the slew limit on 1 routed nets``; one
  buffer (``eco_slew_1`` on ``net4163``), the route of its 2 nets ended
  with 0 violations, and the flow's extraction then read 0 slew and 0
  capacitance violations. Flow timing after the ECO: setup +18.5 ps at
  SS, hold +6.2 ps at FF, as in run 031.
- Prefetch partition: ``eco: 0 load pins over the slew limit``; its
  final database is run 031's.

Sign-off:

- Bank: ``SIGNOFF PASS`` (27 checks passed). Setup +19.1 ps at SS, hold
  +6.2 ps at FF, port skew 35.2 ps against 46.9 ps at SS, clock-pin slew
  28.6 ps at TT, no slew or capacitance pin over its limit. DRC passed in
  the windows that sign-off drew. The pending slew row is removed, and so
  is the top's row for the bank's own verdict.
- Prefetch partition: ``SIGNOFF PASS`` (27 checks passed), setup
  +60.7 ps at SS, hold +6.5 ps at FF.

Own checks (``make -k handoff-scan-tcu_bank handoff-area-tcu_bank
handoff-area-tcu_prefetch``):

.. code-block:: text

   FIGURE scan_chains_tcu_bank                          4        4 PASS
   FIGURE scan_chain_longest_tcu_bank                 923     1000 PASS
   FIGURE scan_bit_errors_tcu_bank                      0        0 PASS
   FIGURE hold_area_pct_tcu_bank             1.88        <10.0 PASS
   FIGURE slvt_cells_pct_tcu_bank           22.25       <=35.0 PASS
   FIGURE utilization_pct_tcu_bank          55.56     56+-0.14 FAIL
   FIGURE hold_area_pct_tcu_prefetch         3.03        <10.0 PASS
   FIGURE slvt_cells_pct_tcu_prefetch        6.65       <=35.0 PASS
   FIGURE utilization_pct_tcu_prefetch      55.66     56+-0.18 FAIL

The bank's timing views from this build read the same as the views that
the top's placement had already used (the top's placement stages kept
their hashes), so the top was not placed again for them.

4. Decision
===========

The slew stage stays in the partitions' flow. Both partitions are signed
off. Their utilization (55.56% and 55.66% against 56% within one grid step)
stays pending.
