Portlandite-HIZ design plan
===========================

Portlandite-HIZ is the hierarchical-Z cull unit of one raster engine. It is built in
ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) as a top level ``hiz`` that holds
eight copies of the hardened partition ``hiz_partition`` and the droop and thermal
sensor ``droop_sensor``, which is a black box. This plan is the specification of the
design. The chapters are:

.. toctree::
   :maxdepth: 1

   interface
   partition
   top
   floorplan
   verification
   models
   flow
   design_review
   integration

Levels and sizes
----------------

Each of the eight units of the GPU owns an interleaved eighth of the screen. At
3840 x 2160 with 8 x 8 tiles that is 129,600 tiles, so one unit owns at most 16,200 of
them, and 16,384 are provided. Each partition holds 2,048 summaries, two to a 64-bit
SRAM word, in four ``fakeram_256x64`` SRAMs.

===================  ==========  =====  ===========================================
Level                Cells       SRAMs  Contents
===================  ==========  =====  ===========================================
``hiz_partition``    41,000      4      query pipeline, update table and engine,
                                        clear walker
``hiz`` own logic    14,000      0      ingress, configuration, crossbars, gather,
                                        output queue, depth ingress, sensor interface
total                342,000     32
===================  ==========  =====  ===========================================

The cell counts are those of synthesis with ``UPDATE_ENTRIES`` = 32: the partition
40,882 (run I, commit ``e4a1202``, with AO221x1 and AO32x1 barred from mapping) and the
top 14,636 (trial 6, commit ``fe82997``, with the send pointer copies). The plan first put the partition at
21,000 cells. A synthesis that keeps the hierarchy (the same script without
flattening, 45,977 cells in all, since no logic is shared across module boundaries)
shows where the cells go:

============================  ========  ==============  =====================================
Unit                          Cells     Area (um2)      Why it is large
============================  ========  ==============  =====================================
bank engines (4)              19,447    2,129           each merges a 64-bit word with
                                                        pending updates and older
                                                        write-backs, three-way minimum per
                                                        field
update table entries (32)     10,848    1,412           pending minima of both halves of a
                                                        word, and the state, in every entry
update table logic            9,471     986             address match of every entry, the
                                                        read-out muxes and the write-back
                                                        merge
query pipeline                6,043     690             stage registers and the hazard
                                                        compare
clear walker                  154       17
============================  ========  ==============  =====================================

The bank engines' area leaves out their SRAMs. The plan's 21,000 cells predate the
review findings, which made every write-back carry the whole merged word and merge
the updates that arrive during a query's flight into it (design review, R3). The table
size is the smallest in the planned range of 32 to 48, and no function was cut or
padded to move the count. The outline of the limits follows the measured area (see
the floorplan chapter).

Clocks and modes
----------------

There is one clock, ``clk``, and one reset, ``rst_n``, which is synchronized at the top
by ``hiz_sync`` and distributed to the partitions through registers.

=========  ==========  ============  ==========  ========================================
Mode       Period      Uncertainty   ``scan_en``  Use
=========  ==========  ============  ==========  ========================================
``func``   1.0 ns      30 ps setup,  0           normal operation
                       10 ps hold
``shift``  5.0 ns      30 ps setup,  1           scan shift
                       10 ps hold
=========  ==========  ============  ==========  ========================================

Both modes are timed at the SS corner (setup) and the FF corner (hold) with 5% on-chip
variation on cells and nets. The SRAM Liberty view has a single typical corner, so the
SRAM instances carry 10% derates at every corner, and every figure that rests on that
view is an estimate.

Scan
----

Every flip-flop except the two stages of the reset synchronizer is a scan flip-flop
(ASAP7 ``SDFH``, whose output is inverted, so the chains invert). There are eight chains.
Chain ``p`` runs from ``scan_in[p]`` through partition ``p`` and then through a share of
the top's own flip-flops to ``scan_out[p]``. Within a share the flip-flops follow one
clock branch after another, and a lockup latch stands wherever the chain passes from one
branch to the next, the partition's branch included. Clock gates take ``scan_en`` on
their test enable, so every register is clocked during shift.

Latency
-------

