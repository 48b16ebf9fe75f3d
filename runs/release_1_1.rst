Release 1.1: the BYPASSED counter as a functional ECO
=====================================================

Release 1.1 adds the read-only register ``BYPASSED`` (specification, section "Release 1.1") to the released top layout of release 1.0 by a functional ECO. The frozen RTL, bench and flow stay as released; ``eco/rtl.patch`` and ``eco/tb.patch`` are applied to copies under ``build/cpe_eco1/`` (``make eco1-src``), the patched RTL goes through the released top synthesis (``make eco1-synth``), the netlist patch is cut from it (``make eco1-netlist``), and ``flow/scripts/eco1_layout.tcl`` applies that patch to the released ``build/cpe/6_final.odb`` (``make eco1-layout``), before the released flow's finish and GDS steps (``make eco1-final``).

Function and bench
------------------

On the patched RTL the release 1.1 bench (``designs/cpe_eco1.json``, with the runs ``bypass_timing`` and ``bypass_count``) passed 11 of 11 runs in 36.3 s together, with the throughput and latency figures of release 1.0 (799.0 clusters per 1000 cycles, 112 cycles); mutants were killed 30 of 30 and 20 of 20 in control logic (one more equivalent), and coverage read 100% of lines and 99.35% of branches. These come from ``signoff run signoff/cpe_eco1.toml --only lock,design,bench,coverage,mutants`` on a working copy at commit e71f368; the saturation run (``make eco1-bench-saturation``, 13 s) passes outside the sign-off bench.

Netlist patch
-------------

``make eco1-netlist`` cut 147 cells from the patched synthesis: 17 new registers (``u_collector.word_bypassed`` and the 16 bits of ``u_registers.bypassed_count``), 68 cells of their fan-in cones, and 62 cells of a read select that sits in front of the 17 response registers of the APB bridge (``u_bridge.response_data[15:0]`` and ``u_bridge.response_error``), whose D pins are rewired to it; no released cell is removed. Taking the patched synthesis' fan-in cones of those 17 registers instead would have replaced 620 cells. The released netlist with the patch compares equal to the patched synthesis on all 13,183 signals (``flow/scripts/eco1_equiv.tcl``).

Base build d1
-------------

The ECO runs below start from d1, a ``make signoff`` from an empty build folder at commit 1a9bff5 (release 1.0's flow with the ECO level's limits added), which ran beside other work for 7 h 35 min and ended ``signoff levels: exit 0; own checks and views: exit 0``, with ``SIGNOFF PASS cpe_tile: 28 passed`` and ``SIGNOFF PASS cpe: 30 passed; not applicable: frozen, antenna, rebuilt, faults``. Its top figures equal r2's and r3's (setup +20.032 ps at SS, hold +1.037 ps at FF, shift +42.148 and +1.472 ps, IR drop 1.515%, 148.95 mW, 4,561.97 um2 of cells, 623,056 um of wire).

ECO run e1
----------

e1 ran ``make eco1-layout`` and ``make eco1-final`` with the ECO script of commit 7c5a84b on d1's released top, at six threads. It reached the end without error:

- two clock leaves of their own, ``eco1_clock_leaf_0`` (BUFx12, the event register, on ``clknet_5_26__leaf_clk_regs``) and ``eco1_clock_leaf_1`` (BUFx12, the counter, on ``clknet_5_13__leaf_clk_regs``), within 0.6 ps of their sibling leaves' sinks at SS by the estimate;
- chain 16 from 5,125 to 5,142 flops; no released cell moved; 3 hold buffers;
- 189 nets routed again (37 of them with released wires), 0 router markers; the detailed route took 3,373 s, the whole stage about 70 minutes;
- cells: 152 logic and clock cells added, 251 fill cells placed again.

Its own extracted figures on the flow's constraints, which carry the flow's margins, read setup -85.0 ps at SS and hold -10.3 ps at FF, against +14.3 ps and -3.5 ps estimated before routing. The worst setup path ends at ``u_bridge.response_error``: its released driver ``_38760_`` (AOI21x1) and the register lie within 2 um of each other near the die's south edge (y = 5.7 um), but the read select ``eco1_select_106`` had been placed at the mean of its neighbours, 61 um north, towards the counter; the AOI21x1 then drove 13.2 fF with a 216 ps slew (109 ps), and the select another 10.5 fF (64 ps). The worst hold path runs from ``u_collector.word_data[44]`` on the word gate's branch into the new event register, -11.5 ps. Both had been estimated wrongly before routing for one reason: the script read the released SPEF after estimating, and the SPEF gave the rewired nets (and the clock branches that gained a leaf) their released wires, which no longer reach the new pins. e1's result was not signed off.

