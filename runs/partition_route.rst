Partition routing
=================

First attempt: dense M5 grid
----------------------------

The first routing run took the clock-tree database of commit ``cd5fae6`` (placement
density 0.65, M5 supply pairs every 2.16 um) through global routing with the
platform's capacity adjustment of 0.25 on M2 to M6. Global routing still had
overflow after 22 extra iterations of about 40 s each, and was stopped. A probe with
three iterations and an adjustment of 0.10 routed with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              413775        181015           43.75%             0 /  0 /  0
   M3              516540        238222           46.12%             0 /  0 /  0
   M4              397470        142739           35.91%             0 /  0 /  0
   M5              391624        116763           29.82%             0 /  0 /  0
   M6              331938         70354           21.19%             0 /  0 /  0

With 0.10, the global-route stage repaired setup from -99.1 ps to +0.3 ps and hold
to +10.0 ps, but after the incremental reroute it reported -44.8 ps (TNS -1,337 ps)
and hold +5.2 ps at SS. The worst paths run from the query address of stage 0
(``u_pipeline.s0_addr``) through the table match to ``u_pipeline.s1_pending``, 21 to
24 levels.

Detailed routing on that database did not converge:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 25024 violations.
       elapsed time = 00:05:30, memory = 10523.88 (MB).
       Completing 60% with 47780 violations.
       elapsed time = 00:21:56, memory = 12832.97 (MB).
       Completing 80% with 68321 violations.
       elapsed time = 00:36:19, memory = 15265.17 (MB).

It was stopped after 52 minutes, still in its first pass.

Cause and fix
~~~~~~~~~~~~~

The layout picture of the placement (``hiz_partition_place.png``) shows the cells
packed into a disc in the middle of the core at the placement density of 0.65, with
the corners empty, while the average utilization is 50%. Each M5 supply strap also
drops a stack of vias to the M2 rails at every rail it crosses, and with a pair of
straps every 2.16 um those stacks cut the M3 and M4 tracks all over the core. The
global router's capacity model counts the stacks only as blockages, so the 0.10
adjustment hid them from it while the detailed router met them at every pin.

Two changes went into the next run. The M5 pitch is now 10.8 um (the floorplan
chapter gives the drop estimate), and the placement density is 0.55, near the
utilization, so the placer spreads the cells over the core. A trial placement at
0.55 alone, with the dense grid, still overflowed at an adjustment of 0.25, so the
grid is the larger cause.

Second run: sparse M5 grid
--------------------------

On the sparse grid, three rounds of global routing at the platform's 0.25 still left
39 overflowing edges on M4 to M6, in single cells of the grid, while 0.15 left none,
so the partition keeps 0.15 back on M2 to M6. The global-route stage then ended with
no overflow and met setup at SS:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              405728        208186           51.31%             0 /  0 /  0
   M3              523497        269534           51.49%             0 /  0 /  0
   M4              406999        154486           37.96%             0 /  0 /  0
   M5              438852        122405           27.89%             0 /  0 /  0
   M6              293544         59314           20.21%             0 /  0 /  0

   mode func        wns 0.9   tns 0.0   hold_wns 7.3
   mode shift       wns 1513.2          hold_wns 7.3

==========================  ==============  =================
Figure                      Dense grid      Sparse grid
==========================  ==============  =================
M5 pitch (um)               2.16            10.8
Placement density           0.65            0.55
Placed WNS, func SS (ps)    -3.0            -3.8
Clock tree WNS / hold (ps)  -5.3 / 7.5      +0.4 / 8.7
Global route adjustment     0.10            0.15
Global route overflow       0               0
Global route WNS / TNS      -44.8 / -1,337  +0.9 / 0
Global route hold (ps)      5.2             7.3
Detailed route, pass 1      stopped, 68k    39,592 (33 min)
Detailed route, pass 2      not run         21,090 (70 min)
==========================  ==============  =================

Detailed routing on the sparse grid
-----------------------------------

The first pass ended with fewer violations than the dense grid's, but still tens of
thousands, mostly end-of-line keep-out, shorts and spacing on M2 and M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39592.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    734      0    702      0     66      0
   EOL                  0   1984      0   1206      0    562      0    139      0      6
   Metal Spacing      196   1257      0   2669      0   1077      0    479      0     39
   Recheck              3   1357      0    951      0    414      0    112      0     10
   Short                0   4783    336   2233     41   1149     56    486      9     58
   eolKeepOut           0   8754      0   3955      0   3013      0    720      0     36

The second pass took 70 minutes at 12 threads and left 21,090. The run then stopped
before it wrote its database: the filler step had RVT fillers only and failed on the
first LVT row (``DPL-0050 No fillers found for LVTN``), so that routing was lost. The
fill now lists every flavor, the stage saves the routed database before the fill,
and the routing stage was run again with one pass, to reach a GDS within the session.

The violation count is the real problem, and its cause is not settled yet. Global
routing saw M2 and M3 at only 51% of their tracks, so the violations come from what
its capacity model leaves out: pin access on M1 and M2 between the M2 rails, and the
local density of the placement. The next runs to try are a cell padding of one site
in placement, the platform's 0.25 adjustment with more global-routing iterations, and
a look at where the markers in ``reports/drt_drc.rpt`` cluster.

Final database and GDS
----------------------

The one-pass routing run (``make partition-route`` at commit ``34fd971``, 14 threads,
2,437 s, 19.7 GB) ended with 33,114 markers in ``reports/drt_drc.rpt`` (the router's
own count was 39,592). The ECO stage then extracted the routed database and found
setup missed by 115.7 ps at SS, but its repair stopped:

