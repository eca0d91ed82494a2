Verification
============

The top-level testbench ``hiz_tb`` drives the unit ``hiz`` (instance ``dut``) through its
ports only and checks every output in every cycle against a reference model written
from the interface specification. A model of the depth unit closes the loop from the
pixel output back to the two return channels, and the droop level seen by the sensor
model is set by the bench. Each run of the bench is one test, chosen with
``+test=NAME``, and ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line.

=============================  ============================================================
File                           Contents
=============================  ============================================================
``tb/hiz_tb.sv``               clock, reset, port drivers, per-cycle checks, the tests
``tb/hiz_ref_model.sv``        summaries, verdict rules, write-backs, returns and their
                               order-free window, clears and epoch, configuration state,
                               sensor settings and alarm, reset
``tb/hiz_depth_unit.sv``       depth unit: pixel pipeline delay, clear count, returns,
                               credits, shared reset
``tb/hiz_stimulus.sv``         raster words: blocks, packets, tile bounds near a summary,
                               probes, placement of a block by partition, bank and row
``tb/hiz_random.sv``           the bench's own random source
``tb/droop_sensor_env.sv``     package ``droop_sensor_env`` with the droop ``level``
=============================  ============================================================

Running the bench
-----------------

The sign-off tool builds the bench with Verilator and runs it once for each plusargs
entry of ``designs/hiz.json``, with ``+period_ns`` added last:

.. code-block:: sh

   signoff run signoff/hiz.toml --only design,bench

To run one test by hand, build the bench with the RTL, the kit's ``fakeram_256x64`` model
with its write corrected to replace the word (the kit's model ORs the write data into
the word), ``views/droop_sensor.v``, and models of the three kit cells in
``hiz_clock_gate`` and ``hiz_sync``. Then run the binary from the project root, for
example with ``+test=clear +period_ns=1``. ``+seed=N`` picks another random sequence
(default 1), ``+error_limit=N`` lets a failing run go on past its first 20 errors, and
``+trace_from=E +trace_to=E`` prints the ports of every edge in that range.

Every test prints a ``PHASE`` line as it moves on, ``SUMMARY`` lines at the end, and
``FIGURE cycles N``, the number of rising edges it ran.

Cycle timing
------------

Every bench process works at fixed points of the clock period, so the bench has no race
with the design:

- Test code runs at the falling edge. It changes ``rst_n`` there and plans words and
  returns.
- A quarter period later the bench samples every output, checks the output rules, and
  drives every input for the coming rising edge.
- At the rising edge it accounts for the transfers of that edge, from the sampled
  outputs and the inputs that it drove.

When ``rst_n`` falls at a falling edge, the sample a quarter period later shows whether
the four handshake outputs fell at once, before any clock edge. Inputs that carry no
transfer are driven with random data, so a design that reads ``raster_data`` or
``depthN_data`` without its valid is caught.

Checks in every cycle
---------------------

================================  ========================================================
Rule                              Check
================================  ========================================================
pixel word                        all 264 bits: the raster word unchanged, each verdict
                                  field against the model, field 0 for every packet;
                                  words in acceptance order, one per accepted word, none
                                  extra
pixel output held                 once ``pixel_valid`` is high and the word is not taken,
                                  ``pixel_valid`` stays high and ``pixel_data`` is unchanged
latency                           fixed for every word accepted while ``pixel_ready`` has
                                  been high since the output was empty, and at most 11;
                                  a word may take longer only if there is no transfer at
                                  one of the two edges after it or ``raster_ready`` is
                                  low at the third, since the ingress holds three words
clear walk                        ``raster_ready`` low for the 256 edges after a clear is
                                  accepted
returns across a walk             every return that arrived before a clear was accepted
                                  and had no credit back by then is credited before
                                  ``raster_ready`` is high again
reset                             ``raster_ready``, ``pixel_valid`` and both credits low
                                  while ``rst_n`` is low; ``raster_ready`` high by edge 16;
                                  credit pulses at edges 16 to 19 on both channels and at
                                  no edge from 1 to 15
