# Portlandite-HIZ

Portlandite-HIZ is the hierarchical-Z cull unit of one raster engine of a desktop GPU,
built in ASAP7 for 1.0 GHz at the SS corner. Each cycle it takes one 2x2 block of 8x8
tiles from the coarse rasterizer and gives each tile a verdict (cull, test, accept, or
accept without a depth read) from a per-tile depth summary. The depth unit's returns
tighten the summaries. The top level `hiz` holds eight copies of the hardened partition
`hiz_partition`, each with four 256x64 SRAMs, and a droop and thermal sensor
`droop_sensor`, which is a black box.

**Status: release 1.0 is signed off at both levels (SIGNOFF PASS), at commit
`04ec066` (tag `v1.0`).** Its release run built both levels from an empty build folder
with `make -k -j2 THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record signoff` at commit
`7cc653b`, and the top was resumed at its third ECO round at commit `02eeed3` for a
clock ECO. The records are `runs/partition_outline.rst` and `runs/top_ports.rst`.

Since release 1.0, main carries the work for release 1.1, which is not yet made: the
partition's port budgets restated from the measured top, the port registers balanced in
the top's clock-tree stage in place of the clock ECO, stand-alone hand-off constraints
and Liberty views with supply pins, and the SLVT share of the whole unit. The release
1.1 build runs from an empty build folder at commit `f775f97` (`make -k -j2 THREADS=8
SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record signoff`). Its partition repeated the earlier
1.1 partition figure for figure and is signed off (`SIGNOFF PASS hiz_partition`, 28
passed with `--record`, 29 with `--release`). Its top is built to its final stage with
every lockup latch on its register's clock net (func SS +37.0 ps, FF hold +6.4 ps, shift
met at both corners, 0 routing violations), and its sign-off with `--record`, the own
checks and the hand-off are running on it (`runs/top_ports.rst`, The release 1.1
build). The
RTL is frozen (design plan, RTL freeze).

<img src="runs/hiz_route.png" width="420" alt="hiz after detailed routing">

*The routed top of the release 1.1 build (commit `f775f97`): the eight partitions in
two rows, the central band with the top's cells, and the sensor in the middle of the
band. The routed partition of the same build is `runs/hiz_partition_route.png`, and the
placed pictures are `runs/hiz_partition_place.png` and `runs/hiz_place.png`.*

## Targets and results

