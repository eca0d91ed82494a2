Partition
=========

A partition, ``hiz_partition``, holds the summaries of 2,048 tiles in four
``fakeram_256x64`` SRAMs, one per bank, with the query pipeline that reads them, the
update table that collects changes, the engine that writes the changes back, and the
clear walker. The top places eight copies. The ports are listed in the interface
specification.

==========================  ========================================================
Module                      Contents
==========================  ========================================================
``hiz_partition``           wiring of the blocks below
``hiz_query_pipeline``      stages S0 to S4, snoop merges, verdict, write-back word
``hiz_update_table``        entries, CAM ports, return stages, allocation, free
                            count, ``hold`` and ``update_ready``
``hiz_update_entry``        one entry: state, word address, two halves, clock gates
``hiz_bank_engine``         one per bank: SRAM port, round-robin pick, engine read
                            and write
``hiz_clear_walker``        clear value, row counter, ``busy``
``hiz_word_min``            minimum of every field of two summary words
``hiz_word_min3``           minimum of three words, with the compares in parallel
``hiz_first_set``           lowest set bit of a vector, with a log-depth prefix
==========================  ========================================================

Query pipeline
--------------

The query pipeline never stalls. A query moves one stage every cycle:

=====  ==========  =================================================================
Stage  Name        Work in the cycle that the query spends in the stage
=====  ==========  =================================================================
S0     input       drive the bank's SRAM read; look up the update table by word
                   address (CAM) and capture the matching entry's pending word
S1     read        take the SRAM word and merge it with the captured pending word
S2     merge       merge the write-back held in S3, compute the verdict and the
                   write-back word, and look up the table for the write-back
S3     verdict     write the write-back into the update table
S4     output      drive ``verdict_valid`` and ``verdict_code``
=====  ==========  =================================================================

A query owns its bank in the cycle that it spends in S0. The engine and the clear
walker use the other three banks in that cycle.

The latency is fixed. The partition samples a query into S0 at edge ``e``, loads S4 at
edge ``e+4``, and the top samples the verdict at edge ``e+5``. The write-back of the
query reaches the table at edge ``e+4``. A clear gives no verdict
(``verdict_valid`` stays low for it).

Merging and forwarding
~~~~~~~~~~~~~~~~~~~~~~

Each change of a summary is a minimum per field, so a query merges everything that it
learns about its word by minimum: the SRAM word, the pending word of a table entry,
and the write-backs and returns that reach the table while it is in flight. A pending
field that no update has touched holds all ones.

- A table write at an edge (a return taken in, or a write-back) is merged into every
  query that moves out of S0, S1 or S2 at that edge with the same word address.
- The query in S2 also merges the write-back held in S3 when the word matches, so
  that a query one cycle behind another on the same tile sees its write-back in the
  verdict.

With these two rules, the word that a query writes back holds every update made to the
word since its table lookup. The engine may write and free the word's entry while the
query is in flight, and the write-back is still complete, so no update is lost.

A query in S2 sees every table write up to and including the edge at which it leaves
S2. A return written to the table at edge ``t`` is therefore seen by every query
sampled at edge ``t-3`` or later, and by none sampled earlier.

The word compares for these merges are made one stage ahead. The writes that reach
the table at a query's exit from S0, S1 or S2 are the write-back that is in S2 and the
return that is in the table's input register one cycle earlier, so each stage register
carries two flags that say whether those words match its own.

S2 compares the bounds with the stored word, the write-back and the return in parallel
(``tmin > zmax`` holds for the minimum when it holds for any of them), and takes the
three-way minimum only for the write-back word. A write-back always carries the whole
64-bit word, so the other half of the word is written with the value that the query
merged for it.

Update table
------------

