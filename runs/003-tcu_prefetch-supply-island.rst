.. ---------------------------------------------------------------------------
.. 003-tcu_prefetch-supply-island.rst : staging macro grid cut off
.. ---------------------------------------------------------------------------

==============================================
003 Prefetch partition: supply island
==============================================

1. Failure
==========

The first power grid of the prefetch partition stopped the flow in the grid
stage (``make place-tcu_prefetch``). The supply check reported every rail and
strap right of the staging macro as unconnected:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (36.504um, 1.341um) - (128.520um, 1.359um), layer: M1.
   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_1_2_Left_176/VDD at location (36.558um, 1.350um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

2. Cause
========

The staging macro is 46.80 um high in a core of 47.52 um, and its halo of
1.08 um above and below removed every row beside it. The macro grid drops the
M5 straps onto the macro's M4 supply pins, but inside the partition those
straps touched nothing else, because no row crossed above or below the
macro. The grid was therefore in two pieces (the staging macro with its
straps, and the rest), and the check fails any net whose shapes do not all
join. The bank does
not show this, since rows pass under its data macros and its straps run on
from the macro grid into the core grid.

Three attempts did not join the pieces: a ring on M4 and M5 in the core grid,
an M4 to M5 connection in the core grid, and straps extended to the ring.
pdngen makes vias only between shapes of one grid, so the ring and the macro
straps stayed apart.

3. Fix
======

The staging macro now sits on the core's bottom edge with no halo above or
below, and the macro grid has no halo, so that its straps continue the core
straps at the macro edge. The two rows above the macro carry rails and core
strap ends that tie both pieces together. Tapcell cuts rows only to the
narrowest top or bottom halo of any macro, and the wider halos of the other
macros are held by placement blockages instead.

The table compares the grid before and after the change.

================================== ============ ============
Item                               Before       After
================================== ============ ============
rows above the staging macro       0            2
staging macro halo top and bottom  1.08 um      0
macro grid halo                    1.08 um      0
supply check (VDD, VSS)            fails        passes
================================== ============ ============

4. Not checked
==============

Static IR drop was not analysed. The staging macro's current still reaches
the rest of the partition through only two rows of rails and the strap ends
above it until the top's M6 grid joins every M5 strap, so the partition's own
drop analysis should look at that corner first.
