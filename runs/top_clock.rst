Top clock tree
==============

These runs built the top's tree on the top placed with partition views written from
the partition's clock-tree database (``make top-cts VIEWS_FROM=4_cts``), because the
partition was still in detailed routing. The views give the partition's clock pin
10.6 fF and a rising insertion delay of 204.6 to 287.9 ps at SS (123.0 to 175.7 ps
at FF). No run got past hold repair, so the top has no routed database yet.

First run: partitions on the tree
---------------------------------

The stock tree put the eight partition clock pins, the sensor and the 37 clock gates
on a macro tree and balanced it against the 395 free registers with delay buffers.
Hold repair then stopped at its buffer limit:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 46 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 395 sinks.
   [INFO CTS-0036]  inserted 149 delay buffers
   [INFO RSZ-0046] Found 3730 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -391.452 | -131845.141 | ...addr_q[3]$_DFF_P_/SI
       final |       0 |    5581 |            0 |    +0.3% | -358.016 |  -69697.211 | ...addr_q[3]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The worst path runs along the scan chain between two registers of the return
crossbar whose gated branches carried 9 and 23 delay buffers, clocked at 563 and
1,025 ps.

Second to fourth runs: partitions apart
---------------------------------------

``flow/hiz/clock_blocks.tcl`` now takes the partition clock pins off before the tree
is built, feeds them from a buffer of their own beside the clock port, buffers its
wires with ``repair_clock_nets``, and then delays the top's tree at its root until
its registers are clocked about when the partitions' registers are. The sensor hangs
on the registers' tree like an SRAM.

=============================  ===========  ==========  =============  ===============
Run                            Delay bufs   Partition   Partition      Top registers,
                                            pins (ps)   registers (ps) mean (ps)
=============================  ===========  ==========  =============  ===============
partitions fed from the port   56           725 (max)   1,013          1,264
fed from a buffer              56           316.3       604.3          685.1
sensor on the tree             61           317.0       604.9          717.9
``-no_insertion_delay``        0            331.6       619.5          598.5
``-distance_between_buffers``  see below    317.3       605.2          666.5
=============================  ===========  ==========  =============  ===============

The partitions' side now lines up. Feeding them from the port net itself loaded the
port with 600 um of wire (``clk (in)`` took up to 528 ps). The top's own tree is the
problem. Its registers are clocked 350 to 1,040 ps after the port, with up to 690
ps of skew, and hold repair at the end of the last run again stopped at its buffer
limit after 5,562 buffers. The report of one register shows where the time goes:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        2   39.8  155.8  112.8  112.8 ^ clk (in)
        2    9.2   29.6   58.4  171.2 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        6   85.8   28.1   35.9  274.8 ^ clkbuf_2_2_0_clk/Y (BUFx12_ASAP7_75t_L)
        9   21.2   83.2  465.2  740.0 ^ clkbuf_leaf_27_clk/Y (BUFx8_ASAP7_75t_L)
              1217.4  367.8  642.6 ^ u_sensor_interface.alarm_droop$_SDFF_PN0_/CLK

A level-2 buffer drives 85.8 fF of wire to leaves spread along the 596 um band, and
one register hangs straight on that net with a slew of 1,217 ps. The tree builder's
clusters span the band's height (``clock_sink_cluster_diameter`` 40 um) but nothing
bounds the wire between levels along the band. The tree's root also lies at the
sinks' centre, 112.8 ps of port wire away from the pin.

Fifth run: a trunk along the band
---------------------------------

``build_clock_trunk`` in ``clock_blocks.tcl`` now builds a binary trunk of BUFx16f
buffers from a root beside the clock port to the band's centre, its halves and four
taps a quarter of the band apart, hangs every sink on the tap of its quarter, and
runs the tree builder only on the tap nets and the 37 gated nets
(``-clk_nets``). The four taps now switch within 23 ps of each other (267 to 290 ps),
and free registers are clocked at about 410 ps. The gated branches are the rest of
the skew:

.. code-block:: text

     2   54.4   49.0  109.2  145.0 ^ clkbuf_trunk_centre/Y (BUFx16f_ASAP7_75t_L)
     2   24.8   30.8   66.7  289.6 ^ clkbuf_trunk_tap_1/Y (BUFx16f_ASAP7_75t_L)
     4   14.2   35.7   79.2  455.4 ^ clkbuf_leaf_4_clknet_clkbuf_trunk_tap_1/Y (BUFx8_ASAP7_75t_L)
     1    8.9   72.6   61.5  516.9 ^ u_output_queue.gen_entry[6].u_entry_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
     7   53.7   27.0   36.4  599.8 ^ clkbuf_1_0_0_u_output_queue.gen_entry[6].entry_clk/Y (BUFx12_ASAP7_75t_L)
    18   18.9   49.1  159.6  759.4 ^ clkbuf_leaf_3_u_output_queue.gen_entry[6].entry_clk/Y (BUFx8_ASAP7_75t_L)

