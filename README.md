# Portlandite-HIZ

Portlandite-HIZ is the hierarchical-Z cull unit of one raster engine of a desktop GPU,
built in ASAP7 for 1.0 GHz at the SS corner. Each cycle it takes one 2x2 block of 8x8
tiles from the coarse rasterizer and gives each tile a verdict (cull, test, accept, or
accept without a depth read) from a per-tile depth summary. The depth unit's returns
tighten the summaries. The top level `hiz` holds eight copies of the hardened partition
`hiz_partition`, each with four 256x64 SRAMs, and a droop and thermal sensor
`droop_sensor`, which is a black box.

**Status: not signed off.** Both levels are laid out from the current RTL, in which each
bank engine serves write-backs ahead of returns and the partition keeps a reserve of
`K + 4` entries (partition chapter, Derivation of the reserve). The partition (flow of
commit `2b33dd2`) passes every sign-off check but size: SIGNOFF OPEN, 27 passed, open:
size. The top (flow of commit `4fde775`, on that partition's views) passes every check
of its own: SIGNOFF OPEN, 28 passed, open only on `levels`, because the partition is
open. The design stays not signed off while the size row below stands. Release 1.1
(commit `f775f97`) is the last signed-off layout; it is of the RTL before the bank
engine change.

<img src="runs/hiz_route.png" width="420" alt="hiz after detailed routing">

*The routed top of the current RTL (flow of commit `4fde775`): the eight partitions in
two rows, the central band with the top's cells, and the sensor in the middle of the
band. The placed pictures are `runs/hiz_partition_place.png` and `runs/hiz_place.png`,
the top after global routing `runs/hiz_grt.png`, and the routed partition
`runs/hiz_partition_route.png`.*

## Targets and results

Every figure is from the layout of the current RTL unless the row names another: the
partition built by the flow of commit `2b33dd2`, the top by the flow of commit
`4fde775` on that partition's views, and the project's own checks at commit `1da7ce1`
on their final databases (run records `runs/partition_outline.rst`, Wires scaled at
global route, and `runs/top_current.rst`). Sign-off figures are from `signoff run
--record` at each level (`runs/signoff.csv`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func, SS 0.63 V 100 C | 1.0 GHz, setup met at sign-off | partition +30.3 ps; top +16.1 ps | sign-offs |
| Scan shift | 200 MHz | setup and recovery met in shift at SS and FF at both levels; least at SS: top +855.6 ps (`rst_n` recovery, final stage; register setup +1,977.8 ps at sign-off), partition +1,419.0 ps (final stage) | sign-offs, final stage |
| Uncertainty | 30 ps setup, 10 ps hold | in every mode's constraints; sign-off's sdc check passes | sign-offs |
| Hold, every mode and corner | met | partition +9.3 ps at FF (+29.5 ps at SS); top +6.5 ps at FF, +14.0 ps at TT, +18.0 ps at SS | sign-offs |
| Full scan, clock gating | every flop on a chain | 8 top chains of 4,321 flops (chain 7 4,322) through the partitions, 3,702 in the partition, flushed in simulation; every chain whole with its lockup latches, 4,953 of 4,953 top scan flops | `make scan-sim`, `make top-check-final` |
| Input delay | 400 ps raster, 550 ps depth return | in the top's constraints, met: setup +28.6 ps on `pixel_ready` (top's worst setup +16.1 ps is internal), hold +10.7 ps at FF on `raster_data[170]` | top sign-off, final stage |
| Output delay | 450 ps pixel, 500 ps alarm | in the top's constraints, met: output setup +30.5 ps on `pixel_data[10]` at SS, output hold +70.8 ps at FF | top sign-off |
| Query latency | at most 11 cycles | 10 | sign-off bench |
| Throughput | 256 pixels tested per cycle | 256 | sign-off bench |
| Partition outline | one outline placed eight times, 53% utilization, aspect within 1.3:1, M1-M6 | 136.674 x 115.83 um, 53.8% utilization, aspect 1.18, M1 to M6 | `make partition-check-final` |
| Top outline | about 2:1, channels at most 12 um, signals up to M7 | 589.248 x 289.44 um, aspect 2.036, channels 10.206 um, signals up to M7 | `make top-check-final` |
| South edge | depth return, raster input, pixel output, west to east, bits ascending | in that order, bits ascending | `make top-check-final` |
| SLVT | at most 28% of cells | top's own cells 4.9% of 19,855; partition 19.4% of 44,693; unit (top and eight partitions) 18.7% of 377,399 | `make vt-share` |
| Sensor | 24 x 36 um black box, 4 um keep-out with no cells and no M1-M3 routing | in the band, no cell and no M1 to M3 supply wire within 4 um, placement blockage and M1 to M3 obstructions over the keep-out | `make top-check-final` |
| Sensor interface | 100 ps setup, 20 ps hold; outputs 220 ps at SS, held 40 ps at FF; every mode at both corners | met in func and shift at SS and FF, top alone and flat: least setup slack 579.3 ps (`droop`, func SS), least hold slack 21.1 ps (`droop`, FF) | `make sensor-timing` |
| Sensor supply | own bump, kept apart from VDD, in LVS too | `VDD_SNS` reaches only the sensor and shares no shape with `VDD`; LVS clean | `make top-check-final`, top sign-off |
| IR drop | 3% on VDD, 2% on VDD_SNS, 2.5 mW per SRAM | VDD 1.248% over both levels (partition 0.643%, top 0.605%); VSS 1.239% at the top; VDD_SNS 0.111% | `make ir-share` (estimate) |
| Partition port budgets | met by both sides | the partition is signed off against them; the top meets every pin group at SS and FF in both modes, least margin 6.4 ps (`update_valid` hold at FF), `rst_n` setup 18.9 ps at SS after the budget ECO | partition sign-off; `make budgets-final` |
| Flat timing, both levels | met | func SS setup +3.6 ps (`pixel_ready` to `u_output_queue.send_copy[5]`, counted from the mean over every register of the unit), hold +23.8 ps; FF setup +198.5 ps, hold +6.5 ps; shift met at both corners | `make flat-timing` |
| Port skew, clock slew | 50 ps at every corner; 60 ps at TT | partition 36.7, 26.2, 20.2 ps at SS, TT, FF, slew 49.2 ps; top 18.9, 14.4, 14.7 ps, slew 48.9 ps | sign-offs |
| Slew | Liberty and constraints | no pin over at either level | sign-offs |
| Mutants | 85% and 70% | partition 86.7% and 90%; top 96.7% and 95% | sign-offs |
| Power | recorded | partition 16.678 mW, top 146.2 mW with each partition at 16.678 mW | sign-offs (estimate) |
| DRC, LVS | clean | sign-off's DRC passes at both levels (at the top its deck ran 258 rules on 343 of the die's 1,711 windows, and left 368,359 markers in 17 rules that stock blocks break too unjudged); LVS clean | sign-offs |
| Cell count | partition about 21,000 (size check allows 1.5 times); top about 16,000 of its own; about 184,000 in all as placed | partition 41,169 at synthesis, 37,609 with buffers and ties aside, against 31,500: missed (`hiz_partition:size`); top 14,627 at synthesis, 13,596 with buffers and ties aside, within 24,000 (size check passes); as placed: partition 44,693, top's own 19,855, unit 377,399, about twice the 184,000: missed | `signoff run` size check at each level; `make vt-share` on the final netlists |
| Sign-off | SIGNOFF PASS at both levels | partition OPEN (27 passed, open: size); top OPEN (28 passed, open: `levels`, the partition being open); release 1.1 was PASS at both levels | sign-offs |

