# Portlandite-HIZ

Portlandite-HIZ is the hierarchical-Z cull unit of one raster engine of a desktop GPU,
built in ASAP7 for 1.0 GHz at the SS corner. Each cycle it takes one 2x2 block of 8x8
tiles from the coarse rasterizer and gives each tile a verdict (cull, test, accept, or
accept without a depth read) from a per-tile depth summary. The depth unit's returns
tighten the summaries. The top level `hiz` holds eight copies of the hardened partition
`hiz_partition`, each with four 256x64 SRAMs, and a droop and thermal sensor
`droop_sensor`, which is a black box.

**Status: not signed off.** The partition routes with no router violation and meets
setup and hold after extraction (run L: func SS +2.1 ps, hold +6.3 ps at FF), and its
`signoff run` passes 25 checks with two open (SIGNOFF OPEN): the scan_en buffer tree's slew (28 pins
over 320 ps at SS) and one register's clock slew (113.6 ps at TT). The top was rebuilt
on the routed partition's views and merged with its GDS (trial 7). It routes with no
violation and meets hold, but misses setup by 195.9 ps at SS on the depth inputs from
the die's south edge, whose pin nets are globally routed round the partitions on M2
and M3 instead of over them on M7. Every open check is listed in `signoff/pending` with
its figure and run. The RTL is frozen (design plan, RTL freeze).

<img src="runs/hiz_route.png" width="420" alt="hiz after detailed routing">

*The top after detailed routing (trial 7): the eight partitions in two rows, the central
band with the top's cells, and the sensor in the middle of the band. The routed
partition (run L) is `runs/hiz_partition_route.png`, and the placed pictures are
`runs/hiz_partition_place.png` and `runs/hiz_place.png`.*

## Targets and results

Figures are from this session's runs unless the last column names an earlier one.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func, SS 0.63 V 100 C | 1.0 GHz, WNS >= 0 at sign-off | partition +2.1 ps (sign-off's slack check passes); top -195.9 ps, TNS -2,374.3 ps, at the south depth inputs | `runs/partition_outline.rst` (run L, commits fbc91b7 to 8a9ea03), `runs/top_ports.rst` (trial 7, commits 8a9ea03 and 893569d) |
| Hold, every mode and corner | >= 0 | partition +6.3 ps at FF; top +8.3 ps at FF | same |
| Flat timing, both levels | WNS >= 0 | not run this session; run 909f0ca: setup -144.0 ps, hold -95.9 ps at FF | `make flat-timing`, commit 909f0ca |
| Throughput | 256 pixels tested per cycle | 256 | `signoff run` of the partition, run L (bench) |
| Query latency | at most 11 cycles | 10 | same |
| Mutants | 85% and 70% | the mutants check passes at both levels (sign-offs of run L and trial 7); top 29 of 30 and 19 of 20 at commits 908ddcb and 9a1f78a, the two survivors equivalent at the ports | `runs/function_checks.rst` |
| Partition outline | at most 15,831 um2 | 136.674 x 115.83 um (15,831 um2), aspect 1.18, 52.9% utilization at global route | run L |
| Top outline | at most 170,553 um2, about 2:1 | 589.248 x 289.44 um (170,553 um2) | trial 7 |
| Partition size | about 21,000 cells planned | 40,878 at synthesis, 43,529 at global route | run L; breakdown in the design plan |
| Top own logic | about 16,000 cells planned | 14,636 at synthesis, 19,279 at global route (1,205 hold buffers after the tree) | trial 7 |
| Detailed routing | no violation | partition 0 after twelve passes (34 minutes at 11 threads); top 0 after seven passes | runs L and trial 7 |
| Port skew, clock slew | port skew 50 ps, clock slew 60 ps at TT | partition: clock slew 113.6 ps at one register; top: clock slew 49.3 ps (passes), port skew 72.7 ps at one raster input register | sign-off of run L and of trial 7 |
| Power, IR drop | (recorded); VDD 3%, VDD_SNS 2% | partition 16.46 mW, drop 0.54% VDD and 0.56% VSS (at most 1%); top 145.9 mW, drop 0.60% VDD, 1.26% VSS and 0.11% VDD_SNS (at most 2%); both checks pass at both levels | sign-off of run L and of trial 7 |
| DRC, LVS | clean | both pass at both levels (the top with the partition's GDS merged) | sign-off of run L and of trial 7 |
| Sign-off | SIGNOFF PASS at both levels | partition OPEN (25 passed; clocks, electrical); top FAIL (20 passed; slack, clocks, electrical, levels open; record) | `signoff/pending` |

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
19.6 minutes at commit a45a5fa, and a clean clone of commit 0ba8068 with an empty home
folder gave 11 passed, 0 failed in about 11 minutes.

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

- Top setup at the south depth inputs (-195.9 ps at SS): the global route of each such
  pin net leaves the pin on M2 and M3 along the south margin and round the partitions
  through the edge channel, though the pins are on M7 and M7 is nearly empty over the
  partitions. The ECO cannot mend it; each full reroute made it worse
  (`runs/top_ports.rst`, trial 7).
- Partition slew on the scan_en buffer tree (28 pins at SS) and one register's clock
  slew at TT. Freeing scan_en and splitting wide clock leaves in the ECO made the
  partition worse (run M), so they must be mended before routing.
- Partition port budgets: the top's measured side exceeds the partition's budgets on the
  update inputs, `rst_n`, `scan_in` and `update_ready` (floorplan chapter, Port budgets);
  the partition was not rebuilt with new budgets.
- Flat timing and the top's full sign-off figures wait for a top that meets timing.
- The release (tag `v1.0`) was not cut: no `make signoff` from a clean checkout has
  passed.
