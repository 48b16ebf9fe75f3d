# Anshan-CPE: cluster position engine

The cluster position engine (`cpe`) turns pixel clusters from two front-end links of a track-trigger processor into hit positions. Each cluster is binned into six row and six column charge sums, and a small INT8 network chosen by the cluster's class computes a row and a column correction to its geometric center. The block is built on ASAP7 at 1.0421 GHz (959.6 ps) as sixteen copies of one hardened tile (`cpe_tile`, five multiply-accumulate lanes each) under a top level with the ingress, distributor, collector, egress, a weight store of four `fakeram_256x64` and APB3 registers.

<img src="runs/cpe_routed_p9b.png" width="360" alt="routed top of run p9b: sixteen tiles outlined, spine logic, SRAMs, keep-out hatched">

**Status: the tile is signed off (run t5, SIGNOFF PASS). The top (run p9b) went through a whole sign-off run in which every check passed, setup (+24.7 ps), hold (+0.057 ps at FF), electrical, clocks, routing, DRC, LVS and IR drop among them, except `record`, which compares the figures with `runs/signoff.csv` and still held p6's; the file was renewed from p9b by a `--record` run of the checks that give those figures, and a whole run against it has not been made. The project's own clock check (tile and top register means, -34.0 ps at SS against 30) and flat timing (hold -1.7 ps at FF) fail on p9b. Release 1.0 has not been declared: no `make signoff` from a clean checkout has finished. Run p10, the first, reached the top's first ECO round in one working session (tile flow about 2 h 20 min, top to the ECO 2 h 30 min); since commit e5d53e6 every stage is keyed by the content of what it reads, so a run started again goes on from the stage it reached.** The top's figures below come from run p9b (flow of commits 916fb38 and 0e348d0, on the tile views of run t5), the others from the runs named; the run records are in `runs/`.

## Targets and measured results

