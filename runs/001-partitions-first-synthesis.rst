.. ---------------------------------------------------------------------------
.. 001-partitions-first-synthesis.rst : cell counts of the first synthesis
.. ---------------------------------------------------------------------------

=======================================
001 Partitions: first synthesis
=======================================

1. Run
======

Both partitions were synthesized by the flow at the slow corner (``CORNER =
WC``) with an empty adder map, ``SYNTH_ARGS = -noabc`` and ``ASAP7_USE_VT =
LVT RVT SLVT``, so the flops and clock buffers are LVT. DFFHQx4 was barred on
the command line (``make synth-tcu_bank``, ``make synth-tcu_prefetch``), and
every flop came out as DFFHQNx1, whose scan twin is SDFHx1. ``FILL_LINES`` was
at its default of 2. The cell counts below exclude the macros and are taken
from the synthesized database.

2. Results
==========

The table compares each level with its planned size.

=============== ======== ======== ============ ========== ====== ====== ==========
Level           Plan     Cells    Difference   Area (um2) Flops  ICG    SLVT
=============== ======== ======== ============ ========== ====== ====== ==========
tcu_bank        20,000   20,528   +3%          2,618.7    3,419  13     21.5%
tcu_prefetch    20,000   6,297    -69%         934.3      1,792  24     15.4%
=============== ======== ======== ============ ========== ====== ====== ==========

A later bank RTL, synthesized by the same flow, gave 23,162 cells and
2,793.9 um2 (SLVT 23.0%) with the same 3,419 flops. A later prefetch RTL,
which registers two configuration inputs at the partition edge, gave 6,184
cells, 918.3 um2 and 1,785 flops (SLVT 11.3%). The outlines in
``flow/scripts/sizes.tcl`` are derived from that later figure, as the
record "Partition and die outlines" describes.

The bank lands on its plan. The prefetch partition holds less than a third of
its planned cells, because the staging queue, the expander and the repeat
filter need fewer registers than the plan allowed for. Its outline is derived
from its own synthesized area, so the strip stays at the height that the
staging macro sets and the partition is narrower, not emptier. SLVT stays
below the 35% limit at both levels.

3. Run times
============

Synthesis takes about 2 minutes for the bank (canonicalize 8 s, Yosys 103 s,
database 15 s) and 1 minute for the prefetch partition, on 4 threads.

4. Open
=======

The RTL is not frozen, so these counts will move. Cell counts at the top
level were not part of this run.
