Floorplan
=========

Partition
---------

The top places eight copies of one ``hiz_partition`` outline. The four
``fakeram_256x64`` SRAMs stand in the corners, two at the west edge and two at the
east edge, with their pins facing the logic in the middle. Every signal pin is on the
north edge, which faces the central band of the top. The north row of the top is the
same outline mirrored about X, so its pins face the band from above.

==================  ========================  ==========================================
Item                Value                     Note
==================  ========================  ==========================================
die                 136.674 x 115.83 um       aspect ratio 1.18:1
core                135.594 x 114.75 um       0.54 um margin on every side
core area           15,559 um2
rows                425 rows of 2,511 sites   ``asap7sc7p5t``, 0.27 x 0.054 um
routing             M1 to M6                  supply pins on M6
==================  ========================  ==========================================

Outline
~~~~~~~

The outline is the limits' (at most 15,831 um2 of die): 53% utilization of the cell,
tap and SRAM area that global routing measured in run ``a734267`` (8,230.1 um2), at
aspect 1.18, gives a core of 135.594 x 114.75 um. The placed partition of the runs in
``partition_outline.rst`` fills 51.2% of it. The derivation that first sized the
outline follows; it used the plan's allowance for growth, which the measured area
replaced.

The first outline was sized from the synthesized netlist so that cells, taps and SRAMs fill
53% of the core once the block is routed. The figures below come from the synthesis
of the RTL as committed with ``UPDATE_ENTRIES`` = 32 (``reports/synth_stat.txt`` and
``reports/floorplan_area.txt`` in the build folder), with cell areas taken from the LEF
sizes as the sign-off count does.

==============================================  ==========  =======================
Contribution                                    Area (um2)  Source
==============================================  ==========  =======================
synthesized standard cells (40,959 cells)       4,729       synthesis
scan flops, 3,702 x (0.3645 - 0.2916)           + 270       SDFHx1 against DFFHQNx1
repair and clock tree, 14% of the scan netlist  + 700       allowance, see below
taps and end caps (1,906 cells)                 52          floorplan
four SRAMs, 4 x 16.72 x 42                      2,809       LEF
total at routing                                8,560
core at 53%                                     16,151
==============================================  ==========  =======================

