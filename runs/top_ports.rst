Top: port registers, clock feed and scan order
=============================================

These runs rebuilt the top on the partition outline of the limits (die 589.248 x
289.44 um, channels 10.206 um) with the registered ports of the RTL change (input
register on the raster port, ``pixel_ready`` off every clock-gate enable, free-running
arrival registers; latency 10). The partition views came from the partition's
clock-tree database (``make partition-views VIEWS_FROM=4_cts``), so these are design
runs, not the final top. Each ran at 4 threads up to global routing.

===========  ================================================  ============  =============
Trial        Change                                            Hold buffers  Result at the
                                                                             stage reached
===========  ================================================  ============  =============
909f0ca      partitions fed beside the clock port, soft        7,890         hold -66.3 ps
             blockages, chains in location order                             (FF, routed)
1            rows only in the band, partitions fed from the    6,869         clock tree:
             trunk taps, chains enter the partition first                    setup -46.4 ps
                                                                             at a partition
                                                                             ``scan_in``
2            chains clock branch by branch, lockup latch at    994           clock tree
             each change of branch; ``scan_in`` keeps 200 ps
             (later set back to 500 ps, see below)
3            latch behind each partition, free flops named by  853           global route:
             trunk quarter (design review C6)                                setup -64.3 ps,
                                                                             hold -21.8 ps
4            each quarter's free registers delayed on their    853           global route:
             own, middle stage on each trunk half                            setup -41.6 ps,
                                                                             hold -13.8 ps
===========  ================================================  ============  =============

Hold buffers
------------

Of the 6,869 hold buffers of trial 1, 3,152 fed a scan input directly and 3,250 fed
another hold buffer, so most of them stood in chains on the shift paths. The chains had
been cut by location and crossed the 35 gated branches and the free registers at
random, and the branches are balanced on their mean at SS only. Ordering each share
branch by branch, with a DLLx1 lockup latch clocked like the launching flop wherever
the branch changes, gives each hop between branches half a period of hold. Trial 2 had
17, 21, 14, 17, 12, 12, 10 and 10 latches in the eight chains and 994 hold buffers.
Trial 3 added the latch behind each partition and split the free flops by trunk
quarter, for 853 buffers.

Clock
-----

In trial 1 the trunk reached the taps at about 270 ps at SS, the partition clock pins at
308 ps and the partitions' registers at 593 ps, and the top's registers were balanced
to them without delay below the taps. At global route in trial 3 the capture register
of the worst path (``depth0_data[62]`` into ``arrival_far[10]``) was clocked at 517 ps,
113 ps before the register that the budgets count from, because repair had split one
half of the trunk with a buffer and not the other, and all four quarters had been
delayed by one common count. Trial 4 delays each quarter on its own and puts a stage
in the middle of each trunk half. At the clock-tree stage the quarters' free registers
then came out at 616.0, 603.7, 597.6 and 612.3 ps against 602.7 ps for the gated ones,
and the partitions' registers at 598.0 ps.

Input port paths
----------------

After trial 4 every one of the 200 worst setup endpoints at global route is on the path
from ``pixel_ready`` through the pop to the hold multiplexer of the 264-bit output
register (-41.6 ps, TNS -5,167.6 ps). The pin wire from the south edge to the band
takes about 230 ps of it (the port's driving cell into 27.4 fF, then two buffers), and
the pop's fan-out tree over 264 selects another 140 ps.

.. code-block:: text

   450.0 1075.6 v input external delay
    90.6 1166.3 v pixel_ready (in)
    53.0 1219.3 v wire622/Y (BUFx16f_ASAP7_75t_SL)
    84.5 1303.8 v place4739/Y (BUFx12f_ASAP7_75t_SL)
    ...  six buffers of the select tree
    18.4 1527.5 ^ _17327_/Y (AO21x1_ASAP7_75t_SL)
         1527.6   data arrival time
         1486.0   data required time

Detailed routing of trial 4
---------------------------

Trial 4 went on to detailed routing with the router's own schedule at 7 threads
(7,346 s, 12.9 GB). It converged in eight passes:

.. code-block:: text

   pass 1 violations 9464
   pass 2 violations 1898
   pass 3 violations 1565
   pass 4 violations 33
   pass 5 violations 6
   pass 6 violations 1
   pass 7 violations 1
   pass 8 violations 0

The first pass alone had ended at 10,119 in run ``909f0ca``. As in the partition, the markers of run ``909f0ca`` lay
on a few cell types: 2.79 on each of the 900 AO221x1 cells, against 0.35 on a scan flop
and 0.01 on a BUFx16f (``partition_outline.rst``). AO221x1 and AO32x1 are now barred
from mapping and repair at both levels; trial 4 was placed before that.

The ECO stage then repaired 239 slew misses, 5 setup endpoints and 228 hold endpoints
(341 hold buffers), and its router pass started again over the whole top (1,320
violations at 20% after 7 minutes). It was stopped, and the final stage was run on the
routed database without the ECO's edits (``5_3_eco.odb`` copied from ``5_2_route.odb``
by hand), to time and check the routed top within the session. The final stage's
timing on that database, one corner and mode a session:

========  ======  =========  ==============  =========
Mode      Corner  WNS (ps)   TNS (ps)        Hold (ps)
========  ======  =========  ==============  =========
func      SS      -75.7      -12,600.7       -18.2
func      FF      +79.9      0               -15.3
shift     SS      +891.2     0               -12.9
shift     FF      +937.9     0               -13.0
========  ======  =========  ==============  =========

