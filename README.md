# Portlandite-HIZ

Portlandite-HIZ is the hierarchical-Z cull unit of one raster engine of a desktop GPU,
built in ASAP7 for 1.0 GHz at the SS corner. Each cycle it takes one 2x2 block of 8x8
tiles from the coarse rasterizer and gives each tile a verdict (cull, test, accept, or
accept without a depth read) from a per-tile depth summary. The depth unit's returns
tighten the summaries. The top level `hiz` holds eight copies of the hardened partition
`hiz_partition`, each with four 256x64 SRAMs, and a droop and thermal sensor
`droop_sensor`, which is a black box.

**Status: not signed off.** The partition has a GDS from one detailed routing pass,
with 33,114 router violations left and setup missed by 115.7 ps at SS after
extraction; the ECO stage could not repair it, so the final stage was run by hand
(`runs/partition_route.rst`). The top stops at its clock tree: its
gated branches still spread by about 240 ps, and hold repair runs out of buffers
(`runs/top_clock.rst`). The RTL is frozen (design plan, RTL freeze).

<img src="runs/hiz_partition_route.png" width="360" alt="hiz_partition after routing">
<img src="runs/hiz_partition_place.png" width="360" alt="hiz_partition after placement">
<img src="runs/hiz_place.png" width="420" alt="hiz after placement">

*One partition after routing and after placement on the sparse M5 grid, SRAMs at the
west and east edges, and the top after placement, with the eight partitions around the
central band.*

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func, SS 0.63 V 100 C | 1.0 GHz, WNS >= 0 at sign-off | partition at global route: WNS +0.9 ps, TNS 0, hold +7.3 ps (estimated parasitics) | `runs/partition_route.rst`, commit 8f6c9b9 |
| | | partition routed and extracted, func SS: WNS -115.7 ps, TNS -5,788.6 ps; hold +24.4 ps SS, +5.1 ps FF | `runs/partition_route.rst`, commit 34fd971 |
| | | top: no clock tree yet; placed WNS +3.4 ps (views of the partition's clock-tree database, estimate) | `runs/top_clock.rst` |
| Throughput | 256 pixels tested per cycle | 256 | `signoff run signoff/hiz.toml`, goals, commit a18510d |
| Query latency | at most 11 cycles | 9 | same |
| Partition utilization | 53% | 50.8% at global route (cells, taps and SRAMs over the core) | `runs/partition_route.rst` |
| Partition aspect | within 1.3:1 | 1.18 (139.32 x 118.26 um) | `runs/partition_place.rst` |
| Top aspect | about 2:1 | 2.00 (596.16 x 298.08 um) | `runs/top_place.rst` |
| Channels between partitions | at most 12 um | 9.288 um | `runs/top_place.rst` |
| SLVT share | at most 28% of cells | partition 14.5% at global route, top 11.0% placed | `runs/partition_route.rst`, `runs/top_place.rst` |
| Partition size | about 21,000 cells planned | 40,963 at synthesis (`UPDATE_ENTRIES` = 32), 43,696 at global route | `runs/partition_table_size.rst` |
| Top own logic | about 16,000 cells planned | 13,279 at synthesis | `signoff run signoff/hiz.toml`, size |
| Detailed routing | no violation | partition: 33,114 markers after one pass (commit 34fd971); 21,090 after a second pass in a lost run | `runs/partition_route.rst` |
| Static IR drop | VDD 3% (1% partition, 2% top), VDD_SNS 2% | not run (needs both levels' sign-off runs) | |
| Sensor interface | every mode, both corners | not run (needs the top's final netlist) | |
| Sign-off | SIGNOFF PASS at both levels | not reached; top: 7 checks pass, 24 fail for want of a layout (`signoff/pending`) | commit a18510d |

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the sign-off
tool's lock, design, bench, coverage and mutant checks, places the partition and checks
its constraints and floorplan targets, and runs the early sign-off checks on both
levels, and checks the top's floorplan targets. It ends with a line `N passed,
N failed`. A clean clone of commit a18510d ran it with `THREADS=4 SIGNOFF_JOBS=3` beside a routing run and an empty home folder, and gave 11 passed, 0 failed in 29.3 minutes; with the default 8 threads and 6 sign-off jobs on an idle machine it took 18.6 minutes at commit 1bfb520.

| Command | Result |
|---|---|
| `make partition-final` | the partition through synthesis, placement, clock tree, routing, ECO, extraction and GDS in `build/hiz_partition` |
| `make partition-views` | the partition's abstract LEF and SS, FF and TT timing models, from the final database |
| `make top-final` | the top through the same stages in `build/hiz` (stops at its clock tree today) |
| `make signoff` | both levels from the committed files to GDS, `signoff run` at each, then the project's own checks (hours; outside CI) |
| `make scan-sim`, `make reset-sim` | scan flush through every chain, and the four-state reset simulation, on the final netlists |
| `make flat-timing`, `make sensor-timing`, `make ir-share` | flat timing of both levels, the sensor interface in every mode and corner, and the shared IR drop |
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

- The top's clock tree: the trunk, the partitions' own feed and the balance of the
  mean arrivals are in, but each clock gate's 256 registers are spread over the band,
  so arrivals inside a gated branch spread by about 240 ps and hold repair stops at its
  buffer limit (`runs/top_clock.rst`). The top has no routing, GDS or layout sign-off
  yet, and so flat timing, the sensor interface timing, the top's scan and reset
  simulations on its final netlist and the shared IR drop have not run.
- The partition's detailed routing leaves tens of thousands of router violations
  after its first passes, and its ECO stage stops (RSZ-0074) on the extracted setup
  miss of 115.7 ps, so its GDS was made by hand from the routed database
  (`runs/partition_route.rst`); the cause of the violations is not settled.
- The partition's whole `signoff run` has not run on a routed database; its lock,
  size, design, bench and coverage checks pass. Every open check is listed in
  `signoff/pending` with its figure and cause.
- The partition is about twice the planned cell count, so its outline is 139.32 x
  118.26 um instead of about 115 x 95 um.
- The mutant check passes at its bar: 26 of 30 and 18 of 20. The survivors are in
  the partitions' bank engines, table entries and pipeline reset.
