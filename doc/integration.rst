Integration guide
=================

``hiz`` is a hard macro with one clock, one asynchronous reset, eight scan chains and
three supplies. It holds eight copies of the hardened partition ``hiz_partition`` and
the droop and thermal sensor ``droop_sensor``, a black box whose layout you add. This
guide gives what you need to place the unit in the raster engine. The port behaviour
is specified in the interface specification, and the floorplan chapter derives the pin
positions and the power grid.

The clock, timing, power and IR figures below come from the release 1.1 build, which
made both levels from an empty build folder at commit ``f775f97``, routed and
extracted. Both levels are signed off (``SIGNOFF PASS`` from ``signoff run`` at each
level), and every figure here was read from that build's reports. Refresh every figure
from the hand-off folder that you receive. The pin order, the supplies and the rules stay as given here.

Outline and pins
----------------

The unit is 589.248 x 289.44 um. Every signal pin is an M7
rectangle, 0.032 um wide and 0.256 um deep, at the die edge. The abstract obstructs M1
to M9 over the whole outline, so you route nothing across the unit and connect only at
its pins.

The wide interfaces enter at the south edge in the order of the raster spine, west to
east, each bus with its bits ascending. The 661 south pins stand at one pitch of 0.832
um. The positions below are the pin centres in the top's floorplan database at commit
``e7ecbb2`` (``2_floorplan.odb`` of a CI run), where the pins are fixed; no abstract of
that layout was written yet.

==================  =====  ===================  ==========================================
South pins          Count  x (um), first, last  Use
==================  =====  ===================  ==========================================
``depth0_valid``    1      19.280               depth return, channel 0
``depth0_data``     66     20.112, 74.192
``depth0_credit``   1      75.024
``depth1_valid``    1      75.856               depth return, channel 1
``depth1_data``     66     76.688, 130.768
``depth1_credit``   1      131.600
``raster_valid``    1      132.432              raster input
``raster_data``     256    133.264, 345.424
``raster_ready``    1      346.256
``pixel_valid``     1      347.088              pixel output
``pixel_data``      264    347.920, 566.736
``pixel_ready``     1      567.568
``alarm_droop``     1      568.400              registered droop alarm
==================  =====  ===================  ==========================================

The clock, the reset and the scan ports enter at the north edge, which carries no wide
port. The clock pin stands above the channel between partition columns 1 and 2, with
``rst_n`` and ``scan_en`` beside it. The pins of chains ``c`` and ``c + 4`` stand
above partition column ``c``, 1.28 um apart.

=================================================================  ==================
North pins, west to east                                           x (um)
=================================================================  ==================
``scan_in[0]``, ``scan_out[0]``, ``scan_in[4]``, ``scan_out[4]``   73.552 to 77.392
``scan_in[1]``, ``scan_out[1]``, ``scan_in[5]``, ``scan_out[5]``   220.432 to 224.272
``rst_n``, ``clk``, ``scan_en``                                    292.560 to 295.120
``scan_in[2]``, ``scan_out[2]``, ``scan_in[6]``, ``scan_out[6]``   367.312 to 371.152
``scan_in[3]``, ``scan_out[3]``, ``scan_in[7]``, ``scan_out[7]``   514.192 to 518.032
=================================================================  ==================

Supplies
--------

The unit has three supply nets. ``VDD`` and ``VSS`` feed the core and both partition
rows. ``VDD_SNS`` feeds the sensor alone, and must have its own bump and its own
supply. Never join it to ``VDD``. ``VSS`` is shared and is one net in metal inside the
unit.

You connect every supply at bumps on M9. ``VDD`` and ``VSS`` alternate in a
checkerboard with a pitch of 30 um across and 32 um up and 16 um pads, centred on the
sensor. The centre place of the array is the ``VDD_SNS`` bump. A bump's pin is the part
of its net's M9 straps under the pad, up to three straps of 1.6 um for each bump, as
the abstract gives them.

=============  ======  =====================================  =========================
Net            Use     Bumps           Drop budget
=============  ======  =====================================  =========================
``VDD``        power   84                                     3%, of which the
                                                              partition takes 1% and
                                                              the top 2%
