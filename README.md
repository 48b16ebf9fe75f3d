# Anshan-CPE: cluster position engine

The cluster position engine (`cpe`) turns pixel clusters from two front-end links of a track-trigger processor into hit positions. Each cluster is binned into six row and six column charge sums, and a small INT8 network chosen by the cluster's class computes a row and a column correction to its geometric center. The block is built on ASAP7 at 1.0421 GHz (959.6 ps) as sixteen copies of one hardened tile (`cpe_tile`, five multiply-accumulate lanes each) under a top level with the ingress, distributor, collector, egress, a weight store of four `fakeram_256x64` and APB3 registers.

<img src="runs/cpe_routed_r2.png" width="360" alt="routed top of release run r2: sixteen tiles outlined, spine logic, SRAMs, keep-out hatched">

**Status: release 1.0 is declared, from the release run r2: one `make signoff SIGNOFF_ARGS=--record` from a clean clone at commit c75d367 gave SIGNOFF PASS on `cpe_tile` and `cpe`, and every own check passed in the same run. Flat timing in shift with the registers behind clock gates timed, and sign-off's crossings with the tile result entry narrowed to bit 63, pass on the layouts of both releases built again in run r6, where `cpe`, `cpe_eco1` and `cpe_tile` signed off again with the released figures (`runs/flat_timing_shift.rst`). It rebuilds from an empty build folder with equal figures: run r3, `make signoff` from a clean checkout of commit a66b590, 5 h 44 min, SIGNOFF PASS on both levels (`cpe`: 30 passed, also with `--release`). The figures below are release 1.0's and come from r2 unless a row names another run; the run records are in `runs/`.**

**Release 1.1 is declared, from the release run r5: the read-only register `BYPASSED`, added as a functional ECO on release 1.0's top layout. One `make signoff SIGNOFF_ARGS=--record` from an empty build folder in a clean clone at commit 2da1089 (stopped once by the end of a working session and resumed with the same command) gave SIGNOFF PASS on `cpe_tile`, `cpe` (release 1.0) and `cpe_eco1` (release 1.1), every own check passed on both top layouts (flat timing in shift with the script of that commit, which left out the registers behind clock gates; on the same layouts built again in run r6 the present script passes with them timed), and `signoff run --release` then passed on each level. Its record is `runs/release_1_1.rst`; the hand-off views that `make views` builds are release 1.1's, and `make views-1.0` still builds release 1.0's.**

## Targets and measured results

