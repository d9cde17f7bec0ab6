.. ---------------------------------------------------------------------------
.. 032-tcu_top-repeater-bands.rst : repeater bands beside the prefetch partition (trial)
.. ---------------------------------------------------------------------------

==================================================================
032 Top: repeater bands for the strip crossings (trial at global route)
==================================================================

1. Cause
========

Run 030's sign-off found 1,004 pins over the 320 ps slew limit at SS,
most at the far ends of strip crossings (worst 1.172 ns). Three attempts
without a repeater on the way missed it (runs 028 and 029). It also
missed setup by 65.2 ps at the parameter-list inputs, where the global
route's hold repair put a delay cell between the pin and the port buffer,
on the port wire's 255 ps slew.

2. Change
=========

- ``floorplan_top.tcl``: rows in two bands, in the channels north and
  south of the prefetch partition along its width (x 119.232 to
  255.312 um), clear of the grid's 1.08 um halo around the partitions:
  south band y 102.600 to 104.490 um, north band 156.870 to 158.760 um,
  7 rows each.
- ``pdn_top.tcl``: ``tapcell`` with a halo of 1.0 um. With the tool's own
  halo every band row was removed (384 rows before the tap cells, 368
  after). With band rows up to the prefetch partition's halo, pdngen
  found no M5 strap for the rail on the halo's edge (PDN-0178, PDN-0179),
  so the bands keep one more row off the prefetch partition.
- ``detail_top.tcl``: every strip crossing takes a repeater
  (BUFx12f_ASAP7_75t_L, low Vt to keep the SLVT share) half way along x
  between its launch buffer and its far terminals, in a band: the lower
  half of the crossings by half-way height go south, the upper half
  north. The wires from launch buffer to repeater and from repeater on
  are kept from the repair. The repeaters join neither logic end's group.
- ``detail_top.tcl``: an input's wire from its pin to its port buffer is
  kept from every later repair (dont-touch), so that hold delay goes
  behind the port buffer. Only wires that end on a single buffer: an
  input under case analysis, such as ``scan_en``, is not buffered by
  ``buffer_ports`` and stays free.
- ``route_top.tcl``, ``eco_top.tcl``: the repeaters' nets count as strip
  crossings for widening.

The trial ran in a scratch build folder on 4 threads, with interim views
of both partitions written from their clock-tree databases (run 031) by a
scratch copy of ``abstract.tcl`` that times on placement estimates (the
committed script extracts a routed database). Its figures are not
comparable in absolute terms with runs on final views.

Two faults found on the way were fixed before the figures below:

- ``insert_buffer`` names a repeater in its driver's module
  (``g_port[1].u_replay/crossing_repeat…``), and the check that keeps
  repeaters out of the ends' groups matched only top-level names: 576 of
  1,165 repeaters were legalized into the east end.
- Taken to the band nearer its line, 774 crossings went south and 391
  north, which filled the south band's rows to 79%.

3. Results
==========

Placement: 1,165 crossings launched, 804 received at the far end, 582
repeaters in the south band and 583 in the north band, every one in a
band row after legalization; 773 input wires held. Setup +5.9 ps with
placement parasitics, hold +11.0 ps.

Clock tree: setup +1.8 ps at SS, hold +4.6 ps at FF.

Global route (flow estimate, global-route parasitics):

================================ ============ ===============
Step                             Run 032      Run 028 (final
                                 (interim     views, no band)
                                 views)
================================ ============ ===============
First route, overflow            0            0
First route, setup               -179.0 ps    -134.2 ps
First repair: slew / capacitance 273 / 67     \-
Round 1 start, setup             -112.6 ps    -46.6 ps
Round 1 start, slew and cap.     694          962
================================ ============ ===============

The first route's worst path is bank 0's ``credit_return`` into the
grant copy at the east end, a net driven by a partition pin, which takes
no band repeater; on the interim views that output leaves the bank
393.4 ps after its clock pin.

A probe (not part of the flow) routed the trial's clock-tree database
once without repair: 927 slew and 67 capacitance violators. Of the slew
pins, 25 are receive buffers and 15 repeaters; most of the rest are
scan-enable pins of the top's flops (``SE``) on the ``scan_en`` tree
before its repair, and parameter-list decoder outputs.

The trial was stopped at the first repair round, once the partitions'
final views were ready, and the top was built on them with these changes
(run 033).

4. Decision
===========

Adopted for run 033. The slew and capacitance count at the first repair
round fell from 962 to 694, which is no proof that sign-off's far-end
slew misses are gone: run 033's routed sign-off decides it.
