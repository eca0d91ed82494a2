Top routing, GDS and sign-off
=============================

The first full pass of the top, from synthesis to GDS, on the partition views written
from the partition's final database (``make partition-views``, one corner a session),
with the clock tree of the ``top_clock`` record's seventh run. The make chain ran at 8
threads to the global route and at 12 for the detailed route (``make top-final``,
commits ``a734267`` to ``909f0ca``).

Placement and clock tree
------------------------

The placer kept every cell in the band (soft blockages over the other rows), with the
raster ingress and the output queue in two dense clusters on either side of the
sensor (``hiz_grt.png``). With ideal clocks the placed top met setup (+2.3 ps) and hold
(+6.5 ps). The clock tree stage balanced the 37 gated branches to within 23.5 ps of
each other and the partitions' registers to the top's (645.2 and 648.0 ps at SS), and
met hold at its 10 ps margin with 7,890 buffers; setup missed by 119.3 ps (TNS -789.8
ps) on paths from input ports into clock-gate enables (``top_clock.rst``).

Global route
------------

No overflow; the top's signal routing uses a tenth of its tracks:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1244028        174066           13.99%             0 /  0 /  0
   M3             1469133        192525           13.10%             0 /  0 /  0
   M4             1191073        168928           14.18%             0 /  0 /  0
   M5             1078202         70956            6.58%             0 /  0 /  0
   M6              736920         69155            9.38%             0 /  0 /  0
   M7              761325         12481            1.64%             0 /  0 /  0

   mode func   wns -197.6   tns -1223.6   hold_wns -48.8

The stage took 1,424 s, most of it in repair. Setup misses on the same port-to-enable
paths, now larger (``raster_valid`` to the skid gate's enable, 5 levels, -197.6 ps),
and the output queue's counters from ``pixel_ready`` (13 to 15 levels, down to -83.1
ps). Hold repair left 26 endpoints at up to -53.7 ps, the depth channels' arrival
registers fed from the ``depth*_data`` inputs, where a hold buffer would break setup.
The cells: 25,000 instances, 3,546.5 um2 of cells (31.6% LVT, 61.1% RVT, 7.3% SLVT).

Detailed route
--------------

A run capped at 21 passes took 25 minutes for the first pass at 12 threads and ended
it with 10,119 violations; its second pass ran at half the first's speed and was
stopped. The stage was run again with one pass (``flow/hiz/detail_route.tcl``), as the
partition's is: 1,420 s, 15.6 GB, 10,119 violations left.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    112      0     93      0     44      0     11      0
   EOL                  0    596      0    139      0     99      0      3      0      1      0      0
   Metal Spacing       21    242      0    606      0    177      0     23      0     15      0      1
   Recheck             12    989      0    737      0    326      0    111      0     36      0      1
   Short                0    972     36    284     12    245     26     61     17    181      1      1
   eolKeepOut           0   3009      0    431      0    430      0     15      0      3      0      0

Counted by position in ``reports/drt_drc.rpt``, 8,216 of the 10,119 markers (81%)
lie in the band's two cell clusters: 5,273 at x = 150 to 250 um (the raster ingress)
and 2,943 at x = 350 to 450 um (the output queue); the other 1,903 are spread along
the band and the channels. The band has
ten times the area that the top's cells need, but the placer packed them at its
density target of 0.55 into those two clusters, and the clock tree's delay and hold
buffers (about 8,000) joined them there. So the cause here is the clusters' local
density, not the tracks: the next run should lower the top's placement density so
that the clusters fill the band's height.

ECO
---

The ECO stage timed the extracted routed database (func, SS and FF in one session:
setup -172.7 ps, TNS -1,756.4 ps, hold -55.7 ps) and tried to repair it. Setup repair
stopped at RSZ-0074, as on the partition, after it had already brought setup to -99.6
ps (TNS -1,074.0 ps); hold repair added 4 buffers and left -44.1 ps. Routing those
edits would have cost another 25-minute router pass and still left misses, so the
stage dropped them and passed the routed database on (``flow/lib/eco.tcl``). The gain
that was dropped shows that a working post-route repair is worth about 70 ps here.