``VSS``        ground  86
``VDD_SNS``    power   1, centred at (293.064, 144.72) um     2%, the top's alone
=============  ======  =====================================  =========================

The grid inside the unit (``flow/hiz/pdn.tcl``) is listed here so that you can judge
where current enters.

=====  ============================================  ==========  ==========
Layer  Use                                           Width (um)  Pitch (um)
=====  ============================================  ==========  ==========
M1/M2  rails in the band and the channels            0.018       0.54
M5     straps                                        0.12        2.16
M6     straps                                        0.288       4.32
M7     straps over the whole die, crossing the       0.544       10.8
       partitions' M6 supply pins
M8     mesh                                          1.6         5.2
M9     mesh and bumps                                1.6         5.2
=====  ============================================  ==========  ==========

Over the sensor, ``VDD_SNS`` and ``VSS`` alternate in a stack of their own from the
sensor's M5 pins up to M9, and the core grid stops at the sensor's keep-out on M6 to
M9.

The drop budgets and the release run's figures follow. They are estimates, because
the power rests on the SRAMs' Liberty power and, at the top, on the partition's own
power run.

===========  ======  =========================  =========================================
Net          Budget  Measured                   Run
===========  ======  =========================  =========================================
``VDD``      1%      0.640% in the partition    sign-off of the partition, commit ``f775f97``
``VSS``      1%      0.565% in the partition    same
``VDD``      2%      0.602% at the top          sign-off of the top, commit ``f775f97``
``VSS``      2%      1.234% at the top          same, worst at the sensor
``VDD_SNS``  2%      0.111%                     same
===========  ======  =========================  =========================================

The two levels' VDD drops add up to 1.241% of the 3% budget (``make ir-share`` on the
two sign-off reports, which also checks that the top loads each partition with the
partition's own 16.589 mW). The top draws 145.6 mW on the workload at TT.

Clock
-----

``clk`` runs at 1.0 GHz in functional mode and at 200 MHz (5,000 ps) in scan shift.
The constraints take an ideal clock at the ``clk`` pin and add 30 ps of setup and 10
ps of hold uncertainty for your jitter and skew. Every port budget counts from the
mean clock arrival at the unit's registers. Balance your tree so that the registers
that drive and capture the unit's ports are clocked at that mean arrival.

The insertion delay is as follows, in ps, all from the release 1.1 build (commit
``f775f97``). The flow reports the clock at SS and FF
only (``build/hiz/reports/final_clock_ss.txt`` and ``final_clock_ff.txt``), so TT has
only sign-off's mean arrival and the views.

======================================  =====  =====  =====  =========================
Figure                                  SS     TT     FF     Source
======================================  =====  =====  =====  =========================
Mean arrival at the registers           498.0  374.1  304.3  sign-off's reference pin
Partition ``clk`` pin, on the worst     237.1         147.4  ``final_clock_*.txt``
skew path
Setup skew on that path, with           323.4         212.5  ``final_clock_*.txt``
uncertainty
Partition's own tree, least             210.8  157.4  126.6  partition views
Partition's own tree, most              296.2  220.5  177.5  partition views
======================================  =====  =====  =====  =========================

The worst skew path at SS is from ``u_reset.partition_rst_n[0]``, clocked at 544.3 ps,
to ``u_partition_6/clk``. The mean arrival is that of the register
that sign-off picks as the reference, the one nearest the mean. The partition's own
tree is the least and most clock tree path of its timing views, which start at its
``clk`` pin. Sign-off gives a clock skew of 285.4 ps over all registers and a port skew of
17.2 ps at FF (15.4 ps at SS, 14.7 ps at TT), within the 50 ps limit. The worst port
register at FF is ``u_raster_ingress.word[212]``, late of the mean.

The port budgets are the time that your side of each path may take, counted from the
mean arrival: the latest arrival of an input after that edge, and the time that an
output needs before the next edge. Every minimum delay is 0.

