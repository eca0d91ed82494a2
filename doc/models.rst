Protocol models
===============

Two Murphi models check the protocol of the unit at the smallest size at which
requests collide. The message model follows the raster input, the unit (top and
partitions as one), the path from the pixel output to the depth unit and the depth
unit, with credits, epochs, clears and the shared reset. The pipeline model follows
one partition cycle by cycle: S0 to S3, the update table, the engine, bank
arbitration, forwarding, ``hold`` and the reserve, and the clear walk. Both are
checked with ``rumur``, an explicit-state checker for Murphi.

Running the models
------------------

Install the Debian package ``rumur`` and run ``make model`` from the project root
(``make -f model/model.mk model`` does the same). For each model the target generates
the verifier, compiles it with ``cc -O2 -mcx16``, runs it on 4 threads and writes the
log to ``build/model/hiz_messages.log`` and ``build/model/hiz_pipeline.log``. The
target fails when a verifier reports an error, when a cover property is never
reached, or when a verifier runs longer than 300 s. A failure prints the
counterexample trace.

======================  ================================  ===========  ===========  ===========
Model                   Size                              States       Rules fired  Run time
======================  ================================  ===========  ===========  ===========
``hiz_messages.m``      2 channels of 2 credits, 4-bit    1,856,855    11,617,247   20 to 22 s
                        epoch, 2 words in flight
``hiz_pipeline.m``      8 entries, K = 5, reserve 6,      380,178      3,728,738    68 to 76 s
                        one followed word, 1-bit fields
======================  ================================  ===========  ===========  ===========

The figures are from three runs of ``make model`` on the 15-core development machine,
shared with other jobs, with 4 verifier threads. Every run reports no error, and every
cover property is reached. The covers confirm that the runs reach the cases that matter: a
depth unit leaving reset with a word waiting for it, a return arriving at the wrap
limit and one dropped at the wrap margin, a write-back taking the last free entry, a
return and a write-back meeting the engine write of their entry, a return and a
write-back sharing a new entry, and S2 taking the write-back held in S3. Most of the
pipeline run time is the single-threaded liveness proof that follows the search.

Message model
-------------

``model/hiz_messages.m`` moves one message per step, in any order that the interface
allows. The unit holds the epoch (4 bits, as in the unit), the valid flag, the clear
walk and an ingress of two entries on each of the two channels. The output queue and
the pixel pipeline are one in-order path of two words. The depth unit counts clears,
holds up to two returns that it has written but not sent, and counts its credits.
Each block can give one return. A reset can come in any state. It empties the unit,
the path and the depth unit, and the depth unit then leaves reset at any point before
edge 16, after raster words may already wait for it. The initial credit pulses start
at edge 16, one for each entry. The raster input sends a clear only as the wrap rule
allows: a return of the frame opened by clear ``k`` must arrive before the unit
accepts clear ``k + 15``.

Each block carries, for checking only, the epoch at which the unit accepted it and
the number of clears accepted since (its age). Its return inherits both.

==============================================  =========  ======================================
Check                                           Kind       Holds that
==============================================  =========  ======================================
credits conserved                               invariant  on each channel, the depth unit's
                                                           credits, the used ingress entries and
                                                           the initial pulses still to come add
                                                           up to the entry count
depth unit holds more credits than entries      assertion  no credit pulse finds the count full
return with no free ingress entry               assertion  a return always finds an entry
credit pulse while the depth unit is in reset   assertion  no credit pulse is lost
return of an old frame applied                  assertion  an applied return has age 0 (R1)
return of the current frame dropped             assertion  with the summaries valid, a dropped
                                                           return has age above 0 (R4)
depth unit clear count out of step              assertion  each block reaches the depth unit with
                                                           the clear count equal to its epoch
all credits home                                liveness   from every state, a state with all
                                                           credits home and nothing in flight
                                                           can be reached
==============================================  =========  ======================================

Pipeline model
--------------

``model/hiz_pipeline.m`` has one rule, a clock cycle, with a choice of the query
that the top loads, the return that the partition is offered, and the engine's action
on each bank. It follows one word (row 0 of bank 0) with both of its tiles. Other
words are only counted: a query to another word, on either bank, always writes back to
a new entry, and a return to another word takes a new entry. The table has 8 entries.
An entry of the followed word is free, partial, reading or full, and has a pending
value for each field. Each word has three 1-bit fields: one for the fields of tile 0
that a write-back lowers (``zmin`` and ``cleared``), the same for tile 1, and the
``zmax`` of tile 1, which only a return lowers. Keeping the return on its own field
means that no write-back can hide the loss of a return.

