Partition at the outline of the limits
=======================================

The partition was rebuilt at the outline that the limits now hold, 136.674 x 115.83 um
(53% of the core for the global-route area of run ``a734267``, aspect 1.18), from the
same RTL (40,963 cells at synthesis). The placed database has 41,518 cells and 51.2%
utilization (cells, taps and SRAMs over the core). Every run below starts from that
placement unless it says otherwise, and runs at 7 threads.

Global routing
--------------

Run ``a734267`` routed globally with 0.15 kept back on M2 to M6 and no overflow, with M2
and M3 at about half of their tracks, and then left 33,114 router markers after one
pass, mostly end-of-line keep-out, shorts and spacing on M2 and M3. M2 and M3 were
given more back, so that global routing would move wires up to M4 to M6, where there
was room.

====  ==================================  ===============================  ===================
Run   Change                              Global routing                   Result
====  ==================================  ===============================  ===================
A     M2 0.5, M3 0.4, M4 to M6 0.15       50 rounds, then NDR taken off    stopped after 85
                                          nine clock roots, rounds again   minutes
B     as A, one site of padding each      the same                         stopped
      side of every cell
C     padding, M2 0.4, M3 0.3, the same   converged                        GRT-0183 (heap
      values read by the placer                                            underflow) on a
                                                                           gated clock root in
                                                                           the repair's reroute
D     clock gates moved to their          converged after 44 rounds, no    repair at global
      registers, M2 0.4, M3 0.3           overflow                         route, see below
====  ==================================  ===============================  ===================

The congestion report of run A listed the same nets in every overflowing cell of the
table: the root nets from a table entry's clock gate to the first buffer of its tree
(``clknet_0_u_table.g_entry[*].u_entry.half_clk[*]``), which carry the tree's
double-spacing rule. On the clock-tree database, 82 of the 233 such root nets were
longer than 20 um (up to 70.8 um, 4,532 um in all), because the placer leaves a clock
gate near its enable logic while the tree's root buffer stands at the centre of the
registers. Run D moves every clock gate to the centre of its registers before the tree
is built (``flow/lib/cts.tcl``).

Run D's congestion report, 0.4 on M2 and 0.3 on M3:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              260013        170240           65.47%             0 /  0 /  0
   M3              420291        283989           67.57%             0 /  0 /  0
   M4              386771        223456           57.77%             0 /  0 /  0
   M5              420137        166983           39.74%             0 /  0 /  0
   M6              280364         74009           26.40%             0 /  0 /  0

The placer's own routability loop (run C gave it the block's adjustments) saw 74 units
of overflow and inflated only 35 um2 of cells (0.66%) before it gave up ("could not
reach target"), so it does not spread the table by itself.

Small routing trials
--------------------

To judge cell padding without a whole router pass, the clock-tree database was cut to
a window of 40 x 30 um in the table (x 40 to 80 um, y 25 to 55 um, 5,116 cells, every
cell outside removed) and routed globally and in detail, one pass at 3 threads, with
0.15 on M2 to M6. The script is ``scripts/route_window.tcl``; these trials ran an earlier
copy of it with the same steps. The window has no through traffic, so only the local
figures compare, and the passes were stopped before their end.

==========================  ============================  ============================
Trial                       Markers at 60% of the pass    Markers at 80% of the pass
==========================  ============================  ============================
no padding                  2,216                         3,060
one site each side          1,812                         2,574
two sites each side         2,542                         stopped
==========================  ============================  ============================

One site of padding took 16 to 18% off the markers in the window. Two sites, which the
legaliser could only reach by pushing cells out of the window, did worse. Padding was
not kept, because global routing with it (runs B and C) was no easier.

Run E: 0.25 on M2, 0.2 on M3
----------------------------

Run D's setup repair at global route started from -250.3 ps after slew repair (1,517
endpoints under the 30 ps margin) and made no visible progress in 45 minutes, each of
its moves rerouting in a congested grid; it was stopped. Run E took the same clock-tree
database with 0.25 on M2 and 0.2 on M3 (in a second work tree, at 7 threads). Global
routing converged in 12 rounds with no overflow and 7% less demand than run D (859,152
against 918,677 units), and setup repair went from -163.1 ps to +16.6 ps.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              334347        195660           58.52%             0 /  0 /  0
   M3              466651        285207           61.12%             0 /  0 /  0
   M4              386771        183531           47.45%             0 /  0 /  0
   M5              420137        136325           32.45%             0 /  0 /  0
   M6              280364         58429           20.84%             0 /  0 /  0

The stage's last step, the reroute after hold repair and legalisation, then left 281
slew misses and setup at -307.9 ps (a clock gate's enable net of 57.3 fF with a slew of
1,037 ps). A second round of repair on that database, in a trial session, gave +10.2 ps
and hold -0.3 ps, so ``flow/lib/grt.tcl`` now repairs again after that reroute.

Run E's first router pass, on the database with the broken timing, is the first measure
of the routing changes: 9,237 markers at 30 to 50% of the pass, 17,440 at 60% and 24,906
at 80%, where it was stopped. The first pass of run ``a734267`` ended at 39,592 (its
counts part-way were not kept), so the gain is about a third, not enough for the router
to converge in reasonable time.

Where the markers sit, by cell
------------------------------

Counted by the cell under each M1 or M2 marker, the markers of run ``a734267``
(partition) and run ``909f0ca`` (top) fall on a few cell types far more than on others:

==========  ======================  ======================
Cell        Partition, markers      Top, markers
            a cell (cells)          a cell (cells)
