Implementation flow
===================

Each hardened block is built by a small Tcl flow driven by make. Yosys maps the
RTL to the ASAP7 SS cells, and OpenROAD builds the floorplan, places the cells and
writes the views that the top reads. Every stage reads the database of the stage
before it and saves its own, so you can open any stage in OpenROAD and look at it.

The rules are in ``flow/flow.mk``, which the project ``Makefile`` includes. The
shared stage scripts are in ``flow/lib``, and each block keeps its own settings in
``flow/<block>``. The same rules serve the partition (targets ``partition-*``, build
folder ``build/hiz_partition``) and the top (targets ``top-*``, build folder
``build/hiz``). The top reads the partition through its views, so its synthesis waits
for ``partition-views`` and reruns when a view changes. This chapter shows the
partition.

Running the flow
----------------

Run every make target from the root of the checkout:

.. code-block:: sh

   make partition-place THREADS=4

=============================  ========================================================
Target                         Result
=============================  ========================================================
``partition-synth``            ``1_synth.v``, the mapped netlist
``partition-floorplan``        ``2_floorplan.odb``, with SRAMs, pins, taps, power grid
                               and scan flops
``partition-place``            ``3_place.odb``, placed, stitched and repaired, then
                               checked against its constraints (below)
``partition-cts``              ``4_cts.odb``, with the clock tree, repaired at SS and FF
``partition-grt``              ``5_1_grt.odb``, routed globally and repaired at SS and FF
``partition-route``            ``5_2_route.odb``, routed in detail and filled
``partition-eco``              ``5_3_eco.odb``, the routed database with its last setup
                               and hold misses repaired
``partition-final``            ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and
                               ``6_final.gds``, with timing at SS and FF
``partition-views``            ``views/hiz_partition.lef`` and
                               ``views/hiz_partition_ss.lib``, then
                               ``views/hiz_partition_ff.lib`` and ``_tt.lib``
``partition-check-floorplan``  the floorplan and scan targets of the placed database;
                               ``TARGETS=FILE`` checks against another targets file
``partition-check-final``      the same targets on the final database
``partition-check``            ``partition-place`` and ``partition-check-floorplan``
``partition-check-bad``        shows that the target check fails on a damaged floorplan
``partition-ci``               ``partition-check`` and ``partition-check-bad``
``partition-wire-ratio``       ``reports/wire_ratio.txt``, extracted against estimated
                               wire capacitance of each net (Routing, below)
=============================  ========================================================

Results go to ``build/hiz_partition``. Each stage writes its log beside its database
(``3_place.log``), its run time and peak memory (``3_place.time``), and its reports
under ``reports/``.

``THREADS`` sets the thread count of every OpenROAD run and defaults to 8, the count at
which partition run S and the top's trial 10 were built. Detailed routing gives the same
result only at the same thread count: a clean checkout of commit ``e7ecbb2`` on a new,
slower machine, at 8 threads, repeated run S's detailed route pass for pass (23,104 to
0 violations in eight passes) in 4,142 s against 1,819 s. ``BUILD`` moves the build folder and
``hiz_partition_RTL`` replaces the RTL list, so a trial netlist can be run without
touching the real results.

A stage reruns when the content of one of its inputs changes, not its date. Each stage
has a stamp file under ``stamps/`` that holds the hashes of its scripts, settings,
constraints or RTL, of the database of the stage before it, and the tool version. Make
rewrites the stamp only when a hash changes, and the stamp is the only prerequisite of
the stage. A new checkout therefore reruns nothing, an edited constraint file reruns
placement, and a rerun stage that gives the same result stops there. The stages are
deterministic: a rerun of synthesis and of placement on unchanged inputs gave netlists
and databases equal byte for byte, and the stages after them did not run. Synthesis
hashes only the synthesis group of ``setup.tcl``. On a machine with an empty build folder,
``make partition-ci`` rebuilds everything from the committed files.

OpenROAD reads a stage script line by line as it runs it, so a script that is edited
during a run changes that run from the edited line on. A partition global route lost
25 minutes this way (``STA-0574`` at its last reports, where a shifted line passed a
file name as a path count). Run long stages in a separate checkout, with its own
``build/``, while you edit the flow.

