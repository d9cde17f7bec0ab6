.. ---------------------------------------------------------------------------
.. index.rst : table of the implementation runs
.. ---------------------------------------------------------------------------

==========================
Saalfeld-TCU run table
==========================

1. Runs
=======

Each run that decided something has a record in this folder under its
number. The table gives the stage it reached and its main figures. Timing is
at SS (0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty, from
placement parasitics with ideal clocks unless the stage says otherwise.
Hold is the worst hold slack with ideal clocks. A dash means that the stage
did not produce the figure.

===== ============ ================= ========= ========= ========= ========== ===== ============
Run   Level        Stage reached     WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC   Cell area
===== ============ ================= ========= ========= ========= ========== ===== ============
001   tcu_bank     synthesis         \-        \-        \-        \-         \-    2,618.7 um2
001   tcu_prefetch synthesis         \-        \-        \-        \-         \-    934.3 um2
002   every level  outline derived   \-        \-        \-        \-         \-    \-
003   tcu_prefetch grid (failed)     \-        \-        \-        \-         \-    \-
004   tcu_prefetch detailed place    -33.5     -760      +10.2     \-         \-    56.6% util.
005   tcu_bank     detailed place    +2.5      0.0       +9.3      \-         \-    55% util.
006   tcu_prefetch checks on faults  \-        \-        \-        \-         \-    \-
007   tcu_top      detailed place    -1.7      -1.7      +38.4     \-         \-    13,826 cells
008   tcu_bank     clock tree        +2.3      0         +4.2 FF   \-         \-    \-
008   tcu_prefetch clock tree        +28.6     0         +2.9 SS   \-         \-    \-
009   tcu_prefetch routed, GDS       +14.8     0         -3.8 FF   0          0     60% util.
010   tcu_bank     global route      \-        \-        \-        43,208     \-    \-
011   tcu_prefetch signed off        +28.2     0         +5.7 FF   0          0     59% util.
012   tcu_top      clock tree        -204.5    -1,410    -0.7 FF   155,264    \-    16,627 cells
013   tcu_prefetch own timing checks +30.1     0         +5.7 FF   \-         \-    \-
014   every level  hand-off checks   \-        \-        \-        \-         \-    \-
015   tcu_bank     global route      -256.7    -24,028   -26.7 FF  0          \-    57% util.
016   tcu_top      global route      \-        \-        \-        0          \-    \-
017   tcu_prefetch signed off        +18.5     0         +0.45 SS  0          0     58.9% util.
018   tcu_bank     routed, GDS       -10.8     -103      -11.3 FF  0          0     55.6% util.
018   tcu_prefetch signed off        +30.9     0         +5.8 FF   0          0     55.8% util.
019   tcu_top      routed, GDS       -278.6    -6,806    -36.5 SS  0          0     17,311 cells
020   every level  flat timing       -278.6    -45,635   -11.9 FF  \-         \-    \-
021   tcu_bank     routed ECO, GDS   -6.2      -21       +5.8 FF   0          0     55.7% util.
022   tcu_top      global route      -258.3    -7,193    +3.8 FF   0          \-    \-
023   tcu_bank     detailed route    -41.7     -1,386    -7.7 FF   0          0     56% util.
023   tcu_prefetch routed ECO, GDS   +22.9     0         +6.1 FF   0          0     56.23% util.
024   tcu_top      global route      -5.1      -8        +2.1 FF   0          \-    \-
025   tcu_bank     routed ECO, GDS   +6.6      0         +2.6 FF   0          0     55.54% util.
025   tcu_prefetch signed off        +57.1     0         +3.4 FF   0          0     55.66% util.
025   tcu_top      global route      -177.0    -598      +4.7 FF   0          \-    \-
026   tcu_top      routed ECO, GDS   -17.3     -97       -10.2 SS  0          178   18,822 cells
026   every level  flat timing       -65.2     -44,204   -1.6 FF   \-         \-    \-
027   tcu_top      routed ECO, GDS   -22.2     -76       -13.7 FF  0          0     \-
027   every level  flat timing       -92.9     -4,030    -1.3 SS   \-         \-    \-
028   tcu_top      routed ECO, GDS   -53.9     -244      -15.8 FF  0          0     20,387 cells
028   every level  flat timing       -130.6    -91,542   -6.3 SS   \-         \-    \-
029   tcu_top      global route      -205.7    -5,593    +4.1 FF   0          \-    \-
030   tcu_top      routed ECO, GDS   -65.2     -257      -14.9 FF  0          0     20,387 cells
030   every level  flat timing       -129.4    -84,531   -3.1 SS   \-         \-    \-
031   tcu_bank     routed ECO, GDS   +19.1     0         +6.2 FF   0          0     \-
031   tcu_prefetch signed off        +60.7     0         +6.5 FF   0          0     55.66% util.
032   tcu_top      global route      -112.6    \-        \-        0          \-    \-
033   tcu_top      routed ECO, GDS   -65.2     -246      met       0          2     \-
033   every level  flat timing       -75.9     -43,864   +0.2 FF   \-         \-    \-
034   tcu_bank     signed off        +19.1     0         +6.2 FF   0          0     55.56% util.
034   tcu_prefetch signed off        +60.7     0         +6.5 FF   0          0     55.66% util.
035   tcu_top      global route      -269.0    \-        \-        \-         \-    \-
036   tcu_top      routed ECO, GDS   -18.4     -18.9     met       0          3     \-
036   every level  flat timing       -66.4     -1,406    -1.2 FF   \-         \-    \-
037   tcu_top      global route      +15.7     0         +5.0 FF   0          \-    \-
038   tcu_bank     routed ECO, GDS   -10.2     -63       +5.8 FF   0          0     55.99% util.
038   tcu_prefetch signed off        +54.9     0         +6.0 FF   0          0     57.95% util.
039   tcu_top      global route      -5.6      -5.6      +4.8 FF   0          \-    \-
039   tcu_top      detailed route    -29.9     -43       -31.2 FF  \-         1     \-
040   tcu_top      routed ECO, GDS   -68.5     -89       +1.0 FF   0          1     21,195 cells
041   tcu_bank     routed ECO trial  -40.7     -5,148    +3.2 FF   \-         \-    \-
042   tcu_top      routed ECO, GDS   -7.3      -9        +0.9 FF   0          1     21,352 cells
042   every level  flat timing       -65.5     -2,555    -1.1 FF   \-         \-    \-
043   tcu_bank     signed off        +19.3     0         +5.0 FF   0          0     55.71% util.
044   tcu_top      detailed route    -74.0     -393      -25.1 FF  0          1     21,030 cells
044   tcu_top      ECO route stopped -6.1      \-        \-        \-         536   \-
045   tcu_top      detailed route    -80.8     -326      -10.4 FF  0          12    21,030 cells
045   tcu_top      ECO route stopped \-        \-        \-        \-         2,069 \-
046   tcu_top      global route      -43.7     -223      +5.2 FF   0          \-    22,478 cells
047   tcu_top      detailed route    -18.4     -432      -10.4 FF  0          2     22,429 cells
047   tcu_top      ECO route stopped +5.1      \-        \-        \-         1,095 \-
047   every level  flat timing       -88.5     -75,998   -12.5 FF  \-         \-    \-
===== ============ ================= ========= ========= ========= ========== ===== ============

From run 008 on, hold is propagated-clock hold at the corner named, and the
routed figures of run 009 use extracted parasitics. Run 009 is also the
first full sign-off run of a level (``make signoff-tcu_prefetch``), which
failed on hold at FF, clock-pin slew at TT, the gate-level simulation and the
missing record; DRC, LVS, routing and IR drop (0.23%) passed. Run 011
built the partition again with buffers for the registers far from their
clock leaf and a hold repair on the routed database, and passed sign-off.
Run 012 reads interim bank views written from the bank's clock-tree
database, and its overflow comes from a three-round map after the top's
global route was stopped. Run 016 converged in a global route with the
stage's settings, on copies of the partition views that carry their M5
obstruction as a top routing blockage. On the views as built, no trial
converged (at best 14,025 overflowing gcell edges after 15 rounds). Run
015 gives the bank's global route before its repair: the route itself had
no overflow, and its timing is the global-route estimate before repair.

Runs 018 and 019 give sign-off's own figures (setup at SS, hold at its
worst corner); the bank's come from its routed database before the hold
repair, and the top was built on interim partition views (run 019). Run 020
reads every level's final netlist and SPEF in one session.
Run 021 gives sign-off's figures of the bank after its routed ECO. Run 022
gives the top on the final partition views at global route after repair,
from the flow's estimate; its detailed route had not finished. Run 025
gives sign-off's figures of both partitions after their routed ECOs and
the top's trial at global route on the first views with wire delay.
Run 027 gives sign-off's figures of the top with the scan input stage, the
new grid and port buffers (its DRC count covers 206 of 1026 windows).
Run 028 gives sign-off's figures of the top with output flops on its own
chains and electrical repair in its routed ECO (DRC on 206 of 1026
windows; its routing check found 94 spacing violations beside the clock's
wide wires), the flat timing on its netlists, and the probes on run 027's
routed database that it records. Run 029 gives a trial of the top with
the strip crossings' buffers at the logic ends' facing edges, at global
route from the flow's estimate; it was not adopted.
Run 030 gives sign-off's figures of the top after its routed ECO with
every wide net routed again (routing check clean), on run 028's detailed
route.
Run 031 gives sign-off's figures of both partitions, built again from
synthesis with every scan chain's ends on free-clock flops and a wider
slew margin in their routed ECOs.
Run 032 gives a trial of the top with repeater bands on interim
partition views, at the start of its first global-route repair round
from the flow's estimate (stopped there). Run 033 gives sign-off's
figures of the top with the bands on run 031's final views after its
routed ECO (its DRC column counts the routing check's violations), and
the flat timing of every level's final netlist and SPEF.
Run 034 gives sign-off's figures of both partitions after a slew buffer
stage on their routed, extracted wires (both ``SIGNOFF PASS``).
Run 035 gives the top with the bands' faults addressed up to its global
route's first repair round, from the flow's estimate (stopped there).
Run 036 gives sign-off's figures of the top with the banks' crossings
repeated, after its routed ECO (its DRC column counts the routing check's
violations), and the flat timing of every level's final netlist and SPEF. Run 037 gives
the top with a resistance-aware global route at the end of that stage,
from the flow's estimate; its detailed route did not converge (stopped).
Run 038 gives sign-off's figures of both partitions rebuilt on the mended
prefetch and retry RTL with ``scan_en`` timed in shift mode (the bank's
hold figure is the flow's, after its routed ECO).
Run 039 gives the top on run 038's partitions at the end of its global
route, from the flow's estimate, and after its detailed route, from the
flow's extraction (interim; its DRC column counts the router's
violations).
Run 040 gives sign-off's figures of the top on run 038's partitions after
its routed ECO (its DRC column counts the routing check's violations).
Run 041 gives a trial of skew buffers in the bank's routed ECO, from the
flow's extraction; it was not kept. Run 042 gives sign-off's figures of
the top after its routed ECO with the input hold change, on run 039's
detailed route and run 038's partitions, and the flat timing of every
level's final netlist and SPEF. Run 043 gives sign-off's figures of the
bank rebuilt on the set-state write without the tile check in its select.
Run 044 gives the top rebuilt from synthesis on run 043's bank up to its
routed ECO, whose route was stopped; its ECO figure is the flow's setup
after sizing, and its DRC figure the route violations at the last pass.
Run 045 gives the top with hold buffers as the short-hold ports' port
buffers, after its detailed route (the flow's extraction) and at the last
pass of its ECO's route, which was stopped. Run 046 gives the top's
global route with partition views held to a 100 ps input slew, a trial
in a second build folder at 6 threads.
Run 047 gives the top's whole flow on the slew-held views and the final
partitions, after its detailed route (the flow's extraction) and at the
last pass of its ECO's route, which was stopped; its ECO figure is the
flow's setup after sizing. Its flat timing ran on the detailed route
before the ECO with the partitions' final netlists and SPEFs.
Run 026 gives sign-off's figures of the top on the final partition views
after its routed ECO (its DRC count covers 206 of 1026 windows and the
three rules that stock blocks do not break), and the flat timing of every
level's final netlist and SPEF.

The later placement of each partition, on the RTL that also registers the
prefetch partition's tile inputs, gave the figures below. They come from
``make place-tcu_bank`` and ``make place-tcu_prefetch`` on the commit that
added the partitions' flow.

============ ========== ========== ========= ============
Level        WNS (ps)   TNS (ps)   Cells     Utilization
============ ========== ========== ========= ============
tcu_bank     +3.3       0          20,173    53.9%
tcu_prefetch +116.8     0          6,401     56.0%
============ ========== ========== ========= ============

The bank's global route overflows because each 256-bit fill-beat register
feeds both pairs of data macros, and the floorplan has no horizontal passage
across the macros (run 010). It needs the fill buffer split by beat in the
RTL, or a routing channel in the floorplan.