credits                           at most 4 held per channel; no credit without a return
                                  outstanding; all 4 back on each channel when a test
                                  lets the returns settle
returns (bench side)              none while ``rst_n`` is low, none without a credit, and
                                  every return arrives before the unit accepts the
                                  fifteenth clear after the clear that opened its frame
alarm                             ``alarm_droop`` against the sensor model, from the
                                  eighth edge after a reset asserts
================================  ========================================================

``scan_out`` is not checked, because it carries the chain outputs once the chains are
stitched in the final netlist. Gate-level runs start from random state and from all
ones, so the bench judges no output until two edges after the power-up reset has
asserted, and no alarm until the eighth.

Reference model
---------------

The model keeps the configuration state and the 16,384 summaries in stream order. It
takes each raster word at its acceptance and judges it when its pixel word leaves, so
write-backs, packets and clears apply in the order of the raster input. Verdicts,
write-backs, the transforms for GREATER, clears, the epoch and the rules that make the
summaries invalid are exact.

A write-back follows the verdict that the unit gave, after that verdict has passed the
check. Where the verdict could come out either way, the write-back that the unit made is
then the one that the model makes too.

Returns and the order-free window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A return is seen by every block accepted after the edge of its credit pulse and by no
block whose pixel word left before the return arrived. Credits do not say which entry
was freed, so the model takes a return as handed over only once its channel has no
return outstanding. This can only widen the window, never narrow it. While a return is
in the window, the model accepts every verdict that some subset of the open returns to
that tile gives. Each return only lowers fields by a minimum, so a subset decides two
things: whether some return makes the tile culled, and whether some return removes the
accept. The model closes the set of these outcomes under OR, which covers every subset
without listing them.

The model knows the frame of each return, that is the number of clears ahead of its
block, from the depth unit model. A return can be seen only by blocks of its own frame
with the summaries valid. Once a return is certain for a block, it is folded into the
summaries, and returns of older frames are dropped. The 16-clear rule of the interface
makes the full frame and the 4-bit tag agree.

Sensor and alarm
~~~~~~~~~~~~~~~~

The sensor model samples ``enable`` and ``threshold`` from the unit and the bench's
level at each rising edge, and ``alarm_droop`` follows two cycles later. The
specification does not say at which edge the sensor registers take a packet. The model
keeps every edge from 1 to 64 cycles after the acceptance as a candidate, drops those
that the alarm rules out, and fails when none is left. The bench keeps sensor packets
more than 64 cycles apart. After the window the alarm is checked exactly. The SUMMARY
line gives the edges that the alarm pinned down.

Depth unit model
----------------

The depth unit receives each pixel word after a random delay of a few cycles, counts
clear packets, and makes returns for the active tiles that were not culled, with random
delays, so they go out of order. Some returns are made just inside the tile's summary,
so that the merges in the partitions meet values that differ only in their low bits.
It sends up to one return per channel and cycle while it holds a credit. It tags each
return with its clear count modulo 16 and discards a return that would break the
16-clear rule. It returns only tiles drawn in the return's own frame, because a return
of a new epoch cannot arrive before its block is sent.

The depth unit shares ``rst_n``. When ``rst_n`` falls it drops its credits, its clear
count, its waiting returns and every word on its way from the pixel output. It leaves
reset at edge 15 after the release, the latest that the interface allows, so it counts
the initial credits only if they come at edges 16 to 19. A pixel word that reaches it
before edge 15 waits and is taken at edge 15, as the interface requires, so a clear sent
straight after reset is counted.

Credits do not say which entry they free, so the check on returns across a walk counts
pulses. A return that arrives during the walk can stand in for an older one that is never
credited. The tests that aim at this rule therefore send no return from the clear's
acceptance until ``raster_ready`` is high again.

Probes
~~~~~~

Where a test needs the summaries themselves, it lets every return settle and then
queries each tile of a list of blocks four times with writes disabled: at ``zmax``,
one bucket above ``zmax``, one bucket below ``zmin`` and at ``zmin``. With no return open,
the model predicts each verdict exactly, so the four verdicts pin down ``zmin``, ``zmax``
and ``cleared`` of every probed tile.