The 14% allowance covers placement repair, the clock tree, hold buffers on the SRAM
inputs (about five for each of their 296 inputs, for the 50 ps hold that the fakeram
view asks at every corner) and the hold buffers of the scan chain. The core is rounded
up to whole rows and sites, 16,199 um2, which puts the expected utilization at routing
at 52.8%. The flow measured this growth so far (``reports/*_area.txt``):

============================  ==========  ==============  ===========
Stage                         Cells       Cell area       Utilization
============================  ==========  ==============  ===========
floorplan, scan flops in      40,959      4,999 um2       48.5%
placement                     41,115      5,065 um2       48.9%
clock tree and hold repair    43,284      5,326 um2       50.5%
============================  ==========  ==============  ===========

The shape follows the top. With four partitions to a row, 12 um channels and a
central band about 60 um tall, the top is 2:1 when a partition is about 21 um wider
than it is tall: ``4 W + 36 = 2 (2 H + 60)``. Solving ``W x H`` = 16,151 um2 with
``W = H + 21`` gives the core above. Its height leaves a 33 um gap between the two
SRAMs of each side for cells and routing.

SRAMs
~~~~~

The SRAMs are found by their master, sorted by instance name and placed in this order:

=====================  ===============  ===========  ====================================
Instance (bank)        Corner           Orientation  Lower left (um)
=====================  ===============  ===========  ====================================
``g_bank[0]`` SRAM     south-west       MY           (0.54, 0.576)
``g_bank[1]`` SRAM     north-west       MY           (0.54, 75.696)
``g_bank[2]`` SRAM     south-east       R0           (122.06, 0.576)
``g_bank[3]`` SRAM     north-east       R0           (122.06, 75.696)
=====================  ===============  ===========  ====================================

The fakeram pins are all on the west edge of the macro, on M4, 0.288 um apart. The
west pair is mirrored about the Y axis so that its pins face east. Each SRAM stands on
a multiple of the 0.048 um M4 pitch, which puts its pins on the M4 tracks, so it lies
up to 0.048 um inside the south or north edge of the core. Rows are cut 2 um around
every SRAM, which keeps cells out of the pin access area. Because the SRAMs are flush
with the core, no short row is left between an SRAM and the core edge.

Taps
~~~~

``TAPCELL_ASAP7_75t_L`` is placed every 25 um along each row and as an end cap at
every row end, including the ends at the SRAM keep-outs. The kit allows 30 um from any
cell to a tap along both wells.

Pins
~~~~

Every signal pin is on M5 at the north edge, 0.024 um wide and 0.168 um long, on an
M5 track that keeps 0.06 um from the M5 supply straps, so that the router can leave
the pin straight down on its layer. The pins stay between the SRAM columns, 2 um in
from them, and run west to east in five groups in the order of the top's band: the
return crossbar is at the west end of the band, the verdict gather and the output
queue at the east end.

=====  ============================================================  =====
Group  Pins, west to east (buses from bit 0)                         Count
=====  ============================================================  =====
1      ``update_valid``, ``update_addr``, ``update_zmin``,           41
       ``update_zmax``, ``update_ready``
2      ``clk``, ``rst_n``                                            2
3      ``query_valid``, ``query_op``, ``query_we``, ``query_addr``,  42
       ``query_tmin``, ``query_tmax``
4      ``verdict_valid``, ``verdict_code``, ``hold``, ``busy``       5
5      ``scan_en``, ``scan_in``, ``scan_out``                        3
=====  ============================================================  =====

Each group gets a stretch of the edge in proportion to its pin count, 2 um apart, and
its pins are spread evenly over it, about 1.0 um apart. The pins run from x = 19.7 um
(``update_valid``) to x = 119.6 um (``scan_out``), with ``clk`` at x = 62.7 um.

Power grid
~~~~~~~~~~

=========  ==========  =============  ===========  ==========================================
Layer      Width (um)  Pitch (um)     Direction    Use
=========  ==========  =============  ===========  ==========================================
M1, M2     0.018       0.54           horizontal   rails along the rows
M5         0.12        10.8 per pair  vertical     straps, VSS and VDD 0.072 um apart
M6         0.288       4.32 per pair  horizontal   straps, VSS and VDD 0.096 um apart, pins
=========  ==========  =============  ===========  ==========================================

The M6 straps are the supply pins of the partition. The top crosses them with its M7
straps. The SRAM supply pins are M4 bars across the whole macro, so each SRAM gets M5
straps of its own at the same pitch, which join the M4 bars below and the M6 straps
above. The partition may drop 1% of VDD (6.3 mV at SS), and the top the other 2%.

Each M5 strap reaches the M2 rails through a stack of vias at every rail it crosses,
and those stacks take M3 and M4 tracks. The first grid had an M5 pair every 2.16 um,
and detailed routing of the partition on it did not converge (68,321 violations at
80% of the first pass, after 36 minutes). The pitch is now 10.8 um. The rails then
carry the cell current at most 5.4 um to a strap. With about 1 uA per um of rail
(36.6 mW over the core at 0.63 V) and the M1 and M2 rails in parallel at about
28 ohm per um, that adds about 0.4 mV of drop, against the 6.3 mV allowed.

An estimate on the placed database of the first grid, with OpenROAD's
``analyze_power_grid`` fed over all the M6 straps, gave a worst drop of 1.3 mV
(0.21%) on VDD and 1.6 mV (0.25%) on VSS. Its power was 36.6 mW at SS from ``report_power`` with an input activity of 0.2,
no clock tree and the estimated wires, of which 11.4 mW is the four SRAMs' Liberty
power. Sign-off's drop check, on the routed block with the workload's activity, is
the one that counts.

Port budgets
~~~~~~~~~~~~

The top drives every partition input from a register and captures every partition
output in a register in the central band. The budgets count from the partition's mean
clock arrival. Each covers what the top needs at its pin group, worst over the eight
partitions and over the SS and FF corners, with at least 10 ps to spare, rounded to 10
ps, and is never below the first plan's 300 ps before an input and 500 ps after an
output (``constraints/hiz_partition_func.sdc``). A minimum input delay is the earliest
that the top changes the pin after the mean, and a minimum output delay is minus the
time for which the top needs the output held after it.

``make budgets`` (``scripts/boundary_budgets.tcl``) measures the top's side on a top
database, in each mode at SS and at FF, one session each. It reads the budgets from the
partition's signed constraints, so that the top is held to the numbers that the
partition is signed off against, and it fails when a budget does not cover the top. A
partition's mean clock arrival is taken as the arrival at its ``clk`` pin plus the
midpoint of the view's shortest and longest clock tree paths at that corner. For an
input the figure is the latest (setup) or earliest (hold) arrival at the pin after that
mean. For an output it is the part of the period that the top uses after the pin
(setup), or the time for which the top needs the data held after the mean (hold).
``scan_out`` is captured at the top by a lockup latch that is open while the clock is
low, so its setup figure counts to the latch's closing edge, the rising edge one
period after the launch, from which its output delay counts: data that arrives after
the opening edge passes through the latch, and the top times the borrowed time on the
latch's own output paths. ``make budgets-bad`` shows the script stopping on a delay
line that it cannot read and failing a verdict hold budget of 0 ps.

The budgets were restated from the routed and extracted top of release 1.0 (commit
``02eeed3``, partition run S's views). The table gives the top's need at SS and FF and
the old and new budgets, in ps.

================  =====  =========  =========  ======  ======  ==================================
Group             Side   Top, SS    Top, FF    Old     New     Worst pin (SS)
================  =====  =========  =========  ======  ======  ==================================
query             setup  202.1      91.0       300     300     ``u_partition_1/query_op``
query             hold   20.2       -1.7       20      -20     ``u_partition_6/query_we``
update_valid      setup  338.5      198.0      360     360     ``u_partition_4/update_valid``
update_valid      hold   70.3       32.7       20      10      ``u_partition_1/update_valid``
update address    setup  434.8      289.6      460     460     ``u_partition_7/update_zmax[11]``
and depths
update address    hold   34.1       11.3       20      -20     ``u_partition_1/update_zmin[6]``
and depths
``rst_n``         setup  357.0      241.6      360     390     ``u_partition_3/rst_n``
``scan_in``       setup  350.2      293.3      380     380     ``u_partition_2/scan_in``
``scan_in``       hold   39.1       19.8       20      -10     ``u_partition_5/scan_in`` (FF)
verdict           setup  187.9      144.5      500     500     ``u_partition_3/verdict_code[1]``
verdict           hold   22.1       14.8       0       40      ``u_partition_2/verdict_code[1]``
update_ready      setup  668.1      424.1      730     730     ``u_partition_3/update_ready``
status            setup  394.6      279.4      500     500     ``u_partition_3/hold``
``scan_out``      setup  288.7      180.3      500     500     ``u_partition_0/scan_out``
================  =====  =========  =========  ======  ======  ==================================

Four budgets were changed again after trial 11 of the top, built with the new clock
stage on partition run T's views, which missed them at its final database: its reset
register is clocked later and needed 377.9 ps before ``rst_n`` at SS (budget 370, now
390), and at FF it changed the depths 0.6 ps before the mean (budget 0, now -20),
``update_valid`` 25.7 ps after it (budget 20, now 10) and ``scan_in`` 5.0 ps after it
(budget 0, now -10). The groups that the table leaves out had at least 20 ps to spare on
both sides. At FF
the top changes ``query_we`` 1.7 ps before the partition's mean and the depths 11.3
ps after it, which the old 20 ps minimum did not cover, and the verdict outputs need
the partition's data held 22.1 ps after the mean at SS. The old ``rst_n`` budget
covered the top by 3.0 ps. In shift mode the top's own 2,500 ps ``scan_in`` budget and
its wire to the partition pin reach 2,628.3 ps at SS, so the partition's shift budget
for ``scan_in`` is 2,650 ps, and the shift mode takes the functional minimum delays.
Against the latch's opening edge ``scan_out`` would need 760.4 ps.

On the routed and extracted top of the release 1.1 build (commit ``f775f97``, ``make
budgets-final``) the top meets every budget of the table's New column in both modes at
SS and FF. The measured need in functional mode, in ps, worst over the eight
partitions:

================  =====  =========  =========  ======  =======================================
Group             Side   Top, SS    Top, FF    Budget  Least margin
================  =====  =========  =========  ======  =======================================
query             setup  163.6      72.0       300     136.4 (SS)
query             hold   6.5        -9.7       -20     10.3 (FF, ``u_partition_5/query_tmax[9]``)
update_valid      hold   41.1       14.5       10      4.5 (FF, ``u_partition_1/update_valid``)
update address    hold   12.8       -4.1       -20     15.9 (FF, ``u_partition_5/update_zmin[1]``)
and depths
``rst_n``         setup  338.9      239.5      390     51.1 (SS, ``u_partition_0/rst_n``)
``scan_in``       hold   26.0       5.8        -10     15.8 (FF, ``u_partition_5/scan_in``)
verdict           hold   -1.3       1.9        40      38.1 (FF)
``scan_out``      setup  281.3      176.1      500     218.7 (SS, to the latch's closing edge)
================  =====  =========  =========  ======  =======================================

The rows left out had more margin at both corners. ``update_valid``'s hold, 4.5 ps at
FF, is the budget closest to being missed.

The new budgets leave the partition 610 ps for ``update_valid``, 580 ps for ``rst_n``
and 510 ps for the update address and depths, after the 30 ps of uncertainty, and the
``update_ready`` budget leaves it 240 ps from its mean clock arrival to the pin. The
partition must hold the verdict outputs 40 ps after its mean clock and tolerate query
inputs and depths that change 20 ps before it.

Top level
---------

The top ``hiz`` places the eight partitions in two rows of four that face a
central band. The band holds the top's own logic and the droop sensor, and every
wide interface enters from the south edge. The floorplan follows the data: a raster
word enters from the south, is split into four tiles in the band, reaches the
partitions of both rows on their band-facing edges, and leaves again from the band
to the south edge, while depth returns enter at the west end of the south edge.

::

            north: scan ports, rst_n, clk, scan_en
    +--------+  +--------+  +--------+  +--------+
    |   P4   |  |   P5   |  |   P6   |  |   P7   |   mirrored about X
    +--------+  +--------+  +--------+  +--------+
    |  return ingress  |[sensor]|  output queue  |   band
    +--------+  +--------+  +--------+  +--------+
    |   P0   |  |   P1   |  |   P2   |  |   P3   |
    +--------+  +--------+  +--------+  +--------+
       depth0 depth1 | raster | pixel | alarm_droop

Partition ``p`` stands in row ``p / 4`` and column ``p % 4``. The south row is
placed as drawn (R0). The north row is mirrored about the X axis (MX), so that the
signal pins, which lie on the north edge of the partition's outline, face the band
in both rows. The flow finds the partitions by their master and takes each copy's
index from the last number in its instance name.

Sizes
~~~~~

Every size is derived from the partition's abstract LEF and the sensor's LEF when
the floorplan is built, so a new partition outline moves the whole plan. The
partitions sit on a grid of 1.728 um across and 4.32 um up, which is a whole number
of sites, rows and routing tracks on every layer, so every copy sees the same
tracks.

================================  =========================================================
Size                              Rule
================================  =========================================================
Column pitch                      partition width plus 8.64 um, rounded up to 1.728 um
Channel between columns           column pitch less the partition width (at most 12 um)
Band height                       sensor height plus twice the 4 um keep-out, rounded up to
                                  4.32 um: 36 + 8 = 44, so 47.52 um, measured from the first
                                  grid line above the south row
West and east margins             5.184 um
South margin                      4.32 um, without rows
North margin                      4.32 um or more, after rounding the die to 4.32 um
Rows                              in the band only, 0.54 um from the partitions
================================  =========================================================

The sensor sets the band's height. The top's own cells need far less: the placed
run under Results has 2,603 um2 of cells against about 27,900 um2 of rows in the
band alone. Routing does not need more either. A vertical cut through the sensor
crosses 47.5 um of band, which holds about 990 M4 tracks and 740 M6 tracks over the
sensor (M4 is free there, and M6 between the sensor's own straps), against the
raster word and the query and update buses of one half of the unit, about 600 nets.

With the released partition outline of 136.674 x 115.83 um, the floorplan comes out as
follows. The figures are those that the final targets check measured on the routed top
of the release 1.1 build (commit ``f775f97``, ``make top-check-final``).

==========================  ================================
Figure                      Value
==========================  ================================
Channel                     10.206 um
Band between the rows       120.15 to 168.48 um (48.33 um)
Die                         589.248 x 289.44 um
Aspect                      2.036
Sensor with its keep-out    y 122.72 to 166.72 um, centred at x 293.664 um
==========================  ================================

Sensor and keep-out
~~~~~~~~~~~~~~~~~~~

The sensor stands in the band under the channel between columns 1 and 2, which is
the hot spot between the partition rows. Its origin is on the M4 and M5 track grid,
so its pins are on track. A 4 um keep-out surrounds it: a placement blockage and
routing obstructions on M1, M2 and M3. The rows are cut back a further 0.54 um,
because the row cutter rounds to whole sites, so that no row end or tap lies inside
the keep-out. The top's signals can pass over the sensor on M4 and above.

The sensor's signal pins are on M4 at its east edge, which faces the output queue
and the path of the registered alarm to ``alarm_droop`` at the east end of the
south edge. Its supply pins are M5 stripes across the body.

Pins
~~~~

Every signal pin is an M7 stub at the die edge, so that a port net can run straight
over a partition row, on the one layer that the partitions leave free.

The south edge holds the wide interfaces in the spine's order, west to east, each
bus with its bits ascending. The 661 pins are spread at one pitch (0.832 um with
today's outline, a whole number of M7 tracks) centred under the sensor, so the depth
returns come in over P0, the raster input over P1 and P2, and the pixel output and
the alarm over P2 and P3.

========  ==================================================================
Edge      Pins, west to east
========  ==================================================================
south     ``depth0_valid``, ``depth0_data``, ``depth0_credit``,
          ``depth1_valid``, ``depth1_data``, ``depth1_credit``,
          ``raster_valid``, ``raster_data``, ``raster_ready``,
          ``pixel_valid``, ``pixel_data``, ``pixel_ready``, ``alarm_droop``
north     ``scan_in[0]``, ``scan_out[0]``, ``scan_in[4]``, ``scan_out[4]`` above
          column 0, the same for columns 1, 2 and 3, and ``rst_n``, ``clk``,
          ``scan_en`` above the channel between columns 1 and 2
========  ==================================================================

The clock enters at the north edge above the middle channel and reaches the band at
the centre of the tree's sinks, on the edge that carries no wide port. ``rst_n`` and
``scan_en`` enter beside it. Each scan chain starts in one partition (see Scan), and
its two pins stand above that partition's column.

Routing layers
~~~~~~~~~~~~~~

The partitions route on M1 to M6. The top routes signals on M2 to M7 and clocks on
M4 to M7. M8 and M9 carry only the supply mesh. Global routing at the top is given M8
as well, with no capacity on it, because with M7 as its top layer the global router
kept M7 over the partitions closed and sent the south-edge port nets round them (flow
chapter, Routing; ``runs/top_ports.rst``).

Power grid
~~~~~~~~~~

VDD and VSS come from a bump array on M9. A VDD and a VSS bump alternate in a
checkerboard with a pitch of 30 um across and 32 um up, centred on the sensor, with
16 um pads. A bump's pin is the part of its net's M9 straps under the pad, and the
flow writes three feed points on each of those straps to
``build/hiz/power_sources.toml`` for the sign-off configuration.

=====  ==========================  ==========  ======  ========================
Layer  Use                         Width (um)  Pitch   Nets
=====  ==========================  ==========  ======  ========================
M1/M2  rails in the band           0.018       0.54    VDD, VSS
M5     straps                      0.12        2.16    VDD, VSS
M6     straps                      0.288       4.32    VDD, VSS
M7     straps over the whole die,  0.544       10.8    VDD, VSS
       crossing the partitions'
       M6 supply pins
M8     mesh                        1.6         5.2     VDD, VSS
M9     mesh and bumps              1.6         5.2     VDD, VSS
=====  ==========================  ==========  ======  ========================

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9
a cut pitch of 0.114 um, because the default arrays break the cut spacing rules.
The M8 and M9 straps are 1.0 um apart, the spacing that the technology asks of wide
parallel wires, so the mesh covers 62% of each layer.

The sensor's supply ``VDD_SNS`` has its own strap stack over the sensor, from its
M5 pins through M6 to M9, where the centre bump of the array feeds it. VDD_SNS and
VSS alternate on each layer of that stack. The core grid stops at the keep-out on
M6 to M9, so no VDD strap meets the stack. VSS is one net in metal: the core's M5
straps pass over the sensor, and the stack's M6 VSS straps join them there.
``check_power_grid`` finds every shape of VDD, VSS and VDD_SNS connected.

The top's share of the static drop is 2% on VDD and 2% on VDD_SNS, since the
partition keeps 1% of the 3% on VDD. The grid has not yet been judged by the
sign-off drop analysis, which needs the workload's power. OpenROAD's own analysis
(``analyze_power_grid`` at TT, fed at the bump pins, with each partition drawing an
assumed 30 mW, the top's cells 11.1 mW from a vectorless power report and the
sensor 1.5 mW) gave these drops, which are estimates:

=========  ================  ==========================
Net        Worst drop        Where
=========  ================  ==========================
VDD        7.5 mV (1.07%)    supply pins of P2
VSS        7.8 mV (1.11%)    the sensor's VSS pins
VDD_SNS    0.8 mV (0.11%)    the sensor's VDD_SNS pins
=========  ================  ==========================

The M8 and M9 resistances for that analysis were set to 8.4e-3 and 8.9e-3 kohm/um,
because the platform gives those layers none.

Clock
~~~~~

The clock tree is built from LVT buffers on M4 to M7 (``flow/hiz/clock.tcl`` and
``flow/hiz/clock_blocks.tcl``):

- A binary trunk of BUFx16f buffers runs from a root in the band below the clock
  port to the band's centre, its two halves and a tap in each quarter of the band.
  Each quarter is one partition column wide.
- Below each tap, one stage feeds the quarter's free registers and the sensor, and
  the tree builder buffers its net. A second stage feeds the quarter's clock gates,
  and the tree builder buffers each gated net below them.
- The tap also feeds the ``clk`` pins of the two partitions of its column, each
  through a BUFx16f of its own beside the pin, so that its edge is sharp at every
  corner. A path between a partition and the band registers beside it therefore
  shares the clock path from the port down to that tap.
- Every leaf wider than the cluster diameter (40 um) is split into copies of its
  buffer, fed from the same net, one for each slice of its registers. The tree
  builder had left leaves of up to 130 um along the band in trial 6, and one of the
  skid register's leaves gave 103.8 ps of clock slew at TT (at most 60). On trial 6's
  clock-tree database the split took the worst register clock slew at SS on
  placement estimates from 106.8 to 65.5 ps (98 leaves split, a trial session). In
  trial 7 the stage split 116 leaves, and sign-off measured 49.3 ps at TT. Trial 7
  cut each leaf into slices of equal count; the stage now cuts where a slice would
  pass the diameter, so that a far register gets a slice of its own, which has not
  yet run at the top.
- The gated branches are balanced against each other: each gate whose registers
  are clocked more than 15 ps before the latest branch's gets delay buffers ahead of
  its clock pin, and the free-register stages are delayed to the gated registers'
  mean arrival.
- Whichever side is early is then delayed below the taps: the top's two stages of
  every quarter, or each partition's own buffer, until the top's registers are
  clocked when the partitions' registers are on average: the partitions' mean pin
  arrival plus the midpoint of the SS view's rising minimum and maximum clock tree
  paths, the mean that the port budgets count from. Until commit ``329f6ef`` the
  target was the latest pin plus the maximum path, the partitions' latest register,
  and trial 6 was built so.

The earlier tree (run ``909f0ca``) fed the partitions from a buffer beside the clock
port, apart from the trunk, and delayed both sides to about 645 ps at SS. A boundary
path then shared almost none of its clock path, and the 5% early and late derates
acted on all of it, about 60 ps of pessimism in setup and in hold. Feeding the
partitions from the taps leaves the trunk common. The partition's own insertion
delay (about 305 ps at SS in run ``a734267``) stays outside the common path, so it
sets the remaining pessimism. The stock tree, with the partitions and the sensor as
macro sinks, balanced them and the clock gates against the registers with branches
of up to 23 delay buffers; the runs that led to the trunk are in the ``top_clock``
run record.

Port registers
~~~~~~~~~~~~~~

Every port register of the top sits in the band, and the pin wires cross the south
partitions on M7, which the partitions leave free. The floorplan has no row outside
the band, so neither the placer nor a repair can put a cell there, and the flow
moves every buffer that a repair places at a pin onto the nearest band row before
legalising (``pull_into_rows``).

The other choice was a strip of rows along the south edge with a clock branch of
its own. It was not taken, because that branch would be about 120 um from the
trunk, with its own insertion delay and skew against the band, and a port register
there talks to the band across the same 120 um anyway. In the band, the port
registers hang on the same taps as the logic that they feed.

==============================  ======================  =============================
Figure                          South strip             Band (chosen)
==============================  ======================  =============================
Pin to register wire (M7)       about 5 um              about 125 um (P0 to P3)
Register to logic wire          about 125 um            a few um
Clock branch                    own branch, 120 um      tap of the column
Pin wire delay, SS (estimate)   under 5 ps              about 20 ps, unbuffered M7
==============================  ======================  =============================

The input budgets leave each port register between 420 ps (depth returns) and 570 ps
(raster input) from the pin at SS, after the 30 ps of setup uncertainty (each budget
counts from the mean clock arrival), so the M7 wire of about 125 um (about
1.6 kohm and 20 fF with the platform's M7 resistance and capacitance) costs little. In run ``909f0ca`` soft blockages left the rows
in the margins, and the depth channels' arrival registers were placed at the south
edge, 120 um from their leaf buffer, with a clock slew of 653 ps and a port skew of
125 ps. Every port register must have a clock slew within 60 ps at TT and a port
skew within 50 ps, and hold at FF must be met without chains of delay buffers.

Scan
~~~~

The top's flip-flops become scan flip-flops at the floorplan stage, except the two
stages of the reset synchronizer. After global placement they are split into eight
equal shares: four columns west to east, and in each column a south half for the
partition of the south row and a north half for its partner. Chain ``p`` runs from
``scan_in[p]`` through partition ``p`` and then through its share to
``scan_out[p]``, so that each partition's ``scan_in`` pin stays on its port as in the
RTL. The procedure is ``stitch_top_scan_chains`` in ``flow/hiz/scan.tcl``.

Constraints
~~~~~~~~~~~

``constraints/hiz_func.sdc`` and ``constraints/hiz_shift.sdc`` hold the two modes.
Both count every port budget from the mean clock arrival at the registers.

=====================================  ==========  ==========  =========================
Ports                                  func (ps)   shift (ps)  Note
=====================================  ==========  ==========  =========================
``raster_*``                           400         2500        input and output
``depth*``                             550         2500        input and output
``pixel_*``                            450         2500        input and output
``alarm_droop``                        500         2500        output
``scan_in``, ``scan_out``              500         2500
``scan_en``                            200         2500        held by case analysis
``rst_n``                              1000        1000        ``set_max_delay``
=====================================  ==========  ==========  =========================

Every minimum delay is 0. ``scan_en`` is held at 0 in ``func`` and at 1 in
``shift``. The placement flow frees it while it repairs slew and capacitance, so
that its tree is buffered, and when it reports ``shift``. Its small input delay in
``func`` leaves 800 ps for that tree, which reaches every flip-flop and partition on
the die, in a session that frees it. ``rst_n`` is asynchronous:
its paths to the synchronizer are bounded by ``set_max_delay -ignore_clock_latency``
and have no hold check. Each exception carries its reason in the file.

Building
~~~~~~~~

The top's stages read ``flow/hiz/setup.tcl``, ``floorplan.tcl``, ``pdn.tcl`` and
``clock.tcl`` and the shared stage scripts in ``flow/lib``. The partition's views
must be built first, into ``build/hiz_partition/views``.

Results
~~~~~~~

The figures are those of the release 1.1 build's top (``make signoff`` from an empty
build folder at commit ``f775f97``; the final targets check on its routed database).
Timing at placement is at SS with ideal clocks, 5% derates and the 30 ps uncertainty.

========================================  ==============================================
Figure                                    Value
========================================  ==============================================
Top cells after synthesis                 14,636, partitions and sensor as black boxes
Top cells after placement and repair      16,621 (2,923.7 um2, 5.6% SLVT), and taps of
                                          76.2 um2
Top's own cells, routed                   20,061 without fill, 4.9% SLVT
Die                                       589.248 x 289.44 um, aspect 2.036
Channels                                  10.206 um
``func`` at SS after placement            WNS -5.8 ps, TNS -6.0 ps, hold +38.5 ps
``shift`` at SS after placement           WNS +844.7 ps
Run time                                  synthesis 15 s, placement 168 s
========================================  ==============================================

The worst ``func`` path after placement ran from the reset synchronizer to
``pixel_valid`` (-5.8 ps), with the output queue's send pointer copies to
``pixel_data`` next (``send_copy[5]`` to ``pixel_data[193]``, -0.3 ps). After the clock
tree the functional mode met setup by 4.8 ps. The routed figures are in the top's run record and in the README.
