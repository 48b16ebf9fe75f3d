# Anshan-CPE: cluster position engine

The cluster position engine (`cpe`) turns pixel clusters from two front-end links of a track-trigger processor into hit positions. Each cluster is binned into six row and six column charge sums, and a small INT8 network chosen by the cluster's class computes a row and a column correction to its geometric center. The block is built on ASAP7 at 1.0421 GHz (959.6 ps) as sixteen copies of one hardened tile (`cpe_tile`, five multiply-accumulate lanes each) under a top level with the ingress, distributor, collector, egress, a weight store of four `fakeram_256x64` and APB3 registers.

<img src="runs/cpe_placed.png" width="320" alt="placed top: sixteen tiles, spine with SRAMs and keep-out">

**Status: the tile is signed off; the top is routed to GDS and has had its first whole sign-off run, which fails on timing, slew, clocks and one routing marker.** The tile was routed to a GDS and gives SIGNOFF PASS in a whole `signoff run` with its figures recorded in `runs/signoff.csv` (run t5). The top was taken from the frozen RTL to a GDS on the routed tile's views (run p5, `runs/top_route.rst`). Its sign-off run passes function, equivalence, DRC, LVS, power, IR drop and the constraints (24 checks), and its misses stand in `signoff/pending`: setup -37.8 ps and hold -56.2 ps, clock slew and port-register skew, and one router marker against the keep-out. CI runs signoff's function checks and early runs on both levels.

## Targets and measured results

Figures come from the commit that carries this README unless a run is named. Flow timing is at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty.

| Target | Required | Measured | Where |
|---|---|---|---|
| Core clock | 959.6 ps | tile: setup +17.6 ps and hold +4.3 ps in sign-off; top: setup -37.8 ps (62 endpoints) and hold -56.2 ps at FF (200 endpoints) in sign-off, both extracted | runs t5, p5 |
| Throughput | at least 650 clusters per 1000 cycles | 799.0 (random class mix 780.6, no target) | top bench `workload`, `random_mix` on RTL |
| Latency, last beat to position word | at most 114 cycles | 112 | top bench `latency_sizes` on RTL |
| Lanes per tile | 3 to 5, nearest 22,000 placed tile cells | 5 (four lanes placed at 20,005 cells) | runs t1, t3 |
| Tile cells | about 22,000 | 23,563 placed, 24,850 in the signed-off layout | runs t3, t5 |
| Top cells | about 12,000 | 23,521 synthesized (tiles and SRAMs aside), of which 5,209 scan flops | run p5 |
| Register file share of tile cell area | at most 50% | 17.2% | `make check-regfile` on the tile after its clock tree |
| SLVT share of cells | at most 28% | tile 9.8%, top 0% | `make check-clocks-tile`, `check-clocks-top` on the final layouts |
| Tile outline | near-square, 52% starting utilization | 84.51 x 84.51 um, 52.0% | run t3 |
| Top outline | aspect at most 1.3, channels at most 12 um | 438.0 x 386.9 um, aspect 1.132, channels 11.83 and 11.97 um | run p2, floorplan check |
| Keep-out | 30 x 30 um plus 5 um halo, no cells, no M1 to M5 | no cells, rows or M1 to M5 shapes; 495 M7 and 430 M6 wire shapes over it | run p5, `make check-top-final` |
| Mutants | 26 of 30, 14 of 20 in control logic | tile 29 of 30 and 20 of 20, top 30 of 30 (one more proved equivalent) and 20 of 20 | signoff `mutants` |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.3% | signoff `coverage` |
| Static IR drop | 0.4% in the tile, 1.6% at the top | tile 0.237% (VDD), 0.20% (VSS); top 1.35% (VDD), 1.47% (VSS) at the chip's bump sites | runs t5, p5 |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (26 passed, 8 not applicable); top: not signed off, misses in `signoff/pending` | runs t5, p5 |

