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