The model follows the partition chapter in these points. A query in S0
reads its bank and captures the pending word of its entry. S1 merges the two. S2
computes the verdict from that word merged with the write-back held in S3, and the
write-back word. S3 writes the table. A table write at an edge is merged into the
queries that leave S0, S1 and S2 at that edge. A query owns its bank in S0, and the
engine may write one full entry or read one partial entry on each other bank, or
leave the bank idle. An idle bank stands for the round-robin pointer serving another
word. The partition takes a return only while more than 6 entries are free and raises
``hold`` while 5 or fewer are free. A clear empties the table when it reaches S3, and
the walk follows. Returns that arrive from the emptying to the end of the walk are
discarded, and the top loads no query from the clear until the walk has ended.

The followed word has a ghost minimum, the minimum of every update taken since the
last clear.

==============================================  =========  ======================================
Check                                           Kind       Holds that
==============================================  =========  ======================================
no lost or loosened update                      invariant  outside the walk, the SRAM word merged
                                                           with its entry equals the ghost minimum
verdict misses an update or sees a stale one    assertion  in S2, the merged word equals the ghost
                                                           minimum at the start of the cycle
                                                           merged with the write-back held in S3
write-back finds the table full                 assertion  every write-back finds an entry
at most one entry for a word                    invariant  the followed word has at most one entry
table drains                                    liveness   from every state, a state with an empty
                                                           table and an empty pipeline can be
                                                           reached
==============================================  =========  ======================================

The verdict check is stronger than the ordering rules of the interface specification
require. A query sees every update taken before it leaves S1, which includes every
return taken before it entered S0 and the write-back of every earlier query.

A run issues one clear. Every state that the pipeline reaches without a clear, it
reaches again after the walk, so the liveness check there cannot be met by a clear
that empties the table.

Decisions
---------

The specification leaves these points open, and the models decide them as follows.

- ``hold`` is computed from the free entries at the start of a cycle, and the top
  registers it, so from the next cycle on the top loads no query into its issue
  register.
  The queries in S0 to S3 and the one that the top loaded in the cycle in which
  ``hold`` was computed can still write back, so K = 5. Each further register on the
  ``hold`` path adds one. The reserve is K + 1 = 6.
- A return or a write-back to a word whose entry the engine writes in the same cycle
  keeps that entry. A return leaves it partial with its own values only, and a
  write-back leaves it full with the write-back word, because the SRAM write carries
  the entry as it was before the edge. This is the fix for the first two
  counterexamples below.
- A write-back to an entry that the engine reads in the same cycle leaves it reading,
  and it becomes full when the data arrives.
- A return taken at the edge at which the table is emptied is discarded.
- A pixel word that reaches the depth unit while it is in reset waits there, because
  the depth unit takes pixel words with a handshake.
- A return that waits in the ingress when a clear is accepted is handed over or
  dropped before that clear's walk ends. The walk lasts at least 256 cycles, and
  every partition takes returns from the emptying of its table on.
- The wrap rule is applied at the raster input. The depth unit cannot see when the
  unit accepts a clear, so it cannot keep the rule alone.
- The hand-over of a return, its effect in the partition and its credit pulse are one
  step. A return handed over before a clear reaches its partition before the walk of
  that clear ends.

Counterexamples
---------------

Each case below failed a check of the model. The cycle numbers of the pipeline cases
count from the first cycle shown, and S0 is the cycle in which a query is on the
``query_*`` ports of the partition. An earlier counterexample came from the model itself
(the end of a walk cleared the flag of a clear issued in the same cycle) and was fixed in
the model.

Each case has a directed test in the testbench, as a phase of one of its runs:

==============================================  ==========================================================
Counterexample                                  Test (run, phase)
==============================================  ==========================================================
write-back lost with the engine write           ``returns``, "a return, then a writing query to the other
                                                tile of its word 0 to 10 edges later"
return lost with the engine write               ``returns``, "a writing query, then a return to the other
                                                tile of its word 1 to 16 edges later"
