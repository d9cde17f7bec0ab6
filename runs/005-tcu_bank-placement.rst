.. ---------------------------------------------------------------------------
.. 005-tcu_bank-placement.rst : bank partition placed at full size
.. ---------------------------------------------------------------------------

====================================
005 Bank partition: placement
====================================

1. Run
======

``make place-tcu_bank`` placed the bank as drawn for bank 2 (north-west, R0).
The four data macros stand upright in two facing pairs (MY, R0) around two
vertical channels of 12.96 um, back to back with a 2.16 um gap, flush with the
north edge of the core. The four tag macros stand in one column against the
west edge, mirrored so that their pins face the compare logic. The band of
6.7 um under the data macros carries the wiring between the channels and the
logic end. Fill data and texel pins lie on the south edge under the data
macros, every other pin under the logic end, and the clock pin in the middle
of the south edge. Timing is at SS from placement parasitics with ideal
clocks, under the committed functional constraints.

2. Results
==========

The first run used an outline derived from the first synthesis (2,618.7 um2
of cells), the second the outline of the record "Partition and die
outlines", derived from the later RTL that both runs placed. A third run differed from the second only in the chain
order, with every chain ending at whichever end lies nearer its scan_out pin,
and a fourth in placing ``fill_data`` and ``rsp_texels`` as ordered pin
groups. A fifth ran the same flow on a later RTL, which synthesized to
20,319 cells and 2,580.4 um2. The table compares them.

=============================== ================ ========== ========== ======== =======
Outline                         Size (um)        WNS (ps)   TNS (ps)   Cells    Util.
=============================== ================ ========== ========== ======== =======
first synthesis                 179.712 x 92.880 -1.0       -1.8       23,024   57%
later synthesis                 183.600 x 92.880 +2.5       0.0        22,989   55%
chains reversed                 183.600 x 92.880 +2.3       0.0        22,989   55%
ordered bus pins                183.600 x 92.880 -0.3       -0.3       22,997   55%
later RTL, committed flow       183.600 x 92.880 +3.3       0.0        20,173   54%
=============================== ================ ========== ========== ======== =======

The committed flow meets the placement target of -47 ps with margin on
both RTL versions. On the earlier one a single endpoint missed zero by
0.3 ps. Cells exclude taps and end caps. SLVT
is 15.8% of the cells, the 3,419 scan flops form four chains of 854 to 855
flops, and the ideal-clock hold slack is +9.4 ps. The ordered groups put ``fill_data`` between the two channel mouths
(x 121.7 to 146.2 um) and ``rsp_texels`` under the first data pair.

A run takes about 7.5 minutes from floorplan to report on 4 threads
(floorplan 15 s, grid 47 s, scan 14 s, global placement 4.0 minutes, repair
and legalization 1.7 minutes), after 2 minutes of synthesis. The CI target
``make ci-place``, run from an empty build folder next to a prefetch run,
took 8.6 minutes: synthesis 2.3, grid 0.9, global placement 4.7 and the
rest under half a minute, and the floorplan check passed.

3. Worst paths
==============

The ten worst endpoints are pin and LRU bits of ``tcu_bank_set_state``.
They start at the B1 line address register, decode the set (three buffer
levels for fanouts of 30 to 45), read the set state, compute the new pin
and LRU bits and fan them out again to all 64 sets, which is the B1 read and
update of the specification in one cycle. In the third run that path had
11 logic levels and 7 buffers and ended with +2.3 ps. In the fourth the
worst endpoint was an LRU bit of set 39 at -0.3 ps, and on the later RTL it
is a pin bit of set 50 at +3.3 ps.

The scan outputs are the next closest ports: the 615 ps output budget leaves
293 ps inside the partition for the path from the last flop of a chain to
its pin under the logic end. With the second outline ``scan_out[2]`` had
+4.6 ps. In the fourth run the chains ended nearer their pins and the
worst, ``scan_out[3]``, had +7.4 ps, the others +95.8 ps and more.

4. Open
=======

The later RTL has 8% less cell area than the figure in ``sizes.tcl``, so
the placed bank sits at 53.9% and the outline is a little generous. The
figure should be taken again at RTL freeze, when the outline is fixed.

5. Not checked
==============

Routing was not attempted, so the horizontal band under the data macros is
not yet shown to carry the channel traffic. The clock tree, hold repair and
IR drop are later stages. Macro arcs rest on typical-only views with a 10%
derate and are estimates.
