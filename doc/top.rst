Top level
=========

The top level ``hiz`` holds the eight partitions, the droop sensor, and the logic that
joins them to the ports. Partition ``p = 4*s + q`` is the instance ``u_partition_<p>``,
and the sensor is ``u_sensor``. Raster words pass through an input register and an
ingress register into per partition issue registers and into the output queue. The
partitions return their verdicts at a fixed distance from issue, and the top gathers
them by position and sends each word on the pixel output. Depth returns take a
separate path from the two return channels through a crossbar to the partitions'
update ports.

The ports, packets and configuration rules are those of the interface specification. The
partition's own stages are described in the partition chapter.

==========================  ==============================================================
Module                      Contents
==========================  ==============================================================
``hiz_reset``               reset synchronizer, reset registers for the core and each
                            partition, start-up count for the initial credits
``hiz_raster_ingress``      input register, skid buffer, ingress register, packet decode,
                            rounding, direction transform
``hiz_tile_address``        partition row and address of a block, used by both ingress
                            paths
``hiz_config``              configuration state, epoch, clear sequencing
``hiz_query_crossbar``      issue registers for each partition, copies of ``hold`` and
                            ``busy``
``hiz_verdict_gather``      control pipeline from issue to gather, gather register,
                            verdict select
``hiz_output_queue``        eight queue entries and the two-slot output buffer
``hiz_depth_channel``       one per channel: port register, four entries, tag compare,
                            credit counter
``hiz_return_crossbar``     grant and update registers for each partition
``hiz_round_robin``         arbiter of the return crossbar
``hiz_sensor_interface``    sensor settings and the two alarm registers
==========================  ==============================================================

Query pipeline
--------------

A raster word moves one stage each cycle while nothing stops it. Count the edge of its
raster transfer as ``A``:

=====  ========  ==========================  ==================================================
Edge   Stage     Register loaded             Work in the cycle before the edge
=====  ========  ==========================  ==================================================
A      input     input register              raster transfer
A+1    ingress   ingress register            skid buffer select
A+2    issue     issue registers, queue      decode, rounding, transform, partition select,
                 entry, configuration        address, verdict rules
A+3    S0        partition S0                wire from the issue registers
A+4    S1        partition S1                SRAM read and table lookup
A+5    S2        partition S2                merge
A+6    S3        partition S3                verdict and write-back word
A+7    S4        partition S4                write-back into the update table
A+8    gather    gather register             wire from the partitions
A+9    output    output buffer slot          verdict select, read of the queue head
=====  ========  ==========================  ==================================================

With ``pixel_ready`` high the pixel transfer takes place at edge ``A+10``, so the
pin-to-pin latency is exactly 10 cycles. This is within the specification's limit of
11, and one spare stage is left. With ``pixel_ready`` high and nothing stopping issue,
the unit accepts one raster word every cycle.

The input register takes ``raster_data`` with no logic in front of it. Its clock gate
is enabled by the ``raster_ready`` register, not by ``raster_valid``, and the register
loads at every edge at which ``raster_ready`` is high. ``raster_valid`` sets the input
register's valid flag, and together with a clear decode of the port word it also
drives the ``raster_ready`` register and the clear block. This keeps ``raster_ready``
low at the edge after a clear is accepted, while the clear is still in the input
register.

Issue
~~~~~

The word in the ingress register is issued at an edge when all of these hold:

- the output queue has a free entry;
- the registered copy of ``hold`` (the OR of all eight) is low;
- no clear is running.

Every word, including a configuration packet, waits for these conditions, so stream
order is kept without a separate path. The ingress register is cleared by reset, so
nothing is issued in reset.

The input, ingress and skid registers hold up to three words in order. A word in the
input register moves at the next edge into the ingress register if that register issues
or is empty, and otherwise into the skid register. It stays in the input register only
while both of the others are full. The ``raster_ready`` register is set at an edge
unless all three registers are full after it or a clear is blocking the input. When the
ingress register cannot issue at edge ``j`` during a stream, the words accepted at
``j - 2``, ``j - 1`` and ``j`` wait in the three registers, and the ``raster_ready``
register falls at edge ``j``. It rises at the next edge at which the ingress register
issues, and the next transfer can take place one edge later.

At issue, each tile of a block is given its verdict as follows:

=====================================  =========  ==================  ================
Word                                   Tile       Query               Verdict
=====================================  =========  ==================  ================
configuration packet                   any        none                0
block                                  inactive   none                cull (0)
block, summaries invalid or test       active     none                test (1)
disabled
block, summaries valid and test        active     partition           code from the
enabled                                           ``4*s + q``         partition
=====================================  =========  ==================  ================

