.. ---------------------------------------------------------------------------
.. 004-tcu_prefetch-placement.rst : prefetch partition placed at full size
.. ---------------------------------------------------------------------------

==========================================
004 Prefetch partition: placement
==========================================

1. Run
======

``make place-tcu_prefetch`` placed the partition at its planned outline of
129.600 x 49.680 um: staging macro upright at the west end with its pins
facing east, the two queue macros back to back near the east end, port pins
on the north and south edges, and the scan flops stitched into two chains.
Timing is at SS (0.63 V, 100 C) from placement parasitics with ideal clocks,
under the committed functional constraints (5% derates, 30 ps setup
uncertainty, 470 ps on the strip ports).

2. Results
==========

Four runs on the first RTL differed only in the repair steps of the
detailed stage and in the order of the scan chains, which in the last one
end near their scan_out pins. A fifth ran the committed flow on a later RTL
that registers ``oldest_tile`` and ``tiles_ahead`` at the partition edge,
the change that section 3 asks for, with the wide buses now placed as
ordered pin groups. The table gives the placed slack of each.

============================================= ========== ==========
Run                                           WNS (ps)   TNS (ps)
============================================= ========== ==========
repair_design, repair_timing                  -79.7      -2,171
with port buffers first                       -48.7      -607
and repair_timing again after legalization    -34.2      -680
chains reversed to end near scan_out          -33.5      -760
later RTL, committed flow                     +116.8     0.0
============================================= ========== ==========

The committed flow met the placement target of -47 ps on the first RTL and
meets it with margin on the later one. On the later RTL the partition has
6,401 cells without taps and end caps (6,184 synthesized, 918.3 um2), and
3,394 um2 of cells and macros in the core of 6,054 um2 (56.1%). SLVT is 7.4%
of the cells, the 1,785 scan flops form two chains of 892 and 893, and the
ideal-clock hold slack is +9.9 ps. The run took 2.2 minutes from floorplan
to report on 4 threads (floorplan 13 s, grid 28 s, scan 15 s, global
placement 50 s, repair and legalization 26 s), after 1 minute of synthesis.

The port buffers gave the largest step on the first RTL. Without them the
input oldest_tile drove six loads through the 20 fF of its own net from a
BUFx2, at 122 ps of slew and 60 ps of delay.

3. Worst paths
==============

On the first RTL, of the 46 violating endpoints, 34 start at ``oldest_tile`` and end in a
queue control register (``read_pointer``, ``stored_words``, ``reserved`` of
``tcu_pf_queue``), down to -33.5 ps. The other 12 start at ``tiles_ahead``
and end in the staging queue's read side (``u_stage``), at -2.4 ps at worst.
The worst path:

.. code-block:: text

   Startpoint: oldest_tile[2] (input port clocked by gpu_clk)
   Endpoint: u_queue_control0.stored_words[7]$_SDFF_PN0_
        1    2.6   20.6    8.8  478.8 v oldest_tile[2] (in)
        4   15.5   15.2   20.7  499.5 v input343/Y (BUFx12f_ASAP7_75t_SL)
        2    2.1   18.8   32.9  540.5 v _6481_/Y (XOR2x2_ASAP7_75t_SL)
        ...
        1    0.7   15.5   19.4  918.1 v _9168_/Y (AND2x2_ASAP7_75t_SL)
                                -33.5   slack (VIOLATED)

The cause is in ``tcu_pf_issue``: ``tile_finished`` compares each held
prefetch's tile with the port ``oldest_tile`` directly. That port comes from
the top's broadcast register with 470 ps of the period spent outside, and in
the same cycle the result decides ``drop``, ``free`` and ``load``, then
``head_pop`` of the queue, then the queue's pointer and word-count updates.
The path has 14 logic levels and 4 buffers after the port. Registering
``oldest_tile`` at the partition edge, or computing ``tile_finished`` into a
register when the held word is loaded or the tile changes, removes the port
from these paths. A held prefetch of a tile that has just finished may then
issue one cycle late, and the bank drops it by its own tile check in B1
(specification, section 3.7).

The ``tiles_ahead`` paths have the same shape on a smaller scale: the
parser's window compare (``lead_within`` in ``tcu_pf_parser``) uses the
configuration port directly and decides the staging queue's pop in the same
cycle. The configuration comes from a top register and changes rarely, so a
register at the partition edge removes these paths as well.

On the later RTL the worst endpoint is ``scan_out[1]`` at +116.8 ps, and the
worst flop endpoints are the issue registers at +144.5 ps.

4. Not checked
==============

Routing, the clock tree, hold repair and IR drop are later stages. The macro
timing views are typical only, so macro arcs carry the 10% derate of the
constraints and are estimates.