``hold`` one entry late                         ``fill``, "returns fill the tables while culled queries
                                                hold the bank" and the "writing queries to new words in
                                                every cycle" that follow, checked through verdicts
return kept in the ingress across a walk        ``clear``, "eight returns to partition 0, the last N edges
                                                before a clear" and "returns held back by starved tables
                                                as a clear is accepted"
clear dropped by a depth unit in reset          ``reset``, "clear at the first edge of raster_ready, depth
                                                unit in reset to edge 15"
==============================================  ==========================================================

Write-back lost with the engine write of its entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found with the table rule as the partition chapter states it (the write-back merges
into the entry, and the engine frees the entry at the edge).

1. Cycle 1: the partition takes a return for tile 1 of word W, which makes a partial
   entry.
2. Cycle 2: the engine reads W. The top loads a query to tile 0 of W that writes back.
3. Cycle 3: the query is in S0 and captures the entry. The read data arrives, and the
   entry becomes full.
4. Cycles 4 and 5: the query is in S1 and S2.
5. Cycle 6: the query is in S3. No query is in S0, so the engine writes W's entry and
   frees it at the edge. The write-back merges into that entry at the same edge and is
   lost.

Tile 0 keeps ``cleared`` = 1 in the SRAM, so a later query to it gets skip over drawn
pixels, which is the failure of R2. The test sends a return for one tile of a word and
a writing query to the other tile one cycle later, leaves the bank idle, and then
queries the tile of the writing query again with ``tmax`` below the clear value: the
verdict must be accept, not skip. The return and the query must be swept over a few cycles against
each other, because the engine's timing depends on the RTL.

Return lost with the engine write of its entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found with the same table rule.

1. Cycle 1: the top loads a query to tile 0 of word W that writes back.
2. Cycles 2 to 5: the query passes S0 to S3, and its write-back makes a full entry at
   the end of cycle 5.
3. Cycle 6: the engine writes the entry and frees it at the edge. The partition takes
   a return for tile 1 of W at the same edge, which merges into the entry and is lost.

Tile 1 keeps its old ``zmin`` and ``zmax``. The test queries one tile of a word and
sends a return for the other tile in each of the cycles that follow the write-back,
then checks the summaries against the reference model through later verdicts (a query
with ``tmin`` above the returned ``rmax`` must be culled).

``hold`` one entry late
~~~~~~~~~~~~~~~~~~~~~~~

Found with ``hold`` raised while 4 or fewer entries are free and a reserve of 5. The
partition takes returns while more than the reserve is free, and queries that write
back to new words enter S0 in every cycle. ``hold`` rises with 4 entries free, but
the queries in S0 to S3 and the one that the top loaded in that cycle still write
back, and the fifth finds the table full. A reserve of 5 with ``hold`` at 5 fails the
same way, because a return and a write-back can take two entries at one edge. With
``hold`` at 5 and a reserve of 6, no write-back finds the table full. The test is the
one for R2: returns that fill the table to the reserve, then writing queries to new
words in consecutive cycles on one bank, with an assertion that no write-back finds
the table full.

Return kept in the ingress across a walk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found when the model let a walk end while a return that was in the ingress at the
clear's acceptance was still there.

1. A block of epoch 0 is written, and the depth unit holds its return.
2. Clears 1 to 14 are accepted, and each walk ends. The return has not been sent,
   which the wrap rule allows.
3. The return arrives on channel 0 and waits in the ingress.
4. Clear 15 is accepted, and its walk ends with the return still waiting.
5. Clear 16 is accepted, and the epoch is 0 again.
6. The return is handed over, matches the epoch and is applied 16 clears late.

The test makes returns arrive in the cycles just before a clear is accepted and
checks, at the ports, that the credit of every return that arrived before the clear
is pulsed before ``raster_ready`` rises after it.

Clear dropped by a depth unit in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found when the depth unit drops the pixel words that reach it in reset.

1. After reset, ``raster_ready`` is high before edge 16, and the unit accepts a clear.
2. The clear leaves on ``pixel_data`` and reaches the depth unit, which leaves reset
   only at edge 15, and is dropped.
3. The depth unit's clear count stays at 0 while the unit's epoch is 1, so every
   return of the new frame is dropped, and after 16 clears returns of an old frame
   match.

