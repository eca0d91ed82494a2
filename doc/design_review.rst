Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who
were given only the requirements and the plan. Each finding below comes with the case
that failed, the fix that the specification now carries, and the testbench run (``+test=``
name) or flow run that covers it. A second set of cases (S1 to S5) came from a later
reading of the plan against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A return of the old epoch arrives during the 256-cycle clear walk with a matching
       tag, because the epoch advanced only after the walk, and is folded into the
       cleared summary, so a visible block is culled.
     - serious
     - The epoch increments when the clear is accepted, the tag is compared when the
       return is handed to a partition, and a partition discards updates from the
       emptying of its table to the end of the walk.
     - ``clear``
   * - R2
     - Writing queries to new words on one bank fill the table, ``hold`` reaches the top
       two cycles late, and the queries already issued find no entry, so a lost
       write-back leaves ``cleared`` at 1 and a later query gets a false skip.
     - serious
     - ``hold`` is raised while ``K`` or fewer entries are free, ``K`` counting every
       query that can still reach write-back, and the reserve is larger than ``K``.
       An assertion in the partition fires if a write-back finds the table full.
     - ``fill``
   * - R3
     - A write-back cost a read and a write on top of the query's own read, so a
       partition with a query every cycle on two banks needed 1.5 accesses a cycle per
       bank, and the unit fell to about 171 pixels a cycle.
     - serious
     - A write-back entry holds the whole merged word and needs only a write, a query
       that changes nothing writes nothing, and updates that arrive during a query's
       flight are merged into its write-back.
     - ``fill``, ``workload``, pipeline model
   * - R4
     - A reset in mid-traffic left the depth unit's credit count and clear count out of
       step with the unit.
     - serious
     - ``rst_n`` also resets the depth unit's credits and clear count, credits restart at
       zero with initial credits at fixed edges, and a return during reset is a
       protocol error.
     - ``reset``
   * - R5
     - A return tagged 3 waits while 16 clears pass and then matches epoch 19.
     - minor
     - The interface bounds the age of a return in clears (see S3).
     - ``epoch``
   * - R6
     - The SRAM power setting was added to the Liberty power and counted twice.
     - minor
     - The SRAM setting is derived from the Liberty power in the workload (see the
       power section of the plan).
     - partition ``power`` and ``ir`` checks
   * - S1
     - With the test disabled and writes enabled, an always-pass draw writes depth that
       no summary follows, so a later query is culled against a stale ``zmax``.
     - serious
     - Accepting an active block with the test disabled and writes enabled makes the
       summaries invalid until the next clear.
     - ``config``
   * - S2
     - The depth unit leaves reset a few cycles after the unit and misses initial credit
       pulses, so the channel runs short of credits until the next reset.
     - serious
     - Initial credits are sent at edges 16 to 19 after ``rst_n`` rises, and the depth
       unit must be out of reset by edge 15.
     - ``reset`` (depth unit released at edge 15)
   * - S3
     - The wrap rule counted clears at the depth unit, while the unit's epoch runs ahead
       by the clears still queued towards it, so a return 16 clears old matched.
     - serious
     - A return must arrive before the unit accepts the 15th clear after the one that
       opened its frame, counted at the raster input; the testbench asserts it.
     - ``epoch``
   * - S4
     - A clear packet between the pixel output and the depth unit during a reset was
       counted after reset, putting the depth unit's count one ahead for good.
     - serious
     - The shared reset also empties the path between the pixel output and the depth
       unit.
     - ``reset``
   * - S5
     - The top's IR-drop run had no stated load for the eight partitions, whose
       abstract views carry no power.
     - serious
     - The top's run loads each partition with the partition's own workload power,
       SRAMs included, and the plan's power section checks the total.
     - top ``ir`` check (not run yet)

Ports, clock, band and scan
---------------------------