Runs
----

The runs below are the plusargs entries of ``designs/hiz.json``. The design review
findings are those of the design review document.

.. list-table::
   :header-rows: 1
   :widths: 14 72 14

   * - Run
     - What it does
     - Finding
   * - ``workload``
     - Clear with the test and writes enabled, then 6,144 blocks back to back with all
       four tiles active: the screen by rows, then half of it by columns with tiles
       behind, in front of and across the first layer. ``pixel_ready`` stays high, the
       depth unit returns up to two tiles a cycle, the sensor is enabled and the level
       moves. Measures the figures below and fails below 256 pixels a cycle. This is also
       the power workload.
     - R3
   * - ``backpressure``
     - Random ``pixel_ready`` at 70 and 30 percent, long stalls (40 low, 10 high),
       alternate cycles, and gaps of up to half the cycles on the raster input, with
       returns flowing. Fails if the raster input never stops while the pixel output is
       stalled. Probes every block used.
     -
   * - ``returns``
     - Returns out of order two a cycle, the same tile on both channels at one edge, both
       halves of one word and two words of one partition at one edge. Pairs of returns to
       one word 1 to 20 cycles apart in every partition and bank, the second tighter by 1
       to 8 buckets and each round on fresh tiles, so that no later return hides a lost
       one. A return and a writing query to one word at offsets of -6 to 8 cycles.
       Queries to tiles while their returns are open. Probes. Then two sweeps on fresh
       words, with the bank idle but for the query: a return to one tile of a word and a
       writing query to the other tile 0 to 10 edges later, and the reverse order with the
       return 1 to 16 edges after the query, each edge in every partition. Up to three
       writing queries and one return to other banks of the same partitions go just ahead,
       so that the word takes a table entry other than the first from either end. Both
       tiles of each word are queried again once the returns are credited, so that a lost
       write-back shows as skip and a lost return as accept where cull is due.
     -
   * - ``clear``
     - Clear to 0xFFFFFF, tiles drawn near 0x400000 with their returns held. Returns to
       one partition are released as the next clear is offered, so some wait in the
       ingress when it is accepted. The other old returns arrive during and after the
       walk. The tiles are then queried between the stale bound and the clear value, where
       a stale return would cull. Clears in mid-traffic, back to back, with returns up to
       300 cycles late. Probes. Then five clears, each with returns still uncredited at its
       acceptance and none sent after it until ``raster_ready`` rises: eight returns to
       partition 0 ending 1 to 4 edges before the clear, and returns held back by tables
       that non-writing queries starve of bank cycles. The returned tiles are then
       queried between the old bound and the clear value.
     - R1
   * - ``config``
     - Reset values, test disabled, writes disabled, returns under a disabled test, the
       same direction sent twice, the always-pass draw (inactive blocks keep the
       summaries valid, an active block makes them invalid), GREATER with clears to 0 and
       to a random value, back to LESS, no-op and reserved packets. Probes after each
       part.
     - S1
   * - ``fill``
     - Writing queries to new words on one bank every cycle, in each of the 32 banks,
       which must raise ``hold``. The banks are alike, so every placement must stall
       exactly as the first. Two banks in turn keeping a partition row busy every cycle,
       which must run at full rate. One bank in two of three cycles, which must raise
       ``hold``. Alternate cycles with returns into the same bank. Returns into a bank
       that queries with writes off hold every cycle, which must fill the table and the
       ingress and must not stop the raster input, since returns alone never raise
       ``hold``. Queries to one tile 1 to 3 cycles apart, each one bucket nearer, with
       returns to the same tiles. Every pattern is queried again, so a lost write-back
       shows as a skip. Returns that fill the tables of a partition row until they are
       refused, while culled queries hold the bank, followed at once by writing queries
       to new words of that bank in every cycle, in two placements; each written tile is
       queried again below its bound. Probes.
     - R2, R3
   * - ``bank_rate``
     - Clear, then 2,400 blocks back to back with all four tiles active, every other
       block on new words of one bank of the north row and the blocks between in that
       row's other banks. The depth unit returns every written tile on both channels as
       soon as it holds a credit. Issue must never stop, every word must be accepted in
       its cycle with a latency of 10, and returns must wait in a full ingress. Then the
       same stream without returns as a control, and probes.
     - B1
   * - ``reset``
     - ``rst_n`` asserted in mid-traffic with words in the unit, returns in the ingress
       and words on the way to the depth unit. A raster word stays offered through reset,
       the depth unit sends a return on each channel at edge 17, the first edge at which
       it holds a credit. Also resets during a clear walk, with a clear packet between
       the pixel output and the depth unit, for a single edge, and during the initial
       credits. The reset values of the configuration are checked, with the level at 63
       so that a sensor left enabled would raise the alarm. Probes show that the epoch
       and the depth unit's clear count restart together. Last, a clear offered through
       reset and accepted at the first edge of ``raster_ready``, then a block, with no
       delay to the depth unit. The block's return, tagged with the depth unit's clear
       count, must cull a later query above it.
     - R4, S2, S4
   * - ``epoch``
     - 18 clears. Returns of frame 2 arrive 1, 2, 4, 8 and 13 clears late and must be
       dropped, and one arrives at the last edge that the 16-clear rule allows, just
       before clear 17 is accepted. Fresh returns in frames 1 and 15 to 18 apply across
       the wrap of the tag. Probes after each.
     - R5, S3
   * - ``sensor``
     - Level changes with the sensor disabled, then 14 settings of enable and threshold
       (each threshold bit on its own, 0, 63) with the level around the threshold and at
       random, and packets during pixel back-pressure.
     -
   * - ``random``
     - 2,500 random words: blocks drawn from 24 blocks with bounds near their summaries,
       depth state packets (rarely changing the direction), clears, sensor and reserved
       packets, random ``pixel_ready`` and raster gaps, and one reset at a random point.
       Probes at the end.
     -

