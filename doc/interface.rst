Interface specification
=======================

Portlandite-HIZ is the hierarchical-Z cull unit of one raster engine. It takes one
2x2 block of 8x8-pixel tiles per cycle from the coarse rasterizer, decides for each
tile whether the pixel pipeline can drop it, accept it, accept it without reading
depth, or must test it, and passes the block on with those four verdicts. The depth
unit later returns the real depth range of the tiles that it wrote, and the unit folds
those ranges into its per-tile summaries.

This document gives what you see at the ports of ``hiz`` and ``hiz_partition`` and
in the configuration state, with the rules that a testbench needs. The internal
pipeline is described in the partition and top chapters of the plan.

Clock and reset
---------------

The unit has one clock, ``clk``, and one reset input, ``rst_n``. Every port is timed
against the rising edge of ``clk``. A transfer on a valid/ready interface takes place
at a rising edge at which both valid and ready are high. Once a sender raises valid, it
keeps valid high and the data stable until the transfer.

``rst_n`` is asynchronous and active low. Its assertion acts at once: while ``rst_n``
is low, ``raster_ready``, ``pixel_valid``, ``depth0_credit`` and ``depth1_credit`` are
low, so no port accepts or offers a transfer. A depth return presented while ``rst_n``
is low is a protocol error. Every block, configuration packet and return inside the
unit is discarded, and no pixel word is sent for them. Hold ``rst_n`` low for at least
two cycles of ``clk``. A shorter pulse is forbidden.

Release is synchronous. Count the first rising edge of ``clk`` at which ``rst_n`` is
high as edge 1. Then:

- ``raster_ready`` rises no later than edge 16, and the first raster transfer can
  take place at the first edge at which it is high.
- The unit returns its initial credits on both channels as single pulses sampled at
  edges 16, 17, 18 and 19, one for each ingress entry (``DEPTH_CREDITS`` = 4).
- The depth unit shares ``rst_n``. It must have left reset, with its credit counts
  and its clear count at zero, by edge 15, so that it counts every initial credit.
  A depth unit with its own synchronizer meets this with room to spare. The first
  pixel word can leave the unit before edge 15, so a pixel word that reaches the depth
  unit while it is still in reset must wait there, not be dropped. A dropped clear
  would leave the depth unit's clear count one behind the unit's epoch.
- The epoch is 0 and the summaries are invalid until the first clear. The SRAM
  contents are not reset.
- The configuration state takes the reset values in the table below.

The shared reset must also empty the path between the pixel output and the depth
return ports: blocks and configuration packets sent on ``pixel_data`` that have not
reached the depth unit, and returns that the depth unit has not yet sent, are
discarded. Without this, a clear packet still in that path would be counted by the
depth unit after reset, its clear count would run one ahead of the unit's epoch, and
returns of an old frame would later match a new epoch.

Ports of ``hiz``
----------------

Every port is registered inside the unit, except that the reset gates the four
handshake outputs as described above. ``pixel_valid`` and ``pixel_data`` are selected
from one of two output registers by a third register.

=================  ====  =====  ============================================================
Port               Dir   Width  Use
=================  ====  =====  ============================================================
``clk``            in    1      core clock, 1.0 GHz
``rst_n``          in    1      asynchronous reset, active low
``raster_valid``   in    1      raster word offered
``raster_data``    in    256    block or configuration packet
``raster_ready``   out   1      raster word accepted at this edge if valid
``pixel_valid``    out   1      pixel word offered
``pixel_data``     out   264    verdicts and raster word
``pixel_ready``    in    1      pixel word accepted at this edge if valid
``depth0_valid``   in    1      depth return on channel 0, one credit spent
``depth0_data``    in    66     depth return
``depth0_credit``  out   1      one pulse for each freed ingress entry of channel 0
``depth1_valid``   in    1      as channel 0
``depth1_data``    in    66     as channel 0
``depth1_credit``  out   1      as channel 0
``alarm_droop``    out   1      registered droop alarm of the sensor
``scan_en``        in    1      scan shift enable, held low in functional mode
``scan_in``        in    8      scan chain inputs
``scan_out``       out   8      scan chain outputs, low until the chains are stitched
=================  ====  =====  ============================================================

Raster word
-----------

Bit 0 of ``raster_data`` tells a block (0) from a configuration packet (1).

A block packet:

