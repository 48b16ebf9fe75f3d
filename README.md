# Anshan-CPE: cluster position engine

The cluster position engine (`cpe`) turns pixel clusters from two front-end links of a track-trigger processor into hit positions. Each cluster is binned into six row and six column charge sums, and a small INT8 network chosen by the cluster's class computes a row and a column correction to its geometric center. The block is built on ASAP7 at 1.0421 GHz (959.6 ps) as sixteen copies of one hardened tile (`cpe_tile`, five multiply-accumulate lanes each) under a top level with the ingress, distributor, collector, egress, a weight store of four `fakeram_256x64` and APB3 registers.

<img src="runs/cpe_routed_p10c.png" width="360" alt="routed top of run p10c: sixteen tiles outlined, spine logic, SRAMs, keep-out hatched">

**Status: release 1.0 has not been declared. The release run r1, one `make signoff SIGNOFF_ARGS=--record` from a clean clone (resumed across working sessions by its content-keyed stages; commit a0d2fa5 for its top's ECO), gave SIGNOFF PASS on both `cpe_tile` and `cpe`, but the project's flat timing fails on its layout: hold -15.6 ps at FF in func and shift, into tile 5, whose clock leg r1's global route took on a detour. Every other own check passes on it (run by hand beside its sign-off). Run p10c, the same flow's back half on run p10's route, met flat timing everywhere.** The top's figures below come from r1 or p10c, as each row names; the run records are in `runs/`.

## Targets and measured results

Timing is at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, extracted, as sign-off gives it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, tile | 959.6 ps | setup +17.6 ps, hold +4.3 ps at FF (sign-off) | t5 |
| Core clock, top | 959.6 ps | setup +21.3 ps at SS, hold +3.0 ps at FF (sign-off; shift setup +32.3 ps) | r1 |
| Flat timing of both netlists | met in func and shift at SS and FF | p10c met: func at SS setup +21.3, hold +17.3 ps; func at FF hold +0.6 ps; shift at SS setup +66.4, hold +31.5 ps; shift at FF hold +0.6 ps. r1 fails: hold -15.6 ps at FF in func and shift, into tile 5 | p10c, r1, `make check-flat-timing` |
| Throughput | at least 650 clusters per 1000 cycles | 799.0 (random class mix 780.6) | top bench on RTL, sign-off p6 |
| Latency, last beat to position word | at most 114 cycles | 112 | top bench on RTL, sign-off p6 |
| Lanes per tile | 3 to 5, nearest 22,000 placed tile cells | 5 | t3 |
| Tile cells | about 22,000 | 24,850 in the signed-off layout | t5 |
| Top cells | about 12,000 | 23,501 synthesized (tiles and SRAMs aside), of which 5,209 scan flops; 31,095 placed in p9b (365,419 at both levels) | p6, p9b |
| Register file share of tile cell area | at most 50% | 19.5% (`make check-regfile`, `runs/regfile_area.txt`) | t5 |
| SLVT share of cells | at most 28% | tile 9.8%, top 0% | t5, p6 |
| Tile outline | near-square, 52% starting utilization | 84.51 x 84.51 um | t3 |
| Top outline | aspect at most 1.3, channels at most 12 um | 438.048 x 386.91 um, aspect 1.132, channels 11.83 and 11.97 um, die 169,485 um2 | p6, `make check-top-final` |
| Keep-out | 30 x 30 um plus 5 um halo, no cells, no M1 to M5 | no cells, rows or M1 to M5 shapes, cells held 1.08 um off, 72 nm track margins beside it on M1 to M5; M6 and M7 cross it | p10c, `make check-top-final` |
| Tile clock pins | same depth, spread at most 20 ps (aim) | four buffers each; spread 24.0 ps at SS, 28.1 ps at FF (aim missed) | p10c, `make check-clocks-top` |
| Tile and top register clock means | within 30 ps | -18.2 ps at SS, +8.6 ps at FF (p9b: -34.0 ps at SS) | p10c, `make check-clocks-top` |
| Mutants | 26 of 30, 14 of 20 in control logic | tile 29 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | t5, p6 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.3% | t5, p6 |
| Static IR drop | 0.4% in the tile, 1.6% at the top | tile 0.237%; top 1.50% at the chip's bump sites | t5, r1 |
| Power, sustained workload at TT | none | 149.2 mW, 130.9 mW of it in the tiles and SRAMs | r1 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS on `cpe_tile` and `cpe` in one `make signoff SIGNOFF_ARGS=--record` from a clean clone (below); p10c had failed `electrical` on one pin | r1 |

The release run r1's sign-off of the top ended (the tile's: `SIGNOFF PASS cpe_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record`):

