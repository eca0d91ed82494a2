Runs
====

Each row is one run that decided something. Timing is func at SS, with ideal clocks
before the clock tree and propagated after it, unless the row says otherwise.
Overflow is global routing's, and DRC is the detailed router's violation count.

``signoff.csv`` beside this table holds the main figures of each level's last whole
sign-off run. It is generated: ``signoff run signoff/NAME.toml --record`` writes it,
and it is committed as written, for the sign-off command's ``record`` check. The layout
pictures (``*.png``) are drawn by ``make pictures`` with ``scripts/write_def.tcl`` and
``scripts/layout_picture.py``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - table size 40
     - before ``918905b``
     - partition
     - placement
     - -26.1
     - -5,777.7
     - 10.5
     - not run
     - not run
     - 8,010 at synthesis
     - ``partition_table_size.rst``
   * - table size 32
     - ``0798181``
     - partition
     - placement
     - -3.0
     - -11.7
     - 29.5
     - not run
     - not run
     - 5,065
     - ``partition_place.rst``
   * - trial clock tree
     - ``0798181``
     - partition
     - clock tree
     - -5.3
     - -8.7
     - 7.5 (FF)
     - not run
     - not run
     - 5,326
     - ``partition_place.rst``
   * - top placement
     - ``6f7b78e``
     - top
     - placement
     - +5.5 (estimate)
     - 0
     - 11.2
     - not run
     - not run
     - 2,612
     - ``top_place.rst``
   * - function checks
     - ``8375a02``
     - both
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``function_checks.rst``
   * - dense M5 grid
     - ``cd5fae6``
     - partition
     - detailed route (stopped)
     - -44.8 (global route)
     - -1,337
     - 5.2
     - 0 at 0.10
     - 68,321 at 80% of pass 1
     - 5,369
     - ``partition_route.rst``
   * - sparse M5 grid
     - ``8f6c9b9``
     - partition
     - global route
     - +0.9
     - 0
     - 7.3
     - 0 at 0.15
     - 
     - 5,369
     - ``partition_route.rst``
   * - sparse grid, two passes
     - ``8f6c9b9``
     - partition
     - detailed route (lost in the fill)
     - 
     - 
     - 
     - 0 at 0.15
     - 21,090
     - 
     - ``partition_route.rst``
   * - top stock tree
     - ``8f6c9b9``
     - top
     - clock tree (hold repair stopped)
     - 
     - 
     - -391.5
     - 
     - 
     - 
     - ``top_clock.rst``
   * - top trunk, balanced means
     - ``a18510d``
     - top
     - clock tree (hold repair stopped)
     - 
     - 
     - -288.9
     - 
     - 
     - 
     - ``top_clock.rst``
   * - one pass, no ECO
     - ``34fd971``
     - partition
     - GDS (final by hand, ECO failed)
     - -115.7
     - -5,788.6
     - 5.1 (FF)
     - 0 at 0.15
     - 33,114
     - 5,369 (global route)
     - ``partition_route.rst``
   * - partition from the make chain
     - ``a734267``
     - partition
     - GDS, ``signoff run`` (19 checks pass)
     - -115.7
     - -5,788.6
     - 5.1 (FF)
     - 0 at 0.15
     - 33,114
     - 5,369 (global route)
     - ``partition_route.rst``
   * - top in the band, branches balanced
     - ``a734267``
     - top
     - clock tree
     - -119.3
     - -789.8
     - 8.0
     - 
     - 
     - 3,350
     - ``top_clock.rst``
   * - top first full pass
     - ``909f0ca``
     - top
     - GDS, ``signoff run``
     - -161.5
     - -1,528.9
     - -66.3 (FF)
     - 0 at 0.25
     - 10,119
     - 3,547 (global route)
     - ``top_route.rst``
   * - partition A, adjustments 0.5 and 0.4
     - ``cde95d1`` (settings)
     - partition
     - global route, stopped
     - -
     - -
     - -
     - not converged in 50 rounds
     - not run
     - 5,106 (placement)
     - ``partition_outline.rst``
   * - partition D, gates moved, 0.4 and 0.3
     - ``cde95d1``
     - partition
     - global route repair, stopped
     - -250.3 (before setup repair)
     - -11,760
     - -
     - 0 after 44 rounds
     - not run
     - 
     - ``partition_outline.rst``
   * - partition E, 0.25 and 0.2
     - ``d118c32`` (settings)
     - partition
     - first router pass, stopped at 80%
     - -307.9
     - -11,486
     - 7.1
     - 0 after 12 rounds
     - 24,906 at 80% of pass 1
     - 5,434
     - ``partition_outline.rst``
   * - partition H, AO221x1 and AO32x1 barred
     - ``e7dec29``
     - partition
     - global route
     - +22.5
     - 0
     - 6.5
     - 0
     - running
     - 5,375
     - ``partition_outline.rst``
   * - top trials 1 to 4
     - ``8b19941`` to ``d118c32``
     - top
     - clock tree, global route, router passes
     - -41.6 (trial 4, global route)
     - -5,167.6
     - -13.8
     - 0
     - trial 4: converged in eight passes (9,464 after the first)
     - 3,041 (trial 4)
     - ``top_ports.rst``
   * - partition I, run H from an empty build folder
     - ``e4a1202``
     - partition
     - detailed route, five passes done
     - +22.5 (global route)
     - 0
     - 6.5
     - 0
     - 32,298, 14,680, 14,729, 5,291, 3,525 after passes 1 to 5
     - 5,375 (global route)
     - ``partition_outline.rst``
   * - top trial 6, send pointer copies
     - ``fe82997``
     - top
     - global route
     - -50.8
     - -384.6
     - -22.5
     - 0
     - 
     - 
     - ``top_ports.rst``
   * - top trial 6 routed, no ECO
     - ``fe82997`` (route), ``7116d56`` (ECO, stopped)
     - top
     - final stage by hand, ``signoff run`` of 20 checks
     - -95.4 (extracted)
     - -1,195.0
     - -14.9 (FF)
     - 0
     - 0 after five passes
     - 3,184.6
     - ``top_ports.rst``
   * - partition J, run I's global route routed again
     - ``3b7451d``
     - partition
     - detailed route, two passes, stopped
     - +22.5 (global route)
     - 0
     - 6.5
     - 0
     - 32,298, 14,680 after passes 1 and 2
     - 5,375 (global route)
     - ``partition_outline.rst``
   * - partition K, table region kept back on M2 and M3
     - ``1056bcc``
     - partition
     - global route, stopped at GRT-0183
     - -215.2 (before repair)
     - -24,815.5
     - 
     - 0
     - 
     - 
     - ``partition_outline.rst``
   * - partition L, clock nets without their spacing rule
     - ``fbc91b7`` (route), ``596bd1d`` and ``8a9ea03`` (ECO rounds)
     - partition
     - final, views, ``signoff run``
     - +2.1 (extracted)
     - 0
     - 6.3 (FF)
     - 0
     - 0 after twelve passes (23,424 after the first)
     - 5,377.6 (global route)
     - ``partition_outline.rst``
   * - top trial 6 with the ECO from the guides
     - ``fe82997`` (route), ``09f36a8`` (ECO)
     - top
     - ECO, final stage by hand
     - -173.8 (extracted)
     - -1,690.2
     - 9.4 (SS), 9.5 (FF)
     - 0
     - 0 after seven passes of the ECO's reroute
     - 
     - ``top_ports.rst``
   * - partition M, leaf split and free scan_en in the ECO
     - ``2b27337``, ``8393f9f``
     - partition
     - final (views stopped)
     - -90.7 (extracted)
     - -3,607.3
     - 7.5 (FF)
     - 0
     - 0 after each ECO round
     - 
     - ``partition_outline.rst``
   * - top trial 7 with partition run L's views
     - ``8a9ea03`` (to the tree), ``893569d`` (from global route)
     - top
     - final with the merged GDS, ``signoff run``
     - -195.9 (extracted)
     - -2,374.3
     - 8.3 (FF)
     - 0
     - 0 after seven passes, and after each ECO round
     - 3,190.9 (global route)
     - ``top_ports.rst``
   * - partition N, leaves split in the tree stage, scan_en free at global routing
     - ``790e3d4``
     - partition
     - final and views
     - -29.1 (extracted)
     - -328.4
     - 5.2 (FF)
     - 0
     - 0 after ten passes, and after each ECO round
     - 
     - ``partition_outline.rst``
   * - top trial 8, global routing up to M8 with no M8 capacity
     - ``8a9ea03`` (to the tree), ``e5a4587`` (from global route)
     - top
     - final with run P's views and GDS, ``signoff run --record``
     - +20.2 (extracted)
     - 0
     - 0.1 (FF, shift)
     - 0
     - 0 after five passes, and after each ECO round
     - 25,820.3 (final, with fill)
     - ``top_ports.rst``
   * - partition O, budgets of trial 8, hold within the setup margin
     - ``1a7792a``, ECO ``bbf8988``
     - partition
     - final, views, ``signoff run``
     - -22.6 (extracted)
     - -103.4
     - 9.1 (FF)
     - 0
     - 0 after twelve passes, and after each ECO round
     - 
     - ``partition_outline.rst``
   * - partition Q, both ECO rounds with the placement estimate
     - ``0065dfb``
     - partition
     - final and views
     - -157.1 (extracted)
     - -3,016.9
     - 9.1 (FF)
     - 0
     - 0 after each ECO round
     - 
     - ``partition_outline.rst``
   * - partition P, run O with a third ECO round by hand
     - ``1a7792a``, ``bbf8988``, round 3 as ``b19efdb``
     - partition
     - final, views, ``signoff run --record``
     - +7.8 (extracted)
     - 0
     - 9.1 (FF)
     - 0
     - 0 after four passes of the third round
     - 12,194.1 (final, with fill)
     - ``partition_outline.rst``
   * - partition R, run P with a fourth ECO round for slew
     - ``0065dfb`` (round by hand)
     - partition
     - extracted, timed by hand
     - -13.0 (extracted)
     - -19.6
     - 9.1 (FF)
     - 0
     - 0 after five passes
     - 
     - ``partition_outline.rst``
   * - partition S, first ECO attempt (from placement)
     - ``1a6af71``
     - partition
     - ECO round 3 (stopped)
     - -111.1 (extracted, before round 3)
     - -4,199.7
     - 8.3
     - 0
     - 0 after eight passes, and after rounds 1 and 2
     - 
     - ``partition_outline.rst``
   * - partition S, threshold-voltage swaps without reroute, wire estimate 1.25
     - ``965c8a7``
     - partition
     - final, views, ``signoff run --record``
     - +5.7 (extracted)
     - 0
     - 10.0 (FF)
     - 0
     - 0 after each ECO round
     - 5,411.5
     - ``partition_outline.rst``
   * - top trial 9, the committed flow with run P's views
     - ``1a6af71``
     - top
     - final, ``signoff run``
     - +35.1 (extracted)
     - 0
     - 4.2 (shift, FF)
     - 0
     - 0 after nine passes, and after the ECO round
     - 
     - ``top_ports.rst``
   * - top trial 10, the committed flow with run S's views
     - ``ef73c0d``
     - top
     - final (sign-off cut off with the machine)
     - +31.9 (extracted)
     - 0
     - 6.3 (func, FF)
     - 0
     - 0 after seven passes, and after the ECO round
     - 
     - ``top_ports.rst``
   * - partition S rebuilt from a clean checkout, new machine
     - ``e7ecbb2``
     - partition
     - final, views, ``signoff run --record`` (SIGNOFF PASS)
     - +5.7 (extracted)
     - 0
     - 10.0 (FF)
     - 0
     - 0 after eight passes, and after each ECO round
     - 5,411.5
     - ``partition_outline.rst``
   * - partition S, the release run from a clean checkout
     - ``7cc653b``
     - partition
     - final, views, ``signoff run --record`` (SIGNOFF PASS)
     - +5.7 (extracted)
     - 0
     - 10.0 (FF)
     - 0
     - 0 after eight passes, and after each ECO round
     - 5,411.5
     - ``partition_outline.rst``
   * - top, the release run: trial 10 rebuilt, with the clock ECO
     - ``02eeed3``
     - top
     - final, ``signoff run --record`` (SIGNOFF PASS)
     - +28.8 (extracted)
     - 0
     - 5.8 (func, FF)
     - 0
     - 0 after seven passes, and after the ECO round
     - 
     - ``top_ports.rst``
   * - partition T, the restated port budgets (development run)
     - ``146c8d2``
     - partition
     - final, views, ``signoff run`` (SIGNOFF PASS)
     - +2.5 (extracted)
     - 0
     - 9.9 (FF)
     - 0
     - 0 after nine passes, and after each ECO round
     - 5,430.5
     - ``partition_outline.rst``
   * - top trial 11, port registers in the clock-tree stage (development run)
     - ``68340f4``
     - top
     - final, sign-off's clocks, slack and electrical
     - +16.5 (sign-off)
     - 0
     - 8.9 (func, FF)
     - 0
     - 0 after eight passes, and after each ECO round
     - 
     - ``top_ports.rst``
   * - partition, the release 1.1 build
     - ``032a0b4``
     - partition
     - final, views, ``signoff run --record`` and ``--release`` (SIGNOFF PASS)
     - +0.4 (sign-off)
     - 0
     - 9.1 (FF)
     - 0
     - 0 after ten passes, and after each ECO round
     - 5,428.7
     - ``partition_outline.rst``
   * - top, the release 1.1 attempt
     - ``032a0b4``
     - top
     - final, sign-off's clocks, slack and electrical (hold fails)
     - +47.1 (sign-off)
     - 0
     - -5.9 (func, FF)
     - 0
     - 0 after seven passes, and after each ECO round
     - 
     - ``top_ports.rst``
   * - top, the release 1.1 build resumed with the hold ECO stage (run 6)
     - ``032a0b4`` to the trim, ``50def53`` from the hold ECO
     - top
     - final, ``signoff run --record`` (SIGNOFF PASS)
     - +36.6 (sign-off)
     - 0
     - 5.5 (FF)
     - 0
     - 0 after six passes of the hold ECO stage's reroute
     - 
     - ``top_ports.rst``
   * - partition, release 1.1 (the build of ``f775f97``)
     - ``f775f97``
     - partition
     - final, views, ``signoff run --record`` and ``--release`` (SIGNOFF PASS)
     - +0.4 (sign-off)
     - 0
     - 9.1 (FF)
     - 0
     - 0 after ten passes, and after each ECO round
     - 5,428.7
     - ``partition_outline.rst``
   * - top, release 1.1 (the build of ``f775f97``)
     - ``f775f97``
     - top
     - final, ``signoff run --record`` and ``--release`` (SIGNOFF PASS)
     - +37.0 (sign-off)
     - 0
     - 6.4 (FF)
     - 0
     - 0 after five passes, and after each ECO round and the hold ECO stage
     - 3,260.1
     - ``top_ports.rst``
   * - partition, the bank engine change
     - ``91351a7``
     - partition
     - final, views, ``signoff run`` (SIGNOFF FAIL: slack, electrical, clocks, record;
       size open)
     - -139.0 (sign-off)
     - -2,822
     - 8.3 (FF)
     - 0
     - 0 after ten passes, and after each ECO round
     - 5,498.3
     - ``partition_outline.rst``
   * - partition, ECO round 2 by hand, routed from guides
     - ``91351a7``
     - partition
     - round 2 on round 1's database, every signal net routed again from its guides
     - -69.1
     - -406.4
     - -15.0 (FF)
     - not run
     - 0 after nine passes
     - not measured
     - ``partition_outline.rst``
   * - partition, ECO rounds 4 and 5 by hand on the final database
     - ``91351a7``
     - partition
     - two ECO rounds outside the flow, extracted and timed
     - -24.5, then -100.3
     - -93.4, then -3,291.4
     - 7.8 (FF), then 0.5 (FF)
     - not run
     - 0 after each round
     - not measured
     - ``partition_outline.rst``
   * - partition, wires scaled at global route
     - ``d679d6d``
     - partition
     - global route from the clock-tree database of the build above, with
       ``grt_wire_scale`` 1.25 and 1.10
     - +50.8 (+7.0 on the scaled wires)
     - 0.0
     - 6.7
     - 0
     - not run
     - 5,502.8
     - ``partition_outline.rst``
   * - partition, trial at 1.35 and 1.12
     - ``d679d6d`` with the scale changed
     - partition
     - global route (4 threads), stopped
     - +57.2 (-36.8 on the scaled wires)
     - 0.0
     - -0.7
     - 0
     - not run
     - not measured
     - ``partition_outline.rst``
   * - partition, wires scaled, routed
     - ``d679d6d``
     - partition
     - detailed route, three ECO rounds, final, views, ``signoff run --record``
       (SIGNOFF FAIL: clocks, 66.1 ps clock slew at TT at 6 pins; size open)
     - +30.3 (sign-off)
     - 0.0
     - 9.4 (FF)
     - 0
     - 0 after 13 passes, and after each ECO round
     - 5,510.2
     - ``partition_outline.rst``
   * - partition, leaf buffer moved after the ECO rounds
     - ``2b33dd2``
     - partition
     - third ECO round again, clock trim, final, views, ``signoff run --record``
       (SIGNOFF OPEN: size; 27 passed)
     - +30.3 (sign-off)
     - 0.0
     - 9.3 (FF)
     - 0
     - 0 after the trim's route
     - 5,510.2
     - ``partition_outline.rst``
   * - top on the current partition's views
     - ``2b33dd2``
     - top
     - global route, then detailed route (2,709 s) and extraction; stopped in the
       first ECO round (``make THREADS=8 top-final``)
     - +48.4 at global route, +24.1 routed and extracted
     - 0.0
     - -7.0, then -6.6
     - 0
     - 0 after seven passes (8,853, 1,751, 1,415, 85, 1, 1, 0)
     - 3,224.1 at global route
     - ``top_current.rst``
   * - top on the current partition's views, resumed
     - ``2b33dd2``
     - top
     - ECO round 1 (every net routed again from its guides, 2,647 s), rounds 2 and 3
       passed on, clock trim (15 swaps), hold ECO passed on, final;
       ``make budgets-final`` failed (``rst_n`` 412.5 ps against 390 at SS), flat
       timing failed (-17.8 ps on ``pixel_ready``); ``signoff run --record`` gave
       SIGNOFF OPEN (levels; 28 passed)
     - +16.1
     - 0.0
     - 6.5 (FF)
     - 0
     - 0 after six passes of the ECO route
     - 3,243 (sign-off)
     - ``top_current.rst``
   * - top, budget ECO
     - ``4fde775`` (flat timing ``1da7ce1``)
     - top
     - budget ECO (4 SLVT swaps), final, own checks, ``signoff run --record``
       (SIGNOFF OPEN: levels, the partition being open; 28 passed)
     - +16.1 (sign-off)
     - 0.0
     - 6.5 (FF)
     - 0
     - 0
     - 3,243 (sign-off)
     - ``top_current.rst``

