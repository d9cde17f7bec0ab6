.. ---------------------------------------------------------------------------
.. integration.rst : notes for integrating the TCU hard instance
.. ---------------------------------------------------------------------------

==================================
Saalfeld-TCU integration notes
==================================

1. Instance
===========

The TCU is delivered as one hard instance, ``tcu_top``, with its own clock
H-tree and power grid. It contains four bank partitions and one prefetch
partition, which are hardened separately and assembled inside it. The cluster
instantiates it once per shader cluster, four times per GPU.

The hand-off views are listed below. Each is rebuilt by ``make`` from the
repository and is not committed.

=============== ==============================================================
View            Contents
=============== ==============================================================
GDS             final layout of ``tcu_top`` with the partitions merged
LEF             abstract of ``tcu_top``: outline, pins, M1 to M7 blockages
Liberty         timing view at SS, TT and FF, one file per corner
Netlist         final Verilog netlist of each level
SPEF            extracted parasitics of each level at each corner
SDC             constraints of ``tcu_top`` in modes ``func`` and ``shift``
=============== ==============================================================

2. Clock and reset
==================

``gpu_clk`` enters at the west edge on the strip's centre line and must be
driven at 1,066 MHz in functional mode and at 100 MHz or less in scan shift.
The clock is ratio-synchronous to L2 and memory. The instance contains no
clock-domain crossing.

``scan_en`` is timed in shift mode only. Its trees are built for slew and
hold, not for speed, so it must be stable at the pin for at least the
settling time below before the clock edge that is to see its new value. The
settling time is counted back from the clock edge at the register that the
input delay refers to, at SS. Each partition's figure comes from ``make
timing-shift`` run on that partition's final netlist and parasitics alone,
with its own shift SDC: the bank's on the routed database of run 043
(measured in run 045), the prefetch partition's on that of run 038. The
die's figure comes from the same
check on every level's final netlist and parasitics together, with the
top's shift SDC (run 042, on run 038's partitions), and it is the one that
binds the integrator.

The settling times are listed below.

==================== ============ ========== ==========================================
Level                Budget (ps)  SS (ps)    Note
==================== ============ ========== ==========================================
``tcu_bank``         615          2,055.6    from the partition's own ``scan_en`` pin (1,161.2 ps at FF)
``tcu_prefetch``     615          1,468.0    from the partition's own ``scan_en`` pin (823.9 ps at FF)
``tcu_top``          515          2,826.6    from the die's ``scan_en`` pin (1,686.0 ps at FF)
==================== ============ ========== ==========================================

``gpu_rst_n`` is synchronous and active low and must be held low for at least
four cycles. A reset of ``gpu_clk`` alone is supported: L2 need not be reset
with the TCU, provided it drives ``l2_idle`` truthfully.

3. Integration rules
====================

The following rules are the integrator's to keep. The TCU does not check them.

- The shader reserves a return slot for an ID before it issues a request with
  that ID, because returns have no ready. An ID is not reused on a port until
  its return has been seen.
- L2 never refuses a miss's fill and returns exactly two beats per miss, with
  the miss's tag, and does not return a tag that has not been requested.
- ``l2_idle`` is high only while L2 owes this TCU no beat.
- ``tile_done`` is high for one cycle per finished tile (high in *n*
  consecutive cycles, it finishes *n* tiles), in stream order, and no more
  than four tiles are ahead of the oldest unfinished one in the parameter
  list.
- The shader runs no further ahead of the parameter-list stream than the
  texture cache datasheet allows (section 5.3).
- ``scan_en`` is held low in functional mode.

4. Power
========

The grid of ``tcu_top`` runs from M6 to M9, and the chip's grid connects to
its M8 and M9 straps. The static IR-drop limit is 3% per rail, shared as 1%
inside each partition and 2% in the top.