==========  ======================  ======================
AO221x1     2.80 (700)              2.79 (900)
AO32x1      1.42 (461)              under 30 cells
ICGx2       1.06 (112)              0.27 (37)
OR5x1       0.85 (316)              0.32 (256)
AO22x1      0.74 (3,339)            0.66 (330)
SDFHx1      under 0.4               0.35 (4,339)
BUFx16f     under 0.1               0.01 (517)
==========  ======================  ======================

AO221x1 puts six signal pins in a cell 0.54 um (ten sites) wide, one site more than
AO22x1 with four, and the router met it four to eight times as often as the other
cells. It was common in the table's read-out,
where most of the partition's markers lay, and in the top's output queue and crossbars,
where most of the top's lay. AO221x1 and AO32x1 are now barred from mapping and repair
(``flow/lib/kit.tcl``). Synthesis then gives 40,882 cells (7.50E+03 um2) against 40,963
(7.48E+03 um2), with the same function.

Run H: AO221x1 and AO32x1 barred
--------------------------------

Run H rebuilt the partition from synthesis with the two cells barred, the settings of
run E and the second round of repair after the reroute (commit ``e7dec29``, 7 threads).
The global-route stage took 1,487 s:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              334147        181323           54.26%             0 /  0 /  0
   M3              466651        256014           54.86%             0 /  0 /  0
   M4              386771        168719           43.62%             0 /  0 /  0
   M5              420137        131840           31.38%             0 /  0 /  0
   M6              280364         61976           22.11%             0 /  0 /  0
   Total wirelength: 546581 um

   mode func   wns 22.5   tns 0.0   hold_wns 6.5

===========================  ============  ============
Figure                       Run E         Run H
===========================  ============  ============
cells at global route        44,074        43,486
cell area (um2)              5,433.8       5,374.6
utilization                  53.3%         52.9%
global-route demand          859,152       799,872
wire length (um)             593,340       546,581
setup at the stage's end     -307.9 ps     +22.5 ps
===========================  ============  ============

Run I: run H again from an empty build folder, routed to the end
----------------------------------------------------------------

Run I rebuilt the partition from the committed files in an empty build folder (commit
``e4a1202``, whose partition RTL, settings and scripts are those of run H, 7 threads),
and gave run H's figures exactly: 40,882 cells at synthesis, func SS -3.9 ps after
placement (298 s) and +2.6 ps after the clock tree (207 s), and at global route
(1,175 s) +22.5 ps, hold +6.5 ps, 43,486 cells, 5,374.6 um2 of cells and the congestion
table above, with 546,581 um of wire. A first global route of this run was lost because
its script was edited while it ran (flow chapter, Running the flow).

Detailed routing then ran with the router's own schedule of up to 64 passes:

.. code-block:: text

   pass 1 violations 32298   (41 minutes)
   pass 2 violations 14680   (66 minutes)
   pass 3 violations 14729   (53 minutes)
   pass 4 violations 5291    (56 minutes)
   pass 5 violations 3525

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    455      0    405      0     69      0
   EOL                  0    613      0    449      0    375      0    117      0     10
   Metal Spacing      167    412      0   1424      0    480      0    207      0     15
   Recheck              3     74      0     56      0      9      0      0      0      0
   Short                0   1066     79    820     21    578     26    209      8     19
   eolKeepOut           0   2520      0   1455      0   1889      0    596      0     54

The table is the one after the second pass. End-of-line keep-out on M2 to M4 makes up
40% of the markers there and shorts 19%. After the fourth pass the mix is alike (2,097
end-of-line keep-out, 1,286 shorts, 1,075 spacing). The fifth pass ended at 3,525, and
the sixth was under way when the session ended, so the run has no routed database and
whether the schedule converges is not known. The top's first pass in the same session ended at 10,089, and the top
converged in five passes (trial 6 in the top port record).

Run J: run I's global route, routed again
-----------------------------------------

Run J took run I's global-route database and ran the routing stage again at 8 threads
(commit ``3b7451d``, whose routing stage also writes the router's marker report after
every pass). Its first two passes ended at 32,298 and 14,680 violations, exactly run
I's counts at 7 threads, in 31.6 and about 52 minutes against 41 and 66. The run was
then stopped, since the rest of its schedule would not end within the session and
the router keeps nothing of a stopped run.

The markers after the second pass (``reports/drt_drc.rpt-1.rpt``), counted by 10 um
square, lie between x = 30 and 100 um and y = 20 and 60 um, in two columns at x = 30 to
50 um and 70 to 100 um, with up to 876 in one square. The squares east of x = 110 um
and north of y = 80 um hold few. Of the 14,680, 1,727 (12%) lie on one of the 233 nets
that carry the tree builder's double-spacing rule, every one a table entry's gated
clock root (``clknet_0_u_table.g_entry[*].u_entry.half_clk[*]``), and these nets head
the count by net with up to 50 markers each. The supply nets are on 868.

.. code-block:: text

   y \ x  20    30    40    50    60    70    80    90   100
    60    89   412   394   263   224    33    22     8     2
    50    91   580   616   154   285   700   202    99    26
    40    45   431   876   178   216   761   630   325    65
    30    24   709   454   154   228   526   449   259    70
    20    17   160   298    69   262   214   387   184    28

Trials against the markers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The trials below were judged at global routing or on the routing window of 40 x 30 um
in the table (x 40 to 80 um, y 25 to 55 um, ``scripts/route_window.tcl``, run I's
clock-tree database, one router pass at 3 threads). In the window the markers lie
all over, about two per square micron, and most are end-of-line keep-out and shorts
on M2. Each end-of-line keep-out between two line ends is reported three times (the
area and its two edges), between wires of two nets whose tips stand 26 nm apart.