Timing is at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, extracted, as sign-off gives it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, tile | 959.6 ps | setup +17.6 ps, hold +4.3 ps at FF (sign-off) | t5 |
| Core clock, top | 959.6 ps | setup +24.7 ps at SS, hold +0.057 ps at FF (sign-off); shift mode met (setup +68.4 ps) | p9b |
| Flat timing of both netlists | met in func and shift at SS and FF | func at SS met (setup +19.3, hold +14.4 ps); shift at SS met (+68.4, +28.7 ps); func at FF: hold -1.7 ps (tile 15 into the collector's capture register); shift at FF met (hold +6.9 ps) | p9b, `make check-flat-timing` |
| Throughput | at least 650 clusters per 1000 cycles | 799.0 (random class mix 780.6) | top bench on RTL, sign-off p6 |
| Latency, last beat to position word | at most 114 cycles | 112 | top bench on RTL, sign-off p6 |
| Lanes per tile | 3 to 5, nearest 22,000 placed tile cells | 5 | t3 |
| Tile cells | about 22,000 | 24,850 in the signed-off layout | t5 |
| Top cells | about 12,000 | 23,501 synthesized (tiles and SRAMs aside), of which 5,209 scan flops; 31,095 placed in p9b (365,419 at both levels) | p6, p9b |
| Register file share of tile cell area | at most 50% | 19.5% (`make check-regfile`, `runs/regfile_area.txt`) | t5 |
| SLVT share of cells | at most 28% | tile 9.8%, top 0% | t5, p6 |
| Tile outline | near-square, 52% starting utilization | 84.51 x 84.51 um | t3 |
| Top outline | aspect at most 1.3, channels at most 12 um | 438.048 x 386.91 um, aspect 1.132, channels 11.83 and 11.97 um, die 169,485 um2 | p6, `make check-top-final` |
| Keep-out | 30 x 30 um plus 5 um halo, no cells, no M1 to M5 | no cells, rows or M1 to M5 shapes, cells held 1.08 um off; M6 and M7 cross it | p6, `make check-top-final` |
| Tile clock pins | same depth, spread at most 20 ps (aim) | four buffers each; spread 31.0 ps at SS, 35.4 ps at FF | p9b, `make check-clocks-top` |
| Tile and top register clock means | within 30 ps | -34.0 ps at SS (fails), +4.9 ps at FF | p9b, `make check-clocks-top` |
| Mutants | 26 of 30, 14 of 20 in control logic | tile 29 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | t5, p6 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.3% | t5, p6 |
| Static IR drop | 0.4% in the tile, 1.6% at the top | tile 0.237%; top 1.52% at the chip's bump sites | t5, p9b |
| Power, sustained workload at TT | none | 149.2 mW, 130.9 mW of it in the tiles and SRAMs | p9b |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF FAIL on `record` only (below) | t5, p9b |

The top's whole sign-off run on p9b ended:

```
FAIL  record       15 of 18 items passed, 0 s
        fail cell_area_um2: 4547.5, recorded as 4344.4 (within 86.9)
        fail excepted_endpoints: 2096, recorded as 2094 (within 0.02)
        fail setup_slack_ns: 0.024699, recorded as -0.006084 (within 0.0192)
SIGNOFF FAIL cpe (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
```

The recorded figures were p6's; `runs/signoff.csv` now holds p9b's, from `signoff run --only size,placement,exceptions,slack,power,routing --record`. The locked limits give 24,000 cells for the top and 44,000 for the tile, twice the requirements' estimates of 12,000 and 22,000; the top's count is near twice its estimate because each tile has two dispatch registers and one capture register of 64 bits at the top, all scan flops.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` (`make ci`) | the test command: sign-off of sources, benches, coverage and mutants at both levels, the top bench with the RTL's assertions and a planted fault they must stop, the reference model, the four-state reset check, the tile flow through global placement with its gates, and `signoff --early` at both levels |
| `make tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-abstract` | the tile flow, stage by stage, into `build/cpe_tile/`, ending with its LEF and one Liberty view a corner |
| `make top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco-2 top-final top-bumps` | the top flow into `build/cpe/`, reading the tile's abstract, with two rounds of timing and routing ECO on the routed database (eight threads), and the bump feed points for sign-off's IR drop |
| `make top-abstract-views`, `make views` | the top's LEF and Liberty views, and every hand-off view of both levels in `build/views/`, with the standalone constraints of each level, mode and corner (`make handoff-sdc`) |
| `make integration-notes TOP_RUN=... TILE_RUN=...` | writes `doc/integration.rst` from `scripts/integration_notes.rst.in` and the build's sign-off reports, views and own checks |
| `make check-lef`, `make check-handoff-sdc` | the abstracts' pins and obstruction rules, and each standalone constraint file timed against the project's own |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on `cpe_tile` (beside the top's flow) and `cpe`, the project's own checks and the views; a failed level or check does not stop the others. `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv` from the run, as a release run does |
| `build/stamps/` | each flow stage and sign-off run is keyed by the content of what it reads (`scripts/stage.sh`); a stage that passed is kept while its key holds, so `make signoff` started again after an interruption goes on from the first stage that had not passed. `rm -rf build/stamps` makes every stage run again |
| `make checks`, `make checks-bad` | the project's own checks, and the same checks on planted faults, which must fail |
| `make check-scan-top`, `check-clocks-top`, `check-top-final`, `check-flat-timing`, `check-xcheck-netlist`, `check-regfile` | scan shift through all 18 chains (Verilator), clock insertion, spread and SLVT share, the floorplan rules on the final layout, flat timing of both levels' netlists and parasitics, the four-state reset check on the final netlists, and the register file's share of the tile |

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

Open, each with its figure and cause (run p9b unless named):
- The tile and top register clock means stand 34.0 ps apart at SS (bar 30; +4.9 ps at FF), `make check-clocks-top`. The ECO adds a BUFx16f ahead of the register tree by a rule taken from p6, which had +30.6 ps at FF; on p9b's tree it delays the top's registers too far at SS. Since commit e052d76 the ECO adds it only where its extracted SS gap is above -10 ps. Run p9d (the ECO alone, on p9b's detailed route) read -12.4 ps there and kept the tree's delay; without the buffer the ECO's slew repair stopped on RSZ-0074 until commit cd32ab4 had it estimate every wire anew. No final layout has been made with the rule yet.
- Flat timing: hold -1.7 ps at FF in func, from tile 15's output register into the collector's capture register, whose clock comes through a branch clone with a long input wire (93.6 ps at FF). The flow's 20 ps margin covered the paths that tiles capture, not those that the top captures from them; since commit e052d76 the collector's 1,024 capture registers carry it at hold too (in p9d's ECO the hold repair gave nearly each of them a buffer, and round 2 then read hold -3.9 ps at FF on 7 endpoints before its own repair). Shift at FF passes (hold +6.9 ps).
- The whole sign-off run failed `record` only, against p6's recorded figures; the record is renewed from p9b, and a whole run against it has not been made. Hold at FF passes by 0.057 ps.
- Run p9c fed the late branch of the register tree anew instead of tapping its port registers, met timing after its ECO (+23.8 ps, +5.7 ps), and stopped with 769 router markers in the ECO's reroute (clustered on M3 near x = 98 um); not traced.
- The second ECO round runs the whole router again (34 minutes for 78 nets), which brings a clean `make signoff` to about six hours.
- Tile clock pin spread 31.0 ps at SS against the 20 ps aim.
- `make views` wrote every hand-off view of p9b and t5, and `make check-handoff-sdc` times all 12 standalone constraint files equal to the project's on them (for example `cpe_func.sdc`: setup +24.699 ps, `cpe_func_fast.sdc`: hold +0.057 ps); `doc/integration.rst` is written by `make integration-notes` from the build's sign-off reports, views and own checks, now on p9b and t5.
- The tile's scan_out port buffer is still added by its ECO rather than by its stitch script: t6 moved it into the stitch script and failed sign-off's electrical on the scan enable's slew (0.339 ns), t7 (with the slew repair aimed at 80%) was stopped, and the tile flow is back at t5's. The tile's hold margin is 4.3 ps.
- Release 1.0 needs one `make signoff` from a clean checkout (tile and top, about seven hours with sign-off and the own checks); none has finished (p10 reached the top's first ECO round).
- Run p10's extracted tile registers came 34.0 ps before the top's at SS with no balance buffer, past the 30 ps bar. Commit d706bb6 lets the ECO delay the tile tree by a BUFx16f where the gap is below -25 ps; in p10b's ECO it took that branch, and 946 hold buffers followed (127 without it). No final layout has been made with it yet.
- p10's detailed route left one marker from its fifth pass to its last, an M2 wire of `net10135` 4 to 17 nm from the keep-out's routing obstruction, and p10b's ECO kept it through its twelve passes and stopped (FLW-0978). Nothing keeps the router's M2 tracks off the obstruction's edge; the route stage needs that before a release run's ECO can pass. Not yet changed.