The table has ``UPDATE_ENTRIES`` entries, 32 in this design. The plan allowed 32 to 48
and put the partition at about 21,000 cells. Every size in that range synthesizes above
that figure, and the count grows with the table, so the smallest size is used. A smaller
table stops depth returns sooner and leaves the query rate as it is. An entry holds a 10-bit word address
``{bank, row}``, the pending minimum of each field of both halves, and a state:

========  ==============================================================
State     Meaning
========  ==============================================================
free      unused
partial   made by a return; holds pending minimums and needs a read
reading   the engine has read the word and holds the merged word
full      holds the whole merged word and needs only a write
========  ==============================================================

There is at most one entry for a word, so at most one read-modify-write of a word is in
flight. A write to the table looks up its word first:

- A return to a word with an entry is merged into it by minimum. Otherwise it takes a
  free entry as partial.
- A write-back to a word with an entry replaces its data with the write-back word and
  makes it full. The write-back word holds the entry's pending word already, because
  the query captured the entry at its lookup and snooped every later change.
  Otherwise it takes a free entry as full.
- A return and a write-back to the same word in one cycle share one entry, which takes
  the minimum of both.

A write-back takes free entries from the low end of the table and a return from the
high end, so both can allocate in one cycle.

Each entry has three clock gates: one for the word address, which loads only on
allocation, and one for each half, which loads when an update reaches that half.

The table looks up a write one cycle ahead of the write itself: a return in its input
register, and a write-back in S2. The match vector is registered, and in the cycle of
the write it is corrected for the edge in between. An entry that was freed at that edge
is dropped, and the entry that a write to the same word took at that edge is added.
This takes the 10-bit compare and the match over all entries off the path that writes the
entry.

Returns
~~~~~~~

A return takes two register stages. The partition takes it into an input register at
the transfer edge ``t``. In the next cycle it compares the word with the table and reads
out the half of the matching entry that the return merges into. It writes the minimum
to the table at edge ``t+2``. When a write-back or a return to the same word reached
the table at edge ``t+1``, the value that it wrote replaces the read-out. When the
matched entry was freed at ``t+1``, the return takes a new entry and still merges the
old read-out, which is harmless because that word is in the SRAM already.

The engine
----------

In each cycle the engine may use every bank that no query reads and no clear walk
writes. Each bank has its own engine, which holds one operation, picked from the
entries of its bank. A full entry is picked ahead of any partial entry, and a round-robin
pointer chooses among the entries of one kind. A full entry is written, and becomes free
at that edge. A partial entry is read, and becomes reading.

The engine keeps the read result itself instead of returning it to the entry. At the
read it captures the entry's pending word, in the next cycle it merges the SRAM word
into it, and it holds the merged word until the bank is free again, then writes it.
This avoids a merge port and a 58-bit minimum in every entry. The bank serves a held
write first, then the merged word, then a held read. A bank has at most one read in
flight, so at most one entry of a bank is reading.

Returns therefore use only the bank cycles that write-backs leave, apart from one read.
A read is picked only while no write-back of its bank waits, and it can delay the next
write-back by one bank cycle. The merged word then waits for a cycle in which the engine
holds no write, and no new read is picked before it is written.

An update may reach an entry while the engine works on it:

=======================================  =================================================
Case                                     Outcome
=======================================  =================================================
update at the edge of a write of a       the entry stays full with the merged data; the
full entry                               write is not complete, so it is not freed
return to a reading entry                the merged word is marked stale; its write does
                                         not free the entry, which goes back to partial
write-back to a reading entry            the entry becomes full and the engine drops its
                                         merged word, which would overwrite newer data
write-back to a partial entry that the   the read goes ahead but the engine drops its
engine has picked for a read             result, and the entry stays full
=======================================  =================================================

A new read is picked only while the bank has no read held or in flight, so an engine
that holds a read never waits for its own merged word. The read-modify-write of a
partial entry uses two bank cycles and at least three cycles in all. A write-back entry
uses one bank cycle.

Reserve, ``hold`` and ``update_ready``
--------------------------------------