=====================================  ==========  ==========  ========================
Ports                                  func (ps)   shift (ps)  Note
=====================================  ==========  ==========  ========================
``raster_*``                           400         2500        input and output
``depth*``                             550         2500        input and output
``pixel_*``                            450         2500        input and output
``alarm_droop``                        500         2500        output
``scan_in``, ``scan_out``              500         2500
``scan_en``                            200         2500        held low in func
``rst_n``                              1000        1000        ``set_max_delay``
=====================================  ==========  ==========  ========================

Partition port budgets
----------------------

You receive the partition as a hardened block with its own constraints. Its port
budgets count from the partition's own mean clock arrival, and the top meets each of
them in both modes at SS and FF (``make budgets``). In ps:

==========================================  ==========  ==========  ==================
Ports                                       Input max   Input min   Note
==========================================  ==========  ==========  ==================
``query_*``                                 300         -20         changes 20 ps
                                                                    before the mean
``update_valid``                            360         10
``update_addr``, ``update_zmin``,           460         -20
``update_zmax``
``rst_n``                                   390         20
``scan_en``, ``scan_in``                    380         -10         2,650 in shift
==========================================  ==========  ==========  ==================

==========================================  ==========  ==========  ==================
Ports                                       Output max  Output min  Note
==========================================  ==========  ==========  ==================
``verdict_valid``, ``verdict_code``         500         -40         held 40 ps after
                                                                    the mean
``update_ready``                            730         0
``hold``, ``busy``                          500         0
``scan_out``                                500         0           to the closing
                                                                    edge of the
                                                                    top's lockup
                                                                    latch
==========================================  ==========  ==========  ==================

In shift mode every other budget is 2,500 ps, with the same minimum delays. The
floorplan chapter (Port budgets) derives them from the measured top.

Reset
-----

``rst_n`` is asynchronous and active low. Its assertion acts at once: while it is low,
``raster_ready``, ``pixel_valid``, ``depth0_credit`` and ``depth1_credit`` are low. Its
release is synchronized inside the unit by two stages. The constraints bound the path
from the ``rst_n`` pin to the synchronizer to 1,000 ps and give it no hold check, so
you can drive ``rst_n`` with no timing relation to ``clk``. Hold it low for at least two
cycles of ``clk``. A shorter pulse is forbidden.

Count the first rising edge of ``clk`` at which ``rst_n`` is high as edge 1.

=================  ====================================================================
Edge               Event
=================  ====================================================================
15 at the latest   the depth unit, which shares ``rst_n``, has left reset with its
                   credit and clear counts at zero
16 at the latest   ``raster_ready`` rises, and the first raster transfer can take place
16, 17, 18, 19     one initial credit pulse at each edge on ``depth0_credit`` and on
                   ``depth1_credit``, four for each channel
=================  ====================================================================

A pixel word can leave the unit before edge 15. If it reaches the depth unit while that
unit is still in reset, it must wait there and not be dropped. The shared reset must
also empty the path between ``pixel_data`` and the depth return ports, so that no
block, configuration packet or return from before the reset arrives after it. After
reset the epoch is 0 and the summaries are invalid until the first clear. The SRAM
contents are not reset. A depth return presented while ``rst_n`` is low is a protocol
error.

Depth returns, credits and epochs
---------------------------------

Each depth channel carries one return a transfer under credit flow control. These
rules hold at the ports:

- The depth unit presents ``depthN_valid`` at an edge only while it holds a credit for
  that channel, and each transfer spends one.
- The unit returns a credit as a one-cycle pulse on ``depthN_credit`` when it frees an
  ingress entry. Each channel has four entries. Both channels can transfer at the same
  edge, and returns come in any order.
- Bits 3:0 of a return carry the depth unit's count of clear packets received from the
  pixel output, modulo 16. The unit drops a return whose tag differs from its own epoch
  when it hands the return to a partition, and still returns its credit.
- A return of the frame opened by clear ``k`` must arrive before the unit accepts clear
  ``k + 15`` on its raster input. The depth unit cannot see that acceptance, so the
  sender of the raster stream and the depth unit must keep this rule together.
- Each return carries the smallest and largest depth value of all 64 pixels of its tile
  after the write.

The raster and pixel ports are valid/ready interfaces. A sender that raises valid keeps
valid high and the data stable until the transfer.

Scan
----

