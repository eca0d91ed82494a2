Top on the partition of the current RTL
=======================================

The top laid out on the views of the partition built by the flow of commit
``2b33dd2`` (the bank engine that serves write-backs ahead of returns, reserve
``K + 4``; ``partition_outline.rst``, Wires scaled at global route). The make chain
(``make THREADS=8 top-final``) ran to the first ECO round in one session and was
resumed from that stage in the next, from the same build folder; the stamps showed no
input changed. The budget ECO stage and the flat timing change came after the first
complete run, at commits ``4fde775`` and ``1da7ce1``, and the make chain then reran
only the stages after the hold ECO.

Placement to detailed route
---------------------------

Synthesis gave 14,636 cells (14,627 as sign-off's size check counts them). Placement
left 16,661 cells at -1.2 ps setup with ideal clocks. Global routing took 691 s with
no overflow and ended at +48.4 ps setup and -7.0 ps hold, 19,607 cells and 3,224.1
um2 of cells:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1265776        157094           12.41%             0 /  0 /  0
   M3             1471479        108013            7.34%             0 /  0 /  0
   M4             1163621        149909           12.88%             0 /  0 /  0
   M5             1055487         25914            2.46%             0 /  0 /  0
   M6              709538         60561            8.54%             0 /  0 /  0
   M7             1693319        116026            6.85%             0 /  0 /  0

Detailed routing took 2,709 s and seven passes (8,853, 1,751, 1,415, 85, 1, 1 and 0
violations). Extracted, the routed top stood at +24.1 ps setup and -6.6 ps hold.

ECO rounds, trim and hold ECO
-----------------------------

The first round sized up the 2 drivers of the 2 slew misses and inserted 127 hold
buffers (hold +10.0 ps on its estimate), and routed all 19,770 signal nets again from
their guides: 2,647 s, six router passes (9,019, 1,848, 1,258, 83, 4, 0). Extracted
again, it stood at +16.1 ps setup and +5.9 ps hold, and the second and third rounds
passed it on unchanged. The clock trim made 15 swaps (worst port register from -29.2
to -18.9 ps off the mean, hold 5.9 to 5.8 ps) and was kept. The hold ECO found hold
met by 5 ps and passed the database on.

The final timing of that database (``reports/final_*.txt``):

.. code-block:: text

   mode func wns 16.1 tns 0.0 hold_wns 18.0      (SS)
   mode func wns 195.9 tns 0.0 hold_wns 6.5      (FF)
   mode shift wns 855.6 tns 0.0 hold_wns 22.3    (SS)
   mode shift wns 916.8 tns 0.0 hold_wns 6.5     (FF)

Own checks on the first complete run
------------------------------------

``make -k own-checks`` on that database found two misses:

- ``make budgets-final``: ``rst_n`` reached ``u_partition_4/rst_n`` 412.5 ps after the
  partition's mean clock arrival at SS (``u_partition_0`` 406.6 ps), against the
  partition's budget of 390 ps, while the top's own slack at the pin was +113.4 ps.
  The reset register ``u_reset.partition_rst_n[0]`` (synthesis merged the eight
  copies) drives the eight partitions through a BUFx2 with 11 loads (102 ps of slew),
  a BUFx5, a BUFx16f and a BUFx2 at each far pin, whose long wires to the west column
  took 88.7 and 93.1 ps. No stage had timed the partition's budgets.
- ``make flat-timing``: func SS setup -17.8 ps on five paths from ``pixel_ready`` to
  ``u_output_queue.send_copy``. The flat session had picked the register that the port
  budgets count from before any SPEF was read; its late arrival was 573.2 ps. A probe
  that read the parasitics before the constraints as well, as sign-off and the flow's
  stages do, picked ``u_sensor_interface.sensor_threshold[5]`` (late arrival 551.9
  ps) and read +3.6 ps on the same path. The mean over every register of the unit was
  518.4 ps (34,735 registers), over the top's own 493.5 ps (5,087), and over the
  partitions' 522.7 ps; the top's sign-off counts from the top's own.

``ir-share`` could not run until the top's sign-off had written its report.

Budget ECO and flat timing mended
---------------------------------

Commit ``4fde775`` added the budget ECO stage (``flow/hiz/eco_budget.tcl``, flow
chapter, ECO): on this database it swapped four cells to SLVT, ``place4462``,
``wire5438``, ``_19146_`` and ``place4461``, and refused the reset register's swap
(hold through it at SS 34.5 ps, under the stage's 50 ps floor). ``rst_n`` then reached
``u_partition_4`` 371.1 ps after the mean, a margin of 18.9 ps. Setup and hold at SS
stayed at +16.1 and +18.0 ps, and the final timing is the same as above to 0.1 ps.
Commit ``1da7ce1`` makes flat timing read the parasitics before the constraints too.

On the final database of that flow:

.. code-block:: text

   session         setup       tns  fail     hold       tns  fail  b.setup   b.hold
   func_ss           3.6         0     0     23.8         0     0     43.1    114.7
   func_ff         198.5         0     0      6.5         0     0    231.5     42.9
   shift_ss        855.6         0     0     23.8         0     0    978.3    114.7
   shift_ff        916.8         0     0      6.5         0     0   1614.3     42.9

- ``make budgets-final``: every group within its budget in both modes at SS and FF;
  least margin 6.4 ps (``update_valid`` hold at FF), ``rst_n`` setup 18.9 ps at SS.
- ``make sensor-timing``: met in every mode at both corners, top alone and flat; least
  setup slack 579.3 ps (``droop``, func SS), least hold slack 21.1 ps (``droop``, FF).
- ``make vt-share``: SLVT 4.9% of the top's own 19,855 cells, 19.4% of the
  partition's 44,693, 18.7% of the unit's 377,399.
- ``make scan-sim``: eight top chains of 4,321 flops (chain 7 4,322), 3,702 in the
  partition, flushed; ``make reset-sim``: control outputs known after reset on the RTL
  and the final netlists.
- ``make top-check-final``: 56 targets met; ``make partition-check-final``: 23.
- ``make flat-timing-bad`` and ``make budgets-bad`` failed their bad inputs as they
  must, the latter on the final database: on this build's global-route database the
  top also misses the ``update_valid`` and ``rst_n`` setup budgets on the placement
  estimate, so the bad case there fails with three misses instead of one.

Sign-off
--------

``signoff run signoff/hiz.toml --record -j 8`` on the final database of the flow of
``4fde775`` (40 minutes beside the own checks; DRC 2,408 s and mutants 1,609 s
of it) ended:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  levels       0 of 1 items passed
           fail hiz_partition: build/signoff/hiz_partition/report.json says OPEN
   SIGNOFF OPEN hiz (not signed off): 28 passed; open: levels; not applicable: frozen,
         antenna, rebuilt, faults, record

   figures: synth_cells=14627 cell_area_um2=3243 wire_length_um=3.5863e+05
            power_mw=146.2 setup_slack_ns=0.016116 hold_slack_ns=0.006491
            timed_endpoints=22066

Setup is met by 16.1 ps at SS (``u_raster_ingress.word[2]`` to
``u_query_crossbar.gen_partition[4].tmin_q[9]``), output setup by 30.5 ps
(``pixel_data[10]``), hold by 6.5 ps at FF (a scan path inside the output queue) and
14.0 ps at TT. The size check counts 13,596 cells with buffers and ties aside, against
24,000. Port skew is 18.9, 14.4 and 14.7 ps at SS, TT and FF (905 port registers),
clock slew 48.9 ps at TT, the worst data slew 295.7 ps of 320 at SS. IR drop is 0.605%
on VDD, 1.239% on VSS and 0.111% on VDD_SNS at the top; ``make ir-share`` sums VDD to
1.248% with the partition's 0.643%. Mutants scored 96.7% (29 of 30) and 95% (19 of
20). Power is 146.2 mW with each partition at 16.678 mW. The run wrote its figures to
``runs/signoff.csv``. The same command on the database before the budget ECO, in the
session before, had also ended SIGNOFF OPEN with 28 passed, open only on levels.

The routed picture of this build is ``runs/hiz_route.png``, the placed one
``runs/hiz_place.png`` and the global-route one ``runs/hiz_grt.png``.

Hand-off
--------

``make handoff HANDOFF_TOP_RUN=4fde775 HANDOFF_PARTITION_RUN=2b33dd2
HANDOFF_THREADS=4``, run from a clean checkout of ``e1e20c6`` with the same build
folder, wrote 33 files in 21 minutes, a CI run beside its last minutes. Its input
check found both levels' inputs from one unbroken run, and its manifest names
``e1e20c6`` with no uncommitted change. Each of the 12 stand-alone constraint files
timed its level's port groups as the signed constraints do, 0.000 ps apart.