A query that is already issued must always find an entry for its write-back, because
the pipeline cannot stop. A number of entries, the reserve, is kept for write-backs: the
partition takes a return only while more than the reserve is available. The partition
raises ``hold`` while ``K`` or fewer entries are available, where ``K`` is the number of
queries that can still reach write-back after ``hold`` has been computed. The reserve is
larger than ``K`` by the entries that write-backs can still take after the last return,
so returns never raise ``hold`` while the queries keep to the rate of their banks.

An available entry is a free entry that no return already taken in has claimed. In the
cycle that ends at edge ``s``, the partition computes

``available = free - returns in the input register - returns in the apply register - (update_valid and update_ready)``

from the free count after edge ``s-1``. It counts every return that may still allocate
as one entry, which is safe when the return merges into an existing entry instead.

==================  =====================================================  ==========
Register            Loaded at edge ``s`` with                              Reset
==================  =====================================================  ==========
``hold``            ``available <= K``                                     0
``update_ready``    walk running, table emptied at ``s``, or               0
                    ``available > reserve``
free count          free count, minus entries taken, plus entries freed    entries
                    at ``s``; all entries when the table is emptied
==================  =====================================================  ==========

After a reset edge ``busy`` and ``verdict_valid`` are 0, and a query or clear in flight
is discarded.

Derivation of K
~~~~~~~~~~~~~~~

Let ``hold`` be computed in the cycle before edge ``h+1`` from the table after edge
``h``. The register loads at ``h+1``, the top's copy at ``h+2``, and the top loads no
query into its issue register from edge ``h+3`` on. The queries that can still write
back after edge ``h`` are those sampled into S0 at edges ``h-3`` to ``h+3``:

===========  ============================================================
Sampled at   Where the query is while ``hold`` is computed
===========  ============================================================
``h-3``      S3, writes back at ``h+1``
``h-2``      S2
``h-1``      S1
``h``        S0
``h+1``      the top's issue register
``h+2``      loaded by the top at ``h+1``, before its copy of ``hold``
``h+3``      loaded by the top at ``h+2``, with its copy still low
===========  ============================================================

That gives ``K`` = 7.

The bound holds because ``available - committed`` never falls below zero, where
``committed`` counts the write-backs of the seven queries above. From one cycle to the
next, ``available`` falls by at most one for a write-back and one for a newly accepted
return, and ``committed`` gains at most one query. A new query is admitted only when
``available > K``, which leaves room for it and the seven before it. A new return is
admitted only when ``available > reserve``, and the reserve is larger than ``K``, so
``available >= 12`` leaves room for the return, the new query and the seven before it.
An assertion in the table checks that a write-back or a return that needs a free entry
always finds one.

Derivation of the reserve
~~~~~~~~~~~~~~~~~~~~~~~~~

The reserve must keep ``hold`` low while the queries keep to the rate that their banks
sustain, which is at most one query to a bank in any two consecutive cycles. After the
edge at which the partition takes its last return, ``available`` can still fall, because
write-back entries can be allocated faster than the engines write them:

- A write-back entry reaches the table at ``e+4`` and is written at ``e+6`` at the
  earliest, so with a query in every cycle, spread over the banks, two or three
  write-back entries wait at once.
- A return read that was picked while no write-back of its bank waited delays that
  bank's next write-back by one bank cycle. On a bank that queries use in alternate
  cycles the delay persists until the queries stop, because every other cycle of that
  bank is needed by a write-back.

Together these take at most three entries more than were taken at the edge of the last
return. This bound comes from simulation, not from a proof. In 40 stress runs of the
partition bench (writing queries on random banks with no bank in two consecutive
cycles, returns in every cycle, seeds 1 to 20 at 32 and 48 entries), ``available`` fell
three entries below the reserve in three runs and never further. With a reserve of
``K + 3`` the same runs raised ``hold`` in five. The reserve is therefore ``K + 4`` = 11,
which keeps ``available`` at ``K + 1`` or above, and the partition takes a return only
while 12 or more entries are available.

