Flat timing in the shift mode
=============================

The flat timing script (``scripts/flat_timing.tcl``) read ``constraints/cpe_shift.sdc`` as it stands, which holds ``scan_en`` and ``test_mode`` at 1. Every clock gate of the design is an ``ICGx1_ASAP7_75t_R`` with its ``SE`` pin on ``scan_en``, and OpenSTA passes no clock edge through the kit's ICG while ``SE`` is held at 1. So the shift sessions timed no register behind a clock gate, ran no ``check_setup``, and printed ``FLAT PASS shift`` on what remained. The shift figures of releases 1.0 and 1.1 (r2 and r5: hold at FF +5.6 ps) come from that script.

Since commit fa4f9b1 the script frees ``scan_en`` in shift, holds the ``SE`` pins of the scan flops at 1 instead, and leaves out only the clock gates' own ``SE`` checks, since the tester holds ``scan_en`` for the whole shift. The gates then pass the clock. In every mode and corner it runs ``check_setup`` and fails on an unclocked register pin or on an endpoint with no slack at all. Endpoints that ``check_setup`` lists but that a delay bound from an unclocked port reaches are timed, and are counted and printed. A line of ``check_setup`` that the script cannot read fails the run.

Planted cases
-------------

``make check-flat-timing-cases-bad`` (a CI step, and part of ``make checks-bad``) runs the shift mode at both corners on three planted netlists in ``tests/cases/flat_gated``, each a ``cpe`` with all of its ports, 16 empty tiles and one-net SPEF files. The script of commit a2e8f5c passes all three at both corners. The present one fails each, for the planted reason:

=================================================== ======================================== ==============================================================
Planted netlist                                     Script of a2e8f5c, FF                    Present script, FF
=================================================== ======================================== ==============================================================
``cpe_gated_hold``: the chain's tail sits behind a  ``FLAT PASS shift fast``, hold +28.7 ps   hold -84.7 ps into ``last_reg``, ``FLAT FAIL: negative slack``
clock gate and twelve clock buffers
``cpe_unclocked``: a register clocked from a data   ``FLAT PASS shift fast``                 ``FLAT unclocked: stray_reg/CLK``, ``FLAT FAIL``
port
``cpe_unconstrained``: a register whose data input  ``FLAT PASS shift fast``                 ``FLAT unconstrained: stray_reg/D``, ``FLAT FAIL``
nothing drives
=================================================== ======================================== ==============================================================

Probe q1: the real tile
-----------------------

The released layouts were not at hand (see below), so the mended handling was tried on the real tile netlist instead: the netlist of the tile's global route in run r6 (4,660 scan flops and 44 clock gates), sixteen times under the ``cpe_gated_hold`` top, with each tile's ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and ``scan_in`` on the top's ports and its other inputs left open, without parasitics (so each session ends in ``FLAT FAIL: no parasitics``, as it must). Shift at FF, the old handling against the present script::

   old:     FLAT shift fast: 0 unclocked register pins, 83233 unconstrained, 20 timed by a delay bound alone
   present: FLAT NOTE: shift holds SE of 74562 scan flops at 1, scan_en free, SE checks of 705 clock gates left out
   present: FLAT shift fast endpoints: 0 unclocked register pins, 2144 unconstrained, 20 timed by a delay bound alone, 705 clock gate SE pins left out

Under the old handling 83,233 endpoints went untimed. With the present script the 2,144 that remain are, in each tile, the registers behind the probe's open inputs (64 ``write_data``, 63 ``beat``, 4 ``write_word``, ``write``, ``beat_valid`` and ``ack``: 134 a tile), and the planted hold miss at the top shows (-106.6 ps at FF, where the old handling read +1.1 ps). In func at FF the same probe listed those 2,144 and the 101 functional outputs that the probe's top leaves undriven, and nothing else. The probe tells nothing about the released top, whose tile inputs are all driven.

Probe q2: the real top before its clock tree
--------------------------------------------