==========  =====  ====================================================================
Bits        Name   Meaning
==========  =====  ====================================================================
0           kind   0
12:1        block  local block index; ``bx`` = bits 6:1, ``by`` = bits 12:7
16:13       active one bit per tile ``q`` (bit 13 is tile 0)
40:17       tmin0  tile 0 smallest depth value, 24-bit unsigned
64:41       tmax0  tile 0 largest depth value
88:65       tmin1  tile 1
112:89      tmax1  tile 1
136:113     tmin2  tile 2
160:137     tmax2  tile 2
184:161     tmin3  tile 3
208:185     tmax3  tile 3
255:209     data   passed to the pixel output unchanged
==========  =====  ====================================================================

Tile ``q`` of block ``b`` has the 14-bit tile index ``{b, q}``. The rasterizer gives
``tmin <= tmax`` for an active tile. The unit never reads the bounds of an inactive
tile.

A configuration packet has ``kind`` = 1 and an opcode in bits 3:1:

======  ============  =========================================================
Opcode  Packet        Fields
======  ============  =========================================================
0       no operation  none
1       depth state   bit 8 test enable, bit 9 direction (0 LESS, 1 GREATER),
                      bit 10 write enable
2       clear         bits 39:16 clear value (24 bits)
3       sensor        bit 8 sensor enable, bits 21:16 droop threshold
4 to 7  reserved      no effect
======  ============  =========================================================

Bits that a packet does not use are ignored and are passed to the pixel output with
the rest of the word. Every packet, whatever its opcode, leaves on the pixel output in
stream order with verdict field 0.

Pixel word
----------

``pixel_data[255:0]`` is the raster word exactly as it was accepted.
``pixel_data[257+2q:256+2q]`` is the verdict of tile ``q``. Pixel words leave in the
order in which their raster words were accepted, one for each accepted raster word.

Configuration state
-------------------

The configuration packets set the state below. A packet acts on every raster word
accepted after it and on none accepted before it.

================  =====  ===========  ==================================================
State             Width  Reset value  Set by
================  =====  ===========  ==================================================
test enable       1      0            depth state packet
direction         1      0 (LESS)     depth state packet
write enable      1      0            depth state packet
valid             1      0            cleared by reset and by the events below,
                                      set by a clear packet
epoch             4      0            incremented by each clear packet
sensor enable     1      0            sensor packet
droop threshold   6      0            sensor packet
================  =====  ===========  ==================================================

The summaries become invalid (valid = 0) when:

- the unit is reset;
- a depth state packet changes the direction;
- an active block is accepted while the test is disabled and writes are enabled.

The last rule is needed because a disabled test is the only way to send an
always-pass draw. Such a draw writes depth that no summary follows, so a later query
could be culled against a stale ``zmax``, or given a skip-read against a stale
``cleared`` flag. A clear makes the summaries valid again.

Summaries
---------

The unit keeps a summary for each of its 16,384 tiles: ``zmin`` (14 bits), ``zmax``
(14 bits) and ``cleared`` (1 bit). A stored value ``v`` stands for the depth bucket
``[v << 10, (v << 10) | 0x3FF]``, and ``zmin`` means the bottom of its bucket and
``zmax`` the top of its bucket. The range of depths in a tile always lies within
``[zmin << 10, (zmax << 10) | 0x3FF]``.

Every incoming depth is first put into the LESS orientation and rounded to 14 bits.
With the direction LESS, a tile's bounds are ``tmin14 = tmin[23:10]`` and
``tmax14 = tmax[23:10]``. With GREATER, the unit complements every 24-bit depth and
swaps the bounds: ``tmin14 = (~tmax)[23:10]`` and ``tmax14 = (~tmin)[23:10]``. Returns
and clear values are transformed in the same way. The summaries therefore always hold
LESS-oriented values, and the rules below are written for LESS only.

Verdicts
--------

=======  ====  ============================================================
Verdict  Code  Condition
=======  ====  ============================================================
cull     0     the tile is inactive, or ``tmin14 > zmax``
test     1     none of the others
accept   2     ``tmax14 < zmin`` and ``cleared`` = 0
skip     3     ``tmax14 < zmin`` and ``cleared`` = 1 (accept without depth read)
=======  ====  ============================================================

While the summaries are invalid, or the test is disabled, every active tile gets test
and inactive tiles get cull. Skip means that every pixel of the tile still holds the
clear value and that the block is nearer, so the pixel pipeline writes depth without
reading it; this is the memory bandwidth case of the early depth test papers (An Area
Efficient Early Z-Test Method for 3-D Graphics Rendering Hardware, Section IV).

