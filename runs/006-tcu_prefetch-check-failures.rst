.. ---------------------------------------------------------------------------
.. 006-tcu_prefetch-check-failures.rst : placement checks on broken inputs
.. ---------------------------------------------------------------------------

=============================================
006 Placement checks on broken inputs
=============================================

1. Purpose
==========

The placement flow stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal or overlapping macro and an unconnected supply
pin, and the floorplan check of CI stops on a floorplan or setting that
leaves the plan. Each check was run once on a broken copy of a good input, on
the prefetch partition because its stages are the fastest. The copies lived
in a scratch build folder, and the stage scripts were the committed ones.

2. Flow checks
==============

The table lists each broken input, the stage that stopped and the line it
stopped on.

====================================== =========== ==================================================================
Broken input                           Stage       Stopped on
====================================== =========== ==================================================================
SDC with ``[get_ports pl_word*]``      floorplan   ``constraints do not apply cleanly: [WARNING STA-0366] port 'pl_word*' not found.``
SDC without the strip output delays    global      ``Warning: There are 137 unconstrained endpoints.``
queue 1 moved onto queue 0             global      ``Error: macros u_queue0.u_ram and u_queue1.u_ram overlap``
queue 1 turned to R90                  global      ``Error: macro u_queue1.u_ram is turned (R90)``
VDD pin of queue 0 disconnected        global      ``Error: u_queue0.u_ram/VDD has no supply net``
every VDD via from M4 to M5 removed    global      ``[ERROR PSM-0069] Check connectivity failed on VDD.``
====================================== =========== ==================================================================

The first two inputs are constraint files. The others are the good scan
database edited in a short odb session before the global stage was run on
it. The macro and supply checks now run before the placer in that stage. In
the first attempt at the overlap case they ran after it, and the placer
itself diverged first (GPL-0305), so the check was never reached. A first
attempt at the unconstrained case removed only the ``-max`` output delay,
and check_setup does not count an endpoint that keeps its ``-min`` delay as
unconstrained. Both cases were run again after those fixes, with the results
above.

3. Floorplan check
==================

``scripts/check_floorplan.tcl`` passed on the placed prefetch partition and
failed on these two inputs:

- the placed database with queue 1 turned to R90:

  .. code-block:: text

     FAIL  macro u_queue1.u_ram turned to R90
     FAIL  row ROW_10_2 enters the keep-out of u_queue1.u_ram
     check_floorplan: prefetch FAILED with 4 errors

- the good database with ``MAX_ROUTING_LAYER=M6`` on the command line:

  .. code-block:: text

     FAIL  MAX_ROUTING_LAYER is M6, the partitions route up to M5
     check_floorplan: prefetch FAILED with 1 errors

4. Not covered
==============

The supply check reads connectivity only. It does not judge strap widths or
IR drop. The constraint check reads the functional constraints, which the
flow uses. The shift-mode constraints are not read by the placement flow.