==========================================  ==================  =========================
Trial                                       Markers after the   Result
                                            window's pass
==========================================  ==================  =========================
W0: as run I                                2,430               reference
W1: M1 open to signal routing               2,564               worse, 177 um on M1
W2: M2 supply rails taken out               2,457               no gain
==========================================  ==================  =========================

Trial K kept back 0.45 of M2 and 0.4 of M3 in the table region (x 30 to 100 um, y 20
to 60 um) on run I's clock-tree database, so that global routing would take through
wires up or around it. Global routing converged after 50 extra rounds with no
overflow, and moved wire up (M4 53.5%, M5 43.3%, M6 34.9% of their capacity, against
43.6%, 31.4% and 22.1% in run I), but setup before repair fell to -215.2 ps at 1,754
endpoints (run I -43.3 ps), into the SRAMs' write data, and the repair's reroute
stopped with ``GRT-0183`` (heap underflow) on a table entry's gated clock root. The
setting was taken out again.

Padding only the table's cells was tried in global placement: the 9,769 cells that
run I had placed in that region were given one site on each side with
``set_placement_padding -instances``. The global placer gave the same placement area
(5,567.66 um2, +0.88%) and the same density map within a few points, so it does not
read that padding, and the trial went no further.

Run L: the clock nets without their spacing rule
------------------------------------------------

Run L took run I's clock-tree database and global-routed it with the tree builder's
double-spacing rule taken off the 233 clock nets that carried it (commit ``fbc91b7``,
11 threads). Global routing gave run I's picture (790,955 units of demand against
799,872, no overflow, 547,164 um of wire) and ended at +30.2 ps setup and +10.1 ps hold
after its repairs. The router's passes took a fraction of their time:

==========  ===========================  ===========================
Pass        Run I/J (violations, time)   Run L (violations, time)
==========  ===========================  ===========================
1           32,298, 4 h 06 min CPU       23,424, 1 h 14 min CPU
            (31.6 min at 8 threads)      (7.4 min at 11 threads)
2           14,680 (52 min at 8)         8,912 (8.9 min at 11)
==========  ===========================  ===========================

The router then converged in twelve passes and 2,058 s in all (18.5 GB), with no
violation left:

.. code-block:: text

   pass 1 violations 23424      pass 7  violations 15
   pass 2 violations 8912       pass 8  violations 2
   pass 3 violations 8561       pass 9  violations 1
   pass 4 violations 845        pass 10 violations 1
   pass 5 violations 161        pass 11 violations 1
   pass 6 violations 29         pass 12 violations 0

A pass's CPU time does not follow the thread count (run J repeated run I's counts at
8 threads against 7), so the gain in time comes from the rule's removal. Where in the
router the rule cost that time was not examined.

ECO rounds and the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run L's routed database missed setup once extracted, so the ECO stage ran twice (the
second round, on the first round's database extracted again, was added for it in
commit ``8a9ea03``; the first round ran at commit ``596bd1d`` without the repair's
setup margin, which the second round had at 30 ps). Each round's router converged
with no violation left.

======  =============================  ==========================  =========  ======
Round   Before (func, SS and FF)       After repair, estimated     Nets       Time
======  =============================  ==========================  =========  ======
1       setup -48.0 ps (TNS -807.6),   setup +0.2, hold +1.2,      135        915 s
        hold +1.2, 130 slew misses     36 slew misses
2       setup -26.6 ps (TNS -538.4),   setup +9.9 (the repair      267        976 s
        hold +1.7, 33 slew misses      stopped at RSZ-0074),
                                       28 slew misses
======  =============================  ==========================  =========  ======

The final stage's timing, one corner and mode a session on the final SPEF:

========  ==========  =========  ==========
Mode      Corner      WNS (ps)   Hold (ps)
========  ==========  =========  ==========
func      SS          +2.1       +23.5
func      FF          +322.5     +6.3
shift     SS          +1,474.0   +24.5
shift     FF          +1,949.8   +6.3
========  ==========  =========  ==========

The worst path runs from ``u_pipeline.s0_addr[7]`` to ``s1_pending[34]`` through 28
levels. The slew misses that the flow's own count shows (28 after the second round,
on its estimates) were not read path by path. The views were then written from the
final database, one corner a session. The SS view's clock tree paths are 209.6 to
289.3 ps (rising), against 201.2 to 282.7 ps in the clock-tree views of trial 6. The
layout picture is ``hiz_partition_route.png``.

Sign-off of run L
~~~~~~~~~~~~~~~~~

``signoff run signoff/hiz_partition.toml -j 4`` on run L's final database (commit
``8a9ea03``, 1,242 s to the last check but ``mutants``) passed 21 checks, among them
design, equiv, placement, grid, structure, crossings, macros, parasitics, corners,
exceptions, constrained, sdc, power, ir, coverage, rtl, bench, gatesim and mutants.
routing, drc, lvs and slack failed only because pending rows stood with nothing
failing under them, and those rows are removed. Two checks stay open:

.. code-block:: text

   OPEN  electrical   slew/func/SS: 28 pins over; worst fanout5921/A 0.4317 ns (at most 0.32)
   OPEN  clocks       slew/func/TT: 113.57 ps (at most 60), g_bank[2].u_bank.merged_row[3]$_DFF_P_/CLK; 1 of 3702 pins over
   figures: synth_cells=40878 die_area_um2=15831 cell_area_um2=5380.1 wire_length_um=4.7075e+05
            power_mw=16.458 setup_slack_ns=0.002142 hold_slack_ns=0.006299