Changes for e2 (``flow/scripts/eco1_layout.tcl``):

- a new cell that drives a rewired released pin goes beside that pin's register, so that the released path gains only the select gate and a short wire;
- released nets whose pins the ECO changes are left out of the SPEF copy that the script reads (``flow/scripts/spef_without_nets.py``, ``make eco1-spef-check``), so that they keep their estimates;
- the hold margin for the ECO's own fixes rose from 5 to 10 ps, against the estimate's error;
- an endpoint whose setup slack at SS falls below zero and below its released figure gets ``repair_timing`` with every released cell dont_touch, and the script lists such endpoints before and after.

A probe of that script (stopped after its repair step, before routing) read setup +14.5 ps on the worst path group (``u_bridge.response_data[12]``, a path delay constraint) and hold -3.5 ps on released ingress registers under the flow's margins, as before the ECO; no endpoint lost setup below zero.

ECO run e2
----------

e2 ran the script of commit d88aaab (the changes above) on d1's released top, at six threads, in 1 h 10 min with the final stage. Its own figures:

- setup +13.4 ps at SS and hold +0.3 ps at FF on the flow's constraints, extracted (e1: -85.0 and -10.3 ps), with the flow's margins counted (20 ps at setup and hold into the tiles, 20 ps at hold into the collector's capture registers);
- 13 hold buffers ahead of 12 pins, 3 of them on new registers' D and SI pins and the rest on released scan inputs and one tile input whose estimated hold fell under 10 ps; no endpoint lost setup below zero, so ``repair_timing`` was not called;
- leaves: ``eco1_clock_leaf_0`` (BUFx12, on ``clknet_5_26__leaf_clk_regs``) puts the event register at 560.0 ps at SS and 317.6 ps at FF, with its 201 sibling sinks at 559.0 and 315.6 ps (553.7 and 312.9 ps before the ECO); ``eco1_clock_leaf_1`` (BUFx10, on ``clknet_5_15__leaf_clk_regs``) puts the counter at 581.9 and 332.7 ps, with its 142 sibling sinks at 579.4 and 331.8 ps (570.4 and 326.0 ps before). The new leaf loads its branch, which moves the siblings' sinks later by up to 9.0 ps at SS;
- chain 16 from 5,125 to 5,142 flops, entered ahead of ``u_registers.drop_count[21]``;
- 162 logic and clock cells added, no released cell moved or removed; 209 nets routed again, 47 of them with released wires, 0 router markers; detailed route 2,945 s.

``signoff run signoff/cpe_eco1.toml`` on e2 (in a scratch checkout whose build folder holds d1's tile and top and e2's ECO) passed lock, size, design, parasitics, electrical, slack (36 of 36), corners, placement, crossings, frozen (pins, outline and placement unchanged), grid, bench, clocks, sdc, exceptions and macros, and failed structure, equiv, constrained and gatesim on one fault of the script: two of the patch's own buffers (``eco1_cone_21343`` on ``u_collector.word_valid`` and ``eco1_cone_26972`` on ``u_reset.logic_reset_n``) had their input moved onto their own output. The step that lets a new pin take the nearest net of a released buffer tree counted the new buffer itself as part of that tree. The equivalence check then found the 17 new registers' next states different, and the gate simulation read ``BYPASSED`` far off in every bench run that counts. The script now follows no new cell when it walks a buffer tree, and stops (FLW-1043) if any new cell reads its own output.

ECO run e3
----------

e3 ran the script of commit 0a57f5f on d1's released top, at six threads: 1 h 3 min for the layout stage (detailed route 3,416 s, on a machine shared with other runs) and a few minutes for the final stage. No new cell reads its own output now; 22 pins of new cells moved to the nearest net of a released buffer tree (23 in e2, one of them the loop).

.. image:: cpe_eco1_routed_e3.png
   :width: 640
   :alt: routed top of ECO run e3 with the ECO's new cells ringed in red: the read selects beside the bridge's response registers at the south of the spine, the counter north of the SRAMs, the event register beside the collector

Its own figures: setup +12.4 ps at SS and hold +0.3 ps at FF on the flow's constraints, extracted; 170 logic and clock cells added (the patch's 147, two clock leaves and 21 hold buffers ahead of 20 pins), no released cell moved, resized or removed, fill taken out and placed again (153,776 cells before, 153,784 after); 227 nets routed again, 57 of them with released wires, 0 router markers; chain 16 from 5,125 to 5,142 flops. The leaves: ``eco1_clock_leaf_0`` (BUFx12, on ``clknet_5_26__leaf_clk_regs``) puts the event register at 559.4 ps at SS and 317.3 ps at FF, its 201 sibling sinks at 558.1 and 315.0 ps (553.7 and 312.9 ps before); ``eco1_clock_leaf_1`` (BUFx5, on ``clknet_5_13__leaf_clk_regs``) puts the counter at 588.4 and 333.6 ps, its 152 sibling sinks at 585.0 and 334.7 ps (578.2 and 330.7 ps before).

