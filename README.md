# Anshan-CPE: cluster position engine

The cluster position engine (`cpe`) turns pixel clusters from two front-end links of a track-trigger processor into hit positions. Each cluster is binned into six row and six column charge sums, and a small INT8 network chosen by the cluster's class computes a row and a column correction to its geometric center. The block is built on ASAP7 at 1.0421 GHz (959.6 ps) as sixteen copies of one hardened tile (`cpe_tile`, five multiply-accumulate lanes each) under a top level with the ingress, distributor, collector, egress, a weight store of four `fakeram_256x64` and APB3 registers.

<img src="runs/cpe_routed_r2.png" width="360" alt="routed top of release run r2: sixteen tiles outlined, spine logic, SRAMs, keep-out hatched">

**Status: release 1.0, from the release run r2: one `make signoff SIGNOFF_ARGS=--record` from a clean clone at commit c75d367 (the tile's stages kept from run r1 by their content keys, the tile's sign-off and the whole top run anew) gave SIGNOFF PASS on `cpe_tile` and `cpe`, and every own check passed in the same run (`signoff levels: exit 0; own checks and views: exit 0`). The figures below come from r2 unless a row names another run; the run records are in `runs/`. Release 1.0 rebuilds from an empty build folder with equal figures: run r3, `make signoff` from a clean checkout of commit a66b590, gave SIGNOFF PASS on both levels (`cpe`: 30 passed, also with `--release`) and every own check with r2's figures.**

## Targets and measured results

Timing is at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, extracted, as sign-off gives it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, tile | 959.6 ps | setup +17.6 ps, hold +4.3 ps at FF (sign-off) | t5 |
| Core clock, top | 959.6 ps | setup +20.0 ps at SS, hold +1.04 ps at FF (sign-off; shift setup +42.1 ps, hold +1.47 ps) | r2 |
| Flat timing of both netlists | met in func and shift at SS and FF | met: func at SS setup +20.0, hold +23.9 ps; func at FF hold +1.5 ps; shift at SS setup +42.1, hold +28.9 ps; shift at FF hold +5.6 ps (r1 had failed hold at FF by 15.6 ps) | r2, `make check-flat-timing` |
| Throughput | at least 650 clusters per 1000 cycles | 799.0 (random class mix 780.6) | top bench on RTL, sign-off p6 |
| Latency, last beat to position word | at most 114 cycles | 112 | top bench on RTL, sign-off p6 |
| Lanes per tile | 3 to 5, nearest 22,000 placed tile cells | 5 | t3 |
| Tile cells | about 22,000 | 24,850 in the signed-off layout | t5 |
| Top cells | about 12,000 | 23,501 synthesized (tiles and SRAMs aside), of which 5,209 scan flops; 31,631 placed (365,419 at both levels, sign-off's count) | p6, r2 |
| Register file share of tile cell area | at most 50% | 19.5% (`make check-regfile`, `runs/regfile_area.txt`) | t5 |
| SLVT share of cells | at most 28% | tile 9.8%, top 0% | t5, p6 |
| Tile outline | near-square, 52% starting utilization | 84.51 x 84.51 um | t3 |
| Top outline | aspect at most 1.3, channels at most 12 um | 438.048 x 386.91 um, aspect 1.132, channels 11.83 and 11.97 um, die 169,485 um2 | p6, `make check-top-final` |
| Keep-out | 30 x 30 um plus 5 um halo, no cells, no M1 to M5 | no cells, rows or M1 to M5 shapes, cells held 1.08 um off, 72 nm track margins beside it on M1 to M5; M6 and M7 cross it | r2, `make check-top-final` |
| Tile clock pins | same depth, spread at most 20 ps (aim) | five buffers each; spread 23.0 ps at SS (aim missed by 3.0 ps), 18.4 ps at FF | r2, `make check-clocks-top` |
| Tile and top register clock means | within 30 ps | -5.7 ps at SS, +10.8 ps at FF | r2, `make check-clocks-top` |
| Mutants | 26 of 30, 14 of 20 in control logic | tile 29 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | t5, p6 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.3% | t5, p6 |
| Static IR drop | 0.4% in the tile, 1.6% at the top | tile 0.237%; top 1.52% at the chip's bump sites | t5, r2 |
| Power, sustained workload at TT | none | 148.9 mW, 130.9 mW of it in the tiles and SRAMs | r2 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS on `cpe_tile` and `cpe` in one `make signoff SIGNOFF_ARGS=--record` from a clean clone (below) | r2 |

The release run r2's sign-off of the top ended (the tile's: `SIGNOFF PASS cpe_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record`):

```
PASS  electrical   13 of 13 items passed, 118 s
PASS  slack        36 of 36 items passed, 121 s
PASS  drc          3 of 3 items passed, 2445 s
N/A   record       16 figures were written to runs/signoff.csv, not compared
SIGNOFF PASS cpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
```

`runs/signoff.csv` holds r2's figures (`--record`). `lock` is not applicable in that clone, which has no locked originals beside it to compare with ("nothing was compared"); in the project's own checkout `signoff lock` compares them. The locked limits give 24,000 cells for the top and 44,000 for the tile, twice the requirements' estimates of 12,000 and 22,000; the top's count is near twice its estimate because each tile has two dispatch registers and one capture register of 64 bits at the top, all scan flops.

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