The setup misses are all ``pixel_ready`` into the output hold multiplexer, which the
two-slot output of commit ``cc0e00e`` removes (trial 5). The worst hold path at FF is
``raster_data[20]`` into the input register, with two hold buffers already, whose gated
branch is clocked 60.7 ps after the register that the budgets count from (design
review C4).

Trial 5: two output slots, AO221x1 barred
-----------------------------------------

Trial 5 took the RTL of commit ``cc0e00e`` (input register, two output slots), the
barred cells and the partition views of run H's clock-tree database, in a second work
tree at 4 threads. Hold repair after the tree added 1,323 buffers (the 264 output flops
moved onto two gated branches and 264 more joined the chains). At global route
(1,683 s, no overflow, 11.1% of the tracks used):

.. code-block:: text

   mode func   wns -98.5   tns -701.9   hold_wns -10.9

     slack  levels  startpoint                              endpoint
     -98.5       4  depth1_data[0]                          u_depth_channel_1.arrival_epoch[0]/D
     -63.6       9  u_output_queue.send_slot/CLK            pixel_data[8]
     -25.5       9  u_output_queue.send_slot/CLK            pixel_data[27]

``pixel_ready`` no longer appears among the misses. The send pointer's paths to the pixel
pins miss by up to 63.6 ps, as the design review expected (C10: copies of the send
pointer placed over their bits). The worst path is a depth port register on the free
branch of trunk quarter 1, clocked at 542.3 ps, while the register that the budgets count
from, a lockup latch on the input register's gated branch, is clocked at 641.5 ps. The
gated and free branches were balanced on placement parasitics at the clock-tree stage,
and after global routing the gated branches came out about 100 ps later, so the top's
clock needs balancing again on global-route parasitics, and the pin wire of that
register (about 390 ps from the pin through four buffers) needs the register nearer
its pin.

The functional-mode budget of ``scan_in`` was set back from 200 to 500 ps, because the
sign-off configuration holds the scan ports to 0.5 ns in that mode and CI's early
sign-off failed on it. The path from ``scan_in[p]`` straight into partition ``p``'s
``scan_in`` pin is therefore still to be met at the next run (design review C5).

Trial 6: send pointer copies, balancing at global route
-------------------------------------------------------

Trial 6 took the eight send pointer copies of commit ``908ddcb`` (design review C10) and
the partition views of this session's clock-tree database of the partition (run I in
the partition outline record, which repeats run H), in a second work tree at 7 threads.
Synthesis gave 14,636 cells and placement func SS -17.7 ps.

The clock-tree stage balanced the 37 gated branches to within 15 ps of the latest
branch. Every delay buffer ahead of a gate loads the gate tap, so the latest branch
came later with each round, and the loop chased it for its twelve rounds:

.. code-block:: text

   clock: round 1, 37 gated branches, latest at 522.5 ps, spread 98.0, 25 to delay
   clock: round 6, 37 gated branches, latest at 565.5 ps, spread 24.4, 10 to delay
   clock: round 12, 37 gated branches, latest at 616.5 ps, spread 24.4, 10 to delay
   clock: warning, 10 gated branches still early after 12 rounds

The balancing now aims at the latest branch before any delay is added (commit
``c187791``). With it the gated branches settled in five rounds at a spread of 23.9 ps
and a mean of 520.0 ps. The partitions' registers, at 597.7 ps (their pins at 315.0 ps
and the view's insertion delay), then set the top's registers, which three delay
buffers below each tap brought to 598.7 ps. Hold repair added 1,204 buffers (trial 5:
1,323), and the stage ended at func SS +2.5 ps, hold +8.7 ps.

At global route the branches had stayed together, unlike in trial 5:

.. code-block:: text

   clock at global route: gated 613.1 ps, free 608.0 (by quarter 603.4 617.0 592.9 603.6),
                          partition registers 600.6, top mean 612.5
   clock at global route: largest offset 20.2 ps

The first version of the balancing at global route ran anyway. It raised every arrival
by about 28 ps (top mean 640.0 ps after two rounds) for no smaller spread, and the
repair that followed stopped with ``EST-0104`` (inconsistent parasitics state). The
stage now balances again only where a branch is more than 30 ps off (commit
``fe82997``), so in this trial it goes straight on to repair. The cause of
``EST-0104`` was not found. The balancing at global route is therefore untried on a
database that needs it, and the design review's rows R1 to R10 stand as written.

Global route of trial 6 took 737 s, with no overflow and 11.1% of the tracks used
(446,588 um of wire at the first pass):

.. code-block:: text

   mode func   wns -50.8   tns -384.6   hold_wns -22.5

     slack  levels  startpoint                              endpoint
     -50.8       1  scan_in[3]                              u_partition_3/scan_in
     -34.2       8  u_raster_ingress.word[2]                u_query_crossbar.gen_partition[7].tmin_q[4]/D
     -11.4       5  u_reset.u_sync.u_stage2/CLK             depth0_credit
      -0.0       7  u_reset.u_sync.u_stage2/CLK             pixel_valid
      +1.9       7  pixel_ready                             u_output_queue.send_copy[5]/D
      +4.8       7  u_output_queue.send_copy[5]/CLK         pixel_data[196]

=========================================  ==========  ==========
Worst path                                 Trial 5     Trial 6
=========================================  ==========  ==========
send pointer to ``pixel_data``             -63.6 ps    +4.8 ps
``pixel_ready`` into the port registers    not listed  +1.9 ps
depth port into its arrival register       -98.5 ps    not among the 200 worst
hold, func FF                              -10.9 ps    -22.5 ps
=========================================  ==========  ==========