The locked limits give 24,000 cells for the top and 44,000 for the tile, twice the requirements' estimates of 12,000 and 22,000. The top's synthesized count (23,521) is within the sign-off's bar but near twice the estimate, because each tile has two dispatch registers and one capture register of 64 bits at the top, all scan flops.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` (`make ci`) | the test command: sign-off of sources, benches, coverage and mutants at both levels, the top bench with the RTL's assertions and a planted fault they must stop, the reference model, the four-state reset check, the tile flow through global placement with its gates, and `signoff --early` at both levels |
| `make tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-abstract` | the tile flow, stage by stage, into `build/cpe_tile/`, ending with its LEF and one Liberty view a corner |
| `make top-synth top-floorplan top-place top-cts top-grt top-route top-final top-bumps` | the top flow into `build/cpe/`, reading the tile's abstract, and the bump feed points for sign-off's IR drop |
| `make top-abstract-views`, `make views` | the top's LEF and Liberty views, and every hand-off view of both levels in `build/views/` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on `cpe_tile` and `cpe`, the project's own checks and the views |
| `make checks`, `make checks-bad` | the project's own checks, and the same checks on planted faults, which must fail |
| `make check-scan-top`, `check-clocks-top`, `check-top-final`, `check-flat-timing`, `check-xcheck-netlist` | scan shift through all 18 chains (Verilator), clock insertion, spread and SLVT share, the floorplan rules on the final layout, flat timing of both levels' netlists and parasitics, and the four-state reset check on the final netlists |

The tools the project needs are those of the machine image: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog and Python 3. `scripts/ci_tools.sh` installs the Debian packages CI uses and fails if any of the others is missing. `build/` may be a link to a cache folder; every result in it is rebuilt from committed files.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbenches of both levels, the reference package, the four-state and scan benches |
| `model/` | the bit-exact reference model and its vector generator |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | flow configuration and the project's Tcl hooks (floorplan, pins, power grid, scan, clock tree, repair) |
| `signoff/` | sign-off configurations, locked limits and the list of open items (`pending`) |
| `scripts/` | the project's own checks and CI |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table, run records and layout pictures |
| `tests/cases/` | inputs the project writes, planted faults among them |

## Closed and open

Closed: the specification, interface description and review table; the reference model; the RTL of both levels at full size, frozen at commit 3014494 with the outlines of both levels in the specification; both benches with their figures; mutants and coverage at both levels; the tile through sign-off (SIGNOFF PASS); the top from synthesis to GDS on the routed tile's views and its first whole sign-off run; the project's own checks on the final layouts, each seen to fail on a planted fault: scan shift through all 18 chains (passes), the four-state reset check on RTL and on the final netlists (passes), the register file share (17.1%), clock insertion, spread and SLVT share (tile passes, top fails, below), the floorplan rules (pass) and flat timing (func fails at both corners and shift at FF, below); the top's LEF and Liberty views, and every hand-off view of both levels from `make views` on p5; the top's sign-off figures in `runs/signoff.csv` (p5, written by a `--record` run of the checks that give them); CI.

Open, with the reason (run p5, `runs/top_route.rst`):
- The top's sign-off fails on slack (setup -37.8 ps, 62 endpoints; hold -56.2 ps at FF, 200 endpoints), electrical (slew on 89 pins at SS, no port buffer on scan_out[17]), clocks (clock slew at 32 register pins, 4 port registers off the mean) and routing (one marker against the keep-out's obstruction). Each is a row of `signoff/pending`.
- Tiles 8 and 11 see the clock about 180 ps after the other tiles, because row 2's clock buffer stands south of the keep-out and its net runs around it. This causes the hold misses into those tiles, fails the own clock check's 30 ps bar on the mean (-32.1 ps) and shows in flat timing (hold -79.4 ps at FF). The next run should place the buffers of each row beside the spine, off the keep-out.
- The worst setup path is the late pop selecting the held beat of the ingress head register; the slew and clock-slew misses need repair on the routed database. A scripted timing ECO stage is the next step; the routing ECO stage exists but its first pass took 20 minutes over the die and left eight markers.
- Flat timing also fails the tiles' scan_out ports in func (-208.6 ps at SS), which the func constraints time like functional outputs.
- The tile's hold margin is 4.3 ps, and its scan_out port buffer is added by the ECO rather than by the stitch script; at the top, scan_out[17] has no port buffer.
- The tile's abstract obstructs M4 as wide metal, so the top's flow sets those obstructions to the minimum width for spacing (`flow/scripts/top_tile_obstructions.tcl`). The abstract should carry that as DESIGNRULEWIDTH itself.
