.. ---------------------------------------------------------------------------
.. 008-partitions-clock-tree.rst : partitions' clock tree and repair
.. ---------------------------------------------------------------------------

=======================================
008 Partitions: clock tree and repair
=======================================

1. Run
======

``make cts-tcu_bank`` and ``make cts-tcu_prefetch`` build the stage
``5_3_cts`` from the placed database (``flow/scripts/clock_tree.tcl``).
The register tree uses LVT BUFx4, BUFx8 and BUFx12f with clock wires
estimated as M5 (``set_wire_rc -clock -layer M5``). The SRAM clock pins are
taken off the clock net before the tree is built, and each SRAM is then hung
on a buffer of its own, driven from the tree net that brings its pin closest
to 40 ps before the registers' mean arrival at SS. The constraints are read
again with ``::clock_tree_built`` set, so that the port delays count from
the registers' mean arrival, and setup and hold are repaired with the slow
and fast corners loaded together (SRAMs on their typical view in both).

2. Failures
===========

The first attempt on the prefetch partition used a hold margin of 15 ps and
the platform's cell list, and stopped in hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 1801 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 760 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Two things caused it. The worst endpoints were the queue macros' write data
(``u_queue1.u_ram/wd_in[28]`` at -48.8 ps at FF), because the SRAM branch had
been aimed at the midpoint of early and late arrival, and the SRAMs were
clocked 20 ps after the registers instead of 40 ps before. And the 15 ps
margin put almost every scan input (a QN to SI connection) into repair. The
SRAM branch is now aimed at the registers' late arrival at SS and chosen
twice, once from an estimated and once from a measured tap-to-pin delay. The
margin is 5 ps, and the HB delay cells, which the platform bars with the
other xp cells, are freed for hold repair alone.

The second attempt stopped in the supply check, because the hold buffers
had no supply net (``Error: hold539/VDD has no supply net``, 1,192 pins in
all). A ``global_connect`` now follows every repair.

3. Results
==========

The table gives the slack after the tree, before and after repair, at each
corner. Parasitics are placement estimates. Hold includes the 10 ps
uncertainty of the constraints.

============= ============ ========== ========== ========== ==========
Level         Repair       Setup SS   Setup FF   Hold SS    Hold FF
============= ============ ========== ========== ========== ==========
tcu_bank      before       -41.7      +105.7     -60.9      -48.8
tcu_bank      after        +2.3       +114.9     +9.6       +4.2
tcu_prefetch  before       +124.1     +207.5     -34.4      -32.5
tcu_prefetch  after        +28.6      +177.9     +2.9       +3.4
============= ============ ========== ========== ========== ==========

The worst setup endpoints of the bank before repair are the set-state bits
(``u_set_state.g_set[55].valid_q[2]`` at -41.7 ps), the same B1 read and
update path that bound placement, now with the tree's skew in it. The worst
hold endpoints of the prefetch partition are the staging register's inputs
(``u_stage.input_word[162]``, -42.8 ps at SS in the first attempt), which
come from ``pl_data`` with a minimum input delay of zero at the mean clock
arrival. Under 5% OCV on a 230 ps tree that leaves them about 35 ps short,
so the ports' hold budget, not the tree, sets most of the hold repair.

The table gives the late clock arrival at SS after repair, in ps.

============= ============ ========= ========= ========= ==========
Level         Sinks        Minimum   Mean      Maximum   Count
============= ============ ========= ========= ========= ==========
tcu_bank      registers    258.4     307.5     339.7     3,419
tcu_bank      SRAMs        223.9     290.0     308.2     8
tcu_prefetch  registers    198.2     228.5     262.3     1,785
tcu_prefetch  SRAMs        170.3     209.7     235.3     3
============= ============ ========= ========= ========= ==========

Repair added 859 hold buffers to the bank (164.8 um2, 5.2% of the cell
area) and 855 to the prefetch partition (87.3 um2, 7.1%), both under the
10% limit. The bank holds 22,574 cells at 56% utilization and the prefetch
partition 7,702 cells at 59%. The stage takes about 6 minutes for the bank
and 3 for the prefetch partition on 4 threads.

4. Open
=======

The SRAM branch misses its aim. The taps are the tree's own buffer outputs,
whose arrivals are 20 to 40 ps apart, and the delay from a tap to the SRAM
pin depends on its distance, so the second choice is not measured again.
The bank's SRAMs arrive between 84 ps and 0 ps early (mean 18 ps
early), the prefetch partition's between 58 ps early and 7 ps late. A later
pass should keep the best measured tap for each SRAM, or add a delay cell
of known size after a nearby tap.

Register skew at SS is 81 ps in the bank and 64 ps in the prefetch
partition, inside the 100 ps limit on its own but with little left for the
top's taps.