Summary updates
---------------

Every change to a summary takes the minimum of each field, so ``zmin``, ``zmax`` and
``cleared`` can only fall between clears. Updates therefore commute, and a late update
can never loosen a bound.

A query write-back. An active tile with the summaries valid, the test enabled, writes
enabled and a verdict other than cull sets ``cleared = 0`` and
``zmin = min(zmin, tmin14)``. The next query to the same tile sees this change, even
when it follows in the next cycle. A query that changes nothing writes nothing.

A depth return. A return for tile ``t`` with bounds ``rmin`` and ``rmax`` (the
smallest and largest depth value of all 64 pixels of the tile after the depth unit wrote
it) sets ``zmin = min(zmin, rmin14)`` and ``zmax = min(zmax, rmax14)``. It is dropped,
and changes nothing, when its epoch tag differs from the unit's epoch or the summaries
are invalid at the time the unit hands it to a partition. A disabled test does not drop
returns, because a return always holds depth that was really written.

A clear with value ``c`` sets every summary to ``zmin = zmax = c14`` and
``cleared = 1``, where ``c14`` is ``c`` transformed with the direction in force when
the clear is accepted. It increments the epoch and sets valid.

Depth return
------------

Each channel carries one return per transfer, under credit flow control. The depth
unit may present ``depthN_valid`` at an edge only while it holds a credit for that
channel, and each transfer spends one. The unit returns a credit as a one-cycle pulse
on ``depthN_credit`` when it frees the ingress entry: after it has handed the return to
a partition or dropped it. Each channel has ``DEPTH_CREDITS`` = 4 entries. Both channels
can transfer at the same edge, and returns come in any order. The depth unit may leave
a return out, or send only the latest range of a tile written more than once in one
epoch.

==========  =====  =====================================================
Bits        Name   Meaning
==========  =====  =====================================================
3:0         epoch  the depth unit's count of clear packets, modulo 16
17:4        tile   14-bit tile index ``{block, q}``
41:18       rmin   smallest depth value of the tile, 24 bits
65:42       rmax   largest depth value of the tile, 24 bits
==========  =====  =====================================================

The depth unit counts a clear packet when it receives it from the pixel pipeline, so a
return for a block carries the number of clears sent on the pixel output ahead of that
block.

The unit compares the tag with its epoch when it hands the return to a partition, not
when the return arrives. A return that arrived before a clear changes no summary after
it. Up to the clear's issue it can still be handed over, and the clear's walk discards
it. After that it is dropped.

The epoch tag has 4 bits, so it repeats after 16 clears. To keep an old return from
matching a new epoch, the interface requires this of the sender: a return of the
frame opened by clear ``k`` must arrive before the unit accepts clear ``k + 15`` on its
raster input. Clears count from acceptance on the raster input, not from the depth
unit, because the unit's epoch runs ahead of the depth unit's count by the clears that
are still in the output queue and the pixel pipeline. The margin of one clear covers a
clear accepted while the return waits in the ingress, and the unit hands over or drops
every return that is in its ingress when a clear is accepted before the walk of that
clear ends, so no return waits across a walk. The depth unit cannot see when the unit
accepts a clear, so the sender of the raster stream and the depth unit keep the rule
together. The testbench asserts it at the ports.

Ordering rules
--------------

These rules give the outcome wherever two requests meet on one tile, word or
resource. Where the order is free, a testbench must accept each outcome.

================================  ============================================================
Case                              Outcome
================================  ============================================================
two queries to one tile           stream order: the later query sees the earlier write-back
queries to the two tiles of one   independent: each query changes only its own half
SRAM word
a query and a return to one tile  the return is seen by every block accepted after the edge
                                  of its credit pulse, and by no block whose pixel word left
                                  before the return arrived; in between the order is free
two returns to one tile           both are applied; the order makes no difference
two returns for one partition in  one is handed over and the other waits; the order is free
one cycle
a clear and returns in flight     a return that arrived before the clear changes no summary
                                  after it: up to the clear's issue it can still be handed
                                  over, and the clear's walk discards it, and after that it
                                  is dropped; a return of the new epoch cannot arrive before
                                  its block is sent
a configuration packet and        stream order
blocks
a write-back and a full table     never happens: the partition raises ``hold`` early enough
                                  (see the partition chapter), and the unit stops accepting
                                  raster words until entries are free
a return and a full table         the return waits in the ingress and keeps its credit
================================  ============================================================

Back-pressure and rate
----------------------