CI runs
-------

Each row is one run of ``make ci`` (through ``.ci/run``) whose figure the README
gave. Every run ended with no step failed: 11 passed up to ``6b1713f``, and 12 once the
SLVT share check joined.

==============  ==============================================  ================
Commit          Setting                                         Time (minutes)
==============  ==============================================  ================
``ebc18c4``     clean clone, empty home folder, ``THREADS=1       44.0
                SIGNOFF_JOBS=1``, two 7-thread routing runs
                beside it
``38b4b4a``     ``THREADS=2 SIGNOFF_JOBS=2``                    24.7
``908ddcb``     ``THREADS=4 SIGNOFF_JOBS=4``                    17.3
``a45a5fa``     defaults (8 threads, 6 sign-off jobs), idle     19.6
                machine
``0ba8068``     clean clone, empty home folder                  about 11
``326a648``     clean clone, empty home folder, ``THREADS=4     15.5
                SIGNOFF_JOBS=3``, two routing runs beside it
``68b8b36``     clean clone, empty home folder, defaults        11.0
``e7ecbb2``     clean clone, empty home folder, ``THREADS=4     26.4
                SIGNOFF_JOBS=2``, an 8-thread routing run
                beside it on a slower machine
``6b1713f``     clean clone, empty home folder, ``THREADS=4     23.1
                SIGNOFF_JOBS=2``, the top's 5-job sign-off
                beside it