The send pointer copies took the pixel outputs from -63.6 ps to +4.8 ps (design review
C10). The worst path was ``scan_in[p]`` straight into partition ``p``'s ``scan_in`` pin,
a pin wire over the south partition with 500 ps of input delay, which the
specification does not ask for in functional mode. The scan ports now keep 200 ps in
that mode (commit ``9a1f78a``), which leaves that path +249.2 ps (``make budgets`` on
this database). The ingress word's opcode bits reach every partition's query
registers through an INVx1 driving 26.4 fF at a slew of 291 ps, the path at -34.2 ps.
Hold misses at FF lie between the input register and the skid register, whose gated
branches were balanced at SS and differ by 86 ps at FF (design review R5). Both are
left to the ECO stage on extracted parasitics. Detailed routing started from this
database.

Detailed routing, ECO and final stage of trial 6
------------------------------------------------

Detailed routing converged in five passes (4,368 s, 12.8 GB, 7 threads):

.. code-block:: text

   pass 1 violations 10089
   pass 2 violations 2164
   pass 3 violations 1481
   pass 4 violations 85
   pass 5 violations 0

On the extracted routed database the ECO stage found func SS -92.5 ps (TNS -1,134.4 ps)
and hold -15.5 ps at FF, and repaired 238 slew misses (40 cells resized), 35 setup
endpoints (73 cells resized) and 200 hold endpoints (251 hold buffers, hold +10.0 ps
after one round). Its router stopped twice on the same pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_depth_channel_1.gen_entry\[2\].epoch_q\[3\]$_DFF_P_/SI does not have access point

The first attempt ripped up only the changed nets (6,598 and 691 violations after its
first two passes, then the error at the start of the third). The second (commit
``7116d56``) also ripped up the signal nets of the cells beside the new and
resized cells and, on the error, the five nets of the stopped flop, and started the
router again: 13,845 and 691 violations, the same error, and the restart was stopped at
8,283 violations 60% into its first pass. A third attempt (commit ``3a5999e``) dropped the neighbours' rip-up and legalised the
new and resized cells with one free site on each side: 7,886 and 418 violations after
its first two passes, and the same error on the same pin at the start of the third,
where it was stopped. So no cell placed against the flop explains it either. The pin's
net (``_01305_``, from ``epoch_q[0]``'s QN to ``epoch_q[3]``'s SI and one logic input)
and the router's pin access on it were not examined further. The cause is open, and
the next step is to look at that pin's access points on the repaired database
(``5_3_eco_placed.odb``, which the stage now writes before it routes).