.. code-block:: text

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -115.685 | -2882.8 | -5788.6 | 264 | g_bank\[3\].u_bank.u_sram.u_ram/wd_in[33]
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout6233/Y' and
   net 'net6232' at grid (62415, 53865): found route to 1 pins, expected 24

The router's violations leave nets whose wires no longer match their global routes,
which the incremental repair cannot rebuild. To reach a GDS, the final stage and the
GDS stream were run by hand on the routed database without the ECO
(``5_3_eco.odb`` copied from ``5_2_route.odb``), so ``6_final.gds`` exists but the make
chain does not yet produce it. Timing on the extracted parasitics, one corner and
mode a session:

========  ==========  =========  ==========
Mode      Corner      WNS (ps)   Hold (ps)
========  ==========  =========  ==========
func      SS          -115.7     +24.4
func      FF          +320.4     +5.1
shift     SS          +1,509.8   +24.4
shift     FF          +1,957.0   +5.1
========  ==========  =========  ==========

TNS at func SS is -5,788.6 ps over 264 endpoints. The worst paths run from the bank
engine's ``op_select`` into the write data of bank 3's SRAM (13 levels, 1,336 ps of
arrival) and from the table's ``incoming_addr`` to ``applying_old`` (-76.5 ps); at
global route both groups met. The area report of the final stage counts the filler and
decap cells (110,928 instances), so the cell area of record stays the global-route
figure (5,368.7 um2 of cells, 50.8% with taps and SRAMs). The layout picture of the
routed partition is ``hiz_partition_route.png``.

Final database from the make chain
----------------------------------

At commit ``a734267`` the ECO stage completes on its own. It times the extracted
routed database (func, SS and FF in one session: setup -115.7 ps, hold +0.1 ps), and
its setup repair stops again at RSZ-0074 on the same net; a fresh global route in the
same session (tried, not kept) did not change that. The repair had already swapped
pins and resized cells on six nets by then, and routing those again would cost a whole
router pass over the block, so where hold is met the stage now drops those edits and
passes the routed database on unchanged. A trial that also repaired hold to the 10 ps
margin added 53 buffers at the SRAMs' write data, and its router pass stopped with
DRT-1231 (a register's D pin without an access point); the ECO stage now repairs hold
only where it is missed. ``make partition-final`` then rebuilt ``6_final.odb``, the
GDS and the four timing reports, with the same figures as the database made by hand
above, and ``make partition-views`` wrote the SS, FF and TT views from it, one corner
a session.

The partition's clock tree database is older than the last changes to
``flow/lib/cts.tcl`` (the top's trunk and gate hooks, a caught hold repair and an
optional buffer limit). None of them acts on the partition, which has no hook file,
no buffer limit and no repair error, so these runs kept that database with ``make -o
build/hiz_partition/stamps/cts`` rather than route the block again; a build from a
clean checkout builds the tree again with the current script. That the two trees are
equal rests on reading the script, not on a run.

Where the router's markers lie
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A count of ``reports/drt_drc.rpt`` by layer and by 10 um square: 5,723
end-of-line keep-out and 4,783 shorts on M2, 2,669 spacing and 2,233 shorts on M3,
and under 1,600 of any kind on M4 and above. Of the 33,114, 21,109 (64%) lie
between y = 20 and 60 um and x = 30 and 100 um, 17% of the core, between the SRAMs;
each of the 11 cells listed in the global router's congestion report
(``reports/grt_congestion.rpt``) lies there too and carries the table entries' half
clocks (``u_table.g_entry[*].u_entry.half_clk``). The columns beside the SRAMs and the
strip under the north pins are nearly clean. The cell area per 10 um square at global
route (a count over ``5_1_grt.odb``, SRAMs left out, not a committed script) is 44 to 62%
of the square all over the core, in that region as elsewhere, so the markers do not
follow the local cell density, nor the supply grid, which is the same everywhere.
What the region has more of is wiring: it lies between the two south SRAMs, whose
pins all face it on M4, and under the table's gated clock nets. The cause is still not
settled; the next runs should read the global router's usage map of that region and
try a larger capacity adjustment on M2 and M3 there, not change the grid again.

Sign-off on the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hiz_partition.toml --record`` on that database (commit
``a734267``, 4 jobs, 2,576 s) passed 19 checks: lock, size, design, bench, coverage,
mutants (90.0% and 70.0%), gatesim, equiv, rtl, structure, crossings, placement, grid,
macros, corners, parasitics, sdc, constrained and exceptions. It found:

- slack: setup -115.68 ps at func SS, on the same path as the flow's own final report
  (264 of 7,788 endpoints); hold met (+5.1 ps at FF).
- routing: 34,408 violations by the sign-off checker's count; drc: 15 of its 18 items
  failed, rules of the kit's deck such as M4 and M5 spacing, M4 bends and V3
  spacing; lvs: 1,105 shorts traced through the GDS.
- electrical: slew over 320 ps at 193 pins at SS (worst 451 ps); clocks: clock slew
  80.7 ps at TT at 11 of 3,702 register clock pins (at most 60).
- power and ir stopped on ``macro_mw.fakeram_256x64 = 0.0``, which the command does not
  accept. With that line removed (commit ``64d26fa``), ``--only power,ir`` passed both:
  16.5 mW at func TT, 11.4 mW of it the SRAMs' Liberty power (an estimate), and a
  worst static drop of 0.87% (6.1 mV). The scan flush through the routed netlist (``make scan-sim-partition``)
shifted its pattern through all 3,702 flops of the chain with the traced length and
polarity, and the floorplan targets on the final database (``make
partition-check-final``) were all met: utilization 50.8% and SLVT 14.5% of 43,696
cells, counted without the filler and decap cells.