Each output-queue entry and each ingress buffer is one gate with 256 registers, so its
branch has two more levels than a free register's, and the tree builder added no delay
buffers to the free registers below the taps. The registers' arrivals then span 354 to
766 ps, and hold repair began at -294.9 ps (TNS -92,515 ps) on scan paths between
gated and free registers. The run was stopped there.

Sixth run: gates on taps of their own, free taps delayed
--------------------------------------------------------

Each quarter now has two taps side by side: the clock gates hang straight on one,
with no tree, and the free registers' tree hangs on the other, which
``balance_free_taps`` delays until the two groups' mean arrivals agree. The partitions'
registers land in the same place:

.. code-block:: text

   clock: 4028 gated registers at 610.1 ps, free registers at 428.2
   clock: 7 delay buffers ahead of each free tap, gated at 606.8 ps, free at 609.8
   clock: partition pins at 314.5 ps, their registers at 602.5, the top's at 607.1
   [INFO RSZ-0046] Found 4548 endpoints with hold violations.
           0 |  0 |    0 |  0 |  +0.0% | -288.882 | -133539.781 | u_output_queue.gen_entry[2].stored_word[130]$_DFF_P_/SI
       final |  0 | 5557 |  0 |  +0.3% | -210.752 |  -46217.219 | u_output_queue.gen_entry[2].stored_word[5]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The means agree, but inside each gated branch the arrivals still spread by about 240
ps. One gate's 256 registers are placed across much of the band, so its leaf nets are
long (one BUFx8 leaf with 18.9 fF took 159.6 ps), and the scan chain, stitched by
location, joins registers of different branches. The worst hold misses are on those
SI pins.

Seventh run: logic kept in the band, branches balanced one by one
-----------------------------------------------------------------

Three causes were read off the sixth run and fixed together (commit ``a734267``):

- The placement picture showed the output queue's registers pulled down the two
  channels between the south partitions towards the south pins, 130 um below the
  band, so a gate's branch spanned the band and a channel. Soft placement blockages
  over every row south and north of the band now keep the placer in the band
  (``flow/hiz/floorplan.tcl``); the clock buffers that the flow places itself may
  still be legalised outside it. The new placement has no cell in the channels
  (``hiz_place.png``) and met setup with ideal clocks (+2.3 ps).
- The tree builder balances no gated branch against another. ``balance_gated_branches``
  now delays the clock pin of every gate whose registers are clocked more than 15 ps
  before the latest branch's, one buffer a round, up to 12 rounds. The 37 branches'
  mean arrivals went from a spread of 222.4 ps to 23.5 ps, and the free taps were then
  delayed to them.
- The worst hold path left after that ran from a partition's outputs into the top's
  registers at FF: three partitions shared one repair buffer on the feed, their
  clock pins saw a 129 ps slew, and the feed was 2.6 times as slow at SS as at FF
  (the top's tree 1.6 times). Each partition clock pin now has a BUFx16f of its own
  beside it, and the partitions' feed, not the top's root, takes the delay buffers
  when the top's registers are the later ones.

Hold repair then met the 10 ps margin in one round with 7,890 buffers, once its buffer
limit was raised (``hold_buffer_percent`` 60 in ``flow/hiz/clock.tcl``; at the default
it stopped after 5,639 with 42 ps to go). With the partition views from its final
database (``make top-cts``, 6 threads, 305 s):

.. code-block:: text

   clock: round 0, 37 gated branches, latest at 575.3 ps, spread 222.4, 36 to delay
   clock: round 12, 37 gated branches, latest at 659.7 ps, spread 23.5, 11 to delay
   clock: 11 delay buffers ahead of each free tap, gated at 647.2 ps, free at 656.8
   clock: partition pins at 259.5 ps, their registers at 544.1, the top's at 648.0
   clock: 4 delay buffers ahead of the partitions' feed, their registers now at 645.2 ps
   [INFO RSZ-0046] Found 3582 endpoints with hold violations.
       final |  0 | 7890 |  0 | +0.4% |  10.000 |   0.000 | u_raster_ingress.skid_word[229]$_DFF_P_/D

   mode func   wns -119.3  tns -789.8  hold_wns 8.0
   mode shift  wns  809.5  tns 0.0     hold_wns 8.0

Setup now misses on paths from the input ports into clock-gate enables and the
output queue's counters (``pixel_ready`` to ``u_output_queue.u_output_gate.u_icg/ENA``,
7 levels, -119.3 ps; ``raster_valid`` to the skid gate's enable, -55.0 ps). A gate's
clock pin is clocked a whole gated branch ahead of the registers that the port
budgets count from, so an enable fed from a port loses that branch's delay. Each
delayed round also lengthens the latest branch (575 to 660 ps) as the gate taps take
more load. Both are open for the next run: the enables' logic, and gates placed
nearer the start of their branches' time.