``1d420b1``     clean clone, empty home folder, ``THREADS=4     22.9
                SIGNOFF_JOBS=2``, an 8-thread detailed
                routing run of the top beside it
``6e0dc50``     clean clone, empty home folder, ``THREADS=4     23.7
                SIGNOFF_JOBS=2``, an 8-job sign-off of the
                top beside it
``06b4a60``     clean clone, empty home folder, ``THREADS=4     20.7
                SIGNOFF_JOBS=2``, an 8-thread routing run of
                the top beside it
``841454b``     clean clone, empty home folder, ``THREADS=4     15.7
                SIGNOFF_JOBS=4``, idle machine
``f775f97``     clean clone, empty home folder, ``THREADS=4     17.6
                SIGNOFF_JOBS=3``, the release build's 8-thread
                partition flow beside it
``80cccc4``     clean clone, empty home folder, ``THREADS=4     14.8
                SIGNOFF_JOBS=4``, idle machine
``bbd0a84``     clean clone, empty home folder, ``THREADS=4     18.7
                SIGNOFF_JOBS=3``, the partition's 8-thread
                flow beside it; 15 steps with the bank-rate
                bench
``32d8539``     clean clone, empty home folder, ``THREADS=4     15.5
                SIGNOFF_JOBS=4``, idle machine
``81bfd6e``     clean clone, empty home folder, ``THREADS=4     25
                SIGNOFF_JOBS=2``, the top's 8-thread detailed
                routing beside it
``e097acb``     clean clone, empty home folder, ``THREADS=4     25.1
                SIGNOFF_JOBS=2``, the top's 8-thread ECO
                routing beside it
``3e2b9ff``     clean clone, empty home folder, ``THREADS=4     23.6
                SIGNOFF_JOBS=2``, the 4-thread hand-off beside
                its first minutes
==============  ==============================================  ================
