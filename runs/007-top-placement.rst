.. ---------------------------------------------------------------------------
.. 007-top-placement.rst : first placement of the top level
.. ---------------------------------------------------------------------------

=====================================
007 Top level: first placement
=====================================

1. Run
======

The top was synthesized by the flow with the partitions blackboxed
(``SYNTH_BLACKBOXES = tcu_bank tcu_prefetch``), at the slow corner, with the
partitions' settings and with the unit modules kept, so that every cell
carries the instance name of its unit. The floorplan, grid, scan and
placement stages are the scripts under ``flow/tcu_top`` (``make
place-tcu_top``). The partitions enter as the abstracts of their placed, not
routed, databases, so every figure below is an estimate. Timing is at SS with
the committed functional constraints and the partitions' slow views, with
ideal clocks and placement parasitics taken from M6 and M7.

The synthesized top is listed below against its plan.

============== ======== ======== ========== ========== ====== ======
Level          Plan     Cells    Difference Area (um2) Flops  ICG
============== ======== ======== ========== ========== ====== ======
tcu_top        11,000   11,723   +7%        1,836.7    3,710  30
============== ======== ======== ========== ========== ====== ======

The die is 380.16 x 252.72 um. Each logic end of the strip is 116.64 x
49.68 um, and the ends are 138.24 um apart across the prefetch partition.
Rows exist only in the two ends, so no top cell can be placed in a channel
or over a partition.

2. Regions
==========

Before the partitions' views existed, the stages were run on stand-in
abstracts of the planned outlines with a budget timing model (kept under
``build/``, not committed). Their timing figures mean nothing, but four
flow faults showed up and were fixed:

- ``[ERROR GPL-0301] Utilization inf % exceeds 100%``. The placer treats a
  region as a fence, and with rows only in the two regions no room was left
  for cells outside them. Every cell is now assigned to an end: units by
  name, other gates by the end of what they drive, or else of what drives
  them.
- Scan replacement destroys and recreates every flop, which drops it from
  its group, so the regions are assigned just before global placement.
- The placer's timing-driven buffering kept about 1,900 buffers that joined
  no region and were legalized into the wrong end (WNS -3,773 ps on the
  stand-ins). Global placement now runs with ``-keep_resize_below_overflow 0``.
- ``check_placement`` stops on a range error while groups exist
  (``vector::_M_range_check: __n (which is 558) >= this->size() (which is
  185)``), so the regions are removed once every cell is legal.

3. Strip crossings
==================

The first run with the partitions' views stopped in legalization::

   [ERROR DPL-0017] cannot place instance u_return/wire16279.

repair_design had split the long wires between the ends with repeaters
placed over the prefetch partition, where there are no rows. Raising its
wire-length limit was not enough, because slew repair also places buffers
along the wire. Every net that reaches the far end now gets a launch buffer
(BUFx6f) beside its driver and, when it has more than one far cell, a receive
buffer (BUFx4f) among those cells. The wire between them is held from repair.
The near and far fanouts stay free for repair_design, which keeps the reset
and scan-enable trees local to each end. The placed design has 1,116 launched
nets and 801 receive buffers.

A first version buffered each crossing net at its driver and held the whole
net. It left the far fanout of the reset unrepaired, and its new buffers had
no supply connection (``2738 supply pins without a net``), which the stage
check caught; ``global_connect`` now follows the repair.

4. Partition pins
=================

With launch and receive buffers in place, eight endpoints still failed, all
of them scan inputs of the east banks::

   u_bank3/scan_in[3] (tcu_bank)         710.5  872.1 -161.6 (VIOLATED)
   scan_in[15] (in)   fanout 1, 72.1 fF, slew 563.9 ps

The scan-in pins are on the west edge and the banks' scan pins, mirrored
with banks 1 and 3, lie at the die's east edge, 374 um away. The script had
looked up the partition pin by its escaped name, which does not match a bus
bit of a Liberty view, so the load list was empty and insert_buffer did
nothing. Partition pins are now found by bus index.

The bank's view times ``scan_in`` against ``clk`` (setup 200 ps) in the
functional mode, because the SDFH setup arc on SI carries no condition on
SE. The path is false while ``scan_en`` is low, but it is timed here as the
constraints stand.

5. Results
==========

The table gives the runs with the partitions' views.

===================================== ========== ========== =========== ==========
Run                                   WNS (ps)   TNS (ps)   Violations  Stage
===================================== ========== ========== =========== ==========
crossing nets held at their drivers   -160.2     n/a        8           supply check
launch and receive buffers            -161.6     -799.7     8           placed
partition pins found by bus index     -1.7       -1.7       1           placed
===================================== ========== ========== =========== ==========

The last run is the current one. Hold with ideal clocks is +38.4 ps. SLVT is
28.0% of 13,826 cells (taps excluded). The ends are 22.3% (west) and 20.2%
(east) full, taps and endcaps included.

The grant round trip is the worst path, as planned. The table gives its
worst slack for each port that is loaded and each bank whose arbiter the
path passes.

====== ======== ======== ======== ========
Port   Bank 0   Bank 1   Bank 2   Bank 3
====== ======== ======== ======== ========
0      91.0     -1.7     82.3     10.3
1      117.4    62.7     108.0    65.8
2      56.7     83.2     41.2     95.5
3      38.9     102.4    42.1     109.0
====== ======== ======== ======== ========

The worst path starts at port 1's replay slot (``full_q``), crosses to the
bank 1 arbiter at the east end and returns the grant to port 0, whose skid
register ``ready_q`` depends on the grant in the same cycle::

   g_port[1].u_replay/full_q    QN     77.6
   fanout buffer (27 loads)            166.9
   launch, crossing, receive           303.8   (14 loads)
   g_bank[1].u_arbiter                 563.2   (through its launch buffer)
   port_granted OR4, AND2              671.0
   g_port[0].u_station                 785.1
   g_port[0].u_skid ready_q/D          887.8   slack -1.7

About 200 ps of the 888 ps go to the two crossings with their buffers, 220 ps
to the arbiter, and about 90 ps to the fanout of ``full_q``, which feeds every arbiter and the
port's own gating. Registering a copy of the replay flag for the arbiters
beside the candidate register, or taking ``ready_q`` from the skid count
without the same-cycle take, would remove most of the margin problem from
the RTL side. The path meets the target of -47 ps as it stands.

The early sign-off run on the placed database (``signoff run
signoff/tcu_top.toml --early``) passed lock, placement (taps), exceptions,
constrained and sdc, and ended ``SIGNOFF PARTIAL``, its best verdict.

6. Run times
============

On 4 threads: synthesis 35 to 45 s, floorplan 45 s, grid 15 s, scan
replacement 10 s, global placement with scan stitching 2.5 min, repair,
legalization and reports 1.7 min.

7. Open
=======

- No global route finished. Two attempts on the placed database were
  stopped after 5 and 9 minutes without a result, so the crossings are timed
  on M6 and M7 resistance and capacitance by estimate only, and routing
  overflow is unknown.
- The top's own chains are stitched by ``flow/tcu_top/scan_top.tcl``,
  because the shared stitching script numbers chains from ``scan_in[0]``.
- ``scan_en`` keeps 1,992 loads on the port net at the west end, because
  repair_design left the constant net unbuffered. Its tree is still to be
  built.
- The top's M5 straps stop 1.08 um short of the partitions (grid halo). A
  halo as wide as the channel stopped pdngen (PDN-0179). The clearance to
  the partition pins was seen in a picture only, not by a rule deck.
- The partitions' views come from placed databases (estimates), and the
  top's clock tree, hold repair and routing are not done.