The test holds the testbench's depth unit in reset until edge 15, sends a clear at
the first edge at which ``raster_ready`` is high, then a block, and checks that the
block's return is applied.

Changes to the specification
----------------------------

The cases above were taken into the specification as follows.

- Engine write at the edge of an update. The partition chapter's table of updates that
  reach an entry while the engine works on it already has the rule that the models
  follow: an entry that an update reaches at the edge of its write is not freed. The
  first two counterexamples came from an earlier version of that chapter.
- ``K`` and the reserve. The partition chapter derives ``K`` = 7 and a reserve of 11 from
  the RTL's register stages, which register ``hold`` in the partition and again in the
  top. The pipeline model has no such registers, so its ``K`` is 5 and its reserve 6. The
  model confirms the rule that the reserve must exceed ``K``, also because a return and a
  write-back can take two entries at one edge.
- Returns across a walk. The interface chapter now requires the unit to hand over or
  drop every return that is in its ingress when a clear is accepted before the walk of
  that clear ends, and says that the sender and the depth unit keep the wrap rule
  together.
- Depth unit in reset. The interface chapter now requires a pixel word that reaches
  the depth unit while it is in reset to wait there.

Checks shown to fail
--------------------

Each check was shown to fail on a deliberately broken copy of its model, made in
``build/model/broken`` and not kept in the repository.

=====================================================  =============================================
Change to the copy                                     Check that failed
=====================================================  =============================================
epoch incremented at the end of the walk               return of an old frame applied
wrap rule one clear late                               return of an old frame applied
walk ends with a return still waiting                  return of an old frame applied
reset keeps the path                                   depth unit clear count out of step
reset keeps the depth unit's clear count               return of the current frame dropped
depth unit released after edge 16                      credit pulse while the depth unit is in reset
reset keeps the depth unit's credits                   credits conserved
credit not spent when a return is sent                 depth unit holds more credits than entries
credit not spent when a return is sent                 return with no free ingress entry
initial credits on channel 0 only                      all credits home
depth unit drops words in reset                        depth unit clear count out of step
return merged into the entry being written             no lost or loosened update
write-back merged into the entry being written         no lost or loosened update
``hold`` at 4, reserve 5                               write-back finds the table full
reserve 5, ``hold`` at 5                               write-back finds the table full
returns taken without the reserve                      write-back finds the table full
no S3 forwarding in S2                                 verdict misses an update or sees a stale one
no forwarding out of S0                                verdict misses an update or sees a stale one
no forwarding out of S1                                verdict misses an update or sees a stale one
no forwarding out of S2                                no lost or loosened update
no table lookup in S0                                  verdict misses an update or sees a stale one
table kept at the clear                                no lost or loosened update
return ignores the entry of its word                   at most one entry for a word
engine reads never return their data                   table drains
=====================================================  =============================================

Where another check would fail first, the copy leaves that check out. The copy that
keeps the clear count leaves out the clear count and old-frame checks, and the second
copy that does not spend credits leaves out the credit count checks.

What the models leave out
-------------------------

The message model has two credits on each channel (``DEPTH_CREDITS`` is 4), two words
between the unit and the depth unit, two returns held in the depth unit and one return
for each block. It leaves out the depth state and sensor packets, and with them the
loss of valid by a change of direction or an always-pass draw, which only drops more
returns. It has no clock: the order of the events, not their cycle, is checked, and
the timing rules enter as the order of reset release, edge 16 and the credit pulses.

The pipeline model follows one word with 1-bit fields, in a table of 8 entries
(``UPDATE_ENTRIES`` is 40), so returns are taken only while at most one entry is
used. Queries to the followed word always lower their tile's field to 0, and returns
lower only the ``zmax`` of tile 1. S4, the verdict codes, the direction transform and
the clear value other than the top of the range are left out, and the walk writes
one row in one cycle. A second followed word does not fit the time limit: that run
was stopped at 300 s with 6,810,000 states explored and 633,727 still queued. A run
with three values in each field (0 to 2) finished with no error in 174 s and 858,137
states, and is not part of ``make model``. The engine's choice among waiting entries
is free in the model, which covers every round-robin order, so the liveness check
does not show that the round-robin pointer itself is fair.