The unit has eight chains. Chain ``p`` enters at ``scan_in[p]``, runs through the
3,702 flops of partition ``p``, then through an eighth of the top's flops, and leaves
at ``scan_out[p]``. The partition's ``scan_in`` pin therefore stays on its port, as in
the RTL. This is the order that ``flow/hiz/scan.tcl`` stitches.

The shift clock period is 5,000 ps (``constraints/hiz_shift.sdc``). Hold ``scan_en``
high for the whole shift and low in functional mode, where the constraints fix it at 0.
In shift mode ``scan_en`` and ``scan_in`` may arrive up to 2,500 ps after the mean
clock arrival, and ``scan_out`` is valid 2,500 ps before the next edge. In functional
mode ``scan_en`` keeps a budget of 200 ps, because its buffer tree across the die takes
most of the period. The timing views are written in functional mode, where ``scan_en``
is held, so they carry no arc for it. Time ``scan_en`` from ``sdc/hiz_shift.sdc``.

In the release layout (``make scan-sim`` on the final netlists of the release 1.1
build, commit ``f775f97``) chains 0 to 6 held 4,321 flops and shifted their pattern inverted,
and chain 7 held 4,322 flops and shifted it unchanged; the partition's own chain holds
3,702. The ASAP7 scan flop has only an inverted output, so a chain's polarity follows
its length. Take both from the flush run of the layout that you receive. The scan flops have no asynchronous reset, and the two stages of the reset
synchronizer are not scanned.

Sensor
------

The sensor is a 24 x 36 um black box in the central band, under the channel between
partition columns 1 and 2. Its lower left corner is at (281.664,
126.72) um. A keep-out of 4 um surrounds it, in which no cell is placed and
M1 to M3 are obstructed. The unit's signals cross it on M4 and above. In the GDS the
sensor is an empty cell named ``droop_sensor``. Replace it with the sensor's layout,
which must match ``views/droop_sensor.lef``: signal pins on M4 at its east edge and
supply pins on M5 across the body.

The sensor is clocked by the unit's tree, and you see it only through ``alarm_droop``,
which follows the sensor's ``droop`` output two cycles later and leaves from a register.
The sensor's views in ``views/`` are placeholders: 100 ps of setup and 20 ps of hold
on ``enable`` and ``threshold``, and a clock-to-output of 220 ps at SS and 40 ps at FF.
On them the sensor's paths met timing in every mode at SS and FF (``make
sensor-timing`` on the release 1.1 build, commit ``f775f97``), with a least setup
slack of 598.2 ps (``droop`` into ``droop_q``, func SS) and a least hold slack of 12.7
ps at FF (``threshold[5]``).
Check them again on the sensor's real views.

Estimates and open items
------------------------

These figures are estimates:

- Every timing view rests on the typical-only Liberty of ``fakeram_256x64``, which the
  partition reads at every corner.
- The timing views carry no on-chip variation derate, because ``write_timing_model``
  leaves the constraints' ``set_timing_derate`` out. In ``make handoff`` on the release
  1.1 build, the partition's SS view gave 394.7 ps from ``clk`` to ``scan_out`` where
  flat timing gave 465.5 ps. Add your own 5% when you time the unit by its views.
- The flow extracts one parasitic corner, which every corner reads.
- Power and IR drop rest on the SRAMs' Liberty power and on the partition's own run.
- The sensor's views are placeholders.

Both levels are signed off, and ``signoff/pending`` is empty. These items stay open:

- The partition's setup margin is 0.4 ps, and the top's least partition budget margin
  is 4.5 ps (``update_valid`` hold at FF). An ECO on either side has little room.
- The items that stay open at release 1.1 are listed in the README (Open items).

Hand-off views
--------------

``make handoff`` builds every view that you receive into ``build/handoff`` from the
final databases of both levels, checks them and writes ``build/handoff/MANIFEST.txt``.
The manifest lists each file with its size, the stage and run that made it and the
commit of the hand-off, and it marks each view that is an estimate. It also gives the
order of the south pins as found in the abstract. The folder is a hand-off only while
the manifest is there.

