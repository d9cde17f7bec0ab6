.. ---------------------------------------------------------------------------
.. 041-tcu_bank-useful-skew.rst : bank routed ECO with skew buffers (trial)
.. ---------------------------------------------------------------------------

===================================================================
041 Bank: useful skew at the pin-state registers (trial, not kept)
===================================================================

1. Cause
========

Run 038's bank missed setup by 10.2 ps at SS on 22 ``pinned_q``
registers. Each path starts at an ``oldest_tile`` input, whose input delay
counts from the register nearest the mean clock arrival, and the failing
registers are clocked earlier than that one. On the routed database
with sign-off's SS parasitics, the paths that these registers launch had
at least 207 ps of setup slack and their hold at FF at least 37 ps, so a
later clock at the registers alone looked free.

2. Change
=========

The routed ECO (commit ``9438ec0``, run in a second checkout with its own
build folder, 8 threads) gave every register clocked before the mean
arrival that missed setup within 15 ps, whose launched paths kept 100 ps
and whose hold kept 25 ps, a BUFx4 of its own on its leaf net ahead of
the repair. It found 120 registers (pin-state, valid and LRU bits) on 46
leaves.

3. Results
==========

================================= ============ ============
Flow figure, SS                   Run 038      Run 041
================================= ============ ============
Setup before the repair           -4.1 ps      -24.5 ps
Endpoints under the 20 ps margin  269          907
Setup after the ECO               -8.9 ps      -40.7 ps
TNS after the ECO                 -39.8 ps     -5,147.9 ps
================================= ============ ============

The register that the constraints take as the input delays' reference
moved. In run 038 it is a pin-state register at 248.8 ps (late clock at
SS); after the skew buffers the inputs counted from 282.6 ps, so every
input path lost about 34 ps, and the repair could not win it back. The
new leaf nets also had no extracted parasitics in the repair's view. The
trial was stopped before its slew session and taken out again (commit
``5b85ce4``); no figure of it enters the README's results.