The 28 slew misses are all on the scan_en buffer tree (``fanout*`` buffers driving 19
loads over about 50 um, and the SE pins of table registers and clock gates). The ECO's
slew repair skips that tree, because the functional constraints hold scan_en by case
analysis. The clock slew miss is one register that lies 70 um from the other eight
loads of its leaf buffer (``clknet_3_3__leaf_g_bank[2].u_bank.merged_clk``); five leaves
of the banks' gated clocks span 71 to 74 um. record failed on the figures of an older
run, and the run with ``--record`` followed.

Run M: both fixes in the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run M took run L's routed database through both ECO rounds again with two changes
(commit ``2b27337``, the second round with ``8393f9f``, 5 threads): the slew was counted
and repaired with scan_en free, and clock leaves wider than twice the cluster diameter
(60 um) were split into copies of their buffer. The first round split five leaves,
repaired 130 slew misses to 8 and added 78 hold buffers on its estimates, and once
rerouted and extracted its database missed setup by 241.0 ps (TNS -8,232.5). The second
round split four more and repaired to +30.2 ps on its estimates, and the final stage
gave:

.. code-block:: text

   mode func  SS  wns -90.7   tns -3607.3  hold_wns 21.1
   mode func  FF  wns 280.5   tns 0.0      hold_wns 7.5

with 19 pins still over the slew limit at SS, now up to 707 ps on the scan_en tree.
Both changes made the database worse, and the stage went back to that of run L
(commit ``63d8fd5``). The worst path of run M is run L's (``s0_addr`` to
``s1_pending``), 100 ps later, and which of the two changes cost it was not separated.
The repair's new nets carry no parasitics in this stage (EST-0027), so its estimates
after either change were far from the extracted result.

The run with ``--record`` (``build/signoff/hiz_partition_L2``, 3 jobs, with the pending
rows above removed) ended ``SIGNOFF OPEN hiz_partition (not signed off): 25 passed;
open: clocks, electrical``. It measured 16.46 mW at TT on the workload and a static
drop of 0.54% on VDD and 0.56% on VSS (at most 1%), and wrote the partition's figures
to ``signoff.csv``.

Run N: leaves split in the tree stage, slew repaired with scan_en free
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run N (commit ``790e3d4``, 8 threads, from the clock-tree stage on run L's placement)
split 53 clock leaves wider than 30 um in the tree stage (the widest bank leaves, 72.3
and 74.5 um, into two and three) and repaired slew at global routing with scan_en free
and a 10% slew margin. The stages gave:

===============  ===============================================================
Stage            Result
===============  ===============================================================
clock tree       +1.9 ps setup, +8.9 ps hold, 540 hold buffers (153 s)
global route     -35.9 ps before repair, -1.2 ps after (TNS -1.9), hold +10.0;
                 20 slew misses repaired (579 s)
detailed route   24,294, 9,110, 8,884, 995, 224, 102, 6, 5, 5, 0 violations in
                 ten passes (1,898 s)
ECO round 1      extracted -35.0 ps, hold -4.7, 30 slew misses; +28.5 ps on its
                 estimates, 947 nets changed
ECO round 2      extracted -98.6 ps (TNS -2,654.0), 45 slew misses; +30.0 ps on
                 its estimates, 200 nets changed
final            func SS -29.1 ps (TNS -328.4), hold +19.4; FF +335.7, hold +5.2;
                 shift SS +1,465.1, FF +1,941.3, hold +5.2
===============  ===============================================================

Every failing endpoint is an ``s1_pending`` register fed from ``u_pipeline.s0_addr[3]``.
The path starts with ``hold7608``, a 42 ps hold buffer that global routing's hold repair
put at the register's output, ahead of ``place4952`` and a 24-pin fanout buffer, so it
delays every path from that bit. Hold repair checks the setup slack of the loads that
it delays against its setup margin, which was 0. Commit ``1a7792a`` gives hold repair
at global routing and in the ECO the block's setup margin (30 ps).

Timed by hand on the final database with its SPEF (OpenSTA, one corner a session), the
run left 36 pins over 320 ps at SS (worst 457.8 ps at an SI pin of the table), among
them clock gates' SE pins behind two BUFx2 of the scan_en tree with 25 loads each (up to
342.8 ps), 7 loads of
``wire7619`` (a BUFx12f that the ECO's repair had added, 432.9 ps) and one register's
output net. Clock slew at TT was over 60 ps at 3 pins, all on one leaf of table entry
28's ``half_clk[1]`` (82.5 ps); the bank leaves of run L pass. Both ECO rounds' slew
repair ran on wire-load models (EST-0027): the second found 5 slew misses where the
extracted parasitics had 45. On run N's last ECO database with the final SPEF,
sizing each failing net's driver up to the next drive (up to three times) left 8 misses,
on the BUFx24 that ``wire7619`` became and on an SDFHx4 output, and a repeater halfway
to their far loads took the count to 0 on the estimate for the new nets. Commit
``bbf8988`` makes both steps part of each ECO round, before ``repair_design``, to 300 ps.
Run N was not signed off.

Run O: hold repair within the setup margin, wider budgets, slew on the extracted parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run O (commit ``1a7792a`` from the clock-tree stage, its ECO rounds at ``bbf8988``, 8
threads) took run N's placement with the budgets of trial 8 (floorplan chapter, Port
budgets), hold repair kept to the 30 ps setup margin, and the ECO's slew step on the
extracted parasitics.

