.. ---------------------------------------------------------------------------
.. 010-tcu_bank-global-route.rst : bank global route overflow
.. ---------------------------------------------------------------------------

======================================
010 Bank partition: global route
======================================

1. Failure
==========

The bank was taken through the clock tree (record "Partitions: clock tree
and repair") and then to global routing on M2 to M5 (``make route-tcu_bank``,
``flow/scripts/global_route.tcl``). The router did not converge. The run was
stopped in its extra iterations, and the same database was routed once more
with five iterations and ``-allow_congestion`` to map the overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              289818        111911           38.61%             9 /  1 / 24588
   M3              362295        161249           44.51%             1 /  6 / 1620
   M4              325669         64135           19.69%             9 /  1 / 16753
   M5              296605         49583           16.72%             1 /  2 / 247
   Total          1274387        386878           30.36%            20 / 10 / 43208

Global routing alone took 6 minutes, after 8 minutes of pin access.

2. Cause
========

11,376 gcells overflow, almost all of them horizontally and almost all
between x = 80 and 160 um, which is the span of the four data macros and
their two channels. The SRAMs block M1 to M4 over their whole area, so east
to west wiring there has only the two channels' ends and the 6.7 um band
under the macros. The nets named most often in the overflowing gcells are:

============================== =========
Net                            Gcells
============================== =========
u_fill_buffer.beat_data_q      5,870
data_rdata2                    2,996
data_rdata0                    1,011
fill_data                      779
u_data1.wdata                  737
u_data0.wdata                  420
============================== =========

The floorplan assumes that each channel holds its own half of the fill
buffer, beat 0 for macros 0 and 1 and beat 1 for macros 2 and 3. The RTL
does not split that way. ``u_fill_buffer`` registers each 256-bit beat in
one ``beat_data_q`` and copies it into ``low_q`` or ``high_q`` of a line, so
every bit of ``beat_data_q`` feeds both macro pairs, and the placer spreads
the line registers across both channels. About 256 fill bits, the read data
of the far pair and the selected texels then have to cross between the
channels. The band under the macros is 6.7 um high, about 170 tracks on
M2 and 140 on M4 before any reserve, and it also carries the fill data up
from the pins and the logic end's own traffic.

3. Next step
============

No setting of the router closes a deficit of this size. Either the fill
buffer is split by beat in the RTL (each channel registers only the half of
``fill_data`` that its pair stores, straight from the pins under it), or the
floorplan gives the bank a horizontal routing channel across the data
macros, for example by moving the pairs off the north edge of the core and
fencing each channel's line registers to it. The RTL is not part of this
work, so the bank stops at its clock-tree database in this run.

4. Sign-off
===========

``signoff run signoff/tcu_bank.toml`` was run all the same. Every layout,
timing and deck check failed to run for want of ``6_final.odb``. Of the
others, lock, design, size, bench and coverage passed, and two failed on
the bench itself:

.. code-block:: text

   FAIL  gatesim  fail synth/test=workload: fails from seed1, seed2, seed3, ones:
         %Error: tcu_top_return_xbar.v:84: Assertion failed in tcu_tb.dut.u_return.g_port[0]
   ERROR mutants  with no mutant on, run test=dr3_dr5 of tcu_tb does not pass on the RTL
         as Yosys reads it: ERROR cycle 17832: port 2 ID 172 line 00110212 returned
         after 11 cycles, expected 9

Both concern the bench and the synthesized bank netlist, not the layout,
and were not looked into here.

5. Not checked
==============

Detailed routing, the GDS and the routed abstracts were not made for the
bank. The views in the bank's results folder are still the ones written
from its placed database, and ``make abstract-tcu_bank`` now needs the
routed database, so it cannot refresh them until the bank routes.