Later in r6, the same script ran on the top's placed netlist (``3_place.odb``, scan chains stitched, no clock tree yet) with the rebuilt tile's final netlist, in all four sessions, again without parasitics. Its slack figures mean nothing before the clock tree, but its endpoint counts are the design's::

   FLAT NOTE: shift holds SE of 79769 scan flops at 1, scan_en free, SE checks of 728 clock gates left out
   FLAT func slow endpoints: 0 unclocked register pins, 0 unconstrained, 20 timed by a delay bound alone, 0 clock gate SE pins left out
   FLAT func fast endpoints: 0 unclocked register pins, 0 unconstrained, 20 timed by a delay bound alone, 0 clock gate SE pins left out
   FLAT shift slow endpoints: 0 unclocked register pins, 0 unconstrained, 131 timed by a delay bound alone, 728 clock gate SE pins left out
   FLAT shift fast endpoints: 0 unclocked register pins, 0 unconstrained, 131 timed by a delay bound alone, 728 clock gate SE pins left out

The counts agree with the design: 5,209 scan flops at the top and 4,660 in each tile, 24 clock gates at the top and 44 in each tile. The old shift handling on the same netlists left 84,340 endpoints untimed at FF. So the endpoint checks that the script now makes find nothing to fail on in this design's structure, and the shift mode times every register. The slack of the released layouts is still to be read.

Run r6: rebuilding the released layouts
---------------------------------------

The build folder of this machine started empty, so the released layouts of releases 1.0 and 1.1 had to be built again before either check could run on them. Run r6 (``make -k -j2 eco1-flow`` in a clean clone at a2e8f5c, later brought to aaad426, whose flow inputs are the same) started at 17:32 UTC on 29 December. The tile's detailed route took 3 h 23 min (17:52 to 21:15, eight threads, 3 h 13 min of processor time in its first pass alone), about twice t6's 101 minutes on the earlier machine. Its marker counts after each pass were 13,336, 3,874, 3,344, 989, 542, 278, 188, 166, 134, 128, 63, 47 and 28, and t5's record gives the same first and last counts (13,336 and 28). The tile's sign-off on r6's layout (``make signoff-tile``, 22:01 to 22:28) ended ``SIGNOFF PASS cpe_tile: 28 passed`` with ``record`` comparing 17 of 17 figures with ``runs/signoff.csv``, and gives t5's figures exactly (setup +17.599 ps, hold +4.334 ps, 3,963.91 um2, 155,004 um of wire). The top's synthesis, floorplan and placement followed in 13 minutes (21:47 to 22:00), its clock tree by 22:13 and its global route by 22:59.

The working session ended during the top's detailed route. The next resumed the same command at 01:51 on 30 December; the stage keys kept every stage that had passed, and the top's detailed route ran again from its start. Each top stage reproduced r2's record (``top_closure``, run r2):

* detailed route, 01:51 to 03:42: markers after each pass 9,258, 1,101, 616, 24, 2, 1, 1 and 0, as r2;
* ECO round 1 (``reports/5_4_eco.txt``), to 05:01: setup -5.6 ps on 2 endpoints and hold -21.9 ps on 13 before, 60 cells added and 38 resized, 202 nets routed again, 0 markers, as r2;
* ECO round 2 (``reports/5_5_eco.txt``), to 06:22: 5 cells added and 1 resized, 10 nets routed again, 0 markers; after it setup +20.0 ps and hold -2.6 ps on 3 endpoints with the flow margins counted, as r2;
* ``top-final`` passed at 06:31 and ``top-bumps`` at 06:32; the top's abstract views followed. The ECO's netlist stage (``make eco1-netlist``, which needs only the two syntheses) ran beside the detailed route, 01:55 to 01:59.

So r6's top is release 1.0's layout built again, and the checks below ran on it. The func lines of the flat timing equal r2's to the printed digit.

Release 1.0: crossings and flat timing on r6
--------------------------------------------

``signoff run signoff/cpe.toml -j 4 --only crossings,parasitics --out build/signoff/cpe`` on r6's final top, 06:32 to 06:36 (no sign-off, since only two checks ran)::

   PASS  crossings    7 of 7 items passed, 58 s
           note: listed with a reason, and not verified: other/g_tile[*].u_tile.res_data[63], other/scan_in
   PASS  parasitics   3 of 3 items passed, 218 s