The query path has ten register stages from the raster input to the pixel output:
raster input, ingress, issue, partition input (S0), SRAM read (S1), merge (S2), verdict
(S3), partition output (S4), gather and output. The pin-to-pin latency is therefore 10
cycles against the limit of 11, which leaves one stage for timing. The top chapter gives
the exact edges.

Power
-----

VDD and VSS come from a bump array on M9. Inside a partition the grid is M1 and M2
rails with M5 and M6 straps, and its supply pins are on M6. The top joins the
partitions with M7 straps under an M8 and M9 mesh. The sensor supply ``VDD_SNS`` comes
from its own bump through its own strap stack and has no connection to ``VDD``. ``VSS``
is shared and is joined in metal.

The static drop allowed on ``VDD`` is 3% in total, shared as 1% inside a partition and
2% at the top, because the drops of the two levels add. ``VDD_SNS`` may drop 2%.

The drop is computed with each SRAM at 2.5 mW or more and the sensor at 1.5 mW. The
sign-off tool adds ``power.macro_mw`` to the power that a macro's Liberty view gives.
The ``fakeram_256x64`` view charges 1.345 pJ on each clock edge, which is 2.69 mW at
1 GHz, plus 0.129 mW of leakage and the input pins, and the SRAM clocks are never gated.
Each SRAM therefore already draws more than 2.5 mW in the workload, and the SRAM
setting is 0. The sensor's view carries no power, so its setting is the full 1.5 mW.

At the top, each partition is a macro whose timing view carries no power. The sign-off
tool loads each partition instance with the power of the partition's own run on the
workload, which includes its four SRAMs, so the top's grid carries the whole load.

RTL freeze
----------

The RTL is frozen at the commit that declares this section. The first full pass took
the partition through detailed routing with setup met at global routing (+0.9 ps at
SS), and none of its reports called for a change of the RTL. The top's misses so far
lie in its clock tree, not in its logic. A later change to ``rtl/`` needs a reason
from a report, a review or a failing test, named in its commit message. Coverage (90%
of lines and branches) runs in CI with the bench and the mutant check.

The first full pass of the top (``top_route`` run record, commit ``909f0ca``) misses
setup on paths from input ports into clock-gate enables (``raster_valid`` to the skid
gate, ``pixel_ready`` to the output gate and the output queue's counters,
``depth0_valid`` and ``depth1_valid`` to the depth port gates), and the RTL was changed
after the freeze for that reason. The raster port now enters an input register whose
clock gate is enabled by the ``raster_ready`` register, which adds one cycle of
latency. The depth port registers are clocked every cycle. The pixel port has two output slots,
so that ``pixel_ready`` reaches only the send pointer and the two valid flags: with a
single output register on the free clock and a hold multiplexer, ``pixel_ready``
still missed setup by 41.6 ps at global route through the select tree of its 264 bits
(``top_ports`` run record, trial 4). No clock-gate enable depends on an input port. The
pixel outputs are then a 2:1 selection between two registers, which the design review
records (C10, C11) together with the timing that the next top run must show.

Outlines for the limits
-----------------------

The partition's area at global route, in the make chain's run (commit ``a734267``,
the database of ``8f6c9b9``), is 8,230.1 um2: 5,368.7 um2 of cells, 52.4 um2 of taps
and 2,809.0 um2 of SRAMs. At the 53% utilization target that needs a core of 15,528
um2. Keeping the present aspect of 1.18 (within 1.3:1), on the row and track grid:

=====================  ==========================  ==========================
Outline                Partition                   Top
=====================  ==========================  ==========================
core (um)              135.594 x 114.75            
die (um)               136.674 x 115.83            589.248 x 289.44
aspect                 1.18                        2.04
channels (um)                                      10.206
=====================  ==========================  ==========================

The top's die follows from the partition's with the same band (47.52 um), margins
(4.32 um) and column grid. These are the released outlines: the final targets check
measured a partition of 136.674 x 115.83 um at 53.1% utilization (partition run S) and
a top of 589.248 x 289.44 um with channels of 10.206 um (release 1.0, commit
``02eeed3``). The first placement runs of both levels used an earlier outline of
139.32 x 118.26 um for the partition and 596.16 x 298.08 um for the top.