The four tiles of a block have the same address in their four partitions, so the issue
registers of partitions ``q`` and ``4 + q`` receive the same fields and differ only in
``query_valid``. ``query_we`` is the write enable state. If a partition shows no
``verdict_valid`` for a tile that was sent a query, the tile gets test, which is always
safe. This never happens with a correct partition.

Partition timing
~~~~~~~~~~~~~~~~

The top and the partition agree on the following timing. If you change a register on
one of these paths, the partition's reserve and the output queue depth must be derived
again.

- The issue register is loaded at edge ``i``. The partition samples it at ``e = i + 1``
  and loads ``verdict_valid`` and ``verdict_code`` into its S4 register at ``e + 4``.
  The top samples them into its gather register at ``e + 5``.
- ``hold`` is registered in the partition and registered once more in the top as the OR
  of all eight. If a partition's ``hold`` register rises at edge ``h``, the top may
  still load a query at ``h + 1`` and loads none from ``h + 2`` for as long as its copy
  is high.
- ``busy`` is registered in the partition and copied once in the top as the OR of all
  eight. It rises at the edge at which the partition samples a clear and falls at the
  edge of the walk's last write.
- ``update_valid`` and the update fields come from the top's update register and stay
  stable until the transfer. ``update_ready`` is registered in the partition.

Output queue
------------

The queue has eight entries. An entry is written with the raster word at its issue edge
and is freed when the word is popped into the output buffer. Its four verdicts are
stored in the entry when they arrive. When the head entry is waiting for its verdicts,
the verdict select of the gather stage feeds the output buffer directly, so a slot is
loaded one edge after the gather register.

The depth follows from the pipeline. A word issued at edge ``i`` is popped at ``i + 7``
at the earliest, so at full rate the words issued at ``i - 6`` to ``i`` hold seven
entries after edge ``i``. The free-entry check for the issue at ``i + 1`` reads the
count before the pop of that edge, which needs an eighth entry. With eight entries the
queue never stops issue while ``pixel_ready`` stays high. In general the depth is the
distance from issue to the pop, plus one. If a stage is added between issue and the
output buffer, the queue needs one more entry. The output buffer does not enter this
count, because an entry stays counted until its word has been copied into an empty
slot.

The head of the queue is a one-hot select, so each select bit drives one AND-OR column
of the 264-bit read. A count of entries whose verdicts have arrived tells whether the
head is ready, so the pop decision does not depend on the wide read.

Output buffer
~~~~~~~~~~~~~

The output buffer has two slots of 264 bits between the queue and the pixel port:

==================  =====  ===================================================
Register            Width  Use
==================  =====  ===================================================
slot A, slot B      264    verdicts and raster word, each behind its own
                           clock gate
load pointer        1      the slot that the next pop fills
send pointer        1      the slot shown by ``pixel_valid``
send pointer copies 8      the slot shown on ``pixel_data``, each copy for 33
                           of its bits
valid flags         2      one per slot, set by a pop, cleared by a transfer
==================  =====  ===================================================

The queue pops its head into the slot under the load pointer whenever the head has its
verdicts and that slot is empty, and the load pointer then moves to the other slot.
``pixel_data`` shows the slot under the send pointer, and ``pixel_valid`` is that slot's
valid flag gated by the reset. A transfer clears the flag and moves the send pointer.
Both pointers alternate, so words leave in the order in which they were popped, and a
slot is never loaded while it is full. The pointers and valid flags are reset.

At the pixel port the buffer keeps the timing of a single output register:

- A word popped at edge ``i`` into an empty buffer is offered right after edge ``i``.
- A word that is not taken stays in its slot. ``pixel_valid`` stays high and
  ``pixel_data`` does not change.
- After a transfer at edge ``t`` the next word is offered right after ``t`` if its
  verdicts have arrived by edge ``t``. It is either in the other slot already or popped into
  it at ``t``. While ``pixel_ready`` stays high, one word leaves at every edge.

The pop reads the load slot's valid flag and not the port, so it depends on registers
only. The slot clock gates are enabled by the pop and the load pointer, and the used and
filled counts and the head select step on the pop. ``pixel_ready`` reaches only the two
valid flags and the send pointer, where it selects between two values made from
registers. The send pointer is kept in eight more copies that step with it from the
same reset value, each on its own feedback so that synthesis keeps them apart, and
each copy drives the 33 selects of its part of the port multiplexer. A single register
driving all 264 selects put a buffer tree of about 140 ps on the paths to
``pixel_data`` (design review C10). ``pixel_ready`` therefore reaches eleven flops. An
assertion in the RTL checks at every edge out of reset that each copy equals the send
pointer.