Model counterexamples
---------------------

Each counterexample of the protocol models (Protocol models, Counterexamples) has a
directed test, run as a phase of an existing run. Every phase prints its ``PHASE`` line.

=========================================  ===========  ============================================
Counterexample                             Run          Phase and check
=========================================  ===========  ============================================
write-back lost with the engine write      ``returns``  "a return, then a writing query to the other
of its entry                                            tile of its word 0 to 10 edges later"; the
                                                        queried tile must then get accept, not skip
return lost with the engine write of its   ``returns``  "a writing query, then a return to the other
entry                                                   tile of its word 1 to 16 edges later"; a
                                                        query above the returned ``rmax`` must then
                                                        be culled
``hold`` one entry late                    ``fill``     "returns fill the tables while culled
                                                        queries hold the bank", then "writing queries
                                                        to new words in every cycle", in two
                                                        placements; every written tile must then get
                                                        accept below its bound
return kept in the ingress across a walk   ``clear``    "eight returns to partition 0, the last N
                                                        edges before a clear" (N = 1 to 4) and
                                                        "returns held back by starved tables as a
                                                        clear is accepted"; the credit check of
                                                        every cycle, and no cull from an old return
                                                        after the walk
clear dropped by a depth unit in reset     ``reset``    "clear at the first edge of raster_ready,
                                                        depth unit in reset to edge 15"; the block's
                                                        return must be applied and cull a later query
=========================================  ===========  ============================================

The sweeps place each word on a bank that no other traffic uses, and check that every
return and query transfers at its planned edge, so that the offsets are exact at the
ports. Which of those offsets makes the engine write meet the update depends on the RTL.

Figures
-------

The ``workload`` run prints these lines:

=====================================  ===============================================
Line                                   Meaning
=====================================  ===============================================
``FIGURE pixels_per_cycle``            64 times the active tiles tested, over the edges
                                       from the first to the last block of the
                                       sustained window
