# Portlandite-HIZ

Portlandite-HIZ is the hierarchical-Z cull unit of one raster engine of a desktop GPU,
built in ASAP7 for 1.0 GHz at the SS corner. Each cycle it takes one 2x2 block of 8x8
tiles from the coarse rasterizer and gives each tile a verdict (cull, test, accept, or
accept without a depth read) from a per-tile depth summary. The depth unit's returns
tighten the summaries. The top level `hiz` holds eight copies of the hardened partition
`hiz_partition`, each with four 256x64 SRAMs, and a droop and thermal sensor
`droop_sensor`, which is a black box.

**Status: not signed off.** Both levels have a GDS from the make chain, each from one
detailed routing pass, and `signoff run` has run every check at both levels in both
modes (`runs/partition_route.rst`, `runs/top_route.rst`). The partition passes 21 of
its checks (power and IR in a second run after a configuration fix); it misses setup by 115.7 ps at SS and keeps 33,114 router markers. The top
misses setup by 161.5 ps at SS and hold by 66.3 ps at FF, and keeps 10,119 router
markers. Every miss is listed in `signoff/pending`. The RTL is frozen (design plan,
RTL freeze).

<img src="runs/hiz_partition_route.png" width="360" alt="hiz_partition after routing">
<img src="runs/hiz_grt.png" width="420" alt="hiz after global routing">

*One partition after routing, SRAMs at the four corners, and the top after global
routing, with the eight partitions around the central band and the top's cells in
two clusters beside the sensor. The placed pictures are `runs/hiz_partition_place.png`
and `runs/hiz_place.png`, the routed top `runs/hiz_route.png`.*

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func, SS 0.63 V 100 C | 1.0 GHz, WNS >= 0 at sign-off | partition, extracted: WNS -115.7 ps, TNS -5,788.6 ps (met at global route, +0.9 ps) | `runs/partition_route.rst`, `signoff run`, commit a734267 |
| | | top, extracted: WNS -161.5 ps, TNS -1,528.9 ps, on input-port paths into clock-gate enables | `runs/top_route.rst`, commit 909f0ca |
| Hold, every mode and corner | >= 0 | partition +5.1 ps (FF); top -66.3 ps (FF), the depth channels' input registers | same |
| Flat timing, both levels | WNS >= 0 | func SS setup -144.0 ps (TNS -46,357 ps, 2,134 endpoints), hold -15.3 ps at SS and -95.9 ps at FF; across the boundary -54.5 ps setup, -28.6 ps hold | `make flat-timing`, commit 909f0ca |
| Throughput | 256 pixels tested per cycle | 256 | `signoff run signoff/hiz.toml`, goals, commit 909f0ca |
| Query latency | at most 11 cycles | 9 | same |
| Partition utilization | 53% | 50.8% (cells, taps and SRAMs over the core, fill left out) | `make partition-check-final`, commit 64d26fa |
| Partition aspect | within 1.3:1 | 1.18 (139.32 x 118.26 um) | same |
| Top aspect | about 2:1 | 2.00 (596.16 x 298.08 um) | `make top-check-final`, commit 909f0ca |
| Channels between partitions | at most 12 um | 9.288 um | same |
| South-edge pin order, sensor keep-out | as the floorplan chapter | met (55 of 55 top targets) | same |
| SLVT share | at most 28% of cells | partition 14.5% (final), top 7.3% (global route) | `runs/partition_route.rst`, `runs/top_route.rst` |
| Partition size | about 21,000 cells planned | 40,959 at synthesis (`UPDATE_ENTRIES` = 32), 43,696 at global route | `runs/partition_table_size.rst` |
| Top own logic | about 16,000 cells planned | 13,288 at synthesis, 25,000 at global route (7,890 hold buffers) | `runs/top_route.rst` |
| Detailed routing | no violation | partition 33,114 markers, top 10,119, after one router pass each | `runs/partition_route.rst`, `runs/top_route.rst` |
| Power, func TT | (recorded) | partition 16.5 mW (11.4 mW of it the SRAMs' Liberty power, an estimate); top 146.0 mW with each partition at its own 16.5 mW (estimate) | `signoff run`, commits 64d26fa and 37f9c68 |
| Static IR drop | VDD 3% (1% partition, 2% top), VDD_SNS 2% | worst net: partition 0.87%, top 1.10%; VDD 0.79% + 0.64% = 1.43%, VDD_SNS 0.11% (estimates: SRAM and partition power from Liberty and the partition's run) | `signoff run` (commits 64d26fa, 37f9c68), `make ir-share` |
| Sensor interface | every mode, both corners | met: least setup slack 671.0 ps, least hold slack 10.0 ps (FF), top alone and flat | `make sensor-timing`, commit 909f0ca |
| Scan flush, reset | every chain shifts; no control output unknown after reset | partition chain 3,702 flops and top chains 4,254 and 4,255 flops shifted on the final netlists; reset simulation passes on the final netlists | `make scan-sim`, `make reset-sim`, commit 909f0ca |
| Sign-off | SIGNOFF PASS at both levels | not reached; open and failed checks in `signoff/pending` | `runs/partition_route.rst`, `runs/top_route.rst` |

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the sign-off
tool's lock, design, bench, coverage and mutant checks, places the partition and checks
its constraints and floorplan targets, and runs the early sign-off checks on both
levels, and checks the top's floorplan targets. It ends with a line `N passed,
N failed`. A clean clone of commit 37f9c68 ran it with `THREADS=3 SIGNOFF_JOBS=2`, an
empty home folder and a 10-job sign-off run beside it, and gave 11 passed, 0 failed
in 37.3 minutes; with the default 8 threads and 6 sign-off jobs on an idle machine it
took 19.6 minutes at commit a45a5fa (11 passed, 0 failed).

| Command | Result |
|---|---|
| `make partition-final` | the partition through synthesis, placement, clock tree, routing, ECO, extraction and GDS in `build/hiz_partition` |
| `make partition-views` | the partition's abstract LEF and SS, FF and TT timing models, from the final database |
| `make top-final` | the top through the same stages in `build/hiz` |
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

- Detailed routing: each level ends one router pass with thousands of violations
  (partition 33,114 markers, top 10,119), so routing, DRC and LVS fail at both levels.
  At the top 81% of the markers lie in the two dense cell clusters of the band, whose
  placement density should come down; in the partition 64% lie between the two south
  SRAMs, where the cell density is no higher than elsewhere, and the cause is not
  settled (`runs/partition_route.rst`, `runs/top_route.rst`).
- Setup: the partition misses by 115.7 ps at SS after extraction (met at global route),
  the top by 161.5 ps on input-port paths into clock-gate enables. Post-route repair
  stops at RSZ-0074 on both levels, so the ECO stage passes the routed databases on
  unchanged.
- Hold at the top's FF corner (-66.3 ps) and the clock slew and port skew of the depth
  channels' arrival registers, which the placer put at the die's south edge despite the
  soft blockages; a hard blockage over the edge rows is the next step.
- Flat timing fails at the boundary (setup -54.5 ps, hold -28.6 ps), which the top on
  the partition's views does not show.
- equiv and rtl at the top: the stitched chains feed the partitions' `scan_in` pins
  from top flops, where the RTL ties them to the ports.
- The partition is about twice the planned cell count; the outlines that 53%
  utilization gives are in the design plan (outlines for the limits) and are not
  built yet.
- Power and IR drop rest on the SRAMs' Liberty power and, at the top, on the
  partition's own run (estimates).
- The mutant check passes with little margin: in this pass the partition caught 90.0%
  and 70.0% (the bar is 85% and 70%), the top 86.7% and 90.0%.