Bank rate
~~~~~~~~~

A bank sustains one writing query to a new word every two of its cycles: the query
reads the bank in S0, and the engine writes the full entry in a cycle that no query
uses. A write-back entry reaches the table at ``e+4``, the engine picks it in the next
cycle, and writes it in the first free cycle of its bank after that.

If writing queries to new words use one bank in a fraction ``x`` of the cycles, the
entries of that bank grow by ``2x - 1`` per cycle when ``x`` is above one half. From an
empty table without returns, ``hold`` is reached after about
``(UPDATE_ENTRIES - K - 1) / (2x - 1)`` cycles. For writing queries to new words on one bank
in every cycle from an empty table, the write-back of the query sampled at
``e0 + UPDATE_ENTRIES - K - 1`` leaves ``K`` entries, so the ``hold`` register rises at
edge ``e0 + UPDATE_ENTRIES - K + 4`` (``e0 + 29`` for 32 entries), where ``e0`` is the
edge that samples the first query. After that the pattern settles to one
query every two cycles. Queries on one bank in alternate cycles never raise ``hold``,
with or without returns. A return to a new word costs two cycles of its bank (a read
and a write). On a bank that writing queries use in alternate cycles every free cycle is
needed by a write-back, so returns to that bank stay in the table until the queries
stop. The table then reaches the reserve, later returns wait in the ingress, and the
query rate stays as it is.

Clear walk
----------

A clear enters the query pipeline behind the older queries. When it reaches S3, every
older write-back has entered the table. The partition then empties the table, discards
any engine read in flight, and writes ``{clear value, clear value, cleared = 1}`` to both
halves of row 0 to 255 of all four banks, one row per cycle, in 256 cycles. Returns that
reach the partition from the emptying of the table to the end of the walk are accepted
and discarded. ``busy`` rises at the edge that samples the clear into S0 and falls at
the edge that writes the last row.

================  ========================================================
Edge              Event, for a clear sampled into S0 at edge ``c``
================  ========================================================
``c``             ``busy`` rises
``c+4``           table emptied, engine operations dropped, walk starts
``c+5+r``         row ``r`` written in all four banks
``c+260``         last row written, ``busy`` falls
================  ========================================================

``busy`` is therefore high for 260 cycles. A return taken in at an edge from ``c+4``
to ``c+260`` is discarded, and so is a return still in the partition's two return
registers at ``c+4``. Returns written to the table before ``c+4`` are lost with the
table, which is intended, because they carry the old epoch.

Timing
------

The partition runs at 1.0 GHz at the SS corner. The update loop (table compare,
read-out, merge, entry load) is its critical loop, so every table compare is made one
cycle ahead of the write that uses it and is corrected for the edge in between. No
cycle holds both a CAM compare and an entry load:

==================  ==================================================================
Cycle               Work on the longest path
==================  ==================================================================
S0                  CAM compare, read-out over all entries, minimum with the snoop word
S1                  SRAM clock-to-output (218 ps in the SS Liberty), bank select, one
                    word minimum; the three-way snoop minimum runs in parallel with
                    the SRAM access
S2                  parallel compares of the bounds with three words, write-back word
return compare      CAM compare and read-out of the entry half
return apply        forward select, one 14-bit minimum, entry load
write-back apply    corrected match, hit or free pick, entry load
bank engine         eligibility from registered states, two parallel round-robin
                    picks, op register load
==================  ==================================================================

The engine decides from registers alone whether it may pick a partial entry, so the
bank arbitration of the current cycle (which depends on the query in S0) only enables
the op register and drives the SRAM pins. The engine's check for an update that
reaches its held entry at the edge of its write uses the registered CAM vectors of the
return and the write-back, not a compare with the row that it reads out.