The final stage then ran on the routed database without the ECO's edits
(``5_3_eco.odb`` copied from ``5_2_route.odb``, and ``flow/lib/final.tcl`` and
``flow/lib/final_timing.tcl`` run by hand, because the stage's make rule needs the
partition's GDS, which this session did not reach). Timing on the extracted top, one
corner and mode a session, with the partition views of the partition's clock-tree
database:

========  ======  =========  ==============  =========
Mode      Corner  WNS (ps)   TNS (ps)        Hold (ps)
========  ======  =========  ==============  =========
func      SS      -95.4      -1,195.0        +2.7
func      FF      +61.2      0               -14.9
shift     SS      +852.7     0               +7.9
shift     FF      +915.4     0               -14.9
========  ======  =========  ==============  =========

.. code-block:: text

     slack  levels  startpoint                              endpoint
     -95.4       7  u_output_queue.send_copy[0]/CLK         pixel_data[22]
     -66.7       7  u_output_queue.send_copy[5]/CLK         pixel_data[196]
     -33.3       3  depth0_data[61]                         u_depth_channel_0.arrival_far[9]/D

Every setup miss but one is a pixel output. Its port buffer (BUFx2) stands in the band
and drives the pin wire over a south partition, 70.3 fF with a slew of 381 ps and 303.7
ps of wire delay to ``pixel_data[22]``, where global route had estimated the path at
+4.8 ps. The ECO's slew repair was aimed at exactly these buffers. The hold misses at
FF lie between the raster input register and the skid register (305.2 ps against
379.6 ps of clock at FF, design review R5).

Sign-off of trial 6
-------------------

``signoff run signoff/hiz.toml -j 6 --only equiv,rtl,structure,crossings,placement,
macros,grid,routing,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,size,goals`` ran on the final database above, in the trial's work tree with
the pending rows of that time:

.. code-block:: text

   PASS  placement, size, structure, crossings, grid, parasitics, corners, macros,
         exceptions, constrained, sdc
   FAIL  equiv        fail pending/macros: nothing fails under the pending row hiz:equiv:macros: remove the row
   FAIL  rtl          fail pending/macros: nothing fails under the pending row hiz:rtl:macros: remove the row
   FAIL  routing      fail pending/*: nothing fails under the pending row hiz:routing: remove the row
   OPEN  slack        output_setup/func/SS -0.095408 ns, setup/func/SS -0.03325 ns, hold/func/FF -0.014912 ns
   OPEN  clocks       slew/func/TT 103.81 ps (at most 60), 50 of 5086 pins over
   OPEN  electrical   slew/func/SS: 238 pins over
   ERROR power, ir    macro hiz_partition: there is no file build/hiz_partition/6_final.gds
   ERROR goals        this run measured no figure bench_pixels_per_cycle (the bench was not in the run)
   figures: synth_cells=14627 wire_length_um=4.1237e+05 setup_slack_ns=-0.095408 hold_slack_ns=-0.014912

The chains that run through their partition first keep each partition's ``scan_in``
pin on its port, so equivalence and the RTL check now pass at the top, and the routed
top has no router violation, so those three pending rows are removed. Port skew was
27.1 ps against the limit, where run ``909f0ca`` had 125 ps at the depth arrival
registers. The mean clock arrival was 532.0 ps at SS, 399.9 ps at TT and 325.0 ps at FF.
The clock slew misses lie on the skid register's gated branch. The partition views were
those of the partition's clock-tree database, so the figures at the partition pins are
estimates. drc, lvs, antenna, levels and the function checks were not run.

The ECO from the guides
-----------------------

The ECO stage of commit ``09f36a8`` routes the whole top again from its guides once
the repair has run, rather than the changed nets alone (``flow/hiz/eco_route.tcl``).
On trial 6's routed database (4 threads) it repaired 238 slew misses (40 cells resized,
55 buffers), 35 setup endpoints (73 cells resized) and 200 hold endpoints (251 hold
buffers), 759 nets in all, and went from setup -92.5 ps and hold -15.5 ps to +0.2 and
+10.0 on its own estimate. The router then converged with no violation in seven
passes (11,030, 2,074, 1,574, 59, 4, 4, 0), in 96.8 minutes, and DRT-1231 did not
come back. The final stage, run by hand since there is no partition GDS of this
partition run, gave:

========  ==========  =========  ===========  ==========
Mode      Corner      WNS (ps)   TNS (ps)     Hold (ps)
========  ==========  =========  ===========  ==========
func      SS          -173.8     -1,690.2     +9.4
func      FF          -6.2       -6.2         +9.5
shift     SS          +852.8     0            +14.5
shift     FF          +915.6     0            +9.9
========  ==========  =========  ===========  ==========

Hold is met, but setup is worse than before the ECO (-95.4 ps). The worst paths now
run from the depth inputs into their arrival registers (``depth0_data[60]`` to
``arrival_far[8]``, -173.8 ps): the input port drives 45.6 fF to the first buffer
(204.6 ps), and the path holds the repair's new wire buffers and, on
``depth1_data[6]``, two hold buffers. The repair's new nets had no parasitics
(EST-0027, wire load models), and every net was routed again, so the estimate that
the repair met was not the database that was extracted. 212 pins stay over the 320 ps
slew limit at SS (``reports/final_clock_ss.txt``), most at the inputs of those wire
buffers. Trial 7 repairs setup at global routing to a 50 ps margin, and its ECO has
two rounds with that margin.

Trial 7: the routed partition's views
-------------------------------------

Trial 7 rebuilt the top from synthesis with the views of partition run L's final
database (commit ``8a9ea03``, 10 threads), the clock balanced to the partitions' mean
register (design review C2), the wide leaves split, a 50 ps setup margin at global
routing and the clock nets without the spacing rule. Synthesis gave 14,636 cells.

At the clock-tree stage, 116 leaves wider than 40 um were split. The gated branches
settled in five rounds at a spread of 24.2 ps, and the partitions' mean register came
out at 562.1 ps (mean pin 312.6 ps plus 249.4 ps, the midpoint of the view's clock tree
paths) against 562.8 ps for the top's registers after one delay buffer below each tap.
The stage ended at +8.4 ps setup and +9.5 ps hold with 1,205 hold buffers. At global
routing the top's mean and the partitions' mean lay 16 ps apart (569.5 and 553.5 ps,
largest branch offset 20.2 ps, so no second balancing), against about 70 ps in trial 6.

Global routing ended at -180.4 ps. Its worst path, from ``depth1_valid`` to its arrival
register, had five repeaters at x = 83, 142, 93, 144 and 78 um before the register at
179 um. Commit ``893569d`` takes every signal repeater out at the start of global
routing, and the stage was run again (219 repeaters out): it ended at -179.8 ps, on
``depth0_data[63]``, whose repeaters stand at x = 60, 5, 69 and 4 um along the band's
south edge (y = 121 to 122 um) between the pin (x = 72.5 um, die edge) and the
register (136.2, 167.7 um). The pin is on M7, and the global route of the pin's net
(23 guides in ``5_1_grt.odb``) runs on M2 and M3 along the south margin (y = 3.4 to
4.6 um) west to x = 5 um, north on M3 in the west edge channel to the band, and east on
M2 to the first repeater, so the repeaters follow that route, and taking them out did
not help. The partition's abstract has no obstruction on M7, and global routing used
2.1% of M7, the layer on which the south ports should cross the partitions (design
plan, floorplan). Why the router leaves M7 was not found in this session.

The routing of trial 7 converged in seven passes (9,639, 1,910, 1,375, 60, 6, 6, 0) in
1,143 s at 10 threads, against 4,368 s at 7 threads for trial 6, whose clock nets kept
the spacing rule. Both ECO rounds (commit ``893569d``, whose ECO stage has no scan_en
or leaf changes) rerouted the top from its guides and converged (1,231 s and 1,170 s):

======  ==============================  ============================  ======
Round   Before, extracted               After repair, estimated       Nets
======  ==============================  ============================  ======
1       setup -151.5 ps (TNS -460.6),   setup +25.1, hold +10.0,      788
        hold -13.7, 222 slew misses     144 slew misses
2       setup -210.0 ps (TNS -2,334.4), setup -190.1, hold +10.1,     289
        hold +9.3, 201 slew misses      160 slew misses
======  ==============================  ============================  ======

The final stage, with the merged GDS of partition run L:

========  ==========  =========  ===========  ==========
Mode      Corner      WNS (ps)   TNS (ps)     Hold (ps)
========  ==========  =========  ===========  ==========
func      SS          -195.9     -2,374.3     +31.3
func      FF          -63.5      -107.0       +8.3
shift     SS          +935.9     0            +31.3
shift     FF          +953.0     0            +8.4
========  ==========  =========  ===========  ==========

Every path below -100 ps at SS runs from a depth input on the south edge into its
arrival register (``depth0_data[62]``, ``[63]``, ``[65]``, ``depth1_data[6]`` to
``[9]``), the detour read at global routing above, and 193 pins stay over the slew
limit at SS. Each ECO round rerouted every net from its guides, and the second made
the first round's result worse (-151.5 to -210.0 ps), so the ECO does not close these
paths. The fix lies in the routing of those pin nets, which was not found. Hold is met
at every corner and mode, and clock balancing no longer leaves the top's registers
about 70 ps after the partitions' mean. The picture of the routed top is
``hiz_route.png``.

Sign-off of trial 7
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hiz.toml -j 12`` on trial 7 with partition run L's GDS and views
(1,532 s for the slowest check, drc) passed 20 checks. drc, lvs, power and ir failed
only on pending rows with nothing failing under them, which are removed: the GDS holds
every wire and cell of the database, the deck's 258 rules ran on 343 of the die's 1,711
windows, and LVS traced the metal to the partition's and cells' pins.

.. code-block:: text

   ir     drop/VDD 0.59871 % (at most 2), 4.19 mV at u_partition_3
   ir     drop/VSS 1.2564 % (at most 2), 8.79 mV at u_sensor
   ir     drop/VDD_SNS 0.11057 % (at most 2)
   power  total 145.9 mW on the run test=workload, mode func, corner TT
   clocks slew/func/TT 49.302 ps (at most 60); 0 of 5087 pins over
   clocks port_skew/func/SS/clk 0.072655 ns (at most 0.05), u_raster_ingress.word[231]; 1 of 905 over
   slack  setup/func/SS -0.1959 ns, depth0_data[63] to u_depth_channel_0.arrival_far[11]; 29 of 10755 endpoints miss
   SIGNOFF FAIL hiz (not signed off): 20 passed; failed: power, ir, drc, lvs, record;
          open: slack, clocks, electrical, levels

The partition's own run adds 0.54% on VDD (its 1% share), so VDD drops about 1.14%
of the 3% budget in the two runs together; that sum is ours, not a check of the tool.
Clock slew, 103.8 ps in trial 6, passes with the split leaves. Port skew misses at one
raster input register. electrical also found 9 ports that meet logic with no buffer
(``rst_n``, ``scan_in[0]`` to ``[3]`` and 4 more), which trial 6 did not have. The repeater
removal at global routing caused it: on the clock-tree database ``rst_n`` drives
``wire3279`` and ``scan_in[0]`` drives ``wire3278``, each the port's only buffer, and on
the global-route database they drive the reset synchronizer and ``u_partition_0``
directly. The removal, which did not help the south inputs either, was taken out again (commit ``3331b39``). levels read the partition run's first sign-off report, which
had failed on its pending rows; the partition's run with ``--record`` is open on clock
slew and slew. record failed because ``signoff.csv`` holds an older run's top figures:
this run was not made with ``--record``.

A global route alone on trial 7's clock-tree database (a trial session, 4 threads,
M2 to M7 with 0.25 kept back and the clock nets' spacing rule off) gave the same
picture: the guides of ``depth0_data[63]`` reach from x = 3.4 to 73.0 um, with M7 only
in the pin's own cell. With nothing kept back on M7 the route was the same (x = 4.0 to
73.0 um). So the capacity kept back on M7 is not the cause either. The M7 supply
straps (0.544 um wide, two every 10.8 um) take about 15% of the layer.

The global router's top layer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial sessions on trial 7's clock-tree database (4 threads, the stage's 0.25 kept back
on every layer and the clock nets' spacing rule off) found the cause of the detour.
With every other signal net set aside, ``depth0_data[63]`` alone still ran round the
partition: along the south margin to x = 5 um, up the west edge channel and back east
in the band, so the cause is no competition with other nets. The same net was then
routed alone with other layer ranges:

==============  =====================================================================
Signal layers   Global route of ``depth0_data[63]``
==============  =====================================================================
M2 to M7        round the partition (south margin, west channel on M3, band on M2)
M3 to M7        the same, on M5, M6 and M4
M4 to M7        the same, on M4 and M5
M5 to M7        the same, on M5 and M6
M2 to M8        straight up on M7 from the pin (x = 72.4 um) to the band, 7 guides
M2 to M9        the same as M2 to M8
==============  =====================================================================

So with M7 as its top layer the global router treats M7 over the partitions as closed,
although the partition's abstract has no M7 obstruction (its obstructions end at M6) and
the supply straps leave M7 free at x = 72.4 um. In the guides of trial 7's global route
no guide on any layer lay wholly inside partition 0's area, and 552 of the 618
south-edge port nets had a guide along the south margin longer than 5 um. Of the M7
guides that reached the band, the one read (``depth0_data[41]``) ran up the west edge
channel. A range of M6 to M7 is no test: the net then ran on M5 over the partition,
because the router reads no obstruction outside its range.

Commit ``e5a4587`` routes the top globally on M2 to M8 and takes all of M8's capacity
away (``global_route_top_layer`` in ``flow/hiz/setup.tcl``, ``set_global_route_layers``
in ``flow/lib/common.tcl``). On the same database, a full global route then reported
M7's capacity as 1,693,319 against 729,335, used 6.9% of it, crossed 539 of the 618
south nets over the partitions on M7 (the others are over a channel or jog a few gcells
round a strap), left no overflow and no guide on M8, and cut the total wire length from
445,655 to 397,865 um. Detailed routing and the ECO's detailed routing keep to M7; the
ECO's incremental global route uses the stage's range, since a net that it reroutes
would otherwise take the detour again.

Trial 8: the south ports over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial 8 took trial 7's clock-tree database (commit ``8a9ea03``; partition run L's views
and GDS) and ran global routing on with commit ``e5a4587`` (6 threads): global routing up
to M8 with no capacity on M8, no repeater removal, and scan_en free during slew repair
(commit ``790e3d4``). The clock branches stayed within 17.9 ps of each other at global
routing (top mean 573.6 ps, partition registers 557.9 ps), so no second balancing ran.

=================  ==============================================================
Stage              Result
=================  ==============================================================
global route       +4.1 ps before repair, +44.2 ps after (TNS 0), hold +6.7; no
                   overflow, M7 7.1% used, 399,450 um of wire (433 s)
detailed route     9,261, 1,898, 1,428, 57, 0 violations in five passes (2,734 s)
ECO round 1        extracted +40.1 ps, hold -0.2 ps, 6 slew misses; 132 hold
                   buffers, 269 nets changed, every net routed again from its
                   guides: 9,088 to 0 in eight passes (2,741 s)
ECO round 2        extracted +43.1 ps, hold -0.4 ps, 2 slew misses; 5 hold
                   buffers, 44 nets changed, routed again: 9,332 to 0 in five
                   passes (2,720 s)
=================  ==============================================================

The final stage, with partition run L's GDS merged:

========  ==========  =========  ===========  ==========
Mode      Corner      WNS (ps)   TNS (ps)     Hold (ps)
========  ==========  =========  ===========  ==========
func      SS          +20.2      0            +19.6
func      FF          +187.0     0            +0.9
shift     SS          +912.4     0            +19.3
shift     FF          +945.5     0            +0.1
========  ==========  =========  ===========  ==========

Setup closed from -195.9 ps in trial 7. In the stage's guides 519 of the 618 south-edge
port nets cross the partitions on M7; 143 have a guide longer than 5 um along the south
margin, most of them a jog of about 10 um to the next free M7 column (read on
``depth0_data[13]`` and ``[2]`` in the trial above), against 552 long detours in trial 7. Hold is met everywhere, with only 0.1 ps to spare in
shift mode at FF, since each ECO round repaired hold to 10 ps on its estimates and
the rerouted, extracted database came out 9.1 to 10.4 ps short of that. The top has
19,248 cells at global routing and 112,561 with fill at the end.

Sign-off of trial 8
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hiz.toml -j 6 --record`` on trial 8 with partition run P's GDS and
views (``build/signoff/hiz``, 2,796 s for the slowest check, drc) ended
``SIGNOFF OPEN hiz (not signed off): 26 passed; open: electrical, levels``.

.. code-block:: text

   slack  passes: setup +20.2 ps at func SS, hold +0.9 ps (func) at FF
   clocks passes: clock slew 48.9 ps at TT, port skew 41.3 ps
   power  144.7 mW on the workload at TT, with each partition at run P's 16.489 mW
   ir     drop 1.24% (8.65 mV) at the worst net
   drc    0 violations on the 343 windows that the deck ran
   electrical  open: hold7266/A at 346.1 ps at SS (at most 320), in both modes
   levels      open: the partition's own run says OPEN (one slew pin)

Trial 7's misses at the south inputs, its port skew (72.7 ps) and its 193 slew pins are
gone, and the 9 ports without a buffer have their buffers again. levels first failed
because the partition's run lay in another folder; with it copied to
``build/signoff/hiz_partition``, ``--only levels`` read it as OPEN, under its pending
row.

The project's own checks on the same databases: ``make flat-timing`` PASS (func SS
setup +7.8 ps, hold +26.6 ps; FF setup +204.3 ps, hold +4.9 ps; worst boundary paths
+38.9 ps setup and +4.9 ps hold), ``make sensor-timing`` PASS, ``make ir-share`` PASS
(VDD 0.543% in the partition and 0.598% at the top, 1.141% of 3%; VDD_SNS 0.111% of 2%;
the top's load equal to run P's power within 0.0004 mW), ``make scan-sim`` and
``make reset-sim`` PASS at both levels. ``make handoff`` stopped at its input check,
because run P's databases are not one run of the flow (its third ECO round was run by
hand); no hand-off folder was built.

Trial 9: the committed flow from synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial 9 is ``make top-final`` at commit ``1a6af71`` and 7 threads in a clone of its
own, from synthesis on, with partition run P's views and GDS copied in (the partition's
files held by ``make -o``). It is the first top built end to end by the flow as
committed since the global route went up to M8, the tree stage split wide leaves and
the ECO gained its slew step.

===============  ===============================================================
Stage            Result
===============  ===============================================================
synthesis        14,636 cells (10 s)
placement        -16.8 ps (104 s)
clock tree       +0.5 ps setup, +9.5 ps hold (78 s)
global route     -33.0 ps and hold -28.3 ps before repair, +21.3 ps and hold
                 +2.3 ps after (948 hold buffers); no overflow, 398,448 um of
                 wire (412 s)
detailed route   9,078 to 0 in nine passes (2,451 s)
ECO round 1      extracted +44.7 ps, hold -3.9 ps, 2 slew misses; 3 drivers
                 sized up, hold repaired to +10.0 ps on its estimates; 302 nets
                 changed, every signal net routed again from its guides, 9,344
                 to 0 in nine passes (2,332 s)
ECO rounds 2, 3  extracted +34.8 ps, hold +2.9 ps, no slew miss: passed on
===============  ===============================================================

========  ==========  =========  ===========  ==========
Mode      Corner      WNS (ps)   TNS (ps)     Hold (ps)
========  ==========  =========  ===========  ==========
func      SS          +35.1      0            +25.6
func      FF          +174.4     0            +4.4
shift     SS          +920.5     0            +27.2
shift     FF          +950.1     0            +4.2
========  ==========  =========  ===========  ==========

On its routed database, 478 sampled nets (every 40th net of 2 to 40 pins) had 0.98
times their placement-estimated wire capacitance once extracted (median 1.01), so the
top's ECO keeps the platform's wire RC (``flow/hiz/eco_route.tcl``), unlike the
partition's.

``signoff run signoff/hiz.toml -j 5`` on trial 9 (``build/signoff/hiz`` of its clone,
3,090 s for the slowest check, drc) ended ``SIGNOFF FAIL hiz: 27 passed; failed:
electrical; open: levels``. electrical failed only on its pending row from trial 8:
``nothing fails under the pending row hiz:electrical: remove the row``, so the ECO's
slew step cleared the top's slew pin. levels stayed open because no sign-off of the
partition lay beside it, and lock was not applicable in a clone outside the project's
folder.

.. code-block:: text

   slack   passes: setup +35.1 ps at func SS, hold +4.4 ps at FF
   clocks  passes: clock slew 54.1 ps, port skew 42.0 ps, latency 509.8 ps at SS
   power   144.7 mW on the workload at TT, with each partition at run P's 16.489 mW
   ir      drop 1.23% (8.62 mV)
   drc     0 violations on the 343 windows that the deck ran

``make budgets`` with ``BUDGET_ODB=build/hiz/6_final.odb`` and
``BUDGET_SPEF=build/hiz/6_final.spef`` measured the top's side of the partition
boundary on trial 9's extraction. Every group is within its budget except ``rst_n``,
which arrives 387.3 ps after the partition's mean clock against its 360 ps budget
(``u_partition_7``, top slack +80.3 ps), and the verdict outputs, whose hold at the top
needs 22.4 ps after the mean against the partition's 0 ps minimum (top hold slack
+90.9 ps at that pin).

Trial 10: the committed flow on run S's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial 10 is the top of ``make -k -j2 signoff THREADS=8 SIGNOFF_JOBS=5
SIGNOFF_FLAGS=--record`` at commit ``ef73c0d``, in the same clone and the same make run
as the sign-off of partition run S, so the top was built from synthesis on run S's views
and GDS. The flow is that of trial 9 with the top's ECO comment of commit ``c5fb3f4``.

===============  ===============================================================
Stage            Result
===============  ===============================================================
synthesis        11 s
placement        +12.4 ps
clock tree       +7.8 ps setup, +3.0 ps hold
global route     -15.8 ps and hold -20.8 ps before repair, -8.7 ps and hold
                 -4.4 ps after (872 hold buffers); no overflow, 396,925 um of
                 wire (487 s)
detailed route   9,003 to 0 in seven passes (2,058 s)
ECO round 1      extracted +24.9 ps, hold -18.6 ps, 3 slew misses; 6 drivers
                 sized and 2 repeaters, hold repaired; 331 nets changed, all
                 19,881 signal nets routed again from their guides, 9,166 to 0
                 in seven passes (2,245 s)
ECO rounds 2, 3  extracted +29.7 ps, hold +3.2 ps, no slew miss: passed on
===============  ===============================================================

========  ==========  =========  ===========  ==========
Mode      Corner      WNS (ps)   TNS (ps)     Hold (ps)
========  ==========  =========  ===========  ==========
func      SS          +31.9      0            +7.8
func      FF          +173.4     0            +6.3
shift     SS          +905.3     0            +14.9
shift     FF          +949.9     0            +6.4
========  ==========  =========  ===========  ==========

The worst path at SS starts at ``rst_n`` and ends at the reset synchronizer's second
stage (``u_reset.u_sync.u_stage2``). ``make budgets`` ran on the routed database, but
from the clone's older script (commit ``ef73c0d``), whose port groups predate the
partition SDC's and which timed the global route's parasitics; on that reading
``rst_n`` needed 394.4 ps against its 360 ps budget, and the verdict outputs 31.0 ps of
hold after the mean against 0 ps. Those figures are not the committed script's.

The top's ``signoff run --record`` was running when the machine was shut down, and the
clone's build folder was lost with the machine, so trial 10 has no sign-off result and
its databases are gone. The clean-checkout rebuild below repeats it.

The release run: trial 10 rebuilt, and the clock ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the next machine, ``make -k -j2 THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record
signoff`` at commit ``7cc653b`` with an empty build folder built the top from synthesis
on the views of the same make run's partition (run S, rebuilt; see the partition
record). It repeated trial 10 stage for stage:

===============  ===============================================================
Stage            Result
===============  ===============================================================
synthesis        14,636 cells (15 s)
placement        +12.4 ps (129 s)
clock tree       +7.8 ps setup, +3.0 ps hold (90 s)
global route     -8.7 ps and hold -4.4 ps after repair (872 hold buffers); no
                 overflow (577 s)
detailed route   9,003, 1,977, 1,417, 84, 1, 1, 0 violations (2,187 s)
ECO round 1      extracted +24.9 ps, hold -18.6 ps, 3 slew misses; 6 drivers
                 sized and 2 repeaters, hold repaired; 331 nets changed, all
                 19,881 signal nets routed again from their guides, 9,166 to 0
                 in seven passes (2,330 s)
ECO rounds 2, 3  extracted +29.7 ps, hold +3.2 ps, no slew miss: passed on
===============  ===============================================================

Its ``signoff run --record`` failed on one check, clocks, and the run was stopped
before drc had ended:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 687 s
         fail port_skew/func/SS/clk: 0.062079 ns (at most 0.05), u_output_queue.slot_word[447]$_DFF_P_/CLK at 0.4611, mean 0.5232; 3 of 905 port registers over
         fail port_skew/func/TT/clk: 0.050804 ns (at most 0.05), u_output_queue.slot_word[447]$_DFF_P_/CLK at 0.3422, mean 0.393; 1 of 905 port registers over

Every other check that had ended passed (slack, electrical, lvs, routing, ir, power,
equiv, mutants and the rest). The mean is over all registers; the port registers are
those on port paths. A probe timing run on this final database, with the port
registers found by tracing every input's endpoints and every output's start points
(903 registers besides the partitions), gave the cause: the 527 ``slot_word`` registers
of the output queue, which launch ``pixel_data``, were clocked 20 to 62 ps before the
mean at SS, while the raster port's 255 input registers lay within +29 ps of it. The
two slot branches (``gen_slot[0]``, ``gen_slot[1]``) are shorter below the trunk than
most leaves, and the tree stage balances the gated branches on their mean, not on their
ports. Trial 9 had passed with 42.0 ps on run P's views.

The fix is a scripted clock ECO on the routed database, ``flow/hiz/clock_eco.tcl``,
run after the third ECO round: the six buffers of the two slot branches below their
clock gates change from LVT to RVT cells of the same drive, which have the same outline
and pins, so nothing moves and no wire changes. In the probe, this moved the slot
registers 18.2 ps later at SS and 5.5 ps at FF, took the worst port register from -62.4
to -44.2 ps of the mean at SS, and left setup and hold met at both corners. Also
swapping the four split buffers (``clkbuf_split_*``) that drive slot registers gave
-34.1 ps but cut FF
hold to +4.9 ps on a shift path into ``slot_word[202]``, so it was left out. The
script stops the flow unless it finds exactly these six cells.

``make signoff`` was then run again with the same settings at commit ``02eeed3``. It
resumed at the third ECO round, whose stamp had changed, and the final stage gave:

========  ==========  =========  ===========  ==========
Mode      Corner      WNS (ps)   TNS (ps)     Hold (ps)
========  ==========  =========  ===========  ==========
func      SS          +28.8      0            +8.9
func      FF          +175.2     0            +5.8
shift     SS          +905.3     0            +15.5
shift     FF          +949.9     0            +6.4
========  ==========  =========  ===========  ==========

The ECO moved other port paths by a few ps as well, since the register that the port
budgets count from changed: the worst path at SS is now ``pixel_ready`` to
``u_output_queue.send_copy[7]`` (+28.8 ps, against +31.9 ps on ``rst_n`` before), and
the worst FF hold path ``raster_data[3]`` to ``input_word[3]`` (+5.8 ps). Neither passes
a swapped cell. The final reports of the release run from before the ECO were
overwritten, so the comparison is with trial 10's.

Its ``signoff run --record`` (``build/signoff/hiz``, 5 jobs, 3,555 s for the slowest
check, drc) ended ``SIGNOFF PASS hiz: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``, with lock and levels passing beside the partition's sign-off
of the same make run, and wrote the top's rows of ``runs/signoff.csv``.

.. code-block:: text

   slack   passes: setup +28.8 ps at func SS, hold +5.8 ps at FF
   clocks  port_skew/func/SS 47.96 ps, TT 48.70 ps, FF 48.87 ps (at most 50), worst
           u_raster_ingress.word[177]; clock slew 51.4 ps at TT; latency 525.3 ps at SS
   power   145.2 mW on the workload at TT, with each partition at run S's 16.552 mW
   ir      VDD 0.601%, VSS 1.240% (8.68 mV, at the sensor), VDD_SNS 0.111%
   drc     258 rules on 343 windows, 0 markers; lvs 7 of 7

After the ECO the early slot registers are no longer the worst. The worst port register
is now ``u_raster_ingress.word[177]``, 48.0 to 48.9 ps after the mean, so the margin to
the limit is 1.1 ps at FF. It was 50.1 ps late at SS before the ECO and is one of the
three registers that sign-off had counted over. The mean moved 2.1 ps later at SS
with the slot registers.

The own checks then ran on these databases: flat timing passes (func SS setup +5.7 ps,
hold +15.2 ps; FF +175.6 ps, hold +6.4 ps; boundary paths +39.4 ps setup and +21.3 ps
hold at worst), the sensor's paths meet timing in every mode (least setup 680.7 ps, least
hold 11.6 ps), the scan flush passes on every chain (chains 0 to 6 of 4,321 flops,
chain 7 of 4,322), the reset simulation passes, ``make ir-share`` passes (VDD 0.540% +
0.601% = 1.141% of 3%), and the final targets check meets 23 targets at the partition
and 55 at the top. Under ``make signoff``'s own ``-j2`` the sensor check first started
before flat timing had written its results and failed on their absence. The
``Makefile`` now orders the two, and the sensor check passed when run after flat timing.
