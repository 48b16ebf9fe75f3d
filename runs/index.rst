Runs
====

One row per run that decided something. Times are ps at the SS corner (0.63 V, 100 C) with 5% OCV and the setup uncertainty of 30 ps, as the flow's own reports give them. Overflow is the global router's, DRC the detailed router's marker count. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - t1
     - cpe_tile, four lanes
     - global placement
     - 0 (worst +27.8)
     - 0
     - not repaired
     - not run
     - not run
     - 2,789 synthesized
     - :doc:`tile_placement`
   * - t2
     - cpe_tile, five lanes
     - global route
     - 0 (worst +8.7)
     - 0
     - +9.8 after the tree
     - 0
     - not run
     - 3,998
     - :doc:`tile_placement`
   * - t3
     - cpe_tile, five lanes
     - placement, supplies joined
     - 0 (worst +127.0)
     - 0
     - not repaired
     - not run
     - not run
     - 3,592
     - :doc:`tile_placement`
   * - p1
     - cpe, stand-in tile of 75 um
     - global placement
     - -8.6
     - -25.4
     - not repaired
     - 0 (trial global route)
     - not run
     - 2,774 (top cells)
     - :doc:`top_placement`
   * - p2
     - cpe, tile view after its clock tree
     - global placement
     - -13.8
     - -14.2
     - not repaired
     - not run
     - not run
     - 4,919 synthesized (top cells)
     - :doc:`top_placement`
   * - t4
     - cpe_tile, five lanes
     - detailed route
     - not extracted
     - not extracted
     - +10.0 at global route
     - 0
     - 2 (one clock root net)
     - 3,998 at global route
     - :doc:`tile_route`
   * - p3
     - cpe, tile view after its clock tree
     - clock tree; global route stopped
     - -1.6
     - -2.5
     - -262.7 at FF, repair off
     - not reached
     - not run
     - 3,217 (top cells)
     - :doc:`top_clock_tree`
   * - t5
     - cpe_tile, five lanes
     - GDS, SIGNOFF PASS
     - +17.6 extracted
     - 0
     - +4.3 at FF (sign-off)
     - 0
     - 0
     - 3,964
     - :doc:`tile_signoff`
   * - t6
     - cpe_tile, scan_out buffer from the stitch script
     - GDS, sign-off run (fails electrical: 20 scan-enable pins)
     - +6.4 extracted
     - 0
     - +4.7 at FF (sign-off)
     - 0
     - 0
     - 3,964
     - :doc:`tile_signoff`
   * - t7
     - cpe_tile, t6 with SLEW_MARGIN 20
     - stopped in detailed routing
     - not run
     - not run
     - not run
     - 0
     - 173 at the sixth iteration
     - not run
     - :doc:`tile_signoff`
   * - p4
     - cpe, routed tile's views
     - global route, stopped in repair
     - -55.5 (global route)
     - -9,767 (global route)
     - met after the tree (1,775 buffers)
     - 0
     - not run
     - not written
     - :doc:`top_clock_tree`
   * - p5b
     - cpe, p5 with tile pins balanced
     - global route, stopped in repair
     - +0.01 (global route)
     - 0
     - 856 misses, repair stopped
     - 0
     - not run
     - not written
     - :doc:`top_route`
   * - p5
     - cpe, frozen RTL, routed tile's views
     - GDS, sign-off run (fails: slack, electrical, clocks, routing)
     - -37.8 extracted (sign-off)
     - -824.1 (flow's final report)
     - -56.2 at FF (sign-off)
     - 0
     - 1 (router)
     - 4,904 top cells and taps, with 16 tiles and 4 SRAMs
     - :doc:`top_route`
   * - p6a
     - cpe, p6 before its ECO
     - GDS, sign-off of slack, clocks and electrical
     - -35.3 extracted (sign-off)
     - -547.0 (flow's final report)
     - -3.9 at FF (sign-off)
     - 0
     - 0
     - as p6 less the ECO's 119 cells
     - :doc:`top_closure`
   * - p6
     - cpe, tile tree by hubs and legs, gate clones, ECO stage
     - GDS, whole sign-off run
     - -6.1 extracted (sign-off)
     - -15.4 (ECO's extraction)
     - +7.7 at FF (ECO's extraction)
     - 0
     - 0
     - 4,822 top cells and taps, with 16 tiles and 4 SRAMs
     - :doc:`top_closure`
   * - p6c
     - cpe, p6's route with the ECO's sizing aimed at +20 ps
     - GDS, sign-off of slack and electrical
     - -4.1 extracted (sign-off)
     - -4.1 (sign-off)
     - +9.1 at FF (sign-off)
     - 0
     - 0
     - as p6, 111 ECO cells
     - :doc:`top_closure`
   * - p7
     - cpe, pins inside the die, clock repeaters, useful skew at the leaves, tile margins
     - GDS, sign-off of slack, electrical and clocks (stopped before drc)
     - -15.0 extracted (sign-off)
     - -30.8 (sign-off)
     - -8.3 at FF (sign-off)
     - 0
     - 0
     - 122,119 design area, 73%
     - :doc:`top_closure`
   * - p7b
     - cpe, p7's route with the ECO of commit 879351a
     - ECO stopped with 209 router markers
     - +2.6 (ECO's extraction)
     - 0
     - -19.6 at FF (ECO's extraction)
     - 0
     - 209
     - as p7, 263 ECO cells
     - :doc:`top_closure`
   * - p8
     - cpe, p7's placement, branch clones, port registers off the useful skew
     - global route (port registers 71 ps after the mean: not routed)
     - -12.1 (probe with the constraints read again)
     - -13.1 (probe)
     - +0.8 at FF (probe)
     - 0
     - not run
     - 30,356 cells
     - :doc:`top_closure`
   * - p9b
     - cpe, p8's placement, port register taps, constraints read at global route, two ECO rounds
     - GDS, whole sign-off (failed record only)
     - +24.7 (sign-off)
     - 0
     - +0.057 at FF (sign-off)
     - 0
     - 0
     - 122,106 design area, 73%
     - :doc:`top_closure`
   * - p9c
     - cpe, as p9b with the branch heads of the late port registers fed anew
     - ECO stopped with 769 router markers
     - +23.8 (ECO's extraction)
     - 0
     - +5.7 at FF (ECO's extraction)
     - 0
     - 769
     - not taken
     - :doc:`top_closure`
   * - p9d
     - cpe, ECO of commits e052d76 and cd32ab4 on p9b's detailed route
     - ECO round 2 stopped in its router
     - +19.8 (round 2's extraction)
     - 0
     - -3.9 at FF (round 2's extraction, before its repair)
     - 0
     - 0 after round 1
     - not taken
     - :doc:`top_closure`
   * - p10
     - cpe, ``make signoff`` from a clean clone (commit 2552cde, its ECO script from cd32ab4)
     - ECO round 1, stopped for p10b
     - +0.32 at global route; +5.7 before the ECO (extracted)
     - 0
     - -8.9 at FF before the ECO (extracted)
     - 0
     - 1 after detailed route
     - not taken
     - :doc:`top_closure`
   * - p10b
     - cpe, ECO round 1 of commit d706bb6 (tile-tree balance) on p10's detailed route
     - ECO round 1 stopped on one router marker at the keep-out
     - +15.0 (ECO's extraction, flow margins counted)
     - 0
     - -2.3 at FF (ECO's extraction, flow margins counted)
     - 0
     - 1 (M2 against the keep-out's obstruction)
     - not taken
     - :doc:`top_closure`
   * - p10c
     - cpe, the top's part of ``make signoff`` after detailed routing, by hand at six threads on p10's detailed route (commit cb8ddf0: keep-out track margins added by the ECO)
     - whole sign-off: SIGNOFF FAIL on electrical (one slew pin, 0.385 ns) and record (p9b's cell area)
     - +21.3 (sign-off)
     - 0
     - +0.554 at FF (sign-off)
     - 0
     - 0 after each ECO round; DRC passes
     - 4,736.2 (sign-off)
     - :doc:`top_closure`
   * - r1
     - both levels, ``make signoff SIGNOFF_ARGS=--record`` from a clean clone (tile at d3d53db to bbb6d72, top at cb8ddf0, ECO at a0d2fa5)
     - SIGNOFF PASS on cpe_tile and cpe; own flat timing fails (hold -15.6 ps at FF into tile 5)
     - +21.3 (sign-off)
     - 0
     - +3.0 at FF (sign-off)
     - 0
     - 0 after detailed route and each ECO round; DRC passes
     - 4,715.4 (sign-off)
     - :doc:`top_closure`
   * - r2
     - both levels, ``make signoff SIGNOFF_ARGS=--record`` from a clean clone at c75d367 (tile stages kept from r1 by their keys; top with the column buffers of e57eaa9)
     - SIGNOFF PASS on cpe_tile and cpe; every own check passes (flat hold at FF +1.5 ps)
     - +20.0 (sign-off)
     - 0
     - +1.04 at FF (sign-off)
     - 0
     - 0 after detailed route and each ECO round; DRC passes
     - 4,562.0 (sign-off)
     - :doc:`top_closure`
   * - r3
     - both levels, ``make signoff`` from a clean checkout of a66b590 into an empty build folder
     - SIGNOFF PASS on cpe_tile and cpe (also with ``--release``); every own check passes; 5 h 44 min
     - +20.0 (sign-off)
     - 0
     - +1.04 at FF (sign-off)
     - 0
     - 0 after detailed route and each ECO round; DRC passes
     - 4,562.0 (sign-off)
     - :doc:`top_closure`
   * - d1
     - both levels, ``make signoff`` from an empty build folder at 1a9bff5 (release 1.0's flow), base of the release 1.1 ECO runs
     - SIGNOFF PASS on cpe_tile and cpe; every own check passes; 7 h 35 min beside other work
     - +20.0 (sign-off)
     - 0
     - +1.04 at FF (sign-off)
     - 0
     - 0; DRC passes
     - 4,562.0 (sign-off)
     - :doc:`release_1_1`
   * - e1
     - cpe_eco1, layout ECO of 7c5a84b on d1's top
     - final; not signed off
     - -85.0 (flow constraints, extracted)
     - not read
     - -10.3 at FF (flow constraints)
     - not read
     - 0 after the ECO's detailed route
     - 152 cells added
     - :doc:`release_1_1`
   * - e2
     - cpe_eco1, layout ECO of d88aaab on d1's top
     - final; sign-off fails structure, equiv, constrained and gate simulation on two loops the script made
     - +13.4 (flow constraints, extracted); slack passes in sign-off
     - not read
     - +0.3 at FF (flow constraints)
     - not read
     - 0 after the ECO's detailed route
     - 162 cells added
     - :doc:`release_1_1`
   * - e3
     - cpe_eco1, layout ECO of 0a57f5f on d1's top
     - final; sign-off passes 30 groups and fails only record (no row of cpe_eco1 in runs/signoff.csv); every own check of make checks-eco1 passes
     - +12.4 (sign-off)
     - 0
     - +0.74 at FF (sign-off)
     - 0
     - 0; DRC passes
     - 4,581.3 (sign-off), 170 cells added
     - :doc:`release_1_1`
   * - r5
     - all three levels, ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder in a clean clone at 2da1089 (release 1.1's release run; stopped once by a session's end and resumed with the same command)
     - SIGNOFF PASS on cpe_tile, cpe and cpe_eco1 (also with ``--release`` on each); every own check passes on both top layouts; about 7 h 10 min
     - +12.4 for 1.1, +20.0 for 1.0 (sign-off)
     - 0
     - +0.74 at FF for 1.1, +1.04 for 1.0 (sign-off)
     - 0
     - 0; DRC passes
     - 4,581.3 for 1.1, 4,562.0 for 1.0 (sign-off)
     - :doc:`release_1_1`
   * - q1
     - probe: r6's tile global-route netlist sixteen times under a planted top, flat timing of commit fa4f9b1 without parasitics
     - shift at FF: 0 unclocked register pins, 2,144 unconstrained endpoints (all behind the probe's open tile inputs), against 83,233 with the old shift handling
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`flat_timing_shift`
   * - q2
     - probe: r6's placed top (scan stitched, before its clock tree) with the rebuilt tile's final netlist, flat timing of commit fa4f9b1 without parasitics
     - func and shift at SS and FF: 0 unclocked register pins and 0 unconstrained endpoints in each; 84,340 untimed endpoints in shift at FF with the old handling
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`flat_timing_shift`
   * - r6
     - release 1.0 and 1.1 layouts, ``make -k -j2 eco1-flow`` in a clean clone at a2e8f5c (flow inputs unchanged to aaad426), from an empty build folder on a new machine, then ``make signoff-top``, ``make signoff-eco1`` and ``make checks-eco1 signoff-views check-lef`` at 032436e
     - tile and both top layouts rebuilt as t5, r2 and r5 (equal figures; both top pictures byte for byte r2's and e3's); SIGNOFF PASS cpe_tile, cpe (30 passed) and cpe_eco1 (31 passed), crossings passing on both tops with the entry for bit 63 alone; ``make check-flat-timing`` and ``check-flat-timing-eco1`` pass in func and shift at SS and FF with the gated registers timed
     - +20.0 for 1.0, +12.4 for 1.1 (sign-off); flat shift at SS +42.1 and +12.4
     - 0
     - +1.04 at FF for 1.0, +0.74 for 1.1 (sign-off); flat at FF +1.5 (1.0, func and shift), +1.2 (1.1 func), +1.5 (1.1 shift)
     - 0 (tile and top)
     - 0; DRC passes; router markers: tile 13,336 to 28, as t5; top 9,258 to 0, as r2; ECO 876, 136, 126, 17, 0
     - 4,562.0 for 1.0, 4,581.3 for 1.1 (sign-off)
     - :doc:`flat_timing_shift`

Release 1.0: how it closed
--------------------------

The state of the project as the release run r2 left it, kept here as history; the README gives the design as it stands. The figures are those of the runs named.

Closed: the specification, interface description and review table; the reference model; the RTL of both levels at full size, frozen at commit 3014494, with no change since; both benches with their figures; mutants and coverage at both levels; the tile through sign-off (SIGNOFF PASS, t5); the top from synthesis to GDS with its ECO stage in ``make signoff``, and a whole sign-off run of p6 in which DRC, LVS, IR drop, power, crossings, clocks, routing, equivalence, gate simulation and the constraints pass; the top's tile clock distribution by hubs and legs, gate clones, port buffers on every scan_out, the keep-out halo and the tile abstract's own DESIGNRULEWIDTH (``runs/top_closure.rst``); the project's own checks on p6's final layout: scan shift through all 18 chains, the four-state reset check, the register file share (19.5%), clock insertion, means and SLVT share, and the floorplan rules pass, each seen to fail on a planted fault; the register-file report, the integration notes, and every hand-off view of both levels from ``make views`` on p6 and t5, with standalone constraints for each level, mode and corner (SS, TT and FF since commit b16896a) that ``make check-handoff-sdc`` times equal to the project's own (12 of 12 on p6 and t5, written to a scratch folder); ``runs/signoff.csv`` from p6's whole run (``--record``), its top rows renewed from p9b; the top's setup, hold, slew and port skew misses of p6 to p8, closed in p9b by port register taps on the register tree, the constraints read again at global route, slew buffers taken from the timer's limit check, and a second ECO round (``runs/top_closure.rst``); on p9b's final layout ``make check-top-final``, ``check-scan-top``, ``check-xcheck-netlist`` and ``check-lef`` pass; CI (10 of 10 on commit c75d367 in a clean clone with an empty HOME, 21 min).

Closed since p9b, each shown on run p10c's final layout (the flow's scripts on p10's detailed route, taken through the rest of ``make signoff`` by hand): the tile and top register clock means (-18.2 ps at SS, +8.6 ps at FF, where p9b read -34.0 at SS), by the ECO's BUFx16f ahead of the tile tree where the extracted SS gap lies below -25 ps (commit d706bb6); flat timing in func and shift at SS and FF (func hold at FF +0.6 ps, p9b -1.7), by the collector's 20 ps hold margin (commit e052d76); the keep-out's router marker (p10: one M2 Metal Spacing marker that 46 route passes and 12 ECO passes kept), by 72 nm track margins beside the obstruction on M1 to M5 (commit cb8ddf0): both ECO rounds of p10c and r1's detailed route ended with no marker, and the floorplan rules pass. The one slew pin of p10c's sign-off (``_30588_/A1``, 0.385 ns at the end of a 240 um net that both ECO rounds buffered beside its driver) is closed by a slew buffer halfway to the loads where every load is over 80 um away (commit a0d2fa5): r1's first ECO round placed three that way, and r1's sign-off passed electrical. Every own check passed on p10c: scan shift through all 18 chains, the four-state checks, the register file share, clocks and SLVT share, the floorplan rules, flat timing and the abstracts' pins.

Closed by the release run r2 (commits e57eaa9 and c75d367): the tile clock distribution's detour. r1's global route took its south-west leg to tiles 4 and 5 by the channel north of them, which cost flat hold at FF into tile 5 (-15.6 ps); a probe showed the detour appears as soon as pin access has run. Each leg buffer now drives a column buffer for each of its two columns, beside the tile edge with the clock pins, so that every tree wire runs straight along a channel or beside a column, and the global-route stage stops where a tile tree load lies on guides over 1.25 times its direct distance and 10 um (``make check-tile-clock-guides``; it fails on r1's global route and on its planted detour). In r2 every tile tree load passed that check, and the whole ``make signoff`` passed: both levels signed off, flat timing met in func and shift at SS and FF, and every other own check, view and standalone constraint file passed: ``make views`` built every hand-off view of both levels from r2's layouts and sign-off parasitics, ``make check-handoff-sdc`` timed all 12 standalone constraint files equal to the project's (``cpe_func.sdc``: setup 20.032 ps at SS; ``cpe_func_fast.sdc``: hold 1.037 ps at FF), and ``doc/integration.rst`` is written by ``make integration-notes TOP_RUN=r2 TILE_RUN=r2`` from r2's build (the tile's layout there is r1's, kept by its stage keys, and equals t5's; its sign-off ran again in r2).