Final database and GDS
----------------------

``make top-final`` wrote ``6_final.odb``, the SPEF and ``6_final.gds``, with the eight
partitions' GDS merged in. Timing on the extracted parasitics, one corner and mode a
session:

========  ==========  =========  ==========
Mode      Corner      WNS (ps)   Hold (ps)
========  ==========  =========  ==========
func      SS          -161.5     +9.0
func      FF          +57.6      -66.3
shift     SS          +840.7     +9.0
shift     FF          +888.9     -72.0
========  ==========  =========  ==========

TNS at func SS is -1,528.9 ps. The worst setup paths are those of the clock tree stage:
``raster_valid`` into the skid gate's enable (-161.5 ps), ``pixel_ready`` into the output
gate's enable and the output queue's counters (down to -128.1 ps), and one output,
``pixel_data[256]`` (-96.0 ps). The hold misses at FF are the depth channels' arrival
registers fed from ``depth*_data``.

Cells outside the band
~~~~~~~~~~~~~~~~~~~~~~

The soft blockages kept the placer's clusters in the band but not every cell: the
placed database has 1,296 cells outside it, 593 of them the port buffers that
``buffer_ports`` puts beside the pins at the die's south and north edges, and 133
flip-flops (74 of the raster ingress, 59 of the depth channels) next to the south pins
(a count over ``3_place.odb``, not a committed script). The depth channel's arrival
registers are among them: their gate's leaf buffer stands in the band and drives a net
down to y = 3.5 um, so these registers see a clock slew of 656 ps, which fails the
sign-off's slew and minimum pulse width checks at 14 pins. The next run needs a hard
blockage over the edge rows and channels, with the port buffers in the band.

A trial after this run, on commit ``a10b50c`` with two uncommitted edits (a hard
placement blockage over the south margin rows and a placement density of 0.35 in place
of 0.55), stopped in placement: the legaliser could not move 458 cells, mostly the
port buffers that ``buffer_ports`` puts beside the south pins, the 120 um up to the
band (``DPL-0036``; its limit is 100 rows, 27 um). A hard blockage therefore needs the
port buffers placed at the band's edge before legalization. The trial did not reach
the clock tree, so the lower density is not judged yet.

The layout pictures are ``hiz_place.png`` (placed), ``hiz_grt.png`` (after global
routing, with the two clusters) and ``hiz_route.png`` (routed and filled).

The project's own checks on the final netlists
----------------------------------------------

All at commit ``909f0ca``, on ``build/hiz/6_final.v`` and ``build/hiz_partition/6_final.v``
with their SPEFs:

- ``make flat-timing`` (both netlists in ``sta``, each partition copy with its own
  SPEF, 2 sessions of 2 threads at a time, 13.6 minutes) failed, as the levels do:

  .. code-block:: text

     session         setup       tns  fail     hold       tns  fail  b.setup   b.hold
     func_ss          -144  -46357.2  2134    -15.3    -155.7    21    -54.5     36.1
     func_ff          41.1         0     0    -95.9   -4505.8   285    226.3    -28.6
     shift_ss        795.2         0     0        9         0     0    795.2     36.1
     shift_ff        888.9         0     0    -47.4   -1380.3   144   1535.8    -28.6

  Setup TNS is the eight partition copies' own misses together. The worst boundary
  setup path runs from the return crossbar's ``valid_q`` into partition 3's
  ``u_table.hold`` (-54.5 ps at SS), and the worst boundary hold path from the query
  crossbar's ``valid_q`` into partition 7's ``u_pipeline.s0_valid`` (-28.6 ps at FF),
  which the top alone, on the partition's timing view, does not show.
- ``make sensor-timing`` passed: every path to and from the sensor, top alone and
  flat, in both modes at SS and FF. The least setup slack is 671.0 ps
  (``u_sensor/droop`` into ``droop_q``), the least hold slack 10.0 ps at FF
  (``sensor_threshold[1]`` to the sensor).
