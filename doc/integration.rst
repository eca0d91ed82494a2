Integration notes
=================

This chapter lists what you need to place ``hiz`` in the raster engine. The port
behaviour is specified in the interface chapter, and the floorplan chapter gives the
pin positions and the power grid.

Outline and pins
----------------

The top is 596.16 x 298.08 um in the recorded placement run. Every wide interface
enters at the south edge on M7 in the order of the raster spine: ``depth0_*``,
``depth1_*``, ``raster_*``, ``pixel_*`` and ``alarm_droop``, west to east, with bits
ascending. ``clk``, ``rst_n``, ``scan_en`` and the eight scan chains enter at the north
edge. Signals route up to M7, and M8 and M9 carry only the supply mesh.

Supplies
--------

``VDD`` and ``VSS`` are fed from a bump array on M9, a checkerboard at 30 um across and
32 um up with 16 um pads. The sensor's supply ``VDD_SNS`` needs its own bump, the one
at the centre of the array, and must never be joined to ``VDD``. ``VSS`` is shared.
The static drop allowed at the top is 2% on ``VDD`` (a further 1% is the partitions')
and 2% on ``VDD_SNS``.

Requirements on the neighbours
------------------------------

The unit relies on the depth unit and the pixel pipeline for these rules, which it
cannot enforce on its own:

- ``rst_n`` is shared with the depth unit, which must leave reset by the 15th rising
  edge after ``rst_n`` rises, hold any pixel word that reaches it while it is still in
  reset, and restart its credit and clear counts at zero.
- The shared reset must empty the path between ``pixel_data`` and the depth return
  ports of blocks, packets and returns.
- A return of the frame opened by a clear must arrive before the unit accepts the
  15th clear after that one.
- Each return carries the nearest and farthest depth of all 64 pixels of its tile after
  the write.

Clocks and timing
-----------------

``clk`` runs at 1.0 GHz in ``func`` and 200 MHz in ``shift`` (``scan_en`` high). The
port budgets count from the mean arrival of the clock at the unit's registers: 400 ps
for ``raster_*``, 550 ps for ``depth*``, 450 ps for ``pixel_*`` and 500 ps for
``alarm_droop``, in both directions. ``rst_n`` is asynchronous.

Hand-off views
--------------

The partition's abstract LEF and its SS, TT and FF timing models are built by
``make partition-views`` from the partition's final database with its extracted
parasitics, one corner in each OpenROAD session and without a driving cell on the
clock port, and ``make partition-final`` streams its GDS. The sensor's views are in
``views/``. ``make top-final`` builds the top's database, netlist, SPEF and GDS
(``build/hiz/6_final.*``), with the partitions' GDS merged in. Both levels still carry
router violations and miss timing (``top_route`` and ``partition_route`` run records),
so this hand-off is not complete and is not signed off. ``signoff/pending`` lists every
open check.

The top's clock latency at its registers is about 581 ps at SS, 447 ps at TT and
369 ps at FF (sign-off's mean arrival, commit ``909f0ca``); the port budgets above
count from it.