With ``pixel_ready`` high, no clear running and no partition holding, the unit accepts
one raster word every cycle, which is 256 pixels tested per cycle. ``raster_ready`` falls
while the output queue has no free entry, while a partition raises ``hold``, and from the
acceptance of a clear until the clear walk has ended in every partition (at least 256
cycles). For a clear accepted at edge A with nothing ahead of it, ``raster_ready`` is
low after edges A to A+265, and the next word can be accepted at A+267. A clear that
waits in the ingress moves this by its wait. Pixel back-pressure fills the output queue
and then stops the raster input. No raster word is lost or reordered.

The pin-to-pin latency, from the raster transfer to the pixel transfer of the same word
with ``pixel_ready`` high, is a fixed number of cycles, at most 11 (10 in this design).
The ingress holds three words. A word can wait in the ingress until the unit issues
again, and its latency grows by that wait, if it is accepted while issue is stopped (by
``hold`` or a full output queue) or if issue stops at one of the two edges
after its acceptance. Every other word keeps the fixed latency. ``raster_ready`` falls
once the ingress is full, so in a stream without gaps the words that can wait are those
accepted at the last three edges before ``raster_ready`` falls. When the stream has a
gap at one of the two edges after a word, ``raster_ready`` need not fall at all.

Sensor and alarm
----------------

The droop and thermal sensor ``droop_sensor`` is a black box clocked by ``clk``. The
unit drives its enable and 6-bit threshold from the sensor packet's registers, and
``alarm_droop`` follows the sensor's ``droop`` output two cycles later. The sensor
draws its supply from ``VDD_SNS``, which has no connection to ``VDD``.

Ports of ``hiz_partition``
--------------------------

The top drives every input of a partition from a register and registers every output,
so each partition path starts or ends at a register on one side of the boundary.
``rst_n`` of a partition is synchronous: it is the top's synchronized reset, and it is
low for every cycle in which the top is in reset.

================  ====  =====  ==========================================================
Port              Dir   Width  Use
================  ====  =====  ==========================================================
``clk``           in    1      core clock
``rst_n``         in    1      synchronous reset, active low
``query_valid``   in    1      a query or a clear this cycle
``query_op``      in    1      0 query, 1 clear
``query_addr``    in    11     ``{bank[1:0], row[7:0], half}``
``query_tmin``    in    14     tile bound (the clear value for a clear)
``query_tmax``    in    14     tile bound
``query_we``      in    1      write-back enabled
``verdict_valid`` out   1      verdict of the query issued a fixed number of cycles ago
``verdict_code``  out   2      verdict
``update_valid``  in    1      a depth return
``update_ready``  out   1      the partition takes an update at this edge
``update_addr``   in    11     as ``query_addr``
``update_zmin``   in    14     returned bound
``update_zmax``   in    14     returned bound
``hold``          out   1      the top must stop issuing queries
``busy``          out   1      a clear is running in this partition
``scan_en``       in    1      scan shift enable
``scan_in``       in    1      scan chain input
``scan_out``      out   1      scan chain output, low until the chain is stitched
================  ====  =====  ==========================================================

The top sends a query only for an active tile with the summaries valid and the test
enabled, and gives every other tile its verdict itself. A partition never stalls a
query: its verdict comes back at a fixed distance from issue, so the top gathers the
four verdicts of a block by position.

Partition select and address
----------------------------

Tile ``q`` of block ``b`` (``bx = b[5:0]``, ``by = b[11:6]``) lives in partition
``4*s + q`` with ``s = bx[0] ^ by[0]``, so the four tiles of a block always reach four
different partitions, in the south row for ``s`` = 0 and the north row for ``s`` = 1.
Its address in that partition is:

====  ============================================
Bits  Field
====  ============================================
10:9  bank, ``{bx[2] ^ by[2], bx[1] ^ by[1]}``
8:1   row, ``{by[5:1], bx[5:3]}``
0     half, ``by[0]``
====  ============================================

The bank takes bits of both screen directions, so a horizontal and a vertical sweep
both rotate through the four banks. In a partition, the two tiles of one word are the
blocks ``(bx, by)`` and ``(bx ^ 1, by ^ 1)`` with ``by`` even.

SRAM word
---------

Half ``h`` of a 64-bit word holds ``zmin`` in bits ``32h+13:32h``, ``zmax`` in bits
``32h+27:32h+14`` and ``cleared`` in bit ``32h+28``. Bits ``32h+31:32h+29`` are
written as zero.
