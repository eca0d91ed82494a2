# Portlandite-HIZ

Portlandite-HIZ is the hierarchical-Z cull unit of one raster engine of a desktop GPU,
built in ASAP7 for 1.0 GHz at the SS corner. Each cycle it takes one 2x2 block of 8x8
tiles from the coarse rasterizer and gives each tile a verdict (cull, test, accept, or
accept without a depth read) from a per-tile depth summary. The depth unit's returns
tighten the summaries. The top level `hiz` holds eight copies of the hardened partition
`hiz_partition`, each with four 256x64 SRAMs, and a droop and thermal sensor
`droop_sensor`, which is a black box.

**Status: partition signed off; top not signed off.** A clean checkout of commit
`e7ecbb2`, built from an empty build folder with `make -k -j2 THREADS=8 SIGNOFF_JOBS=5
SIGNOFF_FLAGS=--record signoff`, repeated partition run S figure for figure and its
`signoff run` ended `SIGNOFF PASS hiz_partition: 28 passed` (setup +5.7 ps at func SS,
hold +10.0 ps at FF, 16.552 mW, `runs/partition_outline.rst`). The top of the same run
repeated trial 10's detailed route (9,003 to 0 violations in seven passes) and was in
its ECO stage when this commit was made; trial 10 itself met timing (func SS +31.9 ps,
FF hold +6.3 ps, `runs/top_ports.rst`) but its sign-off was cut off when its machine was
shut down. So the top has no sign-off result at this commit, and the target table below
still gives trial 8's top figures. The RTL is frozen (design plan, RTL freeze).

<img src="runs/hiz_route.png" width="420" alt="hiz after detailed routing">

*The top after detailed routing (trial 8): the eight partitions in two rows, the central
band with the top's cells, and the sensor in the middle of the band. The routed
partition (run P) is `runs/hiz_partition_route.png`, and the placed pictures are
`runs/hiz_partition_place.png` and `runs/hiz_place.png`.*

## Targets and results

Figures are from this session's runs unless the last column names an earlier one. The
partition is run P (``runs/partition_outline.rst``): run O of commit 1a7792a (ECO rounds
at bbf8988) with a third ECO round, run by hand, whose estimate commit b19efdb made part
of the flow. The top is trial 8 (``runs/top_ports.rst``): trial 7's clock tree, global
routing on from commit e5a4587, and its final stage with run P's views and GDS. No
``make signoff`` from a clean checkout was run, and the flow at this commit does not
rebuild run P (it gives run Q, -157.1 ps).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func, SS 0.63 V 100 C | 1.0 GHz, WNS >= 0 at sign-off | partition +7.8 ps; top +20.2 ps (sign-off's slack check passes at both levels) | run P, trial 8 |
| Hold, every mode and corner | >= 0 | partition +9.1 ps at FF; top +0.9 ps (func) and +0.1 ps (shift) at FF | same |
| Flat timing, both levels | WNS >= 0 | passes: func SS setup +7.8 ps, hold +26.6 ps; FF setup +204.3 ps, hold +4.9 ps; boundary paths +38.9 ps setup, +4.9 ps hold at worst | `make flat-timing` on trial 8 with run P |
| Throughput | 256 pixels tested per cycle | 256 | `signoff run` of the partition, run P (bench) |
| Query latency | at most 11 cycles | 10 | same |
| Mutants | 85% and 70% | the mutants check passes at both levels (sign-offs of run P and trial 8) | `runs/function_checks.rst` |
| Partition outline | at most 15,831 um2 | 136.674 x 115.83 um (15,831 um2), aspect 1.18 | run P |
| Top outline | at most 170,553 um2, about 2:1 | 589.248 x 289.44 um (170,553 um2) | trial 8 |
| Partition size | about 21,000 cells planned | 40,878 at synthesis, 101,930 with fill at the end | run P; breakdown in the design plan |
| Top own logic | about 16,000 cells planned | 14,636 at synthesis, 19,248 at global route, 112,561 with fill | trial 8 |
| Detailed routing | no violation | partition 0 after twelve passes; top 0 after five passes, and after each ECO reroute | runs O and trial 8 |
| Port skew, clock slew | port skew 50 ps, clock slew 60 ps at TT | both pass at both levels (partition clock slew 55.4 ps, port skew 30.5 ps) | sign-offs of run P and trial 8 |
| Slew | 320 ps | one pin over at each level: partition 324.6 ps, top 346.1 ps, both at SS | same |
| Power, IR drop | (recorded); VDD 3%, VDD_SNS 2% | partition 16.49 mW, drop 0.56%; top 144.7 mW, drop 1.24%; shared VDD drop 1.14% of 3%, VDD_SNS 0.11% (`make ir-share` passes) | same |
| DRC, LVS | clean | partition passes; top passes (0 violations, partition GDS merged) | same |
| Sign-off | SIGNOFF PASS at both levels | partition PASS (28 passed); top not run on a final database at this commit | clean-checkout run of `e7ecbb2` |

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
8-thread routing run on a slower machine, gave 11 passed, 0 failed in 26.4 minutes.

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

- The top's sign-off: trial 10's sign-off was cut off with its machine, and the
  clean-checkout rebuild of commit `e7ecbb2` had reached the top's ECO stage at this
  commit. `make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record` resumes from
  the last stage whose inputs are unchanged. Until it ends, the top's figures in the
  table are trial 8's, and the own checks (flat timing, sensor timing, IR share, scan
  and reset simulation) have not run on these databases.
- The top's side of the port budgets on a routed top, with the committed
  `make budgets`, was last measured on trial 9 (`rst_n` 387.3 ps against 360 ps; verdict
  output hold 22.4 ps against 0 ps); flat timing then passed across every boundary.
- Hand-off views (`make handoff`) and the `v1.0` tag wait for the top's sign-off.
- Every timing view rests on the typical-only SRAM Liberty, so its figures are estimates.
