# Portlandite-HIZ

Portlandite-HIZ is the hierarchical-Z cull unit of one raster engine of a desktop GPU,
built in ASAP7 for 1.0 GHz at the SS corner. Each cycle it takes one 2x2 block of 8x8
tiles from the coarse rasterizer and gives each tile a verdict (cull, test, accept, or
accept without a depth read) from a per-tile depth summary. The depth unit's returns
tighten the summaries. The top level `hiz` holds eight copies of the hardened partition
`hiz_partition`, each with four 256x64 SRAMs, and a droop and thermal sensor
`droop_sensor`, which is a black box.

**Status: both levels signed off (SIGNOFF PASS), release 1.0.** The release run
built both levels from an empty build folder with `make -k -j2 THREADS=8 SIGNOFF_JOBS=5
SIGNOFF_FLAGS=--record signoff` at commit `7cc653b`. The partition repeated run S
figure for figure and its `signoff run` ended `SIGNOFF PASS hiz_partition: 28 passed`.
The top repeated trial 10, and its sign-off failed only on port skew (62.1 ps at SS
against 50 ps), so commit `02eeed3` added a clock ECO on the routed top
(`flow/hiz/clock_eco.tcl`), and the same `make signoff` resumed from the stamps:
the clock ECO ran, and the top's `signoff run --record` ended `SIGNOFF PASS hiz: 29
passed; not applicable: frozen, antenna, rebuilt, faults, record`, with lock and levels
passing. Every own check then passed on those databases, the sensor check once it was
run after flat timing (it had raced ahead of it under `-j2`, which the `Makefile` now
prevents). The records are `runs/partition_outline.rst` and `runs/top_ports.rst` (the
sections on the release run). The RTL is frozen (design plan, RTL freeze).

<img src="runs/hiz_route.png" width="420" alt="hiz after detailed routing">

*The top of the release run after the clock ECO: the eight partitions in two rows, the
central band with the top's cells, and the sensor in the middle of the band. The routed
partition (run S) is `runs/hiz_partition_route.png`, and the placed pictures are
`runs/hiz_partition_place.png` and `runs/hiz_place.png`.*

## Targets and results

Every figure is from the release run: the partition is run S rebuilt at commit
`7cc653b`, the top is the same make run resumed at commit `02eeed3`, and the own
checks ran on those final databases. Sign-off figures are from `signoff run --record`
(`runs/signoff.csv`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func, SS 0.63 V 100 C | 1.0 GHz, WNS >= 0 at sign-off | partition +5.7 ps; top +28.8 ps | sign-offs of the release run |
| Hold, every mode and corner | >= 0 | partition +10.0 ps at FF; top +5.8 ps at FF (func), +6.4 ps (shift) | same |
| Flat timing, both levels | WNS >= 0 | passes: func SS setup +5.7 ps, hold +15.2 ps; FF setup +175.6 ps, hold +6.4 ps; boundary paths +39.4 ps setup, +21.3 ps hold at worst | `make flat-timing`, release run |
| Throughput | 256 pixels tested per cycle | 256 | `signoff run` bench, release run |
| Query latency | at most 11 cycles | 10 | same |
| Mutants | 85% and 70% | the mutants check passes at both levels | sign-offs of the release run; `runs/function_checks.rst` |
| Partition outline | at most 15,831 um2 | 136.674 x 115.83 um (15,831 um2), aspect 1.18 | run S |
| Top outline | at most 170,553 um2, about 2:1 | 589.248 x 289.44 um (170,553 um2) | release run |
| Partition size | about 21,000 cells planned | 40,878 at synthesis; breakdown in the design plan | run S |
| Top own logic | about 16,000 cells planned | 14,636 at synthesis | release run |
| Detailed routing | no violation | partition 0 after eight passes and after each ECO round; top 0 after seven passes and after the ECO reroute | release run |
| Port skew, clock slew | port skew 50 ps, clock slew 60 ps at TT | partition port skew 36.5 ps, clock slew 48.6 ps; top port skew 48.9 ps (at FF, `u_raster_ingress.word[177]`), clock slew 51.4 ps | sign-offs of the release run |
| Slew | 320 ps | no pin over at either level (electrical passes) | same |
| Power, IR drop | (recorded); VDD 3%, VDD_SNS 2% | partition 16.552 mW, drop 0.56%; top 145.2 mW, drop 1.24% (VSS at the sensor); shared VDD drop 1.141% of 3%, VDD_SNS 0.111% | same; `make ir-share` |
| DRC, LVS | clean | both pass: 0 DRC markers (top deck of 258 rules on 343 windows, partition GDS merged), LVS clean | same |
| Sign-off | SIGNOFF PASS at both levels | partition PASS (28 passed); top PASS (29 passed) | same |

Power and IR drop rest on the SRAMs' typical-only Liberty and, at the top, on the
partition's own power, so they are estimates.

## Release 1.0

Tag `v1.0` marks the commit whose records give the sign-off above. The layouts were made
at commit `02eeed3` (top) and `7cc653b` (partition), whose flow files the tagged commit
keeps unchanged, except the `Makefile`'s ordering of the sensor check after flat timing.
`make handoff HANDOFF_TOP_RUN=02eeed3 HANDOFF_PARTITION_RUN=7cc653b` builds the
hand-off folder from those final databases (`doc/integration.rst`, Hand-off views).
Nothing built is committed, so the folder must be rebuilt with `make signoff` from the
tag, which takes about four hours at 8 threads on a 15-core machine.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the sign-off
tool's lock, design, bench, coverage and mutant checks, places the partition and checks
its constraints and floorplan targets, and runs the early sign-off checks on both
levels, and checks the top's floorplan targets. It ends with a line `N passed,
N failed`. A clean clone of commit ebc18c4 ran it with an empty home folder,
`THREADS=1 SIGNOFF_JOBS=1` and two 7-thread routing runs beside it, and gave 11 passed,
0 failed in 44.0 minutes; commit 38b4b4a with `THREADS=2 SIGNOFF_JOBS=2` took 24.7
minutes and commit 908ddcb with `THREADS=4 SIGNOFF_JOBS=4` took 17.3
minutes. With the defaults (8 threads and 6 sign-off jobs) on an idle machine it took
19.6 minutes at commit a45a5fa, a clean clone of commit 0ba8068 with an empty home
folder gave 11 passed, 0 failed in about 11 minutes, and a clean clone of commit
326a648 with an empty home folder and `THREADS=4 SIGNOFF_JOBS=3`, beside two routing
runs, gave 11 passed, 0 failed in 15.5 minutes. A clean clone of commit 68b8b36 with an
empty home folder and the defaults gave 11 passed, 0 failed in 11.0 minutes. A clean clone of
commit e7ecbb2 with an empty home folder and `THREADS=4 SIGNOFF_JOBS=2`, beside an
8-thread routing run on a slower machine, gave 11 passed, 0 failed in 26.4 minutes. A
clean clone of commit 6b1713f with an empty home folder and `THREADS=4 SIGNOFF_JOBS=2`,
beside the top's 5-job sign-off, gave 11 passed, 0 failed in 23.1 minutes.

| Command | Result |
|---|---|
| `make partition-final` | the partition through synthesis, placement, clock tree, routing, ECO, extraction and GDS in `build/hiz_partition` |
| `make partition-views` | the partition's abstract LEF and SS, FF and TT timing models, from the final database |
| `make top-final` | the top through the same stages in `build/hiz` |
| `make signoff` | both levels from the committed files to GDS, `signoff run` at each, then the project's own checks (hours; outside CI) |
| `make scan-sim`, `make reset-sim` | scan flush through every chain, and the four-state reset simulation, on the final netlists |
| `make flat-timing`, `make sensor-timing`, `make ir-share` | flat timing of both levels, the sensor interface in every mode and corner, and the shared IR drop |
| `make budgets` | the top's side of every partition boundary path at SS, against the partition's port budgets |
| `make model` | the Murphi models of the protocol and of the partition pipeline (outside CI) |
| `make pictures` | the layout pictures in `runs/` |
| `make ci` | the CI checks |

Each own check has a `-bad` target that runs it on a broken input from `tests/cases`
and succeeds only when the check fails.

The project needs these tools, installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout with its Python module, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs Debian's `rumur`. Only
a `SIGNOFF PASS` from `signoff run` counts as signed off.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench, reference model and depth-unit model; `tb/sim/` the scan and reset benches |
| `model/` | the Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library (`flow/lib`), block settings, floorplans, power grids, clock and routing settings (`flow/hiz_partition`, `flow/hiz`), and the make rules |
| `scripts/` | GDS stream, layout pictures, and the project's own checks |
| `views/` | the sensor's LEF, Liberty and model |
| `designs/`, `signoff/` | the design descriptions and sign-off configurations, with the specification's limits, and `signoff/pending` |
| `doc/` | the plan and specification, starting at `doc/plan.rst` |
| `runs/` | the run table, run records and layout pictures |
| `tests/cases/` | inputs that the project's own checks are shown failing on |

## Open items

- The top's side of the partition port budgets, measured on the routed and extracted
  top of the release run (`make budgets BUDGET_ODB=build/hiz/6_final.odb
  BUDGET_SPEF=build/hiz/6_final.spef`), is within every budget but two. The verdict
  outputs need 22.1 ps of hold after the partition's mean clock at the top
  (`u_partition_2/verdict_code[1]`) against the partition's 0 ps minimum output delay;
  the top's own hold slack at that pin is +75.8 ps and flat timing passes. `scan_out`
  is captured by a lockup latch, so its 760.4 ps counts against the latch's opening
  edge; against the closing edge it is 281.5 ps, inside the 500 ps budget. `rst_n`
  arrives 357.0 ps after the mean against its 360 ps budget. The partition SDC's
  budgets were not changed to these measurements.
- The port skew limit at the top is met by a clock ECO after routing, not by the clock
  tree stage, which balances the gated branches on their mean and not on their port
  registers. Its margin is 1.1 ps at FF (`u_raster_ingress.word[177]`, 48.9 ps late
  of the mean), and `flow/hiz/clock_eco.tcl` checks the cells it swaps by name and
  outline but times nothing itself.
- Every timing view rests on the typical-only SRAM Liberty, so its figures, power and
  IR drop are estimates.