With ``pixel_ready`` low, both slots fill, then the queue fills, issue stops, and then
the skid and input registers fill and ``raster_ready`` falls. The unit holds one word
more than with a single output register, and in a stream without gaps ``raster_ready``
falls one edge later. When the consumer takes words again, the transfer frees the send
slot while the load slot is still full, so the next pop comes one edge after the first
transfer and issue, and with it ``raster_ready``, resumes one edge later than with a
single register. No word is lost or reordered.

The pixel outputs are a 2:1 selection between the two slots, not a register driving
the pin. The slots, the send pointer and its copies and the valid flags are the pixel port's registers
for port skew and placement, and their paths to the pins must be timed at the next run
of the top.

Configuration and clear
-----------------------

The configuration state is updated at the edge at which its packet is issued. A packet
therefore acts on every word issued after it, which is every word accepted after it.

A clear issued at edge ``c`` loads the issue registers of all eight partitions with
``query_op`` = 1 and ``query_tmin`` = ``query_tmax`` = the clear value rounded and
transformed with the direction in force. At the same edge the epoch is incremented,
the summaries become valid and the clear starts running. Issue stops while the clear
runs. The clear ends at the first edge at or after ``c + 3`` at which the copy of
``busy`` is low, and the next word can be issued at the following edge. The copy cannot
show the clear before ``c + 3``, because the partition raises ``busy`` at ``c + 1`` and
the copy follows at ``c + 2``.

The summaries become invalid at the issue edge of a depth state packet that changes the
direction, or of a block with at least one active tile while the test is disabled and
writes are enabled.

Depth returns
-------------

Each channel has a port register, four entries and a credit counter. A return moves as
follows when its partition is ready. Count the edge of its transfer as ``a``:

=====  =================  ===================================================================
Edge   Register loaded    Work in the cycle before the edge
=====  =================  ===================================================================
a      port register      depth return transfer
a+1    entry              rounding, transform, partition and address of the tile, tag compare
a+2    grant register     arbitration
a+3    update register    select of the granted entry, wire to the partition
a+4    (partition)        transfer to the partition, entry freed, credit register set
a+5                       credit pulse sampled by the depth unit
=====  =================  ===================================================================

The first free entry takes the return. The sender never holds more returns than there
are entries, so an entry is always free. Rounding and the transform use the direction
at the edge at which the entry is written. This is safe because a change of direction
makes the summaries invalid, and a return is dropped while they are invalid.

Arbitration
~~~~~~~~~~~

Each partition has a grant register, an update register, and a round-robin arbiter over
the eight entries of both channels. An entry requests its own partition while it waits
and its tag matches. The arbiter starts its search above the entry that it granted last.
The grant register loads when it is empty or passes its return on, and the update
register loads when it is empty or its return is taken, so one partition can receive a
return on every cycle. Returns for different partitions never compete, and both
channels can hand over returns to several partitions at the same edge.

Tag compare and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~

The unit hands a return to a partition when it grants it. A waiting return whose tag
differs from the epoch, or that waits while the summaries are invalid, is dropped and
its entry freed. The compare is registered in each entry, so it lags the epoch by one
edge. To keep it exact, no entry is granted or dropped in the cycle after an edge at
which the epoch or the validity changed. A return is therefore granted only while its
tag matches the epoch in force at the grant edge.

A return that was granted before a clear is issued reaches its partition within a few
cycles. The partition either empties it from its table or discards it during the walk,
so it is never applied after the walk.

Credits
~~~~~~~

An entry is freed when the partition takes its return or when the return is dropped.
A return whose tag is stale when it arrives frees its entry at ``a+2``, or at ``a+3`` when
the epoch or the validity changed at ``a+1``. Its credit pulse follows at the next edge when no
other credit is owed. Each channel counts the credits that it owes and sends one pulse per cycle while the
count is not zero, so two entries freed at one edge give pulses in two cycles. The count
starts at 4 after reset. With the depth unit sending on the cycle after a credit, each
channel carries at most four returns in every six cycles.

Ordering of a return and a query
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let the partition take a return at edge ``u``. Its credit is sampled at ``u + 1`` at
the earliest. A block accepted after that edge is accepted at ``u + 2`` or later, is
issued at ``u + 4`` or later, and enters S0 of its partition at ``u + 5`` or later. The
partition writes a return into its update table at the edge at which it takes it, and a
query looks up the table in S0, so the return is visible to every block accepted after
its credit pulse. Four edges of this distance are spare.

Sensor
------

The sensor enable and the droop threshold are registers that are loaded at the issue of
a sensor packet and drive the sensor's ``enable`` and ``threshold`` inputs directly. The
sensor's ``droop`` output passes through two registers to ``alarm_droop``. The first
stands beside the sensor and the second near the south edge, so ``alarm_droop`` follows
``droop`` two cycles later.

Reset
-----