The own checks on e3's layout (``make checks-eco1`` in the scratch checkout, with sign-off's parasitics of e3) all passed:

::

   SCAN netlist chain 16 length 5142 polarity non-inverting
   SCAN bench chain 16 length 5142 polarity non-inverting
   SCAN PASS
   XCHECK PASS
   FLAT func slow: worst setup slack 12.4 ps, worst hold slack 23.9 ps
   FLAT shift slow: worst setup slack 12.4 ps, worst hold slack 27.9 ps
   FLAT func fast: worst setup slack 204.3 ps, worst hold slack 1.2 ps
   FLAT shift fast: worst setup slack 460.9 ps, worst hold slack 5.6 ps
   CLOCKS PASS mean_gap: tile registers 568.4 ps against the top's 581.5 ps, -13.2 ps (at most 30 ps either way)
   CLOCKS PASS mean_gap: tile registers 386.6 ps against the top's 381.1 ps, +5.5 ps (at most 30 ps either way)
   PASS chain 16                     5142 flops, ends at scan_out[16] after u_loader.g_row\[1\].row_addr\[1\]$_DFF_P_
   PASS chains hold every scan flop  5226 of 5226

with every floorplan rule of ``check_top_floorplan.tcl`` on the ECO's database (keep-out, pins, layers). Against d1 (release 1.0), the top's register tree reads 7.4 ps later at SS on average (574.1 to 581.5 ps; min 501.8 to 511.9, max 673.7 to 680.9) and 5.2 ps later at FF. Sign-off's SS extraction of the two layouts differs on 460 nets where the ECO routed 227: the detailed router also rerouted released nets beside the changed ones, among them ``net11469`` of the ``clk`` trunk ahead of the register tree's root (11.7 to 15.9 fF), ``delaynet_5_clk`` and ``delaynet_6_clk``. That is the common shift of the tree; the script keeps no released wire fixed, and the router moves what it needs to clear its markers.

The worst setup path at SS is now the read return, a ``set_max_delay`` path from ``u_bridge.access_address[0]`` (on ``pclk``) through the released read multiplexer and the read select ``eco1_select_067`` (AO21x2, 30 ps) to ``u_bridge.response_data[12]``: +12.4 ps in sign-off's report, where d1 read +42.1 ps on the same path (d1's worst, +20.0 ps, lies elsewhere). The select is the one gate that the ECO puts on each of the 17 released read paths.

``make eco1-bench-netlist`` on e3's final netlist (``build/cpe_eco1/6_final.v``) passed its three runs: ``bypass_timing`` (E1's back-to-back words and pauses, E3's reads around a word's entry), ``bypass_count`` and ``bypass_saturation`` (23.0 s).

``signoff run signoff/cpe_eco1.toml`` on e3 (scratch checkout, build folder with d1's tile and top and e3's ECO; 56 minutes, most of it DRC) ended::

   PASS  drc          3 of 3 items passed, 3112 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cpe_eco1: run once with --record, and commit it
   SIGNOFF FAIL cpe_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Every group but ``record`` passed, among them structure, equiv and rtl (the final netlist against the patched synthesis and the patched RTL), gatesim (22 of 22), frozen (pins, outline and placement of the released database unchanged), slack, clocks, electrical, routing, lvs, ir and drc. ``record`` has no row of ``cpe_eco1`` to compare with until a run with ``--record`` writes one; that is the release run's. e3 is therefore not signed off.