===============  ===============================================================
Stage            Result
===============  ===============================================================
clock tree       +1.9 ps setup, +8.9 ps hold, 540 hold buffers (129 s)
global route     -45.2 ps before repair, +24.5 ps after (TNS 0), hold +9.7;
                 43 hold buffers against 49 in run N (577 s)
detailed route   23,442 to 0 in twelve passes (1,841 s)
ECO round 1      extracted -56.7 ps (TNS -612.5), hold -1.4, 37 slew misses;
                 11 drivers sized up; setup repair stopped at RSZ-0074 at
                 -8.8 ps on its estimates; 308 nets changed (822 s)
ECO round 2      extracted -26.8 ps (TNS -401.0), hold +8.0, 20 slew misses;
                 6 drivers sized up and one repeater; +30.2 ps on its
                 estimates; 513 nets changed (1,044 s)
final            func SS -22.6 ps (TNS -103.4, 8 endpoints), hold +22.8; FF
                 +147.7, hold +9.1; shift SS +1,471.2, FF +1,946.2
===============  ===============================================================

The estimate at global routing (+24.5 ps) again lay far above the extracted result
(-56.7 ps); the worst extracted path runs from ``op_select[23]`` through an INVx2 with
39.6 fF of load (264.5 ps of slew) into bank 1's SRAM write data. Hold repair within the
margin left ``s0_addr`` alone; the worst path at the end is the table's
``incoming_addr[10]`` to ``applying_old[14]``.

``signoff run`` of run O (``build/signoff/hiz_partition``, 4 jobs, without
``--record``, about 17 minutes) passed 24 checks and failed slack (-22.6 ps at SS, 8 of
7,788 endpoints) and record (no ``--record``). electrical and clocks failed only on
their pending rows, under which nothing failed any more: no pin over the slew limit at
any corner, and a worst clock slew of 55.4 ps at TT. It measured 16.49 mW on the
workload at TT and a drop of 0.56% (3.9 mV).

Both ECO rounds timed the nets that they edited on wire-load models (EST-0027). A third
round on run O's final database, with the placement estimate set and the SPEF read again
over it (so that only edited nets are estimated), repaired 28 nets to +30.1 ps on its
estimates and came out at +7.8 ps at SS (hold +28.2 ps) and +159.9 ps at FF (hold
+9.1 ps) once rerouted (four passes) and extracted, where the second round's
estimate had lain 52.8 ps above its result. Commit ``b19efdb`` makes that the ECO's
estimate; with it placed ahead of the slew step's cell swaps, ``repair_design`` stopped
with EST-0104, so commit ``0065dfb`` sets it after them.

Run Q: both ECO rounds with the placement estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run Q (commit ``0065dfb``, 8 threads) took run O's routed database through both ECO
rounds again with the placement estimate set after the slew step. The first round came
out exactly as run O's (setup repair stopped at RSZ-0074 at -8.8 ps on its estimates,
308 nets changed, -26.8 ps once extracted). In the second, setup repair stopped at
GRT-0703 (no routing segment at a pin) at +9.2 ps on its estimates after 153 nets had
changed, and the final stage gave func SS -157.1 ps (TNS -3,016.9), hold +9.1 ps at FF.
The worst path (``incoming_addr[10]`` to ``applying_old[11]``) passes ``place3635``, a
BUFx5 with 39.1 fF of load and 277.3 ps of delay, one of the nets that the second round
edited. Why that net came out so slow was not found in this session. Run Q is not used.

Run P: run O with a third ECO round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run P is run O's final database taken through one more ECO round, the trial described
under run O: ``flow/lib/eco.tcl`` as in commit ``b19efdb`` (the placement estimate set
after ``global_route -start_incremental``; no slew miss, so no cell was swapped), run by
hand with ``FLOW_ECO_SOURCE=6_final FLOW_ECO_TARGET=5_5_eco`` at 8 threads, then the
final and views stages with that database in place of ``5_4_eco.odb``. The flow's own
two rounds do not rebuild it: ``make`` at this commit gives run Q's result. The round
changed 28 nets and rerouted them in four passes (391, 20, 3, 0).

.. code-block:: text

   mode func   SS  wns 7.8     tns 0.0  hold_wns 22.8
   mode func   FF  wns 147.7   tns 0.0  hold_wns 9.1
   mode shift  SS  wns 1471.1  tns 0.0  hold_wns 27.1
   mode shift  FF  wns 1946.2  tns 0.0  hold_wns 9.1

Timed by hand with its SPEF, one pin stood over the slew limit at SS, ``place3635/A`` at
324.6 ps (the net of an AND2x4 with 7 loads), and no clock pin over 60 ps at TT.

Run R: a fourth ECO round for run P's slew pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R took run P's final database through one more ECO round with ``flow/lib/eco.tcl``
of commit ``0065dfb``, by hand as for run P. The slew step sized up three drivers and
put one repeater on ``_18911_`` (the AND2x4, now AND2x6, whose net held ``place3635/A``);
setup met, so nothing else was repaired, and six nets were rerouted in five passes
(213, 21, 7, 7, 0). Once extracted and timed by hand, no pin was over the slew limit and
no clock pin over 60 ps at TT, but setup at SS fell from +7.8 ps to -13.0 ps (TNS
-19.6 ps; FF +159.9 ps, hold +9.1 ps): the net is on run P's worst path, and the
repeater's delay, which the round's estimate did not show, lands on it. Run R is not
used; run P stands with its one slew pin.