Timing, power and IR drop rest on the SRAMs' typical-only Liberty and, at the top, on
the partition's views, so they are estimates.

## Releases

| Release | Commit | Tag | Layouts made at |
|---|---|---|---|
| 1.0 | `04ec066` | `v1.0` | partition `7cc653b`, top `02eeed3` |
| 1.1 | `40012bd` | `v1.1` | both levels `f775f97`, from an empty build folder |

A tag does not travel with every copy of the repository, so each release is named by its
commit. The layouts of release 1.1 were made at `f775f97`, whose flow stages the
release commit keeps unchanged. `make handoff HANDOFF_TOP_RUN=f775f97
HANDOFF_PARTITION_RUN=f775f97` builds the hand-off folder from those final databases
(`doc/integration.rst`, Hand-off views); on the release build it wrote 33 files in 15.5
minutes at 3 threads beside the top's sign-off, and every stand-alone constraint file
timed every port group as the signed constraints do (0.000 ps apart). Nothing built is
committed, so the folder must be rebuilt with `make signoff` from the release commit,
which took about 6 hours 10 minutes at 8 threads on a 15-core machine (partition 1.7
hours with its sign-off beside the top, top 3.8 hours, then the top's sign-off, 38
minutes).

The layout of the current RTL is not a release, since it is not signed off. `make
handoff HANDOFF_TOP_RUN=4fde775 HANDOFF_PARTITION_RUN=2b33dd2`, run from a clean
checkout of `e1e20c6` on its final databases, wrote the hand-off folder of it (33
files, 21 minutes at 4 threads, a CI run beside its last minutes), and every
stand-alone constraint file timed every port group as the signed constraints do
(0.000 ps apart). The integration guide
keeps release 1.1's figures.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the sign-off
tool's lock, design, bench, coverage and mutant checks, runs the partition's bank-rate
bench and shows it failing on two bad engines, places the partition and checks its
constraints and floorplan targets, runs the early sign-off checks on both levels,
checks the top's floorplan targets and shows the SLVT share check failing on a bad
input. It ends with a line `N passed, N failed`. The latest clean clone to run it, of
commit `3e2b9ff` with an empty home folder and `THREADS=4 SIGNOFF_JOBS=2`, gave 15
passed, 0 failed in 23.6 minutes with the 4-thread hand-off beside its first minutes; on
an otherwise idle machine a clean clone of `32d8539` took 15.5 minutes. The earlier
figures are in the run table (`runs/runs.rst`).

