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
