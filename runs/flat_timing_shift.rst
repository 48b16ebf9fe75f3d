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

The build folder of this machine started empty, so the released layouts of releases 1.0 and 1.1 had to be built again before either check could run on them. Run r6 (``make -k -j2 eco1-flow`` in a clean clone at a2e8f5c, later brought to aaad426, whose flow inputs are the same) started at 17:32 UTC. The tile's detailed route took 3 h 23 min (17:52 to 21:15, eight threads, 3 h 13 min of processor time in its first pass alone), about twice t6's 101 minutes on the earlier machine. Its marker counts after each pass were 13,336, 3,874, 3,344, 989, 542, 278, 188, 166, 134, 128, 63, 47 and 28, and t5's record gives the same first and last counts (13,336 and 28), so the tile is being rebuilt as released, only more slowly. The tile's sign-off on r6's layout (``make signoff-tile``, 22:01 to 22:28) ended ``SIGNOFF PASS cpe_tile: 28 passed`` with ``record`` comparing 17 of 17 figures with ``runs/signoff.csv``, and gives t5's figures exactly (setup +17.599 ps, hold +4.334 ps, 3,963.91 um2, 155,004 um of wire). The top's synthesis, floorplan and placement followed in 13 minutes (21:47 to 22:00), its clock tree by 22:13 and its global route by 22:59, and its detailed route was in its third pass (1,101 markers after the second) at 00:42, when the working session had under an hour left. So neither ``make check-flat-timing`` nor ``make check-flat-timing-eco1`` nor sign-off's crossings check has run on a released layout with the present script and the narrowed crossing entry.

What was not run
----------------

* The mended flat timing on the released layouts of release 1.0 and release 1.1, in any mode or corner.
* Sign-off's crossings check on either release with the entry for ``g_tile[*].u_tile.res_data[63]``.
* The present script on any real netlist with parasitics: q1 and q2 ran without.