Four changes made after the first full pass of the top were reviewed by a reviewer who
had no part in them. The raster input gets an input register, which makes the latency
10 cycles, and the pixel output register and the depth port registers move to the free
clock, so that no clock-gate enable depends on a port. Each partition's ``clk`` pin is
fed from the trunk tap of its column. Every port register sits in the band, which is
now the only place with rows. Each scan chain runs from ``scan_in[p]`` through
partition ``p`` and then through a share of the top's flops, ordered by clock branch
with a lockup latch at each change of branch. The reviewer was given the statement of
work, the architecture, the uncommitted RTL, constraints, flow scripts and chapters of
the plan on top of commit ``c9bb0e7``, and the record of the RTL change with its own
runs. The ingress was checked with a cycle model under random ``raster_valid``, issue
stops and reset over 400,000 cycles, in which no word was lost, duplicated or
reordered and every word issued two edges after its acceptance whenever issue ran. No
flow stage, sign-off check, testbench or scan simulation was run for this review, so
the fixes below are recommendations that the plan does not carry yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The top's scan target check (``walk_chain`` in ``flow/check_floorplan.tcl``,
       run by ``make top-check`` on ``3_place.odb`` and by ``top-check-final``) follows
       a chain only through BUF cells to SI and ``scan_in`` pins. At the first change
       of branch in chain 0 the last flop's QN feeds ``lockup_<flop>/D``, which the
       check does not follow, so it reports the chain as open, and so on for every
       chain with a latch. ``scripts/scan_trace.py`` was taught the latch, but this
       check was not.
     - serious
     - Let ``walk_chain`` pass a latch from D to Q, and fail unless the latch is a DLL,
       its CLK is on the launching flop's clock net, and the flops on either side are on
       different branches. The zero-delay scan flush passes with a DHL or with a latch
       on the capturing branch, so a structural check has to catch those.
     - ``make top-check`` on the next placement, and a bad case in ``tests/cases`` (a
       DHL in place of one lockup latch) that must fail it
   * - C2
     - The floorplan's Clock section says the top's registers are clocked when the
       partitions' registers are. ``clock_blocks.tcl`` compares the mean of the top's
       registers with the latest partition pin plus the view's largest
       ``max_clock_tree_path``, which is the partition's latest register. In the views
       of run ``a734267`` the partition's own tree spans 199.4 to 284.6 ps at SS, so
       its mean register lies roughly 40 ps before that target, and in the trial (top
       at 628 ps against 593 + 26 ps) the top runs about 50 ps after the partition's
       mean. Both levels count their port budgets from their own mean, so every path
       into a partition gives up about 50 ps of its 300 ps budget to the top, and every
       path out of one loses as much hold.
     - minor
     - Match mean to mean. Take the partition's mean register arrival from its own run
       (or the midpoint of the view's minimum and maximum clock tree path), print it
       beside the top's mean in the log, and say in the Clock section which arrival is
       matched. If a later top is kept on purpose for the boundary hold misses, state
       the offset and its cost in each direction.
     - ``make top-cts`` log, ``make flat-timing`` boundary setup and hold in each
       direction
   * - C3
     - The Clock section says the partition's insertion delay (about 305 ps) sets the
       remaining pessimism. Both sides below the tap are outside the common path. With
       the trial's figures that is 628 - 270 = 358 ps of the top and 619 - 270 = 349 ps
       of the partition, so a boundary path under one tap still carries about 0.05 x
       707 = 35 ps at SS. The gather register and the ``hold`` and ``busy`` copies sit
       at the band's centre, so their paths from six of the eight partitions share only
       the trunk above its split and keep 45 to 50 ps, close to the 60 ps of the old
       feed. The 305 ps also disagrees with the 284.6 ps that the integration notes give
       for the same run.
     - minor
     - Give the pessimism for each class of path (same tap, same half, across the
       centre) from the trunk's stage delays, name the boundary registers in each
       class, and use one figure for the partition's insertion delay.
     - ``make flat-timing``, with the worst boundary path of each class and its
       common-path credit
   * - C4
     - The Port registers section derives setup only and requires hold at FF without
       chains of delay buffers. ``input_word`` and the depth arrival fields (348 bits)
       take their pins with nothing in front, and the minimum input delay is 0 from the
       mean, the most that the limits allow. Hold must then cover the 10 ps uncertainty
       and the 5% derates on the clock paths of the reference register and the port
       register below their common point (20 to 30 ps at FF, with the FF mean near
       370 ps in run ``909f0ca``), plus any lateness of the port register against the
       mean. The M7 wire and the port buffer give about 20 ps at FF, so these paths
       start about 5 to 30 ps short. Run ``909f0ca`` missed by 66.3 ps on the arrival
       registers, although with a clock slew of 656 ps.
     - minor
     - Derive the hold budget beside the setup budget and plan one or two hold cells on
       each of these bits. The band has the area, and the depth inputs keep more than
       300 ps of setup margin with them. Replace "without chains" by the largest number
       of hold cells that the flow may add on a port net.
     - sign-off slack, hold at FF in ``func`` on the port paths, and a count of hold
       cells on port nets after the clock tree stage
   * - C5
     - The comment in ``constraints/hiz_func.sdc`` splits the partition's 300 ps at its
       ``scan_in`` pin into 200 ps at the port and the wire across the north row. The two
       budgets count from different means, and with the offset of C2 the port's 200 ps
       becomes about 250 ps at the partition, which leaves about 50 ps for a port buffer
       and 165 um or more of wire from a north pin to a south partition. The minimum is
       not derived. The partition asks for ``scan_in`` at least 20 ps after its mean in
       both modes, and the port that now drives that pin has a minimum of 0, which holds
       only while the top runs later than the partition.
     - minor
     - Derive both sides in one time base, separately for chains 0 to 3 (across the north
       partition) and 4 to 7, and set the port's maximum and minimum from that.
     - top timing in both modes at SS and FF from ``scan_in[*]`` to
       ``u_partition_*/scan_in``
   * - C6
     - Lockup latches are placed only between flops of a share. The hop from partition
       ``p``'s ``scan_out`` to the share's first flop goes from a partition register
       (199 to 285 ps after the partition pin) to a top register at the top's mean, up
       to about 85 ps later at SS, which is the skew that the latches are meant to
       absorb. Shares are cut by flop count, not at the quarter lines of the taps, so a
       share can hold free flops of two taps, and ``clock_branch`` names both ``free``,
       so the chain passes between two taps' free stages without a latch.
     - minor
     - Put a DLL on each partition's ``scan_out``, clocked from the partition's pin
       net. That clock leads the launching register by about 200 to 285 ps, so the latch
       closes before the register launches and opens half a period later. Name a free
       flop's branch by the quarter of its tap, as ``build_clock_trunk`` assigns it.
     - shift hold at FF on the SI of each chain's first top flop and of the flops
       after a tap change, ``make scan-sim-top``
   * - C7
     - The testbench now excuses a word from the fixed latency when no raster transfer
       follows it at one of the next two edges (``may_wait``), and an excused word has
       no bound. In traffic with gaps, an ingress that kept a word until the next
       transfer would pass, because each such word is followed by a gap, and only the
       last word of a test would be caught. The ingress unit bench of the RTL change,
       which checks issue exactly two edges after acceptance while issue runs and was
       seen to fail on mutants, is not in the repository. The work tree's bench has not
       been run against the new RTL.
     - minor
     - Commit the ingress unit bench with its mutants under ``tb/`` and run it with the
       bench in CI. Print the number of excused words in each run, so that a rise
       shows.
     - ingress unit bench and its mutants, ``fill`` and ``backpressure`` on the new
       RTL
   * - C8
     - Statements that a verification engineer reads are now wrong. The interface's
       Back-pressure section says ``raster_ready`` falls while the output queue is full
       or a partition holds, but it stays high until all three ingress registers are
       full. Words are still taken for up to two edges after issue stops, and with gaps
       in the stream it need not fall at all, so a check written from that sentence
       fails. The verification chapter still gives the last
       two edges before ``raster_ready`` falls, latency 9 and the first pixel word at
       edge 15 (now 16). The README gives a latency of 9.
     - minor
     - Say that ``raster_ready`` falls once the three ingress registers are full, and
       bring the latency row, its open item and the README in line with the interface
       and the bench.
     - review of the interface and verification chapters
   * - C9
     - Other documents contradict the change. The top chapter places the input, pixel
       output and depth port registers near their pins and the second alarm register
       near the south edge, where no rows are left. The plan's Scan section gives the
       old chain order. The floorplan's Constraints table and the integration
       notes give ``scan_in`` 500 ps in ``func``. The floorplan's Power grid puts M1 and
       M2 rails in the channels, which now have no rows, and Port registers says 600 ps
       are left from the pin where the depth inputs leave 420 ps. ``flow/hiz/floorplan.tcl``
       still says each chain ends in its partition. No scan section mentions the branch
       order or the lockup latches, which ATPG must model. The trial figures (270, 330,
       628 and 593 ps, and 6,869 hold buffers, 3,152 on scan inputs) have no run record.
     - minor
     - Correct each statement, describe the latches (DLLx1 named ``lockup_*``,
       transparent while the launching clock is low, no extra shift cycle) in the
       floorplan and integration Scan sections, and record the trial in ``runs/`` with
       its commit and command or drop its figures.
     - review of the chapters named

The rest was found sound. The ``raster_ready`` register falls only when the input and
skid registers are both full, so loading the input register at every edge with
``raster_ready`` high never overwrites a waiting word. A clear is still decoded at the
port, so ``raster_ready`` is low at the edge after its acceptance and no word enters
behind it. Reset clears every valid flag of the ingress, and full rate is kept. The
pixel output register on the free clock changes only at a pop, as the gated one did,
and ``pixel_ready`` now reaches only multiplexer selects. Its fan-out of about 280 has
not been timed. The depth fields that now load at every edge are read only through
``write``, which needs ``arrival_valid``. The latency of 10 is within 11, the output
queue needs no extra entry because the new stage lies ahead of issue, and the top
chapter's return-to-query distance (S0 at ``u + 5``) is right. A DLLx1 is transparent
while its clock is low. Clocked by the launching flop, it holds the launched bit through
the high phase, so the next branch captures it one edge later for any skew below half
a period. With each chain entering its partition first, every partition's ``scan_in``
stays on ``scan_in[p]`` as in the RTL, which should clear the ``hiz:equiv:macros`` and
``hiz:rtl:macros`` rows once equivalence passes on the next layout. The power of the
flops that now clock every cycle has not been estimated.

Two-slot pixel output
~~~~~~~~~~~~~~~~~~~~~

A fifth change replaces the pixel output register, whose hold multiplexer was selected
by a pop that depended on ``pixel_ready``, with a two-slot output buffer in
``hiz_output_queue``. The queue pops its head into the slot under ``load_slot`` while
that slot is empty, and each slot (``slot_word[0]``, ``slot_word[1]``) is loaded through
its own clock gate. ``pixel_data`` is the slot under ``send_slot``, and a transfer
clears that slot's valid flag and moves ``send_slot``. It was reviewed by a reviewer
who had no part in it and who was given the requirements, the architecture, the RTL
and chapters of the change (as committed in ``cc0e00e`` together with the four changes
above), and the record of the change with its own runs. The reviewer ran these checks,
whose files are not in the repository:

- A bounded proof of ``hiz_output_queue`` (SymbiYosys with ``abc bmc3``) in which
  issue is allowed only with ``room``, verdicts arrive in order one edge or more after
  issue, and ``pixel_ready`` and the reset take any value at any edge, with the reset
  sequence of ``hiz_reset``. It checks that an offered word is the next one in order
  with its own verdicts, that ``pixel_valid`` is high exactly while a word whose
  verdicts have arrived has not left, and that at most ten words are held. It found no
  failure in 22 cycles from an unknown state with a latch model of the clock gate. An
  unbounded proof (``abc pdr``) did not finish in 30 minutes.
- The same checks as a random unit test (Verilator 5.046), three seeds of 2,000,000
  cycles with about 790,000 transfers and 1,000 reset edges each. All passed, and
  three mutants failed it (see C13 and the end of this subsection).
- A run of the old and new queue (Icarus) with a gapless stream, verdicts seven
  edges after issue and ``pixel_ready`` low at edges 60 to 99.
- A walk of the flattened top (Yosys ``read_slang``, partitions and sensor as black
  boxes) backwards from every clock-gate enable and every output, stopping at flops.

No flow stage, sign-off check, testbench or scan simulation was run for this review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C10
     - ``send_slot`` is one flop that selects all 264 bits of the port multiplexer (532
       pins before buffering in the change's synthesis). The pixel pins span 219 um of
       the south edge (``pixel_data`` from x = 351.8 to 570.6 um in the integration
       guide's pin table), with ``pixel_valid`` at the west end and ``pixel_ready`` at
       the east end. The select tree that the change takes off the input side cost
       about 140 ps (six buffers over 264 selects) in trial 4 of the "Top: port
       registers, clock feed and scan order" run record, where the input path missed
       by 41.6 ps. The tree now lies between ``send_slot`` and all 265 pixel outputs,
       ahead of the pin wire of about 230 ps, within the same 450 ps budget counted
       from the same mean. With a register driving the pin directly, ``pixel_data[256]``
       already missed by 96.0 ps in run ``909f0ca``. No timing run covers the new
       paths, so the change may only move the miss from 264 register inputs to 265
       outputs.
     - serious
     - Keep the send pointer in several copies that switch together, for example eight
       that each select 33 bits (66 pins) and are placed over them, and one beside
       ``pixel_valid``. Each copy is a register with its own feedback, which the
       synthesis script keeps. ``pixel_ready`` then reaches about eleven flops along
       the 219 um, which spends part of what the input side gained. Derive the output
       budget beside the input budgets in the floorplan's Port registers section, with
       the pin wire as measured in trial 4 rather than the 20 ps estimate. Land the
       change only with the timing of both directions.
     - setup at ``func`` SS at global route of the next top trial, with the worst path
       to ``pixel_data[*]`` and ``pixel_valid`` and the worst path from ``pixel_ready``
       in its run record
   * - C11
     - The architecture's port table says that every port is registered on the inside.
       ``pixel_data`` is now a 2:1 select of the two slots by ``send_slot``, and
       ``pixel_valid`` a select of the two valid flags gated by ``port_enable``. No
       input port lies in the cone of either output, so no path crosses the unit and
       the handshake is still that of a registered port. Each pixel output path now
       starts at three registers on three clock branches (the two slot gates and the
       free clock of a trunk quarter), and each of them falls under the 50 ps port skew
       rule of the floorplan's Port registers section. The interface chapter states the
       select, but the plan does not say that the unit departs from the architecture
       here, or why.
     - minor
     - Record the departure in the top chapter's design decisions: the pixel outputs
       come from registers through one 2:1 select, so that ``pixel_ready`` only steers
       three flops, and the select is paid from the output budget. Name ``send_slot``
       (and its copies, see C10) and both slots as port registers in the Port
       registers section and in the top chapter's placement table.
     - sign-off port skew and clock slew at the pixel port registers, and the cone walk
       of the top on the next netlist
   * - C12
     - Gapless stream, verdicts seven edges after issue, ``pixel_ready`` low at edges
       60 to 99. Old queue: the last issue is at edge 60, and at 100 the transfer and
       a pop free an entry, so issue resumes at 101. New queue: the second slot takes
       one more word, so the last issue is at 61. At 100 the transfer empties the send
       slot, but the load slot is still full and nothing is popped. The freed slot is
       loaded at 101, and issue resumes at 102. ``raster_ready`` rises at the first
       issue edge, so it also rises one edge later, and so does the first raster
       transfer after the stall. The change record says that restart timing is
       unchanged, and the top chapter gives only the later fall. The pixel port keeps
       one word per edge throughout.
     - minor
     - State in the top chapter's Output buffer section that after back-pressure with
       both slots full the first pop comes one edge after the first transfer, so issue
       and ``raster_ready`` resume one edge later than with a single register. No RTL
       change is needed.
     - ``backpressure`` (its 40-cycle low phases), whose latency rule already excuses
       words accepted while ``pixel_ready`` is low
   * - C13
     - ``send_slot`` and the valid flags take the reset inside both arms of the
       ``pixel_ready`` select (``send_kept``, ``send_taken``, ``valid_kept``,
       ``valid_taken``), so the arm used at a reset edge follows ``pixel_ready``. A lost
       ``rst_n`` in a kept arm shows only when ``pixel_ready`` is low at every edge of
       a reset taken with ``send_slot`` at 1. ``load_slot`` then restarts at 0 and
       ``send_slot`` stays at 1, the first word after the reset goes into slot 0 while
       the port shows slot 1, ``pixel_valid`` stays low, and the second word leaves
       first. The bounded proof finds this mutant in four cycles, but the random unit
       test first failed on it at cycle 32,904. Every reset in the bench ends with
       ``pixel_ready`` high (the ``reset`` test keeps it at 100%) except the one of
       ``random``, which lasts 1 to 20 edges with ``pixel_ready`` high about four times
       in five, so the bench would almost never catch it. The sign-off mutant run of
       the "Function checks" record drew one mutant of the slots, which was caught,
       and the bench was not run on this one. The change's unit bench of the output
       queue is not in the repository.
     - minor
     - Add to the ``reset`` test a reset taken after an odd number of transfers, with
       both slots full and ``pixel_ready`` low from before the reset until after its
       release, and check the first words after it. Commit a unit bench of the output
       buffer with its mutants under ``tb/``, as C7 asks for the ingress.
     - ``reset`` on the new RTL, and the sign-off mutants of the output queue's
       control logic
   * - C14
     - Statements that are now wrong or unsupported. The plan's RTL freeze paragraph
       says that the pixel output register is clocked every cycle and that
       ``pixel_ready`` reaches the output queue's counters and head select at their
       last multiplexer. It now reaches only ``send_slot`` and the two valid flags, and
       the slots are gated. The first and last paragraphs of this section describe the
       pixel output register on the free clock and a ``pixel_ready`` fan-out of about
       280. The top chapter's Size figures (about 11,000 cells and 4,950 flip-flops)
       name no commit or command, and its placement table leaves out the send pointer,
       whose place decides the output paths (C10).
     - minor
     - Correct the RTL freeze paragraph and the two paragraphs of this section, name
       the synthesis run behind the Size figures, and add the send pointer to the
       placement table.
     - review of the plan, top and design review chapters

The rest was found sound. In the bounded proof and the random test, words leave in pop
order with their own verdicts, none is lost or sent twice, and ``pixel_data`` holds
while a word waits. A word popped into an empty buffer is offered right after its pop,
and otherwise right after the transfer of the word before it, so the rate is one word
per edge and the latency stays 10. The checks failed on a send pointer that does not
move, on a pop that ignores the slot's flag, and on the lost reset of C13. A slot is
loaded only while empty and cleared only by a transfer, and an entry stays counted until
its word is in a slot, so ``room`` never lets issue overwrite a word. At most ten words
wait between issue and the port, and ``raster_ready`` falls one edge later than before
(last issue at 61 in place of 60 in the run above). The walk of the top finds no input
port behind any of the 37 clock-gate enables (it finds five on commit ``c9bb0e7``),
``pixel_ready`` reaches only ``send_slot`` and the two valid flags, and no input port
reaches ``pixel_data`` or ``pixel_valid``. The reset clears both pointers and both flags
whatever ``pixel_ready`` is. The slot gates take ``scan_en`` like every gate, and
``clock_blocks.tcl`` and ``scan.tcl`` find gates and branches by cell type, so balancing
and chain order need no change. The 264 pixel flops on the free clock become 528 slot
flops on two gated branches, each spread over the 219 um of the pixel pins, which the
next clock tree run must show within the port skew limit. For equivalence the slot
gates are enables like the queue entries' gates, and the slots, like the entries, have
no reset.

The send pointer copies of C10 were built in commit ``908ddcb`` and timed in trial 6 of
the top at global route, in both directions: the worst path to ``pixel_data`` had
+4.8 ps (trial 5: -63.6 ps), the worst from ``pixel_ready`` +1.9 ps into a copy, and
``pixel_valid`` -0.0 ps from the reset synchronizer. After extraction the pixel outputs
miss by up to 95.4 ps on their pin wires ("Top: port registers, clock feed and scan
order" run record).

Clock balancing at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After trial 5 of the top ("Top: port registers, clock feed and scan order" run record),
the global-route stage balances the top's clock branches again on its own routes: the
gated branches against each other, each trunk quarter's free registers against the
gated mean, and the top's registers against the partitions', adding delay buffers only,
in two rounds with an incremental route after each. The change (commit ``d544af3``) was
reviewed before it ran by a reviewer who had no part in it and who was given the
requirements, the architecture, the diff, the clock and floorplan chapters, rows C1 to
C14 and the two top run records. The reviewer read the OpenROAD parasitics estimator's
source and ran two small checks of names and of a second ``set_input_delay`` with a
reference pin (``tclsh`` and ``sta`` on a three-flop netlist). No flow stage, sign-off
check or simulation was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Inside an incremental route the estimator has no wire for the new delay
       buffers' nets, and nothing measured the clock after the reroute.
     - serious
     - Measure again after each reroute, and run a second round on the new routes.
       Taken in ``0e3e0ad``.
     - ``clock ... after balancing round`` lines of the global-route log
   * - R2
     - Only means are balanced. A port register at the near end of its tap's tree
       stays early, and the pixel slot branches span 219 um.
     - serious
     - List each port register's offset from the mean at SS and FF and move one
       that is off onto a nearer leaf. Not taken.
     - sign-off port skew at SS, TT and FF
   * - R3
     - Delay is only added, up to the latest branch, so one late branch raises every
       other, and the loops ended at their caps silently.
     - serious
     - Remove the clock-tree stage's own delay buffers from a late branch first, or
       aim at the median. The caps now warn (``0e3e0ad``), the removal is not taken.
     - global-route log and the count of ``*_grt*`` cells
   * - R4
     - Delay below the taps lies outside the common clock path, about 10 ps more
       derate pessimism for each 100 ps added on both sides of a boundary.
     - minor
     - Add delay on the trunk above the split where all quarters are late.
     - flat timing, worst boundary path per class
   * - R5
     - Balancing reads SS only. Wire delay does not scale with the corner, so a buffer
       chain that answers late wire at SS leaves the free registers early at FF.
     - serious
     - Bound the offsets at FF too. The means at SS and FF are now reported
       (``0e3e0ad``), nothing acts on them.
     - global-route log, sign-off port skew and hold at FF
   * - R6
     - Later depth port registers lose their hold credit on inputs whose minimum
       delay is 0 from the mean, so hold repair adds cells on port nets.
     - minor
     - Derive the port hold budget (C4) and count hold cells per port net.
     - hold at FF on port paths
   * - R7
     - The top's mean is still matched to the partitions' latest register, not their
       mean (C2).
     - minor
     - Use the partitions' mean register arrival in both stages. Taken in ``329f6ef``:
       the clock-tree and global-route stages match the top's mean to the mean
       partition pin plus the midpoint of the view's clock tree paths. In trial 7 the
       two means lay 0.7 ps apart after the tree and 16 ps apart at global route.
     - flat timing, boundary setup and hold
   * - R8
     - The rebalance repaired no clock slew.
     - minor
     - Repair clock nets before balancing. Taken in ``0e3e0ad``.
     - sign-off clock slew at TT
   * - R9
     - The constraints are read three times in one session with a reference pin, and
       the reference register may change.
     - minor
     - Print the chosen reference after each read. Taken in ``0e3e0ad``.
     - global-route log
   * - R10
     - The estimate and name tag stayed set to the global-route values after the
       rebalance.
     - minor
     - Restore them. Taken in ``0e3e0ad``.
     - the stage completing

Clock ECO of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock ECO of commit ``02eeed3`` (``flow/hiz/clock_eco.tcl``) was reviewed after it
had been built and while the top's sign-off was running, so this review did not come
before the build. The reviewer had no part in the change and was given the requirements,
the architecture, the script, its stage in ``flow/flow.mk``, the flow chapter's
paragraph, the release run's record and the final reports. The reviewer compared the
LEF macros of ``BUFx12_ASAP7_75t_L`` and ``_R`` and read the sign-off reports that
existed at the time. No flow stage or check was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Port skew after the ECO was measured only by a probe at SS and FF; TT, which
       had failed at 50.8 ps, was not, and the flow chapter stated the result as a
       fact.
     - major
     - Wait for sign-off's clocks check at SS, TT and FF, and word the flow chapter
       as the probe's result. Taken: clocks passed 10 of 10 on the ECO database, and
       the chapter was reworded.
     - sign-off clocks
   * - E2
     - The ECO moved other port paths by a few ps: the worst SS setup path is now
       ``pixel_ready`` to ``send_copy[7]`` (+28.8 ps against trial 10's +31.9 ps),
       because the reference register that the budgets count from moved.
     - minor
     - Record it in the run record. Taken.
     - sign-off slack
   * - E3
     - The script checks names, cells and outlines, but no timing: a tree rebuilt with
       the same names would be swapped whatever its skew.
     - minor
     - Write the slot registers' offsets from the mean into ``clock_eco.txt``. Not
       taken in this release, because it changes the third ECO round's stamp.
     - open
   * - E4
     - The database was made by resuming at the third ECO round, not from a clean
       checkout of ``02eeed3``.
     - minor
     - Keep that wording in the records. Taken.
     - run record

Port registers in the clock-tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock ECO was replaced by port-register balancing in the top's clock-tree stage
and a trim by threshold voltage after the third ECO round (flow chapter, Clock tree and
ECO and final). A reviewer with no part in the change read it against the plan while
it was being tried on the release 1.0 placement: the code in the working tree, the
plan's clocking, the sign-off clocks check, the trial logs of the clock-tree stage and
a run of the trim on the release 1.0 routed database. No flow stage was run for the
review, and the code changed three times while it was read. The covering run is the
next build of the top.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A refused trim raised an error inside the recipe that writes ``5_5_eco.odb``,
       so make deleted the third ECO round's database and every rerun repeated the
       round. The trim on the release 1.0 database was refused on hold (-2.2 ps
       before and after) and threw away 35 swaps.
     - major
     - A refused trim leaves the database unchanged, writes the reason into
       ``trim_summary.txt`` and ends normally. Taken.
     - trim on the release 1.0 database; next top build
   * - P2
     - The trim read the constraints before the SPEF, so the budgets' reference
       register was picked with no wires, and its hold gate took any hold above the
       worst before, down to 0 ps. It times the functional mode at SS and FF only.
     - minor
     - Read the SPEF first, as the final stage does, and keep hold at the repair's
       10 ps margin or no worse than before. Taken. Shift mode and TT are left to
       the final stage and sign-off.
     - next top build, sign-off
   * - P3
     - A swap from LVT to RVT slows the leaf's clock edge (BUFx8 at TT with 46 fF:
       51.3 to 59.4 ps) against the 60 ps TT limit, and no stage after the trim
       loads TT.
     - minor
     - Keep a swap only while the leaf's clock slew at SS, the slower corner, stays
       within 60 ps. Taken.
     - sign-off clocks
   * - P4
     - A scan chain's last register is a port register (``u_raster_ingress.word[177]``
       drives ``scan_out[2]``), so a gated branch could move as a whole for one
       register, shifting 256 others and, for a partition's issue branch, taking
       query hold at FF from 23.2 to 2.2 ps of margin.
     - minor
     - Move a whole branch only when port registers are at least half of its
       registers, and its leaves otherwise. Taken.
     - ``make budgets`` on the next top build
   * - P5
     - A gate fed straight from its quarter's gate tap could be lifted above it, and
       then misses every later delay stage that the top and partition balancing
       puts in by the tap's name.
     - minor
     - Never feed a cell from above a trunk buffer. Taken.
     - next top build
   * - P6
     - Late port registers have weak remedies: a trial stopped at 30.6 ps late with
       lifts refused for wire length, and hold repair then added 1,273 buffers
       against 992 in an earlier trial.
     - minor
     - Not taken in the clock-tree stage: balancing again after legalization, and
       swapping leaf buffers by threshold voltage there and at global route, were
       tried and left the port registers 53.4 ps late at global route, and the swaps
       at global route stopped the repair with EST-0104. The trim after the third
       ECO round swaps leaf buffers on extracted parasitics instead. Whether that is
       enough is for the next top build to show.
     - release 1.1 attempt: the trim took the worst port register from 27.8 to
       16.7 ps with 18 swaps, and sign-off read 16.7, 14.0 and 14.1 ps of port skew
       at SS, TT and FF. Its hold floor (the hold before it, less 0.5 ps) let it keep
       swaps on a database that already missed hold; the hold miss came from the third
       ECO round's reroute, not from the trim.
   * - P7
     - The third ECO round's stamp includes the trim, so an edit of the trim reruns
       two extractions and the round.
     - minor
     - Not taken: the trim writes the round's database, so it belongs to its stamp.
     - none
   * - P8
     - Found by trial 11, the covering run: the tree builder hung
       ``u_raster_ingress.skid_word[32]`` straight on a level-1 buffer of its gate, 60
       um away, and sign-off read 66.5 ps of clock slew at TT there (at most 60).
       Release 1.0's tree had it on a leaf.
     - major
     - Move a register that hangs on an inner clock net more than 20 um from its
       buffer to the nearest leaf of its gate. Taken; on trial 11's placement the
       clock-tree stage moved it and two others, and left the port registers and
       the stage's timing as they were.
     - release 1.1 attempt (commit ``032a0b4``): the clock-tree stage moved three
       registers, ``skid_word[32]`` among them; sign-off's clock slew 38.3 ps at TT

Lockup latches on the register trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

L1 came from the top's final targets check on the release 1.1 attempt's final
database (top record, Sign-off and own checks on the resumed top). A reviewer with no
part in the fix then read it against the design plan (Scan), the scan stitching, the
clock-tree stage and the steps after it, with read-only probes on the release 1.1
build's ``3_place.odb``, ``4_cts.odb`` and ``5_1_grt.odb``, while that build was
routing. The reviewer ran no flow stage and did not read ``eco.tcl`` or ``grt.tcl`` in
full. L2 to L6 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The trunk hung each free register and each lockup latch on the tap of the
       quarter in which it lies. A latch is placed beside the register that launches
       into it, so a register just west of a quarter's edge and its latch just east
       of it (``u_depth_channel_0.arrival_tile[0]`` in the attempt) were clocked from
       two taps, and the latch was clocked like the register it feeds: it locked
       nothing up, and the final targets check found chain 0 broken there.
     - major
     - Hang a lockup latch on the tap of the register named in its own name
       (``lockup_<register>``), and stop the clock-tree stage if any latch behind a
       register is then off that register's clock net. Taken (commit ``f775f97``).
       ``make top-lockup-guard-bad`` shows the guard passing the placed top and
       stopping on a latch clocked from the branch that it feeds.
     - release 1.1 build (commit ``f775f97``): the clock-tree stage found its 121
       latches on their registers' clock nets, and the final targets check passes
       every chain on ``4_cts.odb`` and on the final database (4,953 of 4,953 scan
       flops; 56 targets met)
   * - L2
     - The move of stray registers (``hang_stray_registers``) groups the free leaves
       of all four taps as one, so a free register more than 20 um from its driver
       near a quarter's edge can move to a leaf of the next tap, away from its
       latch, after the guard has run.
     - major
     - Group free leaves by their tap, and never move a register that launches into
       a latch to another root. Not taken in release 1.1, whose clock-tree stage
       moved three registers, all inside gated branches.
     - release 1.1 build: the final targets check, which compares each latch's
       clock root with its register's, passes every chain on the final database
   * - L3
     - The guard compares clock nets, so it holds only before the tree builder
       buffers the taps. On ``4_cts.odb`` 8 of the 121 latches hang on another leaf
       of their register's tap, and a run of the guard there would stop on a correct
       database.
     - major
     - ``scripts/lockup_clocks.tcl`` refuses a database with a clock tree. Comparing
       clock roots after the tree is built is left to the final targets check. Taken
       for the script; the stage's guard is unchanged.
     - ``scripts/lockup_clocks.tcl`` on the development top's ``4_cts.odb`` stops
       with the message
   * - L4
     - ``make top-lockup-guard-bad`` never exercises the fix: after placement every
       free register and its latch are on ``clk``, and the damaged latch is a gated
       one.
     - major
     - ``make top-lockup-trunk-bad`` builds the trunk in memory on the placed top,
       finds the free latches that lie in another quarter than their register, and
       must see the guard stop once one of them is moved to its own quarter's tap.
       It fails when the placement has no such latch. Taken.
     - on the release 1.1 build's ``3_place.odb``: one such latch
       (``arrival_tile[0]``'s), moved from ``clknet_clkbuf_trunk_regs_0`` to
       ``..._1``, and the guard stopped
   * - L5
     - Scan stitching takes a flop's branch from its origin after global placement,
       the trunk from its clock pin after legalization, so a free flop that crosses
       a quarter's edge in between sits on another tap than its chain neighbour,
       with no latch between them, and the chain check looks only at latches.
     - minor
     - Not taken: the reviewer's probe found none of the 4,824 flop-to-flop hops of
       the release 1.1 build's ``4_cts.odb`` crossing clock roots. Shift hold is
       timed at sign-off either way.
     - sign-off hold in shift mode
   * - L6
     - ``lockup_source`` skips the partitions' latches only because the partition's
       clock pin is ``clk`` and not ``CLK``. Two damage targets also wrote the same
       database name.
     - minor
     - The damage targets write databases of their own. The partition latches are
       checked by the final targets check. Taken for the targets.
     - final targets check

Bank rate with returns
~~~~~~~~~~~~~~~~~~~~~~

B1 came from a simulation of the partition alone, after release 1.1, with writing
queries on one bank in alternate cycles and returns to the same bank in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The engine picked write-back entries and returns of its bank with one
       round-robin pointer. Writing queries in alternate cycles leave the bank exactly
       one free cycle for each write-back, so every return read and written there took
       two cycles that write-backs needed, and the backlog grew while the stream
       lasted. The reserve counted only the returns in flight, so ``hold`` rose and
       issue stopped (59 edges into the stream in the directed case at 48 entries),
       and at the top words lost the fixed latency.
     - serious
     - The engine picks a write-back ahead of any return, and serves a held write-back
       ahead of a merged word, so that a return takes at most its read cycle from
       write-backs. The reserve is ``K + 4``, derived in the partition chapter (Derivation
       of the reserve). Taken.
     - ``bank_rate``; ``make bank-rate-sim``, which fails on the old engine and on a
       reserve of ``K + 3``