Sign-off of run P
~~~~~~~~~~~~~~~~~

``signoff run signoff/hiz_partition.toml --record`` on run P (``build/signoff/hiz_partition``,
4 jobs, about 17 minutes, with the pending rows of commit ``f819fc4``) ended
``SIGNOFF OPEN hiz_partition (not signed off): 26 passed; open: electrical``. slack
passes (setup +7.8 ps at SS, hold +9.1 ps at FF), and so do clocks (clock slew 55.4 ps
at TT, port skew 30.5 ps), drc, lvs, power (16.49 mW at TT on the workload) and ir
(0.56%, 3.9 mV). electrical is open on ``place3635/A`` at 324.6 ps at SS. Its figures
are in ``signoff.csv``.

Run S: the committed flow from placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run S is ``make partition-final partition-views`` at 8 threads in a clone whose build
folder held run Q. Its stamps rebuilt the chain from the floorplan: the floorplan came
out byte for byte as before, and placement ran again because ``flow/lib/common.tcl``
had changed since run L's placement, which runs N to R had kept. Every stage after it
is this run's own. The first attempt (commit ``1a6af71``: no buffer removal in the
ECO's setup repair, slew repair with a 10% margin before and after it, a third round)
gave:

===============  ===============================================================
Stage            Result
===============  ===============================================================
placement        -2.1 ps (170 s)
clock tree       +2.3 ps setup, -7.7 ps hold (111 s)
global route     -54.1 ps before repair, +21.1 ps after, hold +9.5; no
                 overflow, 544,432 um of wire (493 s)
detailed route   23,104 to 0 in eight passes (1,819 s)
ECO round 1      extracted -30.5 ps (TNS -662.7), 33 slew misses; 22 drivers
                 sized up; +27.2 ps on its estimates; 849 nets changed
ECO round 2      extracted -65.8 ps (TNS -4,116.9), 7 slew misses; 5 drivers
                 sized up and 2 repeaters; +30.1 ps on its estimates; 178 nets
                 changed
ECO round 3      extracted -111.1 ps (TNS -4,199.7); stopped by hand
===============  ===============================================================

Each round's estimate lay further above the extraction that followed it. The worst
path before round 2 (``u_pipeline.s0_addr[7]`` to ``s1_pending[0]``) passes
``place3414``, a BUFx10 whose net reaches ten loads over 55 by 54 um. Timed by hand on
that database, the net had 46.5 fF of wire once extracted against 22.8 fF on the
placement estimate, and its far load ``place3411/A`` saw 319.0 ps of slew against
78.5 ps. Over 1,096 sampled nets (every 40th net of 2 to 40 pins) the extracted wire
capacitance was 1.23 times the estimate (median 1.25, 10th and 90th percentiles 0.97
and 1.44). Round 1 had also rerouted 849 nets, 194 of them only because a cell on
them had been swapped to another threshold voltage, which changes neither pins nor
obstructions in this kit.

Commit ``965c8a7`` keeps the wires of cells that were only swapped to another
threshold voltage, and times the nets that the repair edits on a signal wire RC 1.25
times the platform's (``flow/hiz_partition/eco_route.tcl``). The three ECO rounds were
then run again from the same routed database.

The second attempt (commit ``965c8a7``, the same routed database, 8 threads) gave:

===============  ===============================================================
Stage            Result
===============  ===============================================================
ECO round 1      extracted -30.5 ps (TNS -662.7), 33 slew misses; 22 drivers
                 sized up; setup repaired twice, to +30.4 ps on its estimates;
                 517 cells resized or swapped, 401 nets changed and routed
                 again, 10,575 to 0 in eight passes (1,185 s)
ECO round 2      extracted +6.3 ps, hold -0.3 ps, no slew miss; hold repaired
                 to +10.0 ps; 141 nets changed, 435 to 0 in seven passes
                 (779 s)
ECO round 3      extracted +5.7 ps, hold +6.5 ps, no slew miss: passed on
                 (30 s)
final            func SS +5.7 ps, hold +30.4; FF +152.1, hold +10.0; shift SS
                 +1,496.5, FF +1,964.7, hold +10.0
===============  ===============================================================

Round 1's estimate now lay 24.1 ps above its extraction, against 57.7 ps in the first
attempt, and round 2, which had only hold to mend, left setup where it was. The worst
path at the end runs from the table's ``incoming_addr[3]`` to ``applying_old[13]``.

Sign-off of run S
~~~~~~~~~~~~~~~~~