| Command | Result |
|---|---|
| `make partition-final` | the partition through synthesis, placement, clock tree, routing, ECO, extraction and GDS in `build/hiz_partition` |
| `make partition-views` | the partition's abstract LEF and SS, FF and TT timing models, from the final database |
| `make top-final` | the top through the same stages in `build/hiz` |
| `make signoff` | both levels from the committed files to GDS, `signoff run` at each, then the project's own checks (hours; outside CI) |
| `make release-check` | `signoff run --release` at each level, each in its own folder, after a `--record` run of the same build |
| `make bank-rate-sim` | the partition alone under writing queries and returns in every cycle: the directed case at 48 entries and random stress runs at 32 and 48 entries; `hold` must stay low |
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

- The partition's size check is open (`hiz_partition:size` in `signoff/pending`), and
  the unit as placed has about twice the planned cells (row Cell count). Meeting the
  plan needs a smaller engine read-out or update table, which is new design work.
- The partition's flow repairs at global route on wires scaled by 1.25 in capacitance
  and 1.10 in resistance, read from one build's extraction (flow chapter, Routing). Its
  first ECO round still lost 67 ps against its estimate on one net whose incremental
  route came out 289 um long for 10 pins within 20 x 28 um; the second round mended it,
  and the cause was not found (`runs/partition_outline.rst`, Wires scaled at global
  route).
- The top's flow did not see the partition's port budgets before the budget ECO stage:
  on the first complete run `rst_n` missed its budget by 22.5 ps at SS while the top
  met its own timing. The stage mends input budgets only, by SLVT swaps; an output
  budget that the top misses is found only by `make budgets-final`
  (`runs/top_current.rst`).
- Flat timing counts the top's port budgets from the register nearest the mean over
  every register of the unit (518.4 ps at SS), sign-off at the top from the mean over
  the top's own (493.5 ps). Flat func SS setup is met by 3.6 ps on `pixel_ready` paths
  that sign-off reads at +28.6 ps (verification chapter, Checks beyond sign-off).
- Hold at FF is met by 6.5 ps at the top and 9.3 ps inside the partition alone; flat
  timing read 6.5 ps over both levels. The top's least budget margin is 6.4 ps
  (`update_valid` hold at FF).
- The partition's mutant score is 86.7% (26 of 30) against 85%; release 1.1's was 93.3%.
- The reserve of `K + 4` rests on simulation, not on a proof: the bank-rate stress
  runs reach a fall of three entries and no more (partition chapter, Derivation of the
  reserve). The stress runs check `hold`, the verdicts and a probe of every half-word,
  but only the `hold` check has been seen failing, on the two bad engines.
- A review of the lockup-latch fix (design review, L2 to L6) left two items open. The
  move of stray registers could still put a free register on another tap than its
  latch (L2), and scan stitching and the trunk take a flop's quarter at different
  stages (L5). The final targets check, which looks for both, met all 56 targets on the
  current top.
- The clock trim keeps its swaps while hold stays within 0.5 ps of what it was, so it
  keeps them on a database that already misses hold. The hold ECO stage after it mends
  hold (design review P6).
- `make budgets-bad` runs on the top's global-route database by default; on the
  current build that database also misses the `update_valid` and `rst_n` setup budgets
  on its placement estimate, so the bad case fails there for another reason. It was
  run on the final database (`BUDGET_ODB`, `BUDGET_SPEF`), where it failed as it must.
- The hand-off of the release 1.1 build was written from the clone at `f775f97` with
  the hand-off input check of a later commit (the old check did not know the hold ECO
  stage), so its manifest gives `f775f97+uncommitted`.
- `make top-lockup-guard-bad` and `make top-lockup-trunk-bad` need a placed top, so CI
  does not run them; they ran on the release 1.1 build's placement.
- Every timing view rests on the typical-only SRAM Liberty, so its figures, power and
  IR drop are estimates.