Every figure is from the release 1.0 run (partition run S at commit `7cc653b`, top at
commit `02eeed3`, own checks on those final databases) unless the row names another.
Sign-off figures are from `signoff run --record` (`runs/signoff.csv`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func, SS 0.63 V 100 C | 1.0 GHz, setup met at sign-off | partition +5.7 ps; top +28.8 ps | sign-offs |
| Scan shift | 200 MHz | partition and top setup met in shift at SS and FF (top +905.3 ps) | sign-offs |
| Uncertainty | 30 ps setup, 10 ps hold | in every mode's constraints; sign-off's sdc check passes | sign-offs |
| Hold, every mode and corner | met | partition +10.0 ps at FF; top +5.8 ps at FF | sign-offs |
| Full scan, clock gating | every flop on a chain | 8 top chains of 4,321 or 4,322 flops through the partitions, 3,702 in the partition, flushed in simulation | `make scan-sim`, final targets check |
| Input delay | 400 ps raster, 550 ps depth return | top constraints, met: the top's setup slack is positive on every input | top sign-off |
| Output delay | 450 ps pixel, 500 ps alarm | top constraints, met in the same way | top sign-off |
| Query latency | at most 11 cycles | 10 | sign-off bench |
| Throughput | 256 pixels tested per cycle | 256 | sign-off bench |
| Partition outline | one outline placed eight times, 53% utilization, aspect within 1.3:1, M1-M6 | 136.674 x 115.83 um, 53.1% utilization, aspect 1.18, M1 to M6 | partition final targets check |
| Top outline | about 2:1, channels at most 12 um, signals up to M7 | 589.248 x 289.44 um, aspect 2.036, channels 10.206 um, signals up to M7 | top final targets check |
| South edge | depth return, raster input, pixel output, west to east, bits ascending | in that order, bits ascending | top final targets check |
| SLVT | at most 28% of cells | top's own cells 5.1% of 19,793; partition 16.3% of 43,640; unit (top and eight partitions) 15.7% of 368,913 | `make vt-share` on the release 1.0 netlists |
| Sensor | 24 x 36 um black box, 4 um keep-out with no cells and no M1-M3 routing | placed in the band, no cell and no M1-M3 wire within 4 um, blockage and obstructions on M1-M3 | top final targets check |
| Sensor interface | 100 ps setup, 20 ps hold; outputs 220 ps at SS, held 40 ps at FF; every mode at both corners | met in func and shift at SS and FF: least setup slack 680.7 ps, least hold slack 11.6 ps | `make sensor-timing` |
| Sensor supply | own bump, kept apart from VDD, in LVS too | VDD_SNS reaches only the sensor and shares no shape with VDD; LVS clean | top final targets check, top sign-off |
| IR drop | 3% on VDD, 2% on VDD_SNS, 2.5 mW per SRAM | VDD 1.141% over both levels; VDD_SNS 0.111% | `make ir-share` (estimate) |
| Partition port budgets | met by both sides | the partition meets the 1.0 budgets; the top missed two of them (see Open items) | partition sign-off; `make budgets` |
| Flat timing, both levels | met | func SS setup +5.7 ps, hold +15.2 ps; FF setup +175.6 ps, hold +6.4 ps | `make flat-timing` |
| Port skew, clock slew | 50 ps at every corner; 60 ps at TT | partition 36.5 ps, 48.6 ps; top 48.9 ps at FF, 51.4 ps | sign-offs |
| Slew | Liberty and constraints | no pin over at either level | sign-offs |
| Mutants | 85% and 70% | passes at both levels | sign-offs |
| Power | recorded | partition 16.552 mW, top 145.2 mW | sign-offs (estimate) |
| DRC, LVS | clean | 0 DRC markers at both levels, LVS clean | sign-offs |
| Sign-off | SIGNOFF PASS at both levels | partition PASS (28 passed); top PASS (29 passed) | sign-offs |

Timing, power and IR drop rest on the SRAMs' typical-only Liberty and, at the top, on
the partition's views, so they are estimates.

## Releases

| Release | Commit | Tag | Layouts made at |
|---|---|---|---|
| 1.0 | `04ec066` | `v1.0` | partition `7cc653b`, top `02eeed3` |

A tag does not travel with every copy of the repository, so each release is named by its
commit. The layouts of release 1.0 were made at the commits in the table, whose flow
files `04ec066` keeps unchanged except the `Makefile`'s ordering of the sensor check
after flat timing. `make handoff HANDOFF_TOP_RUN=02eeed3 HANDOFF_PARTITION_RUN=7cc653b`
builds the hand-off folder from those final databases (`doc/integration.rst`, Hand-off
views). Nothing built is committed, so the folder must be rebuilt with `make signoff`
from the release commit, which takes about four hours at 8 threads on a 15-core
machine.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the sign-off
tool's lock, design, bench, coverage and mutant checks, places the partition and checks
its constraints and floorplan targets, runs the early sign-off checks on both levels,
checks the top's floorplan targets and shows the SLVT share check failing on a bad
input. It ends with a line `N passed, N failed`. The latest clean clone to run it, of
commit `f775f97` with an empty home folder and `THREADS=4 SIGNOFF_JOBS=3` beside the
release build's 8-thread partition flow, gave 12 passed, 0 failed in 17.6 minutes; the
earlier figures are in the run table (`runs/runs.rst`).

| Command | Result |
|---|---|
| `make partition-final` | the partition through synthesis, placement, clock tree, routing, ECO, extraction and GDS in `build/hiz_partition` |
| `make partition-views` | the partition's abstract LEF and SS, FF and TT timing models, from the final database |
| `make top-final` | the top through the same stages in `build/hiz` |
| `make signoff` | both levels from the committed files to GDS, `signoff run` at each, then the project's own checks (hours; outside CI) |
| `make release-check` | `signoff run --release` at each level, each in its own folder, after a `--record` run of the same build |
| `make scan-sim`, `make reset-sim` | scan flush through every chain, and the four-state reset simulation, on the final netlists |
| `make flat-timing`, `make sensor-timing`, `make ir-share` | flat timing of both levels, the sensor interface in every mode and corner, and the shared IR drop |
| `make budgets` | the top's side of every partition boundary path, in both modes at SS and FF, against the budgets in the partition's constraints; fails any budget that does not cover the top |
| `make vt-share` | the SLVT share of the top's own cells, the partition and the whole unit |
| `make handoff` | the hand-off views with their manifest (`doc/integration.rst`, Hand-off views) |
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

- Release 1.1 is not yet made, and the targets above are release 1.0's. The top of
  the release build of `f775f97` is built to its final stage; its sign-off, `--release`
  run, own checks and hand-off had not ended when this was written.
- The earlier 1.1 top (`032a0b4` to the trim, `50def53` from the hold ECO, in a build
  folder lost with its machine) signed off with `--record` (`SIGNOFF PASS hiz: 29
  passed`), but was made at two commits, and its final targets check failed on the
  lockup latch behind `u_depth_channel_0.arrival_tile[0]`, which the clock-tree stage
  had hung on another trunk tap than its register (design review, L1). The fix is in
  `f775f97`; on the release build's `4_cts.odb` the final targets check finds every
  chain whole (4,953 of 4,953 scan flops).
- A review of that fix (design review, L2 to L6) left two items open. The move of stray
  registers could still put a free register on another tap than its latch (L2, not seen
  in the release build's tree), and scan stitching and the trunk take a flop's quarter
  at different stages (L5, no chain hop across clock roots in the release build).
- The partition's setup margin is 0.4 ps in the 1.1 builds (2.5 ps in run T, 5.7 ps in
  release 1.0): its third ECO round passes a database that meets timing on unchanged,
  with no margin kept.
- The clock trim keeps its swaps while hold stays within 0.5 ps of what it was, so it
  keeps them on a database that already misses hold, as in the release build (hold
  -5.5 ps before the trim, -5.6 ps after), and the hold ECO stage after it mends hold
  (design review P6).
- Every timing view rests on the typical-only SRAM Liberty, so its figures, power and
  IR drop are estimates.