Release 1.0 (d1) against release 1.1 (e3), from sign-off's reports unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (d1)
     - 1.1 (e3)
   * - Placed top cells (sign-off)
     - 31,631
     - 31,801
   * - Top cell area (sign-off)
     - 4,561.97 um2
     - 4,581.34 um2
   * - Setup at SS, func and shift
     - +20.032 and +42.148 ps
     - +12.383 and +12.383 ps
   * - Hold at FF, func and shift
     - +1.037 and +1.472 ps
     - +0.743 and +1.456 ps
   * - Flat timing (own check): func setup at SS, hold at FF
     - +20.0 and +1.5 ps
     - +12.4 and +1.2 ps
   * - Chain 16
     - 5,125 flops
     - 5,142 flops
   * - Cells added, resized, removed, moved (sign-off's frozen figures)
     - 
     - 170, 0, 0, 0 (goals: added at most 300, moved 0)
   * - Nets routed again
     - 
     - 227 by the script; sign-off counts 291 (goal at most 500)
   * - Wire length
     - 623,056 um
     - 626,133 um
   * - IR drop, power at TT
     - 1.515%, 148.95 mW
     - 1.515%, 148.97 mW
   * - Stage time
     - release 1.0's top ECO rounds in r2: 26 and 27 minutes in the router
     - layout ECO 1 h 3 min, 57 minutes of it in detailed route, at six threads on a shared machine

The ECO's stage time is no better than a whole-die ECO round of release 1.0: the detailed router works on the whole die however few nets it routes anew.

Hand-off views
--------------

In the same scratch checkout, ``make views`` (release 1.1: the ECO's top views written by ``make eco1-abstract-views``, one OpenROAD session a corner, with e3's sign-off parasitics and d1's tile) and ``make check-handoff-sdc`` passed: all 12 standalone constraint files time as the project's own (``cpe_func.sdc``: setup 12.383 ps at SS; ``cpe_func_fast.sdc``: hold 0.743 ps at FF), and ``make check-lef`` passed on both abstracts. ``make check-view-headers`` passed on 30 views once the copy was told that d1's checkout, where the tile's views had been written, is a build folder too (``HANDOFF_BUILD_PATHS``); before that it failed on the nine absolute paths in the tile's Liberty headers, as it must. ``make views-1.0`` and ``make check-handoff-sdc-1.0`` on d1's layouts passed the same way (12 of 12; ``cpe_func.sdc``: setup 20.032 ps, ``cpe_func_fast.sdc``: hold 1.037 ps). ``make integration-notes TOP_RUN=d1 TILE_RUN=d1 ECO_RUN=e3`` wrote release 1.1's notes from that build (not committed: release 1.1 is not declared).

Release run r5
--------------

r5 is the release run of release 1.1: ``make signoff SIGNOFF_ARGS=--record`` in a clean clone at commit 2da1089 (whose flow and ECO scripts are e3's), from an empty build folder, on the 15-core machine. It started at 16:25 UTC. The end of a working session stopped it in the top's first ECO round, after the tile flow, the tile's sign-off and the top from synthesis through detailed route had passed (the route stage ended at 20:34). The same command, in the same clone, resumed it at 21:18: the stages that had passed were kept by their keys (``stage top-route: inputs unchanged since it passed``), the first ECO round ran again from its start, and the run ended at 00:19 the next day with::

   signoff levels: exit 0; own checks and views: exit 0
   make signoff exit 0

In all about 4 h 10 min before the stop and 3 h 1 min after the resume. The three sign-off runs of ``make signoff`` ended (with ``--record``, so that ``record`` writes the figures and compares nothing):

::

   PASS  drc          3 of 3 items passed, 972 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 2337 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  frozen       3 of 3 items passed, 98 s
   PASS  gatesim      22 of 22 items passed, 435 s
   PASS  drc          3 of 3 items passed, 2534 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpe_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

``runs/signoff.csv`` is r5's: its rows of ``cpe_tile`` and ``cpe`` equal those it held before (r2's), and the 16 rows of ``cpe_eco1`` are new. Then, on the same build and each in a folder of its own (``--out``), ``signoff run --release`` on each level, which compares with those rows:

::

   SIGNOFF PASS cpe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cpe_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Every own check of ``make signoff`` passed on both top layouts: on release 1.0's top, scan shift through all 18 chains (chain 16: 5,125 flops), the four-state check, flat timing (func at SS setup +20.0 ps, at FF hold +1.5 ps; shift at SS +42.1 ps, at FF hold +5.6 ps), clocks (means -5.7 ps at SS, +10.8 ps at FF; tile clock pins spread 23.0 ps at SS), the floorplan rules and the register file's share (19.5%); on the ECO's, ``make checks-eco1``:

::

   SCAN netlist chain 16 length 5142 polarity non-inverting
   SCAN bench chain 16 length 5142 polarity non-inverting
   SCAN PASS
   XCHECK PASS
   FLAT func slow: worst setup slack 12.4 ps, worst hold slack 23.9 ps
   FLAT shift slow: worst setup slack 12.4 ps, worst hold slack 27.9 ps
   FLAT func fast: worst setup slack 204.3 ps, worst hold slack 1.2 ps
   FLAT shift fast: worst setup slack 460.9 ps, worst hold slack 5.6 ps
   CLOCKS PASS mean_gap: tile registers 568.4 ps against the top's 581.5 ps, -13.2 ps (at most 30 ps either way)
   CLOCKS PASS mean_gap: tile registers 386.6 ps against the top's 381.1 ps, +5.5 ps (at most 30 ps either way)
   PASS chain 16                     5142 flops, ends at scan_out[16] after u_loader.g_row\[1\].row_addr\[1\]$_DFF_P_
   PASS chains hold every scan flop  5226 of 5226

The shift lines of both layouts come from the flat timing script before commit fa4f9b1, which timed no register behind a clock gate in shift (``flat_timing_shift``); the present script has not run on r5's layouts. Run r6 built both layouts again with r5's figures, and there the present script passes in func and shift at SS and FF on each, with shift hold at FF +1.5 ps on release 1.0's and on release 1.1's layout (``flat_timing_shift``).

The views of release 1.1 (``make views``: 18 views in ``build/views``, no header line with a folder of the machine), the 12 standalone constraint files (``cpe_func.sdc``: setup 12.383 ps at SS; ``cpe_func_fast.sdc``: hold 0.743 ps at FF, each as with the project's constraints) and both abstracts (``make check-lef``) passed in the same run.

r5 reproduces the runs it was built to repeat. The tile's figures are t5's (setup +17.599 ps, hold +4.334 ps, 24,850 cells), the top's are r2's and d1's (setup +20.032 ps at SS, hold +1.037 ps at FF, shift +42.148 and +1.472 ps, 4,561.97 um2, 623,056 um of wire, 148.95 mW), and its final top netlist is byte for byte d1's. The ECO stage reported ``ECO: setup 12.4 ps, hold 0.3 ps, 170 cells added, 227 nets routed again, 0 markers``, and its netlist, DEF and cell report are byte for byte e3's, as is the picture that ``make eco1-image`` draws from its GDS (the picture of e3 above), so the figures and the before-and-after table of e3 are r5's too, and ``make eco1-bench-netlist`` passed its three runs on r5's final netlist as on e3's (``bypass_timing``, ``bypass_count``, ``bypass_saturation``); sign-off's ``cpe_eco1`` figures equal e3's (setup +12.383 ps at SS, hold +0.743 ps at FF, 4,581.34 um2, 626,133 um of wire, 148.97 mW; cells added 170, moved 0, nets routed again 291).

Stage times in r5, from the keys' time stamps: the layout ECO (``make eco1-layout``) took 38 min 41 s, 33 min 25 s of it in detailed route, at six threads beside the top's sign-off (e3: 1 h 3 min beside other runs); release 1.0's top ECO rounds took 36 and 28 minutes as stages in the same run. ``make eco1-final`` took 4 min 50 s. The ECO is therefore about as long as one of release 1.0's ECO rounds, not shorter.

After the run, in the same clone, ``make views-1.0 check-handoff-sdc-1.0 check-view-headers-1.0`` built release 1.0's views from r5's released top (18 views), timed its 12 standalone constraint files as the project's own (``cpe_func.sdc``: setup 20.032 ps at SS; ``cpe_func_fast.sdc``: hold 1.037 ps at FF) and found no absolute path in the headers of 30 views.

``doc/integration.rst`` was written from r5's build by ``scripts/integration_notes.py`` (``--top-run r5 --tile-run r5 --eco-run r5``), and is now written from r6's, whose figures equal r5's but for the flat timing lines of the shift mode (``flat_timing_shift``).