``FIGURE latency_cycles``              the largest distance from a raster transfer to
                                       the pixel transfer of the same word, over the run
``FIGURE window_start_ns``             time of the first block of the window
``FIGURE window_end_ns``               time of the last block of the window
=====================================  ===============================================

The two window times can serve as the power window. Every run also prints
``FIGURE cycles``.

Results
-------

The figures below are from the sign-off tool's bench check
(``signoff run signoff/hiz.toml --only design,bench``), which builds the bench with
Verilator 5.046 and runs it on the RTL in this tree with ``+period_ns=1``. Processor
times are those that Verilator reports at the end of each run, 12.0 s for all eleven, on
a shared machine.

=======================  ========  ========  ==============================================
Run                      Edges     CPU (s)   Result
=======================  ========  ========  ==============================================
``workload``             6,528     1.0       pass; 256.00 pixels a cycle, latency 9
``backpressure``         5,312     1.3       pass; largest latency 89 under back-pressure
``returns``              8,193     1.3       pass; 108 words of the sweeps queried again
``clear``                5,112     1.2       pass; 4 to 8 returns uncredited at each of
                                             the five directed clears, the last credited
                                             3 to 7 edges after the acceptance
``config``               3,372     0.5       pass
``fill``                 9,824     2.1       pass; 48 stall cycles in 120 in each of the
                                             32 banks, row-busy patterns at 256 pixels a
                                             cycle, starved banks at full rate, writing
                                             queries after the returns stalled 52 cycles
                                             in both placements, 220 words waited in the
                                             ingress
``reset``                3,909     0.6       pass; first clear accepted at edge 6, at the
                                             depth unit at edge 15
``epoch``                6,089     0.9       pass
``sensor``               1,557     0.3       pass
``random``               9,627     1.5       pass
``random`` ``+seed=2``   8,618     1.3       pass
=======================  ========  ========  ==============================================

Every window in which the alarm narrowed the update edge of the sensor registers kept
one cycle after the packet's acceptance, and the ``reset`` run pinned it to exactly one.
The runs also pass from all ones and from random state (Verilator's
``+verilator+rand+reset+1`` and ``+2``, checked for ``reset`` and ``random`` on the
bench with the counterexample tests).

The sign-off tool's mutant check (``signoff run NAME.toml --only bench,coverage,mutants``
with its default draw) caught, on the bench with the survivor tests and the RTL with the
input register and the two output slots, 28 of 30 and 18 of 20 mutants in the partition
and 29 of 30 and 19 of 20 at the top (``runs/function_checks.rst``, directed tests for
the survivors). Four survivors are argued equivalent at the ports there. Two remain in
the partition: the round-robin pointer of one bank's engine, which only changes the order
in which entries are served. The run table above is from the bench before the input
register (latency 9); the bench now measures a latency of 10 on every run.

Checks beyond sign-off
----------------------

The sign-off command does not trace scan chains, start from an unknown state, time
the two levels flat or add up the levels' drops. Short scripts of the project do
that. Each is shown failing on a bad input in ``tests/cases``, through its ``-bad``
target, which succeeds only when the check fails for the reason it was built for.

==================  =====================================================  ===============================
Target              Check                                                  Bad input
==================  =====================================================  ===============================
``scan-sim``        shifts 512 bits through every chain of the final       ``cut_scan_chain.py`` feeds one
                    netlists (Verilator, ``scan_en`` high, ``rst_n``       flop's SI from its own QN
                    high) and checks each chain's length and polarity
                    against a trace of the netlist
``reset-sim``       Icarus from an unknown state, ``rst_n`` low for 8      ``drop_sensor_reset.py`` drops
                    edges, then 40 edges in which ``raster_ready``,        the reset of the sensor
                    ``pixel_valid``, the credits and ``alarm_droop`` must  settings
                    be known, on the RTL and the final netlists
``flat-timing``     both levels' final netlists in ``sta``, each           ``partition_no_nets.spef``
                    partition copy with its own SPEF, read before and
                    after the constraints, func and shift at SS and FF,
                    boundary paths reported apart
