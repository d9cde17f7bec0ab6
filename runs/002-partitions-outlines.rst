.. ---------------------------------------------------------------------------
.. 002-partitions-outlines.rst : partition outlines and die outline
.. ---------------------------------------------------------------------------

=====================================
002 Partition and die outlines
=====================================

1. Derivation
=============

Each partition is sized for 56% utilization of its final cells. The final
cells are the synthesized standard cells plus 16% for scan, clock tree and
repair, and the macros count in full. For a synthesized area *S* and macro
area *M* the core area is

   A = (1.16 S + M) / 0.56

Every partition has a core margin of 1.08 um on each side. Widths are rounded
up to 0.432 um and heights to 2.16 um, the common grid of sites, rows and
M4/M5 tracks, and the 4 um channels are rounded up to *c* = 4.32 um for the
same reason.

The banks sit in the quadrants and the strip between the two bank rows holds
the prefetch partition in its middle and the top logic at both ends. With a
bank outline of height *h* and area *A* (core plus margins), and a strip of
height *s*, the die is

   W = 2 A / h + 3 c

   H = 2 h + s + 4 c

because three channels cross the die horizontally (edge, between the banks,
edge) and four vertically (edge, bank to strip twice, edge). Setting W / H to
1.5 gives

   3 h^2 + (1.5 (s + 4 c) - 3 c) h - 2 A = 0

The prefetch staging macro (46.80 um) stands upright, so the strip height is
s = 46.80 + 2 x 1.08 = 48.96, rounded to 49.68 um. With A = 17,050 um2 the
quadratic gives h = 93.0 um. The bank also needs at least 84 um for the upright data
macros plus a 6 um band under them for the texel merge and the fill data,
which is 92.88 um on the grid. ``flow/scripts/sizes.tcl`` steps *h* over the
grid from that least height and keeps the step whose die is closest to 1.5:1,
which is the least height itself: 92.88 um gives 1.504:1 and the next step
(95.04 um) gives 1.445:1.

2. Results
==========

The inputs and outlines are listed below (areas in um2, lengths in um).

================ ============ ============ =========== ================ ==========
Partition        Cells (S)    Macros (M)   Core area   Outline          Planned
================ ============ ============ =========== ================ ==========
tcu_bank         2,793.9      5,969.0      16,446      183.600 x 92.880 55.9%
tcu_prefetch     934.3        2,306.2      6,054       129.600 x 49.680 55.9%
================ ============ ============ =========== ================ ==========

The die plan that the top floorplan reads from ``sizes.tcl`` is given below.
Origins are lower-left corners and all lengths are in um.

============ ================== ================== ============
Object       Origin             Size               Orientation
============ ================== ================== ============
die          0, 0               380.160 x 252.720  R0
bank 0 (SW)  4.320, 4.320       183.600 x 92.880   MX
bank 1 (SE)  192.240, 4.320     183.600 x 92.880   R180
bank 2 (NW)  4.320, 155.520     183.600 x 92.880   R0
bank 3 (NE)  192.240, 155.520   183.600 x 92.880   MY
strip        0, 101.520         380.160 x 49.680   R0
prefetch     125.280, 101.520   129.600 x 49.680   R0
============ ================== ================== ============

The die comes out at 1.504:1. The top logic ends of the strip are each
116.6 um wide. Because the prefetch partition came out at a third of its
planned cells, they hold about 11,600 um2 for the top's 11,000 cells, far
more than those need.

3. Open
=======

The bank figure is the synthesized area of the RTL at the time of this run.
The outline is fixed at RTL freeze, and the placed utilization is held to
the target by the floorplan check, which fails once the RTL has grown or
shrunk enough to move it out of its band.