Stages
------

==========  ======================  ====================================================
Stage       Script                  Work
==========  ======================  ====================================================
synthesis   ``flow/synth.tcl``      read the RTL with ``read_slang``, map flops to the
                                    first threshold voltage, map logic with ABC for delay
floorplan   ``flow/lib/             outline, SRAMs, taps, pins, scan flop swap, power
            floorplan.tcl``         grid
placement   ``flow/lib/place.tcl``  timing-driven global placement, scan stitching,
                                    port buffers, repair of slew, capacitance, fanout
                                    and setup, detailed placement
clock tree  ``flow/lib/cts.tcl``    tree, SRAM clock buffers, setup and hold repair at
                                    SS and FF
global      ``flow/lib/grt.tcl``    global routing, repair of slew, setup and hold at
route                               SS and FF on its parasitics, incremental reroute
detailed    ``flow/lib/drt.tcl``    detailed routing along the guides, filler cells
route
ECO         ``flow/lib/eco.tcl``    slew, setup and hold repair on extracted
                                    parasitics and a reroute, in three rounds
                                    (``5_3_eco``, ``5_4_eco`` and ``5_5_eco``, each
                                    on the last round's database, extracted again)
top ECO     ``flow/hiz/clock_trim.  at the top: clock trim on the third round's
            tcl``, ``eco_hold.      database, hold repair (``5_6_eco``), and
            tcl``, ``eco_budget.    threshold-voltage swaps where a partition's input
            tcl``                   budget is missed (``5_7_eco``)
final       ``flow/lib/final.tcl``  final database, DEF, netlist and SPEF, then
                                    ``scripts/gds.py`` and the timing of each corner
                                    (``flow/lib/final_timing.tcl``)
views       ``flow/lib/views.tcl``  abstract LEF and Liberty model, one corner in each
                                    OpenROAD session
==========  ======================  ====================================================

These run times were measured on this machine while other jobs kept it busy (load
average 5 to 15), for the partition as committed (41,000 cells), with ``THREADS=4``
unless the table says otherwise:

========================  =============  ===========
Stage                     Time (s)       Memory (GB)
========================  =============  ===========
synthesis                 90 to 126      0.5
floorplan                 17 to 20       0.5
placement                 435 to 666     1.0
placement, ``THREADS=8``  477            1.0
placement checks          67             1.2
target check              3 to 6         0.3
clock tree                226 to 483     1.4
detailed route, run L,    2,058          18.5
``THREADS=11``
views                     20 to 30 each  0.6
========================  =============  ===========

Timing-driven global placement takes about five of those minutes: the same placement
without ``-timing_driven`` took 34 s. One run of ``partition-ci`` from an empty build
folder with ``THREADS=8`` took 775 s in all, before the two placement checks were
merged into one session, which saved about 80 s.

Synthesis
~~~~~~~~~

The RTL list is read from ``designs/hiz_partition.json``, or, where a block has no
design file, found by ``flow/lib/rtl_files.tcl``, which follows the instantiations
from the top module through ``rtl/``. The fakeram SRAM and the kit
cells that the wrappers instantiate are read from their Liberty files as black boxes.
After the coarse passes, every flop is named after the register it holds
(``rename -wire``), so that equivalence proofs pair registers by name. The flops are
then mapped to the SEQ library of the first threshold voltage in ``synth_vts``, and ABC
maps the logic over all three voltages with the ABC area script of ORFS, which maps for
delay against the clock period and then resizes. No adder map is used, and adders and
comparators are built as Kogge-Stone carry trees.

These cells are never used: the ``x1p`` and ``xp`` cells that the platform bars,
``DFFHQx4`` and ``DFFLQx4`` (no scan twin), and during synthesis also the scan flops
and clock gates, which only the flow and the wrappers place.

The cell count and area are in ``reports/synth_stat.txt`` and on the console.

Floorplan
~~~~~~~~~

``flow/<block>/floorplan.tcl`` sets the outline, places the SRAMs, inserts the taps
and places the pins. The floorplan document gives the numbers and their derivation.
The stage then replaces every ``DFFHQNxN`` by ``SDFHxN`` of the same threshold voltage,
keeping the instance name, and ties its SE pin to ``scan_en``. This happens before
placement, so the placer sees the real size of the scan flops. Last,
``flow/<block>/pdn.tcl`` builds the power grid.

Placement
~~~~~~~~~

Global placement is timing driven and routability driven, with the scan flops and the
clock gates already in the netlist. The scan chain is then stitched by location. The
flops behind each clock gate are taken together, so that neighbours on the chain share
a branch of the clock tree and need few hold buffers, and the groups follow each other
from west to east. Inside a group the flops are taken in vertical bands of
``scan_band_um``, down one band and up the next. Each SI pin is fed by the QN of the
flop before it, and because SDFH has only a QN output, the chain inverts at every flop.
The chain runs from ``scan_in`` to ``scan_out`` and holds every scan flop. The reset
synchronizer cells (``DFFASRHQN``) are never swapped, so no chain can end on one.

Every port then gets a buffer (``buffer_ports``), and repair fixes slew, capacitance
and fanout. The flow sets its own fanout limit (``max_fanout``, 24), so that repair
builds the ``scan_en`` net into a tree of about seven levels and not a chain. While
these two commands run, ``scan_en`` is freed from its case analysis, because both skip
a net that is held constant. ``repair_timing`` then fixes setup at the SS corner with
the wire estimate of the placement. The cells added by repair are tied to the
supplies, and detailed placement legalizes them.

The functional mode is timed as its constraint file is written, with ``scan_en`` held
low. Shift mode is timed with ``scan_en`` freed, because OpenSTA passes no clock edge
through an ICG whose SE is held at 1, so a session that holds ``scan_en`` high leaves
every gated flop unclocked. The shift constraints give ``scan_en`` an input delay for
this reason, and so do the functional ones, for sessions that free it.

The stage reports, under ``reports/``:

=========================  ============================================================
Report                     Contents
=========================  ============================================================
``place_func.txt``         WNS, TNS and hold WNS, then the worst paths in full
``place_func_paths.txt``   the 200 worst endpoints with startpoint, levels and arrival
``place_shift.txt``        the same for shift mode
``place_area.txt``         core, cell, tap and macro area, and the utilization
``place_vt.txt``           cells by threshold voltage
``place_check.rpt``        legality problems, if any
=========================  ============================================================

Clock tree
~~~~~~~~~~

``flow/<block>/clock.tcl`` holds the settings. The SRAM clock pins are taken off the
clock net before the tree is built, because the tree builder would give the macros a
tree of their own that clocks them well ahead of the flops. Once the tree stands, each
SRAM gets a clock buffer of its own beside its clock pin, fed from the same net as the
nearest leaf buffer whose flops no clock gate stops, so that the SRAM sees about the
latency of the flops around it. The constraints are then read again with
``clock_tree_built`` set, so that the port budgets count from the mean clock arrival
of the tree, and setup and hold are repaired with the SS and FF libraries loaded
together. The hold margin is ``hold_margin`` (10 ps). Hold is repaired in up to three
calls of ``repair_timing``, because one call can stop with misses (RSZ-0064) that the
next mends. The stage reports the functional mode in ``reports/cts_func.txt`` and the
clock skew in ``reports/cts_clock.txt``, and ``flow/lib/report.tcl`` then times shift
mode on the new database in a session of its own (``reports/cts_shift.txt``), because
the port budgets, once they count from the tree, cannot be read twice into one session.

With both corners loaded, the tree builder picks its dummy loads from the FF library,
which has no physical cell (CTS-0118), so the tree is built without them.

At the top, the stage first builds a trunk along the band to four taps, one for each
partition column, and hangs each free register on the tap of its quarter of the die.
A lockup latch hangs on the tap of the register that launches into it, whichever
quarter the latch lies in, and the stage stops if any latch behind a register is then
off that register's clock net. In the release 1.1 attempt the latch behind
``u_depth_channel_0.arrival_tile[0]`` lay just across a quarter's edge from its
register and was clocked from the next tap, so it locked nothing up (design review,
L1).

The stage then aims the port registers at the mean register arrival that
the port budgets and the sign-off port skew count from (``balance_port_registers`` in
``flow/hiz/clock_blocks.tcl``). The port registers are found by query: the registers
that an input port reaches and those that launch an output port, outside the
partitions and the sensor. Each round measures their offsets from the mean at SS and
FF. A gated branch whose port registers are off by more than 10 ps at either corner
gets a delay buffer ahead of its gate, or has its gate fed one buffer higher up the
tree, whichever leaves the smaller offset at the worse corner. Only a branch whose
registers are at least half port registers moves as a whole, since a scan chain's last
register is a port register too. A delay buffer adds
about 28 ps at SS and 16 ps at FF, and one buffer level is about 36 and 21 ps. The
leaves of the other branches are moved the same way by their own port registers. A
branch is fed higher only where the new wire is no longer than 80 um or than the wire
to the stage it bypasses, so that the clock repair puts no buffer in it, and never
from above a trunk buffer, whose taps the later balancing delays by name. The partitions
are then balanced to the top's registers again, since the port registers move the
top's mean. Last, a register that the tree builder hung straight on an inner buffer's
net more than 20 um from that buffer moves to the nearest leaf of its gate, to keep
its clock slew in the limit. The global-route stage reports the port registers' offsets
(``reports/grt_port_registers_before.txt`` and ``grt_port_registers.txt``) but moves
none: delay buffers and threshold-voltage swaps put in on the global routes stopped the
repair after them with EST-0104 in three trials, as the branch balancing had in trial
6, and balancing again after the clock-tree stage's legalization left the port
registers later, not earlier (53.4 ps at global route).

Routing
~~~~~~~

Global routing uses M2 to the block's top layer (M6 in the partition, M7 at the top),
and the clock nets M4 and up. The top routes globally up to M8 with all of M8's
capacity taken away (``global_route_top_layer``): with M7 as the global router's top
layer, it treated M7 over the partitions as blocked, although their abstract leaves M7
free, and in trial 7 552 of the 618 south-edge port nets ran round the partitions.
One such net, routed alone on trial 7's clock-tree database, took the detour with
M2-M7, M3-M7, M4-M7 and M5-M7 and went straight up on M7 with M2-M8 and M2-M9. With
M8 added and empty, 539 of the 618 nets crossed the partitions on M7 with no overflow,
and the total wire length fell from 445,655 to 397,865 um. Detailed routing and the
ECO's detailed routing keep to M7; the ECO's incremental global route uses the same
range as the stage. Each block may keep some capacity back on its layers in
``flow/<block>/route.tcl`` (``route_adjustments``). The stage takes the tree builder's
double-spacing rule off the clock nets first: in partition run J the 233 gated clock
roots that carried it were on 12% of the router's markers after its second pass, and
global routing stopped with GRT-0183 on such a net in two partition trials. After the first pass, slew, setup
and hold are repaired on the global-route parasitics with SS and FF loaded, the cells
are legalized and the routes patched incrementally. The stage reports congestion in
its log and timing in ``reports/grt_func.txt`` and ``reports/grt_shift.txt``. Judge a
change here: detailed routing takes far longer and should start only with no overflow
and timing nearly met.

A block may time its repairs here on wires heavier than the platform's per-layer
values, with ``grt_wire_scale`` in ``flow/<block>/route.tcl`` (a factor on the
capacitance and one on the resistance of each routing layer and of unrouted signal
nets). The stage's last report then comes twice: ``reports/grt_func_scaled.txt`` on
the scaled wires and ``reports/grt_func.txt`` on the platform's. The factors are read
from ``make partition-wire-ratio``, which writes the global-route estimate of every net
as SPEF (``flow/lib/estimate_spef.tcl``) and sets it beside the extraction after
detailed routing (``scripts/wire_ratio.py``, ``reports/wire_ratio.txt``). On the
partition built from commit ``91351a7``'s RTL without a scale, the median ratio of
extracted to estimated capacitance was 1.13 on nets of 2 to 10 fF, 1.25 on nets of 10
to 20 fF and 1.28 on nets of 20 to 60 fF, and the read-out nets of its worst paths had
1.3 to 1.4 (their resistance 1.08 to 1.15); setup fell from +18.2 ps at global route
to -35.2 ps after detailed routing. The partition therefore sets 1.25 and 1.10.

Detailed routing follows the guides, then the rows are filled with decap and filler
cells of every threshold voltage flavor. ``reports/drt_summary.txt`` gives the router's violations
left, and ``reports/drt_drc.rpt-N.rpt`` its markers after each pass, so that a run
stopped part-way still shows where they lie. The router keeps nothing else of a stopped
run, so a block whose routing takes longer than a session cannot be routed in pieces. The kit's technology LEF has no antenna rules, so ``check_antennas`` finds
nothing. It runs so that a change of kit would show them.

ECO and final
~~~~~~~~~~~~~

The ECO stage extracts the routed database in a session of its own, because
``extract_parasitics`` drops the router's patches from the database in memory, and
times the functional mode on that SPEF at SS and FF. If nothing misses, the database
is passed on unchanged. Otherwise fillers are removed and slew is mended first on the
extracted parasitics: the driver of each net over 300 ps is sized up to the next drive
of the same cell and threshold voltage (up to three times), and where none is larger a
repeater halfway to the far loads takes them. The placement estimate is then set and
the SPEF read again over it, so that the nets that the repair edits are timed on the
estimate while the others keep their extracted parasitics. Without it the resizer
timed edited nets on wire-load models (EST-0027), and in partition run N the second
round's ``repair_design`` found 5 slew misses where the SPEF gave 45. ``repair_design``
then mends slew with the scan enable free and a 10% slew margin, and ``repair_timing``
mends setup to the block's global-route margin. Setup repair removes no buffer: the
merge of two nets' global routes that a removal makes stopped with GRT-0703 in
partition run Q, after the netlist had changed, and left a BUFx5 driving the removed
buffer's loads (-157.1 ps once extracted). ``repair_design`` runs again after it,
because setup repair sizes up loads and so adds pin capacitance to nets that it does
not otherwise edit (run P ended with one pin at 324.6 ps that way), and setup repair
runs once more if the margin is then lost. Hold is repaired to the margin only where
hold misses, within the setup margin (as at global routing, since commit ``1a7792a``).
The estimate of the edited nets is scaled by the block's ``eco_wire_scale``
(``flow/<block>/eco_route.tcl``; 1.25 for the partition), because the routed nets
carry more wire than their Steiner trees: on the first ECO database of partition run S,
1,096 sampled nets had 1.23 times their estimated wire capacitance once extracted. Only the new and resized cells are legalized (the rest are locked around
``detailed_placement``), the wires of every net whose pins changed or moved are
removed, and the global routes are patched. A cell swapped to another threshold
voltage keeps its place and its wires, since the kit's L, R and SL flavors of a cell
have the same pins and obstructions. A repair that gained nothing passes the
routed database on. The stage then routes the changed nets. The router can stop with
DRT-1231 (a pin without an access point) on a pin that no edit touched, as it did three
times at one scan flop's SI pin in trial 6 of the top. The stage then removes every
signal wire and routes the block again from its guides. The top does that from the
start (``flow/hiz/eco_route.tcl``), because its router's first pass over the repaired
database left more violations (13,845) than the first pass from the guides (10,089).
``reports/eco_summary.txt`` (``eco2_summary.txt`` and ``eco3_summary.txt`` for the later
rounds) gives the slacks before and after the repair and what the round did. A round on
a database that meets setup, hold and slew passes it on unchanged, so a third round
after a second that closed costs only its extraction and timing.

At the top, ``flow/hiz/clock_trim.tcl`` then trims the clock on the third round's
database. A session of its own extracts it first, and the trim reads that SPEF at SS
and FF, finds the port registers by query as the clock-tree stage does, and swaps
the buffers of the leaves whose port registers are still more than 15 ps off the
mean to the next threshold voltage of the same cell, worst first, keeping a swap only
when it brings the leaf closer. The cells of one drive have the same outline and pins
in every threshold voltage, so no cell moves and no wire changes, and the final stage
extracts the database again. A swap to a slower cell is kept only while the leaf's
clock slew at SS stays within 60 ps, the TT limit, since no session here loads TT.
The script times its own result: it keeps the database as the ECO round wrote it,
and says why in its summary, when setup at SS or FF is missed after the swaps and was
not before, when hold falls below the repair's 10 ps margin and below what it was, or
when the worst port register ends more than 0.5 ps further from the mean. Each swap
is also undone when it takes hold below that floor. It writes
``reports/trim_summary.txt`` and the port registers' offsets before and after
(``trim_port_registers_before.txt``, ``trim_port_registers.txt``). The script and
``clock_blocks.tcl`` are part of the third round's stamp.

The partition's ``flow/hiz_partition/clock_trim.tcl`` runs in the same place and mends
clock slew instead. On the extracted parasitics at TT it finds every register clock
pin over 55 ps (sign-off allows 60 ps), and moves each leaf buffer that drives only
registers and stands more than 10 um from their centre to that centre. Only the moved
buffers are legalized, the wires of their two nets are removed and routed again, and
the fill is put back. The pins are timed on the placement estimate of every net before
and after the move, and a move that leaves one of them no better is refused, with the
database left as the third round wrote it. It writes ``reports/trim_summary.txt``. On
the partition built at commit ``d679d6d`` the tree builder had left one leaf buffer of
bank 2's gated ``merged_clk`` tree 73 um from its six registers, which saw 66.1 ps;
a swap of that buffer to SLVT gained 1.2 ps, since the slew is the wire's.

At the top, two scripted ECO stages follow the trim. ``flow/hiz/eco_hold.tcl``
(``5_6_eco``) reads the trimmed database's SPEF for SS and FF and inserts hold buffers
only at endpoints under 5 ps, until each reaches 10 ps; the signal nets, clock nets
excepted, are then routed again from their guides. A database that meets hold by 5 ps
is passed on unchanged (``reports/eco_hold_summary.txt``).

``flow/hiz/eco_budget.tcl`` (``5_7_eco``) then holds the top to the port budgets of
the partition's own constraints, which the top's timing does not see: it reads the
partition through its views, whose setup arcs give only what the partition needs
inside. A session of its own extracts ``5_6_eco`` first. At SS in functional mode the
stage measures every partition input as ``make budgets`` does (the latest arrival at
the pin less the partition's mean clock arrival, from ``flow/lib/budgets.tcl``, which
the check shares), and swaps each cell on the worst path to an input within 5 ps of
its budget, from the pin back to the launching register, to SLVT. The flavors share
one outline, so no cell moves and no wire changes. A swap is undone when the least
hold slack through the cell at SS falls below 50 ps; hold at FF is left to the final
stage's report and sign-off. The stage fails when an input is still over its budget,
and passes a database that covers every input budget by 5 ps on unchanged. It writes
``reports/eco_budget_summary.txt``. Output budgets are checked only by ``make
budgets``.

The final stage writes ``6_final.odb``, the DEF and the netlist before it extracts the
SPEF. ``scripts/gds.py`` streams the DEF to ``6_final.gds`` with KLayout, merging the
kit's cell layouts and, at the top, the partition's GDS. It writes its own KLayout
technology file with absolute LEF paths, because relative ones count from the DEF's
folder and a DEF read from elsewhere loses its vias with only a warning. The kit's
fakeram and the sensor black box have no layout and stay empty cells, and any other
empty cell fails the stream. Timing is then reported at SS and at FF, each corner in
a session of its own, in ``reports/final_<mode>_<corner>.txt``.

Views
~~~~~

The views are written from the final database with the functional constraints, the
built clock tree propagated and the extracted SPEF, so each arc holds the tree's
latency. The constraints give the clock port a driving cell,
as sign-off asks, but ``write_timing_model`` would count it into every arc, so the views
session drops that one line and reads the result, which it keeps as
``views/hiz_partition_views.sdc``. Each corner
is written in its own OpenROAD session with only that corner's Liberty loaded, SS first
and then FF, because a session with both loaded gives every view the slow
clock-to-output. The fakeram has only a typical view, which both sessions read.

The arcs include the 5% derates of the constraints, so the top sees them derated twice.

Checks
------

``partition-place`` ends with ``flow/lib/check_design.tcl``, which reads both modes'
constraints into the placed database and fails on:

- a constraint that names nothing (the warnings of ``read_sdc``),
- anything that ``check_setup`` reports, such as an unconstrained endpoint or an
  unclocked register,
- a macro that is not fixed, lies outside the core, is off the manufacturing grid or
  overlaps another, and any ``check_placement`` violation,
- a supply pin of any instance that is not on a supply net of its kind, and a supply
  net that ``check_power_grid`` finds broken.

A failed check keeps ``3_place.odb``, so you can open it, and only the check reruns
once the cause is mended. On its first trial run this check found 248 supply pins of
repair buffers that no global connection had reached, which is why the placement stage
now runs ``global_connect`` after repair.

``flow/check_floorplan.tcl`` holds the placed database and ``setup.tcl`` to the
targets in ``flow/<block>/targets.tcl``: the outline and aspect ratio, the share of
SLVT cells, the utilization, the site and orientation of every SRAM, the keep-out around the SRAMs,
the edge, layer and order of the pins, one complete scan chain with every scan flop
on ``scan_en``, and the routing layers. Each target prints a PASS or FAIL line, and
the run fails if any target is missed.

Two bad inputs in ``tests/cases`` show that the target check fails:
``bad_partition_targets.tcl`` is a targets file with wrong expectations
(``make partition-check-floorplan TARGETS=tests/cases/bad_partition_targets.tcl``), and
``damage_floorplan.tcl`` turns one SRAM, moves ``clk`` to the south edge and opens the
chain in a copy of the placed database (``make partition-check-bad``).

The top's targets in ``flow/hiz/targets.tcl`` hold the die to 2:1 within 10%, because
the die follows the partition outline, and every channel between neighbouring
partitions to 12 um, measured between the placed macro boxes. They also fix the row,
column and orientation of each partition and the band-facing edge of its signal pins,
the sensor's place in the band between columns 1 and 2 with a placement blockage and
M1 to M3 obstructions over its 4 um keep-out, the port order on the north and south
edges, VDD_SNS on the sensor's supply pin alone and apart from VDD in metal, the
routing layers of the top and the partition, and the eight scan chains. You can check
the floorplan before placement with ``make top-check-floorplan-early``, which reads
``2_floorplan.odb`` and leaves out the scan chains that placement stitches, and the
placed design with ``make top-check-floorplan``. ``make top-check-bad`` moves the
keep-out 8 um west and swaps the two depth return groups with
``tests/cases/damage_top_floorplan.tcl``, and must see the check fail. On the
routed top of release 1.0, the final targets check met every target, with a die of
589.248 x 289.440 um (aspect 2.036) and channels of 10.206 um. For the top,
``check_design.tcl`` also runs ``check_power_grid`` on VDD_SNS.

Settings
--------

Each block keeps its settings in ``flow/<block>/setup.tcl``, by stage:

==================  ===================================================================
Stage               Settings
==================  ===================================================================
synthesis           ``top_module``, ``macros``, ``synth_vts`` (the first gives the flops),
                    ``clock_period_ps``, ``abc_script``, ``abc_driver``,
                    ``abc_load_ff``, tie and buffer cells
floorplan           ``die_width``, ``die_height``, ``core_margin``, ``macro_halo``,
                    ``tap_distance``, ``tap_cell``, ``pin_layer``, ``pin_margin``
power grid          ``rail_width``, ``rail_pitch``, ``m5_strap``, ``m6_strap``
routing             ``min_routing_layer``, ``max_routing_layer``, ``clock_wire_layer``;
                    ``flow/<block>/route.tcl``: ``route_adjustments``,
                    ``grt_wire_scale``
scan                ``scan_enable_port``, ``scan_in_port``, ``scan_out_port``,
                    ``scan_band_um``, and ``scan_stitch`` for a block whose own
                    ``flow/<block>/scan.tcl`` stitches its chains
placement           ``place_density``, ``max_fanout``
clock tree          ``flow/<block>/clock.tcl``: buffers, root buffer, routing layers,
                    leaf clusters, ``macro_clock_pin``, ``repair_corners``,
                    ``hold_margin``
==================  ===================================================================

A block may name its own macro views in ``macro_views``; otherwise the kit's are read.
The cells that no stage may use are listed once, in ``flow/lib/kit.tcl``.