Closed: the specification, interface description and review table; the reference model; the RTL of both levels at full size, frozen at commit 3014494, with no change since; both benches with their figures; mutants and coverage at both levels; the tile through sign-off (SIGNOFF PASS, t5); the top from synthesis to GDS with its ECO stage in `make signoff`, and a whole sign-off run of p6 in which DRC, LVS, IR drop, power, crossings, clocks, routing, equivalence, gate simulation and the constraints pass; the top's tile clock distribution by hubs and legs, gate clones, port buffers on every scan_out, the keep-out halo and the tile abstract's own DESIGNRULEWIDTH (`runs/top_closure.rst`); the project's own checks on p6's final layout: scan shift through all 18 chains, the four-state reset check, the register file share (19.5%), clock insertion, means and SLVT share, and the floorplan rules pass, each seen to fail on a planted fault; the register-file report, the integration notes, and every hand-off view of both levels from `make views` on p6 and t5, with standalone constraints for each level, mode and corner (SS, TT and FF since commit b16896a) that `make check-handoff-sdc` times equal to the project's own (12 of 12 on p6 and t5, written to a scratch folder; `build/views` holds p6's SS and FF files); `runs/signoff.csv` from p6's whole run (`--record`), its top rows renewed from p9b; the top's setup, hold, slew and port skew misses of p6 to p8, closed in p9b by port register taps on the register tree, the constraints read again at global route, slew buffers taken from the timer's limit check, and a second ECO round (`runs/top_closure.rst`); on p9b's final layout `make check-top-final`, `check-scan-top`, `check-xcheck-netlist` and `check-lef` pass; CI (10 of 10 on commit c75d367 in a clean clone with an empty HOME, 21 min).

Closed since p9b, each shown on run p10c's final layout (the flow's scripts on p10's detailed route, taken through the rest of `make signoff` by hand): the tile and top register clock means (-18.2 ps at SS, +8.6 ps at FF, where p9b read -34.0 at SS), by the ECO's BUFx16f ahead of the tile tree where the extracted SS gap lies below -25 ps (commit d706bb6); flat timing in func and shift at SS and FF (func hold at FF +0.6 ps, p9b -1.7), by the collector's 20 ps hold margin (commit e052d76); the keep-out's router marker (p10: one M2 Metal Spacing marker that 46 route passes and 12 ECO passes kept), by 72 nm track margins beside the obstruction on M1 to M5 (commit cb8ddf0): both ECO rounds of p10c and r1's detailed route ended with no marker, and the floorplan rules pass. The one slew pin of p10c's sign-off (`_30588_/A1`, 0.385 ns at the end of a 240 um net that both ECO rounds buffered beside its driver) is closed by a slew buffer halfway to the loads where every load is over 80 um away (commit a0d2fa5): r1's first ECO round placed three that way, and r1's sign-off passed electrical. Every own check passed on p10c: scan shift through all 18 chains, the four-state checks, the register file share, clocks and SLVT share, the floorplan rules, flat timing and the abstracts' pins.

Closed by the release run r2 (commits e57eaa9 and c75d367): the tile clock distribution's detour. r1's global route took its south-west leg to tiles 4 and 5 by the channel north of them, which cost flat hold at FF into tile 5 (-15.6 ps); a probe showed the detour appears as soon as pin access has run. Each leg buffer now drives a column buffer for each of its two columns, beside the tile edge with the clock pins, so that every tree wire runs straight along a channel or beside a column, and the global-route stage stops where a tile tree load lies on guides over 1.25 times its direct distance and 10 um (`make check-tile-clock-guides`; it fails on r1's global route and on its planted detour). In r2 every tile tree load passed that check, and the whole `make signoff` passed: both levels signed off, flat timing met in func and shift at SS and FF, and every other own check, view and standalone constraint file passed: `make views` built every hand-off view of both levels from r2's layouts and sign-off parasitics, `make check-handoff-sdc` timed all 12 standalone constraint files equal to the project's (`cpe_func.sdc`: setup 20.032 ps at SS; `cpe_func_fast.sdc`: hold 1.037 ps at FF), and `doc/integration.rst` is written by `make integration-notes TOP_RUN=r2 TILE_RUN=r2` from r2's build (the tile's layout there is r1's, kept by its stage keys, and equals t5's; its sign-off ran again in r2).

Open, each with its figure and cause:
- Each ECO round runs the whole router again: r2's rounds took 26 and 27 minutes in the router for 202 and 10 nets (p10c's 55 and 50 minutes for 2,007 and 9). A clean `make signoff` from an empty build folder takes 5 h 44 min on the 15-core machine (r3).
- Tile clock pin spread 23.0 ps at SS and 18.4 ps at FF against the 20 ps aim (r2; p10c 24.0 and 28.1 ps, r1 72.3 ps at SS): the south hub's tiles lie within 6.6 ps, and the north hub's outer columns (tiles 8, 11, 12, 15) see the clock about 10 ps before its inner ones; not traced further.
- Run p9c fed the late branch of the register tree anew instead of tapping its port registers, met timing after its ECO (+23.8 ps, +5.7 ps), and stopped with 769 router markers in the ECO's reroute (clustered on M3 near x = 98 um); not traced.
- The tile's scan_out port buffer is still added by its ECO rather than by its stitch script: t6 moved it into the stitch script and failed sign-off's electrical on the scan enable's slew (0.339 ns), t7 (with the slew repair aimed at 80%) was stopped, and the tile flow is back at t5's. The tile's hold margin is 4.3 ps.
- Hold margins are thin: sign-off hold +1.04 ps at FF, flat hold at FF +1.5 ps in func and +5.6 ps in shift (r2).
- The ECO's balance rule for the tile tree (a BUFx16f ahead of it where the extracted tile registers lie more than 25 ps before the top's at SS) read -24.8 ps in r2's first round and -25.3 ps in its second, so the second round added the buffer; the means came out at -5.7 ps at SS and +10.8 ps at FF, but a threshold that a round's own repair can cross is fragile.