So the crossings check passes with the entry narrowed to bit 63, and bits 62 to 0 of each tile's result bus are judged by it. Then ``make check-flat-timing`` (the script of commit fa4f9b1), with the tile's netlist and parasitics from r6's tile sign-off, ended with exit status 0::

   FLAT func slow: worst setup slack 20.0 ps, worst hold slack 23.9 ps
   FLAT func slow endpoints: 0 unclocked register pins, 0 unconstrained, 20 timed by a delay bound alone, 0 clock gate SE pins left out
   FLAT PASS func slow
   FLAT func fast: worst setup slack 200.1 ps, worst hold slack 1.5 ps
   FLAT func fast endpoints: 0 unclocked register pins, 0 unconstrained, 20 timed by a delay bound alone, 0 clock gate SE pins left out
   FLAT PASS func fast
   FLAT NOTE: shift holds SE of 79769 scan flops at 1, scan_en free, SE checks of 738 clock gates left out
   FLAT shift slow: worst setup slack 42.1 ps, worst hold slack 23.9 ps
   FLAT shift slow endpoints: 0 unclocked register pins, 0 unconstrained, 131 timed by a delay bound alone, 738 clock gate SE pins left out
   FLAT PASS shift slow
   FLAT NOTE: shift holds SE of 79769 scan flops at 1, scan_en free, SE checks of 738 clock gates left out
   FLAT shift fast: worst setup slack 474.1 ps, worst hold slack 1.5 ps
   FLAT shift fast endpoints: 0 unclocked register pins, 0 unconstrained, 131 timed by a delay bound alone, 738 clock gate SE pins left out
   FLAT PASS shift fast

With the gated registers timed, shift hold at FF is +1.5 ps (the earlier script read +5.6 ps on the registers outside the gates), the same figure as func at FF, and shift setup at SS is +42.1 ps as before. Release 1.0 therefore meets flat timing in func and shift at SS and FF, and no ECO is needed for it. The 738 gate SE checks left out are 10 more than probe q2's 728, which ran before the clock tree and its gate clones.

Release 1.0: the whole sign-off on r6
-------------------------------------

``make signoff-top`` (``signoff run signoff/cpe.toml``, eight jobs) on r6's released top, 14:22 to 15:45 on 30 December beside the ECO's layout stage, ended::

   PASS  slack        36 of 36 items passed, 248 s
   PASS  crossings    7 of 7 items passed, 249 s
           note: listed with a reason, and not verified: other/g_tile[*].u_tile.res_data[63], other/scan_in
   PASS  lvs          7 of 7 items passed, 1148 s
   PASS  drc          3 of 3 items passed, 4978 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.020032 hold_slack_ns=0.001037 timed_endpoints=26088 exceptions=26 excepted_endpoints=2096 ...
   SIGNOFF PASS cpe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal r2's: setup +20.032 ps at SS, hold +1.037 ps at FF, 4,561.97 um2 of cells, 623,056 um of wire, 148.95 mW (``report.json``); ``record`` compared 18 of 18 with ``runs/signoff.csv``. The picture that ``make top-routed-image`` draws from r6's GDS is byte for byte r2's (``cpe_routed_r2.png``).

Release 1.1 on r6
-----------------

The previous working session ended during the ECO's detailed route. The next resumed ``make -k -j2 eco1-flow`` in the same clone at 14:21 on 30 December; the stage keys kept every stage that had passed, and ``eco1-layout`` ran again from its start, at six threads beside the sign-off above, to 16:01. Its report (``reports/5_eco1.txt``) equals r5's line for line in its figures::

   setup WNS at slow 12.4 ps, hold WNS at fast 0.3 ps (flow constraints, extracted)
   chain 16: 5125 flops before, 5142 after
   cells added 170, moved 0, removed 0; hold buffers 21
   nets routed again 227 (0 without pin access), router markers 0
   step times (s): released_timing 33 patch 16 clock 175 scan 1 placement 5 repair 100 global_route 3 detailed_route 5595 fill 7 extraction 59