``sensor-timing``   every path to and from the sensor, top alone and       ``droop_sensor_late_enable_ss.lib``
                    flat, in every mode at both corners
``bank-rate-sim``   the partition alone in Verilator: writing queries in   ``bank_rate_shared_pick.patch``
                    alternate cycles on one bank with returns to that      (one pick for write-backs and
                    bank in every cycle (48 entries), and random writing   returns, reserve ``K + 1``),
                    queries with no bank in two consecutive cycles and     ``bank_rate_reserve_k3.patch``
                    returns in every cycle (32 and 48 entries, seeds 1     (reserve ``K + 3``, seed 1 at
                    to 3); ``hold`` must stay low, every verdict matches   48 entries)
                    a small model, and every half-word is probed after
                    the stream
``ir-share``        partition and top drop on VDD at most 3% together,     ``ir_top_over_budget.json``,
                    VDD_SNS at most 2%, from the sign-off reports, and     ``ir_top_no_sensor_drop.json``,
                    the top's ``macro_mw`` for the partition equal to      ``ir_top_load_stale.toml`` (a
                    the power of the partition's run within 0.0005 mW      load of 16.52 mW) and
                                                                           ``ir_partition.json`` (no power
                                                                           figure)
==================  =====================================================  ===============================

Flat timing reads the parasitics before the constraints as well as after them, so
that the register that the port budgets count from is picked with the wires in, as
sign-off picks it. Flat, that register is the one nearest the mean over every register
of the unit, the partitions' included, while the top's sign-off takes the mean over the
top's own registers only. On the top laid out by the flow of commit ``2b33dd2`` the
mean at SS was 518.4 ps over all 34,735 registers and 493.5 ps over the top's 5,087,
so flat timing counts the top's port budgets from a later edge than sign-off does, and
its input paths read worse and its output paths better.

The IR-share check compares the top's configuration with the partition's run. It
does not read back the load that the top's run applied to each partition, so a top
report made before the configuration changed would still pass the sum.

The Icarus release on this machine cannot read some constructs of the RTL (a
streaming concatenation and two others), so ``reset_sim.py`` has Yosys elaborate the
RTL without optimization and runs Icarus on that netlist, in which unknowns spread at
least as far as in the source. The kit ships Verilog models of the RVT cells only;
``sim_cells.py`` renames them for the LVT and SLVT cells at run time and removes their
timing blocks. For Verilator the flops, latches and clock gates become plain always
blocks. On the placed netlists, before routing, the partition's chain held 3,702
flops and the top's chains 4,254 or 4,255 (552 or 553 of the top's own), and both
simulations passed. On the final netlists of commit ``909f0ca`` both passed again,
with the same chain lengths (``top_route`` run record).

Limits
------

- While a channel always has a return outstanding, its returns stay in the order-free
  window, and verdicts on their tiles are checked less tightly. The depth unit pauses in
  bursts so that the channels drain, and every test lets the returns settle before it
  probes.
- The update edge of the sensor registers is only known to lie within 64 cycles of the
  packet's acceptance, and the bench does not require it to be the same for every
  packet.
- ``scan_out`` is not checked by the bench, and scan shift is exercised only by
  ``scan-sim`` on the netlists, with ``rst_n`` held high.
- The latency check is narrower than the interface specification. The bench cannot see
  when issue is stopped, so it accepts a longer latency only for a word that is not
  followed by transfers at the next two edges with ``raster_ready`` high at the third.
  A pure latency fault in a stream with gaps would therefore pass.
- In this design ``raster_ready`` first rises at edge 6 after the release and the latency
  is 10, so the first pixel word reaches the depth unit at edge 16, one edge after it
  leaves reset. The ``reset`` run's test for a clear sent straight after reset therefore
  never has a word waiting in the depth unit. It still checks that the clear is counted
  and the return of the next block applied, and it would reach the waiting case with a
  design that opens the raster input earlier.
- The bench cannot see the partitions' own assertions. A write-back that finds the table
  full shows at the ports only through the verdicts that follow it.