==============================  ==========================================================
File                            Contents
==============================  ==========================================================
``gds/hiz.gds``                 the top with the eight partitions merged in, and the
                                sensor as an empty cell
``gds/hiz_partition.gds``       the partition alone, its four SRAMs as empty cells
``lef/hiz.lef``                 the top's abstract, with ``VDD``, ``VSS`` and ``VDD_SNS``
                                pins
``lef/hiz_partition.lef``       the partition's abstract, as the top reads it
``lib/hiz_{ss,tt,ff}.lib``      the top in functional mode, with the partitions and the
                                sensor read by their views, one corner a session
``lib/hiz_partition_*.lib``     the partition at SS, TT and FF
``netlist/*.v``                 final netlists of both levels
``netlist/*_pwr.v``             the same with supply connections, for LVS, with taps,
                                decaps and fillers
``spef/*.spef``                 the one extracted corner of each level
``sdc/*_{ss,tt,ff}.sdc``        the top's ``func`` and ``shift`` constraints and the
                                partition's, stand-alone, one file a corner
``sensor/*``                    the sensor's LEF, Liberty and model, as in ``views/``
==============================  ==========================================================

The signed constraints in ``constraints/`` count every port budget from the register
clock pin nearest the mean clock arrival, which ``at_mean_arrival`` in the sign-off
tool's ``sdc.tcl`` picks in the timing session. The hand-off files need nothing
outside themselves: ``scripts/handoff_sdc.tcl`` reads the signed constraints on the
final database and SPEF of the level, one corner a session, and writes them again with
the picked register as a literal ``-reference_pin``. The pick differs by corner, so
there is one file for each level, mode and corner. The check times every port group
(each target of ``set_input_delay`` and ``set_output_delay``) at setup and hold with the
signed and the stand-alone file, and fails unless they agree within 0.5 ps. In shift
mode ``scan_en`` is held at 1, and OpenSTA passes no clock through a clock gate whose
``SE`` is held, so the pick leaves out the gated registers there and differs from the
sign-off tool's by a few picoseconds. Each shift file's header names the sign-off
tool's register and that difference.

The timing views carry ``voltage_map`` entries at the corner's voltage, ``pg_pin``
groups for ``VDD`` and ``VSS`` (and ``VDD_SNS``, the sensor's own supply, in the top's
views), and a ``related_power_pin`` and ``related_ground_pin`` on every signal pin.
``scripts/handoff_liberty.py`` takes each port's supply from the cells on its net in
the final netlists. Every port of both levels reaches only cells on ``VDD`` and
``VSS``. No port reaches the sensor, so no signal pin is related to ``VDD_SNS``. The
abstracts carry no antenna values.

The target stops with a message when an input is missing, when a level's final
database is older than its floorplan, when a stage's database was not made from the
present database of the stage before it, or when the top was built on another
partition layout or other partition views. It runs no flow stage. It keeps to 4
threads (``HANDOFF_THREADS``), one OpenROAD session at a time. With 3 threads on the
release 1.0 databases it took 13 minutes 50 seconds, of which the 24 sessions of the
constraint files took about 13, and on the release 1.1 build 15.5 minutes beside the
top's sign-off. The check step reads the views of each corner in
``sta`` and fails on any warning or on a signal pin without a related supply, holds the
abstracts to the netlists' ports and supplies, and prints the views'
clock-to-output and setup arcs beside the matching paths of ``make flat-timing``, or
says "not compared" when those reports are missing or older than the layouts.

=====================================  ========================================================
Command                                Result
=====================================  ========================================================
``make handoff``                       every view, checked, and the manifest
``make handoff-top``                   the top's own files alone (abstract, netlists, SPEF,
                                       constraints, sensor views), with no manifest
``make handoff-top-trial``             the same into ``build/handoff/work/trial`` from a final
                                       database that a new run is replacing
``make handoff-bad``                   each check run on a bad input from ``tests/cases``, which
                                       succeeds only when every check fails
=====================================  ========================================================

The flow does not record the commit that made a final database. Name it on the command
line, as in ``make handoff HANDOFF_TOP_RUN=909f0ca HANDOFF_PARTITION_RUN=a734267``, and
the manifest gives it beside each file.