The detailed route took 5,595 s (r5: 2,005 s, also at six threads beside the top's sign-off; the difference was not traced); its markers after each pass were 876, 136, 126, 17 and 0. ``eco1-final`` ended at 16:08 and ``eco1-abstract-views`` at 16:09. The picture that ``make eco1-image`` draws from the GDS is byte for byte e3's (``cpe_eco1_routed_e3.png``), as r5's was.

``make signoff-eco1`` (``signoff run signoff/cpe_eco1.toml``, eight jobs), 16:09 to 17:17::

   PASS  slack        36 of 36 items passed, 125 s
   PASS  crossings    7 of 7 items passed, 132 s
           note: listed with a reason, and not verified: other/g_tile[*].u_tile.res_data[63], other/scan_in
   PASS  frozen       3 of 3 items passed, 161 s
   PASS  drc          3 of 3 items passed, 4020 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.012383 hold_slack_ns=0.000743 timed_endpoints=26156 exceptions=26 excepted_endpoints=2096 ...
   SIGNOFF PASS cpe_eco1: 31 passed; not applicable: antenna, rebuilt, faults

So the crossings check passes on release 1.1's layout with the entry narrowed to bit 63, and every sign-off figure equals r5's (setup +12.383 ps at SS, hold +0.743 ps at FF, 4,581.34 um2, 626,133 um of wire, 148.97 mW in ``report.json``).

Then ``make -k -j4 checks-eco1 signoff-views check-lef``, 17:17 to 17:46, exit status 0. Flat timing (``make check-flat-timing-eco1``, the script of commit fa4f9b1, with the tile's netlist and parasitics from r6's tile sign-off)::

   FLAT func slow: worst setup slack 12.4 ps, worst hold slack 23.9 ps
   FLAT func slow endpoints: 0 unclocked register pins, 0 unconstrained, 20 timed by a delay bound alone, 0 clock gate SE pins left out
   FLAT PASS func slow
   FLAT NOTE: shift holds SE of 79786 scan flops at 1, scan_en free, SE checks of 738 clock gates left out
   FLAT shift slow: worst setup slack 12.4 ps, worst hold slack 23.9 ps
   FLAT shift slow endpoints: 0 unclocked register pins, 0 unconstrained, 131 timed by a delay bound alone, 738 clock gate SE pins left out
   FLAT PASS shift slow
   FLAT func fast: worst setup slack 204.3 ps, worst hold slack 1.2 ps
   FLAT func fast endpoints: 0 unclocked register pins, 0 unconstrained, 20 timed by a delay bound alone, 0 clock gate SE pins left out
   FLAT PASS func fast
   FLAT NOTE: shift holds SE of 79786 scan flops at 1, scan_en free, SE checks of 738 clock gates left out
   FLAT shift fast: worst setup slack 460.9 ps, worst hold slack 1.5 ps
   FLAT shift fast endpoints: 0 unclocked register pins, 0 unconstrained, 131 timed by a delay bound alone, 738 clock gate SE pins left out
   FLAT PASS shift fast

Release 1.1 therefore meets flat timing in func and shift at SS and FF. The func lines equal r5's. With the gated registers timed, shift hold at FF is +1.5 ps (r5's script read +5.6 ps without them) and shift hold at SS +23.9 ps (r5: +27.9 ps); shift setup at SS is the read return's +12.4 ps, as before. The 79,786 scan flops are release 1.0's 79,769 and the ECO's 17. In the same command, scan shift through all 18 chains (chain 16 of 5,142 flops), the four-state check, clocks (tile against top register means -13.2 ps at SS, +5.5 ps at FF), the floorplan rules, the 18 hand-off views of release 1.1, its 12 standalone constraint files (``cpe_func.sdc``: setup 12.383 ps at SS; ``cpe_func_fast.sdc``: hold 0.743 ps at FF) and both abstracts passed.

``doc/integration.rst`` is written from r6's build (``make integration-notes TOP_RUN=r6 TILE_RUN=r6 ECO_RUN=r6``); against r5's notes only the run names and the flat timing lines change.

What was not run on r6
----------------------

* ``make signoff`` as one command, and ``signoff run --release`` or ``--record``: r6 ran the stages, the two top sign-offs and the own checks as separate ``make`` targets in one clean clone.
* The release 1.1 bench on r6's ECO netlist (``make eco1-bench-netlist``) and release 1.0's views (``make views-1.0``); r5 ran both on layouts that r6's figures and pictures equal.