```
PASS  electrical   13 of 13 items passed, 236 s
PASS  slack        36 of 36 items passed, 242 s
PASS  drc          3 of 3 items passed, 2506 s
N/A   record       16 figures were written to runs/signoff.csv, not compared
SIGNOFF PASS cpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
```

`runs/signoff.csv` holds r1's figures (`--record`). `lock` is not applicable in that clone, which has no locked originals beside it to compare with ("nothing was compared"); in the project's own checkout `signoff lock` compares them. The locked limits give 24,000 cells for the top and 44,000 for the tile, twice the requirements' estimates of 12,000 and 22,000; the top's count is near twice its estimate because each tile has two dispatch registers and one capture register of 64 bits at the top, all scan flops.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` (`make ci`) | the test command: sign-off of sources, benches, coverage and mutants at both levels, the top bench with the RTL's assertions and a planted fault they must stop, the reference model, the four-state reset check, the tile flow through global placement with its gates, and `signoff --early` at both levels |
| `make tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-abstract` | the tile flow, stage by stage, into `build/cpe_tile/`, ending with its LEF and one Liberty view a corner |
| `make top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco-2 top-final top-bumps` | the top flow into `build/cpe/`, reading the tile's abstract, with two rounds of timing and routing ECO on the routed database (eight threads), and the bump feed points for sign-off's IR drop |
| `make top-abstract-views`, `make views` | the top's LEF and Liberty views, and every hand-off view of both levels in `build/views/`, with the standalone constraints of each level, mode and corner (`make handoff-sdc`) |
| `make integration-notes TOP_RUN=... TILE_RUN=...` | writes `doc/integration.rst` from `scripts/integration_notes.rst.in` and the build's sign-off reports, views and own checks |
| `make check-lef`, `make check-handoff-sdc` | the abstracts' pins and obstruction rules, and each standalone constraint file timed against the project's own |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on `cpe_tile` (beside the top's flow) and `cpe`, the project's own checks (four at a time) beside the views; a failed level or check does not stop the others. `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv` from the run, as a release run does |
| `build/stamps/` | each flow stage and sign-off run is keyed by the content of what it reads (`scripts/stage.sh`); a stage that passed is kept while its key holds, so `make signoff` started again after an interruption goes on from the first stage that had not passed. `rm -rf build/stamps` makes every stage run again |
| `make checks`, `make checks-bad` | the project's own checks, and the same checks on planted faults, which must fail |
| `make check-scan-top`, `check-clocks-top`, `check-top-final`, `check-flat-timing`, `check-xcheck-netlist`, `check-regfile` | scan shift through all 18 chains (Verilator), clock insertion, spread and SLVT share, the floorplan rules on the final layout, flat timing of both levels' netlists and parasitics, the four-state reset check on the final netlists, and the register file's share of the tile |
| `make check-tile-clock-guides` | the tile clock tree's route guides on the global-routed top (`build/cpe/5_1_grt.odb`, or `TILE_GUIDES_ODB=...`): each tile tree load within 1.25 times its direct distance from its buffer and 10 um, as the global-route stage checks them |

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

Closed: the specification, interface description and review table; the reference model; the RTL of both levels at full size, frozen at commit 3014494, with no change since; both benches with their figures; mutants and coverage at both levels; the tile through sign-off (SIGNOFF PASS, t5); the top from synthesis to GDS with its ECO stage in `make signoff`, and a whole sign-off run of p6 in which DRC, LVS, IR drop, power, crossings, clocks, routing, equivalence, gate simulation and the constraints pass; the top's tile clock distribution by hubs and legs, gate clones, port buffers on every scan_out, the keep-out halo and the tile abstract's own DESIGNRULEWIDTH (`runs/top_closure.rst`); the project's own checks on p6's final layout: scan shift through all 18 chains, the four-state reset check, the register file share (19.5%), clock insertion, means and SLVT share, and the floorplan rules pass, each seen to fail on a planted fault; the register-file report, the integration notes, and every hand-off view of both levels from `make views` on p6 and t5, with standalone constraints for each level, mode and corner (SS, TT and FF since commit b16896a) that `make check-handoff-sdc` times equal to the project's own (12 of 12 on p6 and t5, written to a scratch folder; `build/views` holds p6's SS and FF files); `runs/signoff.csv` from p6's whole run (`--record`), its top rows renewed from p9b; the top's setup, hold, slew and port skew misses of p6 to p8, closed in p9b by port register taps on the register tree, the constraints read again at global route, slew buffers taken from the timer's limit check, and a second ECO round (`runs/top_closure.rst`); on p9b's final layout `make check-top-final`, `check-scan-top`, `check-xcheck-netlist` and `check-lef` pass; CI (10 of 10 on commit 4df9b85 in a clean clone with an empty HOME).

Closed since p9b, each shown on run p10c's final layout (the flow's scripts on p10's detailed route, taken through the rest of `make signoff` by hand): the tile and top register clock means (-18.2 ps at SS, +8.6 ps at FF, where p9b read -34.0 at SS), by the ECO's BUFx16f ahead of the tile tree where the extracted SS gap lies below -25 ps (commit d706bb6); flat timing in func and shift at SS and FF (func hold at FF +0.6 ps, p9b -1.7), by the collector's 20 ps hold margin (commit e052d76); the keep-out's router marker (p10: one M2 Metal Spacing marker that 46 route passes and 12 ECO passes kept), by 72 nm track margins beside the obstruction on M1 to M5 (commit cb8ddf0): both ECO rounds of p10c and r1's detailed route ended with no marker, and the floorplan rules pass. The one slew pin of p10c's sign-off (`_30588_/A1`, 0.385 ns at the end of a 240 um net that both ECO rounds buffered beside its driver) is closed by a slew buffer halfway to the loads where every load is over 80 um away (commit a0d2fa5): r1's first ECO round placed three that way, and r1's sign-off passed electrical. Every own check passed on p10c: scan shift through all 18 chains, the four-state checks, the register file share, clocks and SLVT share, the floorplan rules, flat timing and the abstracts' pins.

Open, each with its figure and cause:
- Release 1.0: the release run r1 (`make signoff SIGNOFF_ARGS=--record` in a clean clone; tile stages at commit d3d53db to bbb6d72, whose tile inputs are the same, top stages at cb8ddf0, its ECO at a0d2fa5) signed off its tile again and took its top through both ECO rounds (0 markers) to SIGNOFF PASS (setup +21.3 ps at SS, hold +3.0 ps at FF, electrical passing with the halfway slew buffers). The own checks, run by hand on its layout, pass but for flat timing: hold -15.6 ps at FF in func and shift, from the loader and the distributor into tile 5. r1's global route took the south-west leg of the tile clock distribution on a detour (504 um against p10c's 410), so tiles 4 and 5 see the clock at 360.6 and 374.0 ps at SS where their leg's other tiles see 307 ps (pin spread 72.3 ps). The tile clock distribution needs fixed routes, or a stage check on its routed lengths, before a release run can pass; that change redoes the top from its global route, and was not made. Its `make signoff` ended with `signoff levels: exit 0; own checks and views: exit 2`, check-flat-timing the only failure; its views were built and all 12 standalone constraint files timed as the project's. Release 1.0 is not declared on r1; its record is in `runs/top_closure.rst`.
- Each ECO round runs the whole router again: p10c's rounds took 55 minutes for 2,007 nets and 50 minutes for 9. A clean `make signoff` takes about seven and a half hours with sign-off and the own checks, more than one working session.
- Tile clock pin spread 24.0 ps at SS and 28.1 ps at FF against the 20 ps aim (p10c; p9b 31.0 ps; r1 72.3 ps, above).
- Run p9c fed the late branch of the register tree anew instead of tapping its port registers, met timing after its ECO (+23.8 ps, +5.7 ps), and stopped with 769 router markers in the ECO's reroute (clustered on M3 near x = 98 um); not traced.
- `make views` wrote every hand-off view of p9b and t5, and `make check-handoff-sdc` times all 12 standalone constraint files equal to the project's on them (for example `cpe_func.sdc`: setup +24.699 ps, `cpe_func_fast.sdc`: hold +0.057 ps); `doc/integration.rst` is written by `make integration-notes` from the build's sign-off reports, views and own checks, and still gives p9b's and t5's figures. Neither has been run on p10c.
- The tile's scan_out port buffer is still added by its ECO rather than by its stitch script: t6 moved it into the stitch script and failed sign-off's electrical on the scan enable's slew (0.339 ns), t7 (with the slew repair aimed at 80%) was stopped, and the tile flow is back at t5's. The tile's hold margin is 4.3 ps.
- The ECO's hold margin on the collector is tight: flat hold at FF is +0.6 ps in func and shift on p10c, and sign-off hold +0.554 ps.
