.. ---------------------------------------------------------------------------
.. 024-tcu_top-grant-copy.rst : top global route with the grant copies
.. ---------------------------------------------------------------------------

==================================================
024 Top: global route with copies of the grants
==================================================

1. Cause
========

In runs 019 and 022 the grant of a port at the other end of the strip
returned through the far bank's arbiter and crossed the strip twice in one
cycle. It missed setup by 278.6 ps routed (run 019) and 258.3 ps at global
route (run 022), with repeaters at both ends of the crossings, critical-net
preference and double-width crossings. Those were two physical attempts.
This run is the third, an RTL change after freeze, with a report as its
reason.

2. Changes
==========

Commit ``44425c0``: each bank's port grant decision (round-robin pointer,
fill-write history, park credits) is a module of its own, instantiated in
the arbiter and once more at the other end of the strip, where it drives
the grants of the ports there. The copy sees the same candidates,
fill-write request and credit return, so it grants exactly as the arbiter.
An RTL assertion compares the two in every cycle after reset. It fails
with the copy's fill-write request tied low (bench ``misses``, 41 ns), and
an independent review found no input sequence on which the two differ.

Commit ``1e8a1e8``, after the first global route below: the stations load
their fields through an enable multiplexer, and each end registers the
replay acknowledges of its own ports.

3. Global route
===============

The top was built from synthesis to global route in a separate build folder
on interim partition views, written one corner per session from the
partitions' global-route databases of run 023. Those views carry no
extracted wiring, so every figure here is an estimate.

The first route (commit ``44425c0``) reached -119.8 ps at SS after repair.
The worst paths were no longer the grant round trip:

.. code-block:: text

   u_bank2/credit_return ... g_bank[2].u_grant_copy ... g_port[3].u_station/u_gate/u_icg/ENA   -96.1
   u_bank2/replay_port[0] ... g_port[3].u_replay ... crossing ... replay_ack_q[2]/D             -113.8

The station's clock gate takes its clock near the root of the east tree
(100 ps), about 220 ps before the end's registers, and the grant reaches
its enable late. The replay acknowledge of bank 2 was registered at the
bank's end, so an offer taken by a port at the other end crossed the strip
twice. The second route (commit ``1e8a1e8``) removes both.

============================ ============ ============ ============
Top, interim views           Setup SS     Hold SS      Hold FF
============================ ============ ============ ============
Run 022, global route        -258.3 ps    +8.9 ps      +3.8 ps
Clock tree                   +1.5 ps      +5.1 ps      +4.5 ps
Global route, before repair  -92.1 ps     +6.4 ps      -2.6 ps
Global route, after repair   -5.1 ps      +4.1 ps      +2.1 ps
============================ ============ ============ ============

The worst endpoints after repair are the skid-buffer state registers of
port 3 (-5.1, -2.9 and -0.2 ps), loaded by the grant. Run 022 was built on
the partitions' final views of runs 018 and 021, so the two rows are not on
the same views. The balance stage placed the top's registers at 322.1 ps
(west) and 363.6 ps (east) against targets of 309.9 and 349.2 ps.

4. Not done
===========

No detailed route, ECO, GDS or sign-off of the top in this run. The top has
not been built on the final views of run 023, since the bank has none. The
copies also read two bank outputs, ``credit_return`` and ``fill_write_req``,
across the strip, and the bank's output budget of 375 ps does not cover
that crossing; only flat timing on routed views shows its margin.