Timing is at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, extracted, as sign-off gives it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, tile | 959.6 ps | setup +17.6 ps, hold +4.3 ps at FF (sign-off) | t5 |
| Core clock, top | 959.6 ps | setup +20.0 ps at SS, hold +1.04 ps at FF (sign-off; shift setup +42.1 ps, hold +1.47 ps) | r2 |
| Flat timing of both netlists | met in func and shift at SS and FF | met: func at SS setup +20.0, hold +23.9 ps, at FF hold +1.5 ps (r1 had failed hold at FF by 15.6 ps); shift at SS setup +42.1, hold +23.9 ps, at FF hold +1.5 ps, with every register behind a clock gate timed; no unclocked register pin and no unconstrained endpoint in either mode or corner (`runs/flat_timing_shift.rst`) | r6 (release 1.0's layout built again; func equal to r2), `make check-flat-timing` |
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
| Release 1.1: core clock, top | 959.6 ps | setup +12.383 ps at SS (the read return, `u_bridge.access_address[0]` to `u_bridge.response_data[12]`), hold +0.743 ps at FF (sign-off; shift +12.383 and +1.456 ps) | r5 |
| Release 1.1: flat timing | met in func and shift at SS and FF | met: func at SS setup +12.4, hold +23.9 ps, at FF hold +1.2 ps; shift at SS setup +12.4, hold +23.9 ps, at FF hold +1.5 ps, with every register behind a clock gate timed; no unclocked register pin and no unconstrained endpoint in either mode or corner (`runs/flat_timing_shift.rst`) | r6 (release 1.1's layout built again; func equal to r5), `make check-flat-timing-eco1` |
| Release 1.1: ECO goals | cells moved at most 0, added at most 300, nets rerouted at most 500 | 0 moved, 170 added (the patch's 147, two clock leaves, 21 hold buffers), 291 nets rerouted by sign-off's count (227 routed again by the script); pins, outline and placement of release 1.0 unchanged (`frozen`) | r5 |
| Release 1.1: scan chain 16 | the 17 new flops join chain 16 | 5,142 flops (5,125 in release 1.0), shifted by `make check-scan-top-eco1` | r5 |
| Release 1.1: sign-off | SIGNOFF PASS on `cpe_tile`, `cpe` and `cpe_eco1`, and with `--release` | SIGNOFF PASS on all three in one `make signoff SIGNOFF_ARGS=--record` from an empty build folder, and with `--release` on each (below) | r5 |

The release run r5 ended with these verdicts from `make signoff SIGNOFF_ARGS=--record`, and then from `signoff run signoff/<level>.toml --release`, each in a folder of its own:

```
SIGNOFF PASS cpe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
SIGNOFF PASS cpe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
SIGNOFF PASS cpe_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
signoff levels: exit 0; own checks and views: exit 0

SIGNOFF PASS cpe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS cpe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
SIGNOFF PASS cpe_eco1: 31 passed; not applicable: antenna, rebuilt, faults
```

`runs/signoff.csv` holds r5's figures (`--record`); its rows of `cpe_tile` and `cpe` equal r2's. The release run of 1.0, r2, had ended `SIGNOFF PASS cpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record` (its clone had no locked originals beside it; r5's had, and `lock` passed there). The locked limits give 24,000 cells for the top and 44,000 for the tile, twice the requirements' estimates of 12,000 and 22,000; the top's count is near twice its estimate because each tile has two dispatch registers and one capture register of 64 bits at the top, all scan flops.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` (`make ci`) | the test command: sign-off of sources, benches, coverage and mutants at both levels and on release 1.1's patched copies, the release 1.1 bench's planted faults and the ECO's SPEF filter, the top bench with the RTL's assertions and a planted fault they must stop, the reference model, the four-state reset check, the tile flow through global placement with its gates, and `signoff --early` at both levels |
| `make tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-abstract` | the tile flow, stage by stage, into `build/cpe_tile/`, ending with its LEF and one Liberty view a corner |
| `make top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco-2 top-final top-bumps` | the top flow into `build/cpe/`, reading the tile's abstract, with two rounds of timing and routing ECO on the routed database (eight threads), and the bump feed points for sign-off's IR drop |
| `make top-abstract-views`, `make views`, `make views-1.0` | the top's LEF and Liberty views; every hand-off view of release 1.1 (the ECO's top, `build/cpe_eco1/`, and the tile) in `build/views/`, or of release 1.0 (the released top) in `build/views-1.0/`, with the standalone constraints of each level, mode and corner (`make handoff-sdc`, `make handoff-sdc-1.0`) and header comments that name no folder of the machine (`make check-view-headers`, `check-view-headers-bad`) |
| `make integration-notes TOP_RUN=... TILE_RUN=... [ECO_RUN=...]` | writes `doc/integration.rst` from `scripts/integration_notes.rst.in` and the build's sign-off reports, views and own checks, for release 1.0, or for release 1.1 with `ECO_RUN` |
| `make eco1-src`, `eco1-bench`, `eco1-bench-netlist`, `eco1-bench-bad` | release 1.1: `eco/rtl.patch` and `eco/tb.patch` applied to copies under `build/cpe_eco1/`, the bench on the patched RTL and on the ECO's netlist, and the bench's planted faults |
| `make eco1-synth eco1-netlist eco1-layout eco1-final eco1-abstract-views` | release 1.1: the patched RTL through the released top synthesis, the netlist patch cut from it, the layout ECO on the released `build/cpe/6_final.odb` (`flow/scripts/eco1_layout.tcl`), the released flow's finish and GDS steps on its result, and its views |
| `make checks-eco1` | the own checks on the ECO's layout: scan shift through all 18 chains, the four-state check, flat timing in func and shift at SS and FF, clocks and the floorplan rules |
| `make check-lef`, `make check-handoff-sdc` | the abstracts' pins and obstruction rules, and each standalone constraint file timed against the project's own |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on `cpe_tile` (beside the top's flow), `cpe` (release 1.0) and `cpe_eco1` (release 1.1, beside `cpe`'s sign-off), the project's own checks on both top layouts (four at a time) beside the views of release 1.1; a failed level or check does not stop the others. `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv` from the run, as a release run does |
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
| `eco/` | release 1.1's RTL and testbench patches and its bench targets |
| `model/` | the bit-exact reference model and its vector generator |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | flow configuration and the project's Tcl hooks (floorplan, pins, power grid, scan, clock tree, repair) |
| `signoff/` | sign-off configurations (`cpe_tile`, `cpe` for release 1.0, `cpe_eco1` for release 1.1, with the bump sites they share), locked limits and the list of open items (`pending`); `cpe_tile_1122.limits.toml` and `cpe_1122.limits.toml` are the specification's locked limits of a 1.122 GHz grade that this repository does not build yet, and no configuration includes them |
| `scripts/` | the project's own checks and CI |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table, run records and layout pictures |
| `tests/cases/` | inputs the project writes, planted faults among them |

## Closed and open

Closed, as the design stands:
- Specification, interface description (with `BYPASSED` and its cycle rule for release 1.1), design review table (rows E1 to E3 for release 1.1) and the bit-exact reference model.
- RTL of both levels at full size, frozen for release 1.0 at commit 3014494; release 1.1's change is `eco/rtl.patch` (commit 91bcaff), applied to a copy by `make eco1-src`.
- Benches: the top bench on RTL gives 799.0 clusters per 1000 cycles (780.6 on a random class mix) and 112 cycles of latency (sign-off p6; d1 gives the same); mutants and coverage pass at both levels (table above). Release 1.1's bench (`eco/tb.patch`, commit e71f368) passes 11 of 11 runs on the patched RTL with the same throughput and latency, mutants 30 of 30 and 20 of 20, lines 100% and branches 99.35% (sign-off `--only lock,design,bench,coverage,mutants` on a working copy at e71f368), and its planted faults fail (`make eco1-bench-bad`).
- Release 1.1: SIGNOFF PASS on `cpe_tile`, `cpe` and `cpe_eco1` and every own check on both top layouts in the release run r5 (commit 2da1089, from an empty build folder), and `signoff run --release` passes on each level (`runs/release_1_1.rst`). The ECO adds 170 cells, moves none and routes 227 nets again; its netlist and layout are byte for byte those of the ECO run e3 on d1's top, and its figures e3's: setup +12.383 ps at SS, hold +0.743 ps at FF, chain 16 of 5,142 flops, flat timing met in func at SS and FF (r5's shift lines came from the script before the gated registers were timed in shift; run r6 rebuilt the layout with the same figures and met flat timing in func and shift with them timed, shift hold at FF +1.5 ps). The bench of release 1.1 passes on the ECO's final netlist (`make eco1-bench-netlist` on r5's).
- Release 1.0 at both levels: SIGNOFF PASS on `cpe_tile` and `cpe` with every own check in the release run r2 (commit c75d367), again from an empty build folder in r3 (commit a66b590, also `--release` on `cpe`), in d1 (commit 1a9bff5) and in r5 (commit 2da1089, also `--release` on both levels), each with r2's figures: top setup +20.032 ps at SS, hold +1.037 ps at FF, shift +42.148 and +1.472 ps, IR drop 1.515%, 148.95 mW; tile setup +17.599 ps, hold +4.334 ps (`runs/top_closure.rst`, `runs/release_1_1.rst`). How the top closed, from p6 to r2, is told in `runs/index.rst` and `runs/top_closure.rst`.
- Hand-off views: `make views` builds release 1.1's (the ECO's top and the tile) and passed in r5 with the 12 standalone constraint files and both abstracts; `make views-1.0` builds release 1.0's and passed on r5's released top (12 of 12 standalone constraint files, `make check-view-headers-1.0` on 30 views; `check-view-headers-bad` fails on its planted paths). `doc/integration.rst` holds release 1.1's notes, written by `make integration-notes TOP_RUN=r6 TILE_RUN=r6 ECO_RUN=r6` from r6's build, whose figures equal r5's but for the flat timing lines of the shift mode.
- Release 1.1's netlist patch (`make eco1-netlist`, commit 4c915c4): 147 cells, 17 rewired pins, no released cell removed; the released netlist with the patch compares equal to the patched synthesis on 13,183 signals.
- Flat timing times the registers behind clock gates in shift: the script holds the scan flops' `SE` pins at 1 (not the `scan_en` port, behind which OpenSTA passes no clock through the clock gates) and fails on an unclocked register or an endpoint without slack in every mode and corner (planted cases in `tests/cases/flat_gated` fail; `make check-flat-timing-cases-bad`, commit fa4f9b1). Sign-off's crossing entry of scheme `other` on the tile result bus names bit 63 only, in `signoff/cpe.toml` and `signoff/cpe_eco1.toml`. Run r6 built both released layouts again from an empty build folder with the released figures and ran both checks on them: crossings 7 of 7 in the full sign-off of `cpe` and of `cpe_eco1` (SIGNOFF PASS, 30 and 31 passed), flat timing met in func and shift at SS and FF on each (shift hold at FF +1.5 ps on both; `runs/flat_timing_shift.rst`).
- CI, with the release 1.1 steps (commit 55683f0).

Open, each with its figure and cause:
- Release 1.1 costs release 1.0's timing margin on the read return: the read select adds 30 ps to each of the 17 read paths into the bridge's response registers, and the worst setup path at SS is now `u_bridge.access_address[0]` to `u_bridge.response_data[12]`, +12.4 ps (r5; release 1.0: +42.1 ps on that path, +20.0 ps worst). The ECO's detailed route also reroutes about 230 released nets next to the changed ones, among them the `clk` trunk net ahead of the register tree (11.7 to 15.9 fF at SS), so that the top's registers see the clock 7.4 ps later at SS and 5.2 ps later at FF than in release 1.0 (e3 against d1; r5 has the same layouts).
- Each top ECO round of release 1.0 runs the whole router again: r2's rounds took 26 and 27 minutes in the router for 202 and 10 nets. The release 1.1 ECO does too: its layout stage took 38 min 41 s in r5, 33 min 25 s of it in detailed route for 227 nets at six threads (49 to 57 minutes in e1 to e3 and 93 minutes in r6, beside other runs), about as long as one of release 1.0's rounds. Holding the released wires while the changed nets route was not tried. A clean `make signoff` of release 1.0 takes 5 h 44 min on the 15-core machine (r3); with release 1.1, r5 took about 7 h 10 min over two sessions.
- Tile clock pin spread 23.0 ps at SS and 18.4 ps at FF against the 20 ps aim (r2): the north hub's outer columns (tiles 8, 11, 12, 15) see the clock about 10 ps before its inner ones; not traced further.
- Run p9c fed the late branch of the register tree anew instead of tapping its port registers, met timing after its ECO (+23.8 ps, +5.7 ps), and stopped with 769 router markers in the ECO's reroute (clustered on M3 near x = 98 um); not traced.
- The tile's scan_out port buffer is still added by its ECO rather than by its stitch script: t6 moved it into the stitch script and failed sign-off's electrical on the scan enable's slew (0.339 ns); the tile flow is at t5's. The tile's hold margin is 4.3 ps.
- Hold margins are thin: sign-off hold at FF +0.743 ps in release 1.1 and +1.04 ps in release 1.0, flat hold at FF +1.2 ps in func and +1.5 ps in shift (1.1; r6, func equal to r5) and +1.5 ps in both (1.0; r6, func equal to r2).
- The top ECO's balance rule for the tile tree (a BUFx16f ahead of it where the extracted tile registers lie more than 25 ps before the top's at SS) read -24.8 ps in r2's first round and -25.3 ps in its second, so the second round added the buffer; a threshold that a round's own repair can cross is fragile.
- The release 1.1 ECO's new clock leaves load their branches: the sibling sinks arrive up to 6.8 ps later at SS than before the ECO (e3 and r5; 9.0 ps in e2); the leaf is sized to its siblings, and the branch is not balanced again.
