.. ---------------------------------------------------------------------------
.. 019-tcu_top-route.rst : top global and detailed route
.. ---------------------------------------------------------------------------

===================================
019 Top: global and detailed route
===================================

1. Run
======

The top was built from synthesis to its detailed route with the stage
scripts of this commit (``make`` on the top's stages, 4 threads), in a build
folder of its own. It read interim partition views: the bank's and the
prefetch partition's LEF and Liberty were written by ``abstract.tcl`` from
their clock-tree databases of run 018, with placement parasitics in place of
extraction. The partitions' outlines and pins are those of their final
databases. Sign-off of the top (section 4) read the final views of both
partitions, and their GDS.

2. Global route
===============

The partitions' abstracts now obstruct M1 to M4, and the route stage lays
their M5 obstruction as routing blockages over each instance, as run 016
proposed. Both global routes converged:

.. code-block:: text

   M5 blockages over the partitions: 5
   [INFO GRT-0303] Global routing runtime = 00:14:41
   Total          8060215       1350802           16.76%             0 /  0 /  0

The repair inside the router's incremental mode took 14 minutes for the
electrical repair alone (599 buffers), and the legalizer then stopped:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 30 instances:
   [ERROR DPL-0036] Detailed placement failed.

The 30 cells were slew repeaters placed along wires over the banks, more
than 100 rows from the nearest row. The stage now repairs on the first
route's parasitics, legalizes with a limit of 120 um (the cells moved up to
75 um) and routes again from the start (11 minutes, no overflow).

3. Timing at global route
=========================

The table gives the top at global route (SS setup, FF hold, propagated
clocks, interim partition views).

=================== ============= ============= ============
Stage               Setup WNS     Setup TNS     Hold WNS
=================== ============= ============= ============
Before repair       -231.1 ps     -7,826 ps     -0.1 ps
After repair        -243.3 ps     -6,433 ps     -0.4 ps
=================== ============= ============= ============

The worst path is the grant round trip of a far request. It leaves a port's
candidate register at one end of the strip, crosses to the far bank's
arbiter, and crosses back to the port's station, whose clock-gate enable it
drives, all in one cycle. Each crossing took about 300 ps on the global
route's wires. The partitions' scan outputs miss the 515 ps west-edge budget
by up to 304 ps in both modes. The tap arrivals spread 41.5 ps at SS on the
global route's straight trunk.

4. Detailed route and sign-off
==============================

The detailed route started from 9,260 violations and ended with none. On
the extracted routing the top had -278.6 ps of setup at SS and -38.2 ps of
hold at SS (-27.1 ps at FF), and its taps arrived within 3.8 ps of each
other at SS (3.6 ps at FF) along the routed H-tree. The stream-out first
left 102 cell types empty, because the recipe's ``ADDITIONAL_LEFS`` replaced
the platform's list, which holds the LEFs of the Vt flavours after the
first, and it stopped on the empty SRAM cells. Both are fixed in
``flow/top.mk``. The GDS was then streamed with the bank's GDS from its
routed database before the hold repair (run 018).

Sign-off (``signoff run`` on a copy of the configuration that names the
bank's database before its hold repair) failed these checks:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail SS: 8 of 18654 loaded nets have no or partial parasitics (unrouted or open?):
         clk_tap_u_bank0, clk_tap_u_bank1, clk_tap_u_bank2, clk_tap_u_bank3, clk_tap_u_prefetch and 3 more
   FAIL  electrical   0 of 13 items passed
         fail slew/func/SS: 1402 pins over; worst crossing_receive8379/A 0.853 ns (at most 0.32)
         fail capacitance/func/SS: 43 pins over; worst u_plist/_1292_/Y 48.56 fF (at most 23.04)
   FAIL  slack        19 of 30 items passed
         fail setup/func/SS: -0.27865 ns, g_port[3].u_candidate/bank_q[2]$_SDFF_PN0_/QN to
         g_port[3].u_station/u_gate/u_icg/ENA; 62 of 9094 endpoints miss
         fail output_setup/func/SS: -0.18053 ns, u_bank1/scan_out[3] to scan_out[7]
         fail hold/func/SS: -0.036508 ns, plist_data[160] to u_plist/entry0_q[160]$_DFF_P_/D
   FAIL  routing      5 of 6 items passed
         fail shorts: 2 shorts: VSS to scan_in[3] on M6 at 0.062 121.552 um,
         VSS to scan_out[2] on M6 at 0.062 143.120 um
   FAIL  macros       10 of 11 items passed
         fail lef/tcu_bank: 10 differences from the LEF that the layout was made with
   FAIL  lvs          6 of 7 items passed
         fail shorts: 1 shorts: VDD to VSS to bank_fill_data[122] to bank_fill_data[239]

The partly annotated nets are the H-tree's tap nets, whose names equal their
buffers' (run 020). The LEF differences come from the interim views. The
two routing shorts put west-edge scan pins on an M6 supply strap, and the
LVS short joins both supplies and two fill-data nets of a bank.

5. Not done
===========

The sign-off run's DRC, IR drop, power, gate-level simulation,
equivalence, RTL, structure, crossing and mutant checks had not finished
when this record was written, so they are not judged here. The top has no
routed hold repair stage, and it was not built again on the final partition
views. The grant round trip, the scan outputs, the slew on
strip crossings, the pin and strap overlap at the west edge and the LVS
short are open.