``make -j2 signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` ran the
partition's ``signoff run --record`` (``build/signoff/hiz_partition``, 5 jobs, 918 s
for the slowest check, mutants). It ended ``SIGNOFF FAIL hiz_partition: 26 passed;
failed: electrical``, and electrical failed only because nothing failed under its
pending row from run P: ``nothing fails under the pending row
hiz_partition:electrical: remove the row``. The row was removed, and ``make -k -j2
signoff`` was started again with the same settings at commit ``ef73c0d``. Its partition
run (918 s for mutants again) ended ``SIGNOFF PASS hiz_partition: 27 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record`` and wrote the
figures below to ``runs/signoff.csv``. lock is not applicable in a clone outside the
project's folder; ``signoff run signoff/hiz_partition.toml --only lock`` in the
project's folder passed (2 of 2).

.. code-block:: text

   slack   passes: setup +5.7 ps at func SS, hold +10.0 ps at FF
   clocks  passes: clock slew 48.6 ps, port skew 36.5 ps, latency 288.1 ps at SS
   power   16.552 mW on the workload at TT (SRAMs 11.436 mW, from their Liberty)
   ir      drop 0.56% (3.94 mV)
   drc     0 violations

Run S rebuilt from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The machine that held run S was replaced and its build folders were lost. On the new
machine (2.0 GHz cores), ``make -k -j2 THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record
signoff`` at commit ``e7ecbb2`` with an empty build folder rebuilt the partition from
synthesis and repeated run S figure for figure: placement -2.1 ps, clock tree +2.3 ps and
hold -7.7 ps, global route +21.1 ps after repair, 544,432 um of wire, detailed route
23,104, 8,437, 8,449, 729, 53, 1, 1, 0 violations (4,142 s against 1,819 s), and the
final func SS +5.7 ps, hold +30.4 ps; FF +152.1 ps, hold +10.0 ps; shift SS +1,496.5 ps,
FF +1,964.7 ps. Its ``signoff run --record`` (``build/signoff/hiz_partition``, 5 jobs,
2,009 s for the slowest check, mutants) ended ``SIGNOFF PASS hiz_partition: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record``, with lock passing in
the project's folder, and wrote ``runs/signoff.csv``: setup +5.698 ps, hold +9.962 ps,
power 16.552 mW, 468,568 um of wire, 5,411.5 um2 of cells, 40,878 cells at synthesis.

The release run: run S a third time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The machine was replaced again and the build folder was lost. On the next one, ``make
-k -j2 THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record signoff`` at commit ``7cc653b``
(whose flow files equal those of ``e7ecbb2``) with an empty build folder rebuilt the
partition from synthesis and repeated run S once more: placement -2.1 ps (221 s), clock
tree +2.3 ps and hold -7.7 ps (146 s), global route +21.1 ps and hold +9.5 ps after
repair (570 s), detailed route 23,104, 8,437, 8,449, 729, 53, 1, 1, 0 violations
(1,961 s), ECO round 1 10,575 to 0 in eight passes (1,386 s), round 2 435 to 0 in seven
(848 s), and the final func SS +5.7 ps, hold +30.4 ps; FF +152.1 ps, hold +10.0 ps; shift
SS +1,496.5 ps, FF +1,964.7 ps. Its ``signoff run --record`` (5 jobs, 1,049 s for the
slowest check, mutants) ended ``SIGNOFF PASS hiz_partition: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, and ``--record`` left the
partition's rows of ``runs/signoff.csv`` unchanged, byte for byte.

Run T: the restated port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets were restated from the routed release 1.0 top at SS and FF
(floorplan chapter, Port budgets): the query inputs' minimum delay from 20 to -20 ps,
the depths' and ``scan_in``'s from 20 to 0 ps, ``rst_n``'s maximum from 360 to 370 ps,
the verdict outputs' minimum from 0 to -40 ps, and ``scan_in``'s shift budget from 2,500
to 2,650 ps. Run T resumed run S's synthesis and floorplan at commit ``146c8d2`` (8
threads) and built the rest with the new constraints, in a build folder of its own.
It is a development run: the release run must rebuild it from an empty folder.

========================  ==========================================================
Stage                     Result
========================  ==========================================================
placement                 +1.1 ps, hold -9.8 ps (209 s)
clock tree                +1.8 ps, hold -1.5 ps (123 s)
global route              +24.3 ps, hold +10.1 ps, no overflow, 546,656 um (1,071 s)
detailed route            23,612, 8,645, 8,543, 784, 112, 36, 9, 9, 0 (2,044 s)
ECO round 1               -35.6 ps, hold -0.9 ps, 35 slew misses before; 8,600 to 0
                          markers in eight passes (1,563 s)
ECO round 2               +2.3 ps, 7 slew misses before; 216 to 0 in six passes
                          (946 s)
ECO round 3               +2.5 ps, hold +6.2 ps, passed on unchanged
final, func               SS +2.5 ps, hold +26.7 ps; FF +162.1 ps, hold +9.9 ps
final, shift              SS +1,431.3 ps; FF +1,847.3 ps, hold +9.9 ps
========================  ==========================================================

Its ``signoff run`` (4 jobs, in the run's own folder, 1,235 s for the slowest check,
mutants) ended ``SIGNOFF PASS hiz_partition: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``:

.. code-block:: text

   setup/func/SS    0.002535 ns, u_table.g_entry[20].u_entry.word[9] to u_pipeline.s1_pending[24]
   hold/func/FF     0.009888 ns
   output_hold/func/SS  0.085705 ns, u_pipeline.verdict_code[1] to verdict_code[1]
   port_skew/func/SS    0.03311 ns, 0 of 513 port registers over
   clock slew 45.968 ps, power 16.575 mW, IR drop 0.64%, 0 DRC, 470,585 um of wire

The setup margin fell from run S's 5.7 ps to 2.5 ps. The verdict outputs now hold 85.7 ps
past the budget at SS, and the partition's own slack from ``rst_n`` is +90.1 ps against
the 370 ps budget (a probe on run T's final database).

After trial 11 of the top, four budgets were changed again (``rst_n`` 390 ps, the depths'
minimum -20 ps, ``update_valid``'s 10 ps and ``scan_in``'s -10 ps). Run T was not rebuilt
with them.

The release 1.1 run
~~~~~~~~~~~~~~~~~~~

Release 1.1's partition is the first built with the second set of budgets (floorplan
chapter, Port budgets). A clean clone of commit ``032a0b4`` built it from an empty build
folder with ``make -k -j2 THREADS=8 SIGNOFF_JOBS=5 signoff``, beside nothing else but a
4-thread development run of the top for its first two hours. Its routed layout is
``runs/hiz_partition_rel11_route.png``.

========================  ==========================================================
Stage                     Result
========================  ==========================================================
synthesis                 40,882 cells (41 s)
placement                 -1.9 ps, hold -10.3 ps (189 s)
clock tree                +1.2 ps, hold +9.1 ps (106 s)
global route              +25.1 ps, hold +9.7 ps, no overflow (569 s)
detailed route            23,853, 8,414, 8,915, 807, 224, 94, 67, 25, 25, 0 (1,895 s)
ECO round 1               -48.2 ps, hold +0.9 ps, 38 slew misses before; repaired to
                          +30.1 ps on the estimates; 494 nets changed, 8,857 to 0
                          markers in seven passes (1,532 s)
ECO round 2               -4.9 ps, hold +5.7 ps before; 17 nets changed, 863 to 0 in
                          seven passes (709 s)
ECO round 3               +0.4 ps, hold +5.7 ps: passed on unchanged
final, func               SS +0.4 ps, hold +29.9 ps; FF +162.8 ps, hold +9.1 ps
final, shift              SS +1,307.4 ps; FF +1,811.6 ps, hold +9.1 ps
========================  ==========================================================

The make file passed ``--record --release`` to the sign-off command, which refuses the
two in one run ("CI and releases compare figures with the record; write it in a run of
your own"), so the partition's sign-off was run by hand in the same build folder, first
with ``--record`` (5 jobs, 19 min 45 s) and then with ``--release`` (5 jobs, 17 min 26 s,
its own ``--out``):

.. code-block:: text

   signoff run signoff/hiz_partition.toml -j 5 --record
   SIGNOFF PASS hiz_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/hiz_partition.toml -j 5 --release
   PASS  record       19 of 19 items passed
   SIGNOFF PASS hiz_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   setup/func/SS        0.000358 ns, u_table.incoming_addr[4] to u_table.applying_old[27]
   hold/func/FF         0.009055 ns, g_bank[1].u_bank.merged_data[28] to its SRAM's wd_in[28]
   output_hold/func/SS  0.079911 ns, u_pipeline.verdict_code[0] to verdict_code[0]
   port_skew/func       SS 0.037688, TT 0.027537, FF 0.022106 ns; 0 of 513 port registers over
   slew/func/TT         52.34 ps (at most 60), g_bank[2].u_bank.merged_row[4]
   power 16.589 mW; IR drop VDD 0.640%, VSS 0.565%; mutants 93.3% (all), 90% (control)

Setup is met by 0.4 ps, against run T's 2.5 ps: the third ECO round takes a database
that meets timing as it is, so nothing holds margin for a later change. The top reads
the partition through these views, so the margin left for an ECO inside the partition
is that 0.4 ps.

The release 1.1 build
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 was built once more from an empty build folder, at commit ``f775f97``, with
``make -k -j2 THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record signoff`` in a clean clone
on a new machine (the earlier build folders were lost with the old one). The partition's
flow files are those of ``032a0b4``, and the build repeated the run above figure for
figure:

========================  ==========================================================
Stage                     Result
========================  ==========================================================
synthesis                 40,882 cells (48 s)
placement                 -1.9 ps, hold -10.3 ps (268 s, beside a CI run)
clock tree                +1.2 ps, hold +9.1 ps (114 s)
global route              +25.1 ps, hold +9.7 ps (747 s)
detailed route            23,853, 8,414, 8,915, 807, 224, 94, 67, 25, 25, 0 (2,348 s)
ECO round 1               -48.2 ps before; 8,857, 946, 599, 70, 27, 27, 0 (1,683 s)
ECO round 2               863, 53, 36, 12, 1, 1, 0 (912 s)
ECO round 3               passed on unchanged (37 s)
final, func               SS +0.4 ps, hold +29.9 ps; FF +162.8 ps, hold +9.1 ps
========================  ==========================================================

The routed picture (``runs/hiz_partition_route.png``, redrawn from this build) is equal
byte for byte to ``runs/hiz_partition_rel11_route.png``. The earlier build's views were
lost with its machine and could not be compared. So that a later build can be compared,
the views of this one hash as follows (sha256):

.. code-block:: text

   a69e5b02f2c5480cca2a4e4f4dad3ad82ab4cfcc77b536f170edbfe6450232e3  hiz_partition.lef
   2ded2fb42ad295429c4b595b34cd1b912af4af55d321a461dc65ce24c73d9536  hiz_partition_ff.lib
   5cd3e5a54c097cce8511c6e46f78cd4fdbe843228be4027ed3c720c3bb0c4c33  hiz_partition_ss.lib
   6839def978d7524c750ecf8a6e0e915081e87660ad59d9d9f6acfdcdb6fda0a8  hiz_partition_tt.lib

The make file's sign-off with ``--record`` (5 jobs, about 20 minutes beside the top's
flow) wrote the same figures to
``runs/signoff.csv``, and ``signoff run --release`` then ran by hand in a folder of its
own (5 jobs, 20 minutes):

.. code-block:: text

   SIGNOFF PASS hiz_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hiz_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   figures: synth_cells=40878 cell_area_um2=5428.7 wire_length_um=4.7002e+05 power_mw=16.589
            setup_slack_ns=0.000358 hold_slack_ns=0.009055 timed_endpoints=15590