``rst_n`` enters ``hiz_sync``. Its output asserts at once and releases two edges after
``rst_n`` rises. The output gates ``raster_ready``, ``pixel_valid``, ``depth0_credit`` and
``depth1_credit``, so all four are low from the moment ``rst_n`` falls. It also feeds a
root reset register, which drives one reset register for the core and one for each
partition. The core and the partitions therefore enter and leave reset at the same
edges, two edges after the synchronizer. Every control register of the core has a
synchronous reset, so all blocks, packets and returns inside the unit are discarded.
While ``rst_n`` is low the core and partition resets are asserted from the second edge
on, and any work done in those two cycles is discarded with the rest.

Count the first rising edge of ``clk`` with ``rst_n`` high as edge 1:

======  ====================================================================
Edge    Event
======  ====================================================================
2       synchronizer output rises after this edge
3       root reset register rises
4       core and partition reset registers rise
5       first edge out of reset, ``raster_ready`` register set
6       first raster transfer can take place
15-18   credit registers set, one edge for each of the four entries
16-19   initial credit pulses sampled on both channels
======  ====================================================================

``raster_ready`` rises eleven edges before the specification's latest edge of 16. A
start-up counter in ``hiz_reset`` releases the credit counters at edge 15. This puts the
four initial pulses exactly at the specified edges 16 to 19.

Clock gates
-----------

Every clock gate is a ``hiz_clock_gate``, and its ``scan_en`` is the top's ``scan_en``.

=======================  =====  ==============================================
Register group           Gates  Enable
=======================  =====  ==============================================
input register           1      ``raster_ready`` register high
ingress register         1      ingress register loads
skid register            1      skid register loads
issue fields             8      a query or clear is sent to the partition
output queue entries     8      the entry is written
output buffer slots      2      a pop fills the slot
depth return entries     8      the entry is written
update fields            8      the update register loads
=======================  =====  ==============================================

Valid flags, pointers and counters are not gated. No enable depends on an input port,
because a port's budget counts from the mean clock arrival at the registers and a clock
gate's clock pin sits early in the tree. The depth port registers are therefore clocked
every cycle. They load the port fields at every edge, and only a valid arrival writes an
entry. The output buffer slots keep their gates, because the pop is made from registers
and does not depend on ``pixel_ready``.

Placement of registers
----------------------

The raster, pixel and depth ports are on the south edge, and the partition pins face the
central band. Every register of the top is placed in the band, because the floorplan has
no rows elsewhere (floorplan chapter, Port registers). The pin wires cross the south
partitions on M7, and each long wire has a cycle of its own:

==============================  ========================================================
Register                        Place
==============================  ========================================================
input register                  band, above the raster pins
ingress and skid registers      band, beside the input register
issue registers                 beside the query pins of their partition
gather register                 centre of the band
queue entries                   band, east of the sensor
output slots, send pointer      band, above the pixel pins
depth port registers            band, above the depth pins
entries and grant registers     band, west of the sensor
update registers                beside the update pins of their partition
``hold`` and ``busy`` copies    centre of the band
sensor settings, first alarm    beside the sensor
register
second alarm register           band, above the ``alarm_droop`` pin
partition reset registers       beside their partition
==============================  ========================================================

The ingress register to issue register path is the longest path that carries logic
(decode, transform and the clear multiplexer). If it cannot close, a stage can be added
between the ingress register and issue, which makes the latency 11, the specification's
limit. The output queue depth does not change, because the queue is written at issue.

Size
----

A Yosys synthesis of the top's own logic (generic ``synth``, ABC mapping to the ASAP7
RVT library at the SS corner, partitions and sensor as black boxes, a scratch run on the
RTL of commit ``cc0e00e``) gives about 11,000 cells, of which about 4,950 are flip-flops and 37 are clock gates. The flip-flops are
mostly the output queue (eight entries of 256 bits), the input, ingress and skid
registers, and the two output buffer slots. The count before buffering and scan insertion is below
the planned 16,000, and no logic is added to reach that figure.

Design decisions
----------------

- The hand-off of a return is its grant. The tag compare is registered with one guard
  cycle after a change, so the compare stays exact while the arbitration has a full
  cycle.
- The return crossbar has a grant register beside the entries and an update register
  beside each partition, so the arbitration and the wire across the die each have a
  cycle of their own. This costs one cycle of return latency and no query latency.
- The copies of ``hold`` and ``busy`` are each one register after an OR of eight.
- A clear sends the transformed clear value as both bounds. Its address field holds
  bits of the packet and is ignored by the partition.
- The partition's ``scan_in`` is the top's ``scan_in[p]``. Each partition's ``scan_out``
  drives a net of the top that the chain stitching will use. The top's ``scan_out``
  stays low until then.
