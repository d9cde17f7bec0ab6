.. ---------------------------------------------------------------------------
.. 043-tcu_bank-set-state-write.rst : bank on the changed set-state write
.. ---------------------------------------------------------------------------

===================================================================
043 Bank: the tile check out of the set-state write select
===================================================================

1. Cause
========

Run 038's bank missed setup by 10.2 ps at SS on 22 ``pinned_q``
registers. Each path ran from an ``oldest_tile`` input (375 ps budget)
through the prefetch's tile check into the set-state write select, and
from there into the valid, pin, slot and LRU multiplexers of all 64 sets,
16 gates and 484 ps in all. Threshold swaps (run 038) and skew buffers
(run 041) in the routed ECO did not close it.

2. Change
=========

Commit ``64356c2``: a prefetch hit of a finished tile still writes its
set, with the values it read, so the write select no longer depends on
``oldest_tile``. The tile check now gates only the written pin and slot
bits of the hit way. ``scripts/equiv_bank.sh 271ec86`` proves every
register, output and SRAM input of the bank equal to the RTL before the
change (16,710 equivalence cells), and reports ``EQUIV FAIL`` with 768
unproven cells when the tile check is taken out of the pin update. All
twelve bench runs pass at one, two and three fill lines.

The first routed ECO on this RTL ended at -18.7 ps on the texel select:
its electrical repair had put a BUFx2 on a net of a path that met by
7.3 ps after the detailed route. Commit ``2d72aef`` holds the nets of
paths within the 20 ps setup margin from that repair; the bank's ECO
held 27 nets, and the prefetch partition's none, whose routed database
came out unchanged.

Built with ``make route-tcu_bank`` on 8 threads from synthesis, in a
second checkout with its own build folder, then ``signoff run
signoff/tcu_bank.toml -j 6 --record``. The results were copied into the
main build folder, whose stage hashes they match.

3. Results
==========

Flow timing (worst slack at SS, hold at FF):

============================== ========== ========== ==========
Stage                          Run 038    Run 043    Hold FF
                                                     (run 043)
============================== ========== ========== ==========
Clock tree                     +0.2       +0.3       +3.9
Global route, before repair    -298.9     -172.5     -22.4
Global route, end              -9.4       +20.1      +4.2
Detailed route                 -1.3       +7.3       +1.3
Routed ECO, first              \-         -18.7      +5.0
Routed ECO (commit 2d72aef)    -8.9       +21.1      +5.0
============================== ========== ========== ==========

Sign-off read ``SIGNOFF PASS`` with all 27 checks passing:

========================== ================= =================
Figure                     Run 038           Run 043
========================== ================= =================
Setup, SS                  -10.2 ps          +19.3 ps
Hold, FF                   +5.8 ps           +5.0 ps
Synthesized cells          22,458            22,163
Cell area                  3,454.3 um2       3,407.4 um2
Utilization                55.99%            55.71%
Port skew, SS              25.7 ps           27.2 ps
Power                      54.1 mW           54.0 mW
========================== ================= =================

The worst setup path is still ``oldest_tile[2]`` into a ``pinned_q``
register, now with 19.3 ps to spare. ``make handoff-area-tcu_bank`` gives
hold cells 1.63% of the area and SLVT 20.04% of the cells, both met, and
utilization 55.71% against 56 +- 0.14, which misses (pending): the
restructured write took logic out, and the outline stays as fixed at RTL
freeze.

4. Not run
==========

The top was not built on this bank in this run, so the top's sign-off,
the flat timing and the clock, cross-boundary and scan checks stand on
run 042 with run 038's bank. ``make handoff-scan-tcu_bank`` shifted all
4 chains with no wrong bit (longest 931 flops). The bank's own
``scan_en`` settling time was not measured again.