- ``make scan-sim-top`` passed: each of the eight chains shifted its pattern with the
  traced length (4,254 or 4,255 flops) and polarity. ``make scan-sim-partition``
  passed on the partition's 3,702 flops.
- ``make reset-sim-gate`` passed: from an unknown state, 8 reset edges, then 40 edges
  in which ``raster_ready``, ``pixel_valid``, the credits and ``alarm_droop`` are known.
- ``make top-check-final``: all 55 of the top's floorplan targets met on the final
  database (aspect 2.00, channels 9.288 um, pin order, sensor keep-out, chains).

Each check was also run on its bad input after these runs, and each failed as it
must: ``make scan-sim-bad`` (a chain cut in the partition's final netlist),
``make flat-timing-bad`` (a partition SPEF without nets: 351,368 drivers without
parasitics), ``make sensor-timing-bad`` (a sensor view with a late enable: setup -238.0
ps at ``u_sensor/enable``), ``make ir-share-bad`` and ``make reset-sim-bad`` (the RTL
without the sensor settings' reset).

Sign-off
--------

``signoff run signoff/hiz.toml --record`` on the final database (commit ``909f0ca``),
every check but drc, in one run of 2,227 s at 6 jobs; drc ran on its own (below).
It passed lock, size, design, bench, coverage, mutants (86.7% and 90.0%) and goals
(256 pixels a cycle, latency 9), and found:

- slack: setup -161.5 ps at func SS, the flow's own figure, on 25 endpoints; the
  output ``pixel_data[256]`` -96.0 ps; hold -66.3 ps at FF on 79 endpoints; minimum
  pulse width -203.4 ps at the 14 arrival registers whose clock slew is 656 ps.
- clocks: clock slew 652.6 ps at 64 register clock pins and port skew 125 ps at 101 of
  899 port registers, both from the registers at the die's south edge; electrical:
  slew over 320 ps at 212 pins at SS.
- routing: 7,611 violations by the sign-off checker's count; lvs: 439 shorts traced
  through the GDS.
- structure: 40 unread inputs, the low 10 bits of each return's ``rmin`` and ``rmax``,
  which the summaries drop by design (interface specification, summaries); they are
  now listed under ``[[allow]]``, and a second run of structure passed.
- equiv and rtl: every register and output compared equal, but the eight partitions'
  ``scan_in`` pins differ, since the stitched chain feeds them from the last top flop
  while the RTL ties them to ``scan_in[p]``. A chain that enters its partition first
  would keep them on the port. ``[[inserted]]`` names ports only, so the pins could not
  be listed there.
- levels: the partition's whole run fails.

Power at func TT was 14.0 mW in that run, with the partitions counted at zero: their
timing views carry no power, and the partition's whole run had no power figure (its
power check stopped on a configuration error, ``partition_route.rst``). Each partition
now draws its own run's 16.495 mW at the top (``[power] macro_mw``), and power and ir
ran again (commit ``37f9c68``): 146.0 mW, of which 133.5 mW are the macros (eight
partitions and the sensor's 1.5 mW), and a worst drop of 1.10% (7.7 mV), so both
rest on the partition's own estimate. ``make ir-share`` on the two levels' reports
(``IR_PARTITION_REPORT=build/signoff/hiz_partition_power/report.json
IR_TOP_REPORT=build/signoff/hiz_fix/report.json``) passed: VDD 0.794% in the
partition and 0.638% at the top, 1.432% of the 3% together, and VDD_SNS 0.111% of
its 2%; ``make ir-share-bad`` failed both bad inputs, as it must.

The drc check (``--only drc``, 10 jobs, 3,565 s) ran the kit's deck on 360 of the die's
1,800 windows, drawn by the command, and 18 of its 21 items failed: M4 spacing (1,455
and 668 markers) and bends (852), M5 spacing (372), and smaller counts on M2, M3, M6
and V3, most of them at the band's two clusters, where the router's markers are. It
also counted 376,013 markers in 17 rules that the kit's stock blocks break too, which
it does not judge.
