Top closure
===========

Run p6 took the frozen RTL (commit 3014494) from synthesis to GDS again, on the tile views of run t5, with the flow of commit fcabb9c and the ECO stage of commit ceaaadc, at four threads (eight for detailed routing and the ECO). Each change answers a miss of run p5's sign-off. Run p6a is p6 before its ECO, judged by ``signoff run --only slack,clocks,electrical``; p6 is the same layout after the ECO, judged by a whole sign-off run, and with the pending rows brought up to date, ``signoff run --only clocks,routing,slack,electrical`` on it ends ``SIGNOFF PARTIAL cpe (not signed off): 2 passed; open: slack, electrical``. Run p6c repeats the ECO on p6's routed database with a higher sizing aim and stronger SRAM clock gates.

.. image:: cpe_routed.png
   :width: 640
   :alt: routed top of run p6: tiles outlined, keep-out hatched, top routing by layer

Tile clock distribution
-----------------------

In p5 one buffer for each tile row stood on the spine's center line and drove the four clock pins of its row, up to 200 um away, and row 2's buffer was moved south of the keep-out. Tiles 8 and 11 then saw the clock about 180 ps after the others. In p6 the post-tree hook builds the distribution as the clock plan draws it: a trunk up the spine to the channel between rows 1 and 2, a hub in the channel between rows 0 and 1 and one between rows 2 and 3, and in each hub's channel a west and an east leg buffer halfway between the clock pins of its two columns. Every tile pin is four buffers below the port, every leg is half a column pitch across and half a row pitch up or down, and no buffer falls into the keep-out. The flow's log gives::

   [INFO FLW-0956] Tile tree: trunk at x 218.94 um, hubs at y 96.97 and 289.93 um

On the placement estimate the sixteen pins lay within 3.6 ps of each other at FF. Extracted (``make check-clocks-top`` on p6, sign-off's SPEF), they spread over 40 ps:

.. list-table:: Tile clock pin arrival, run p6, latest rising edge with the 5% late derate (ps)
   :header-rows: 1

   * - Tile
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - SS
     - 333.0
     - 357.6
     - 323.8
     - 318.5
     - 325.3
     - 356.8
     - 317.4
     - 327.9
     - 322.7
     - 337.9
     - 351.3
     - 336.4
     - 322.1
     - 338.0
     - 341.3
     - 336.8
   * - FF
     - 251.7
     - 275.7
     - 240.9
     - 235.7
     - 243.6
     - 274.9
     - 234.3
     - 245.2
     - 239.5
     - 254.3
     - 270.7
     - 255.4
     - 238.8
     - 254.4
     - 260.5
     - 256.1

The spread is 40.2 ps at SS and 41.5 ps at FF (p5: 202.6 ps at FF), against an aim of 20 ps. The late pins are those of tiles 1, 5 and 10, each on the spine side of its leg: the router's tree of each leg net is not the symmetric one that the placement estimate assumes, so the spine-side branches carry more wire. Matched legs need a routed H-shape (a non-default rule and guides drawn for the legs), which was not tried.

The tree stage trims the register tree against the tile registers at SS only. Before the ECO the tile registers' mean came 1.7 ps before the top's at SS and 30.6 ps after it at FF, because the legs' wire delay hardly shrinks at FF. The ECO puts a BUFx16f ahead of the register tree (17.5 ps at SS, 10.8 ps at FF, chosen by timing each candidate at both corners on p6a), and the project's clock check then passes at both corners:

.. list-table:: Tile and top register clock means, ``make check-clocks-top`` (bar 30 ps either way)
   :header-rows: 1

   * - Run
     - SS gap (ps)
     - FF gap (ps)
   * - p5
     - -8.1 (tiles 8 and 11 at +150.7)
     - fails (-32.1 ps at SS on the mean)
   * - p6a
     - -1.7
     - +30.6
   * - p6
     - -20.8
     - +18.8

Clock slew below the gates
--------------------------

In p5 the ingress head registers lay partly beside their FIFO entries in a column channel and partly beside the distributor in the spine, 100 um apart, under one gate, and 32 of them saw 166.6 ps of clock slew at TT. The pre-tree hook now clones each gate whose registers spread over 60 um, by position: six clones, for the two ingress head gates, three loader row gates and the loader's bus gate. Clock nets route on M4 to M7, as the tree's estimate assumes, and the tree buffers every 60 um of wire (``CTS_BUF_DISTANCE``). Sign-off's clocks group passes in p6a and p6, with all 16 items (p5: 4 failed).

Leaf buffer inputs still break the 0.32 ns data slew limit at TT and FF (7 pins, worst 0.364 ns at TT on ``clkbuf_leaf_36_clk_regs/A``, p5: 13 pins at 0.384 ns). These nets are the tree's fifth level, 100 to 145 um long, from the spine to registers in the channels. ``CTS_BUF_DISTANCE`` does not reach the last level above the leaves, and repair_design leaves clock nets alone.

Setup
-----

Global route ended with the flow's repair at +0.2 ps, and detailed routing lost 35 ps, as in p5. The worst paths (57 endpoints at SS in p6a, -35.3 ps) run from the distributor's ``reserved`` through the late pop to the ingress head registers, whose clock arrives about 70 ps before the distributor's: the head gate's subtree is shallower than the free register tree. Delaying the gate was ruled out, since the paths out of the head registers keep only 16.2 ps.

The ECO stage sizes for setup on the extracted wires before anything else. repair_design estimates every wire afresh and made -35.3 ps extracted look like -1.3 ps estimated, and buffering moves need global routes that a routed database lacks (RSZ-0074), so the sizing uses threshold swaps, sizing up and pin swaps only. A resized cell's nets are estimated again, so the repair's own figure runs ahead of the extraction (+3.4 ps claimed, -6.1 ps extracted). Run p6c aims the sizing 20 ps above zero.

Hold, data slew and scan ports
------------------------------

The tree stage inserted 1,641 hold buffers and global route 1,659 more, at the flow's 10 ps margin. Hold after routing was -3.9 ps at FF on 4 endpoints (p5: -56.2 ps on 200), and the ECO's hold repair (52 buffers) took it to +7.7 ps. Slew repair at placement and global route aims at 80% of the limit (``SLEW_MARGIN``), and no data pin breaks the limit any more (p5: 89 pins at SS). The four SRAM clock gates still drive their SRAM clock pins with 0.38 to 0.39 ns of slew at SS from an ICGx1 across about 45 um; p6c gives them the x4 drive.

The stitch script buffers every tied scan_out port that placement left unbuffered (``scan_out[16]`` and ``scan_out[17]`` in p6), and the electrical check's port buffer item passes. In func mode sign-off bounds scan_out from its register's clock pin without the clock tree's latency, since nothing samples it in that mode (``scan_out[14]`` +210 ps at SS), and shift mode holds the chains to their 4 ns budgets.

Routing at the keep-out and the ECO stage
-----------------------------------------

The keep-out's placement blockage now stands 1.08 um outside its routing obstruction on every side, so no pin lies next to the obstruction. The route stage ended with no marker (p5: one M2 wire against the obstruction), after 45 minutes at eight threads and 9,012 markers after the first pass. The tile's M4 obstructions carry DESIGNRULEWIDTH in the abstract itself, and the top's hook checks that instead of setting it.

``make top-eco`` is a stage of ``make signoff`` at eight threads. On p6 it read the extraction of the routed database, added 119 cells and resized 6, rerouted the 247 nets whose pins changed, and ended with no marker::

                                              before      after
   setup WNS at slow (ps)                      -35.3       -6.1
   setup TNS at slow (ps)                     -547.0      -15.4
   setup endpoints at slow                        57          7
   hold WNS at fast (ps)                        -3.9        7.7
   hold endpoints at fast                          4          0
   slew violations, both corners (pins)           12         11
   step times (s): extraction 47 repair 42 placement 1 global_route 2 detailed_route 1779 fill 6 final_extraction 34

Sign-off of p6
--------------

The whole ``signoff run signoff/cpe.toml --record`` on p6 (eight threads, about an hour, most of it in the DRC deck) passed 25 checks, among them drc (0 markers), lvs, ir (1.56% on VDD and 1.48% on VSS at the bump sites, limit 1.6%), power (147.0 mW on the sustained workload at TT), routing's items (0 markers, 0 opens), every item of clocks (clock slew 49.5 ps at TT against 60, port registers within 18.6 ps of the mean against 48), crossings, equiv, rtl and gatesim. It ended::

   SIGNOFF FAIL cpe (not signed off): 25 passed; failed: routing, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Routing and clocks failed only on their pending rows from p5 ("nothing fails under the pending row cpe:clocks: remove the row"). The open items::

   fail setup/func/SS: -0.006084 ns (at least 0), u_distributor.reserved[21]$_SDFFE_PN0P_/QN to g_ingress[0].u_ingress.head_data[30]$_DFFE_PP_/D; 7 of 12922 endpoints miss, by 0.01537 ns in all
   fail slew/func/SS: 11 pins over; worst u_store.g_sram[0].u_sram.u_gate.u_icg/GCLK 0.3886 ns (at most 0.32), u_store.g_sram[2].u_sram.u_gate.u_icg/GCLK 0.3844 ns (at most 0.32)
   fail slew/func/TT: 7 pins over; worst clkbuf_leaf_36_clk_regs/A 0.3635 ns (at most 0.32), clkbuf_leaf_35_clk_regs/A 0.346 ns (at most 0.32)

Hold passes at every corner and mode (+7.7 ps at FF), and shift mode meets setup with 90 ps.

.. list-table:: Top sign-off, before and after
   :header-rows: 1

   * - Item
     - p5
     - p6a (no ECO)
     - p6
   * - setup at SS
     - -37.8 ps, 62 endpoints
     - -35.3 ps, 57
     - -6.1 ps, 7
   * - hold at FF
     - -56.2 ps, 200 endpoints
     - -3.9 ps, 4
     - +7.7 ps
   * - func output setup (scan_out)
     - -145.7 ps
     - met
     - met
   * - slew at SS
     - 89 pins
     - 12 pins
     - 11 pins
   * - clock slew at TT
     - 166.6 ps, 32 pins
     - met
     - met (49.5 ps)
   * - port registers off the mean
     - 4, up to 56.6 ps
     - 0
     - 0 (18.6 ps)
   * - router markers
     - 1
     - 0
     - 0

The project's own checks on p6's final layout: scan shift through all 18 chains passes (``make check-scan-top``), the four-state reset check passes on the final netlists, the register file holds 19.5% of the tile's cell area, the floorplan rules pass (``make check-top-final``; its new bad case, the keep-out open on M3, fails as it must), and the clock check passes at both corners. Flat timing (``make check-flat-timing``) fails::

   FLAT func slow: worst setup slack -9.0 ps, worst hold slack 11.3 ps
   FLAT func fast: worst setup slack 155.5 ps, worst hold slack -11.6 ps
   FLAT shift slow: worst setup slack 90.3 ps, worst hold slack 26.7 ps
   FLAT shift fast: worst setup slack 519.8 ps, worst hold slack -11.6 ps

The setup miss is the path above, read with the tiles' own derates. The hold misses at FF run from the dispatch registers into the ``beat`` input registers of tiles 1 and 5, whose clock pins are the latest (357 ps at SS). The tile views carry no OCV, so sign-off through the views sees these paths with margin; flat timing adds the derates on the tile's own clock tree. Every top-to-tile hold path needs about 15 ps more than the flow's 10 ps margin, which the ECO's hold repair can give once it reads a larger margin for tile inputs.

Hand-off views of p6
--------------------

``make views`` built every view of both levels from p6 and t5, with the standalone constraints of each level, mode and corner, and ``make check-handoff-sdc`` timed all eight files equal to the project's constraints (for example ``cpe_func.sdc``: setup -6.084 ps and hold 11.250 ps at SS). ``make check-lef`` passes the tile's abstract and fails the top's::

   LEF FAIL cpe: pins reaching beyond the die: 321, for example {apb_paddr[0] (M5 199.968 -0.12 199.992 0.12)}

``flow/scripts/top_pins.tcl`` centres each pin on the die edge, so half of it lies outside; insetting the pins needs a run from the floorplan.

Run p6c
-------

p6c ran the ECO stage of commit 3dea353 on p6's routed database: the sizing on the extracted wires aims at +20 ps (it claimed +20.2 ps after 25 resized cells and 19 pin swaps), and the four SRAM clock gates take ICGx4. Its own extraction after routing (43 minutes, no marker)::

                                              before      after
   setup WNS at slow (ps)                      -35.3       -4.1
   setup TNS at slow (ps)                     -547.0       -4.1
   setup endpoints at slow                        57          1
   hold WNS at fast (ps)                        -3.9        9.1
   slew violations, both corners (pins)           12          7

The SRAM gates' slew is gone, and the leaf buffer inputs remain. Setup still misses by 4 ps on one path, so three attempts on it have fallen short: the repair at global route (+0.2 ps estimated, -35.3 ps routed), the ECO's sizing (-6.1 ps) and the ECO's sizing with a 20 ps aim (-4.1 ps). The path's two ends are the cause: the head registers sit beside their FIFO entries in the column channel, while the late pop that selects their input and the dispatch registers that read them are in the spine, and the head gate's subtree is shallower than the distributor's. Registering the pop decision, at the cost of a cycle on the ingress path (112 cycles measured against the limit of 114), would take the path apart; it is an RTL change after the freeze and was not made. p6c went through ``make top-final`` and ``signoff run --only slack,electrical`` (build/cpe pointed at p6c for that run, and back at p6 afterwards)::

   fail setup/func/SS: -0.004103 ns (at least 0), u_distributor.credit[20]$_SDFFE_PN1P_/QN to g_ingress[0].u_ingress.head_data[30]$_DFFE_PP_/D; 1 of 12922 endpoints miss, by 0.004103 ns in all
   fail slew/func/SS: 7 pins over; worst clkbuf_leaf_36_clk_regs/A 0.3595 ns (at most 0.32), clkbuf_leaf_35_clk_regs/A 0.3423 ns (at most 0.32)
   SIGNOFF PARTIAL cpe (not signed off): 0 passed; open: slack, electrical

Hold is +9.1 ps at FF. The other checks were not run on p6c, so the whole sign-off stands on p6.

Run p7
------

.. image:: cpe_routed_p7.png
   :width: 640
   :alt: routed top of run p7: tiles outlined, keep-out hatched, top routing by layer

p7 took p6's synthesized netlist from the floorplan again, on the tile views of run t5, with the flow of commits c500d5c and 6ae391d (four threads, eight for detailed routing and the ECO). Its changes, each from a p6 miss:

* The top's pins stand inside the die: ``place_pin`` centres a pin on its location, which now lies half the pin's 0.24 um depth in from the edge (p6: every signal pin reached 0.12 um beyond the die). p7's floorplan has 0 of 323 pins beyond the die.
* Clock repeaters. A clock net with over 100 ps of estimated slew at a sink hands those sinks to a BUFx24 at their centre. The tree stage added 6 repeaters for 40 sinks, and no clock pin breaks the slew limit in sign-off (p6: 7 leaf buffer inputs up to 0.364 ns).
* Useful skew at the leaves. After the tree's repair, a register with under 40 ps of setup slack at D and 50 ps more at its output gets a chain of BUFx24 on its clock for half the difference, three at most. The stage added 187 buffers for 284 registers. The same rule before the repair took 635 registers and 371 buffers, so it waits for the repair.
* Flow margins into the tiles (``top_tile_margins.tcl``): every path that a tile captures carries 20 ps more clock uncertainty at setup and at hold in the tree, global route and ECO stages, for the OCV that the tile views lack. The sign-off and hand-off constraints do not carry it.

After detailed routing (50 minutes, 0 markers) the ECO read setup -10.8 ps on one endpoint at SS on the extraction, against -35.3 ps on 57 in p6; the late head registers of the ingress FIFOs no longer limit setup. Global route's hold repair stopped short (``RSZ-0064``, -24.0 ps against its margin, into the collector's capture registers of tile 11), and the ECO ended at::

                                              before      after
   setup WNS at slow (ps)                      -10.8       10.3
   setup endpoints at slow                         1          0
   hold WNS at fast (ps)                       -27.4      -11.2
   hold endpoints at fast                        132          3
   slew violations, both corners (pins)            9          2

``signoff run signoff/cpe.toml`` on p7 was stopped once slack, electrical and clocks had reported, to free the machine for the next ECO; drc, lvs, ir, routing and the rest were not run on p7. Its verdict lines::

   fail setup/func/SS: -0.015013 ns (at least 0), pos_ready to u_egress.spare_read[0]$_SDFFE_PN0P_/D; 6 of 12926 endpoints miss, by 0.03079 ns in all
   fail hold/func/FF: -0.008269 ns (at least 0), g_tile[14].u_tile/res_data[9] to u_collector.g_capture[14].captured[9]$_DFFE_PP_/D; 2 of 12901 endpoints miss, by 0.01315 ns in all
   fail slew/func/SS: 2 pins over; worst _26653_/Y 0.3488 ns (at most 0.32), _25908_/Y 0.3277 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.11016 ns (at most 0.04798), u_egress.pos_valid$_SDFFE_PN0P_/CLK at 0.6689, mean 0.5588; 60 of 204 port registers over

The diagnosis, from the sign-off's paths:

* Port skew. The useful skew delayed the egress head registers, which drive ``pos_valid`` and ``pos_data`` (up to 110 ps after the mean at SS), and a repeater's extra level made the registers behind it, among them the spare registers that ``pos_ready`` feeds, 60 to 110 ps later than the rest of the tree. Sign-off holds registers on port paths within 5% of the period (48 ps) of the mean. The useful skew must leave registers on port paths alone, and the repeaters cost the same at their leaves.
* Setup on ``pos_ready``. The port budget counts from the register clock pin nearest the mean arrival. The ECO read the constraints before any wire and picked another reference register than sign-off, so it read +10.3 ps where sign-off reads -15.0 ps. On the path itself, seven hold buffers from the tree and global route stages serve the late spare registers.
* Hold into the capture registers of tile 14: the ECO's hold repair works on estimated wires after repair_design, which passed the three endpoints that the extraction fails.
* Slew: two long nets from the spine to tile inputs (one into tile 15's ``cin_data[59]`` from an OA21x2) pass repair_design's estimate and break the limit on the extraction.

``make top-abstract-views`` and ``make check-lef`` on p7 (with its own extraction for the views) pass the top's LEF, whose pins now stand inside the die::

   LEF cpe: signal pins on the south M5 edge: 123
   LEF cpe: signal pins on the west M4 edge: 132
   LEF cpe: signal pins on the east M4 edge: 66
   LEF PASS cpe

Run p8, judged at global route
------------------------------

p8 took p7's placement through the tree stage of commit a136ed8 and global route, to judge two changes before routing:

* Registers on port paths keep their clock: the useful skew leaves alone the 285 registers that timing paths from the clk-timed data inputs reach or that start paths to the data outputs (164 buffers for 200 registers remain).
* Branch clones in place of repeaters: the sinks of a clock net with over 100 ps of estimated slew go to a clone of the net's driver at their centre, on the driver's own input, so that the tree keeps its depth (6 clones for 40 sinks). A first try moved the branch buffers themselves to their sinks; it moved the gate tree's first level too, and the tree's hold repair took 2,784 buffers (p7: 984), so it was dropped.

At global route (no overflow; repair to +0.05 ps setup and the 10 ps hold margin with 927 hold buffers and no ``RSZ-0064``), the project's probe of the global-route database with the constraints read again on its wires gave setup -12.1 ps, hold +0.8 ps, and the clock arrival of the registers on port paths against the mean of all top registers (613.4 ps at SS)::

   u_egress.pos_valid, spare_read, spare_write, spare_count     +66 to +71 ps
   g_ingress[0..1].u_ingress.port_valid, link_ready             +61 to +63 ps

Sign-off allows 48 ps, so p8 was not routed. These registers sit at the far ends of the register tree, behind the branch that the legalizer displaced; p6's tree held every port register within 18.6 ps, without useful skew or clones. The flow's own figure (+0.05 ps) and the probe's (-12.1 ps) differ because the stage reads the port budgets against a reference register picked at the tree stage, which the ECO now corrects at its end only.

Run p7b: the ECO again on p7's route
------------------------------------

p7b ran the ECO stage of commit 879351a on p7's detail-routed database. Its changes: the constraints are read again after each SPEF, so that the port budgets count from the reference register that sign-off picks on the extracted wires; endpoints that miss hold on the extraction get a chain of BUFx2 after the repair where the repair left their D net alone, as far as their setup slack allows; and nets over 315 ps of extracted slew get a BUFx12f beside their driver. Its log::

   [INFO FLW-0972] Before repair: setup -10.8 ps at slow (TNS -10.8, 1 endpoints), hold -18.7 ps at fast (32 endpoints), slew 9 pins, capacitance 0 pins
   [INFO FLW-0987] 32 endpoints miss hold on the extracted wires, 31 of them with setup to spare
   [INFO FLW-0986] 143 BUFx12f drive the nets that broke the slew limit when extracted
   [INFO FLW-0984] 59 buffers ahead of 31 hold endpoints that the repair left
   [INFO FLW-0972] After repair: setup 2.6 ps at slow (TNS 0.0, 0 endpoints), hold -19.6 ps at fast (111 endpoints), slew 3 pins, capacitance 0 pins
   [ERROR FLW-0978] 209 router markers remain after the ECO (see .../reports/5_4_eco_drc.rpt)

Read again on the extraction, the constraints give hold -18.7 ps on 32 endpoints before repair (p7's ECO, with the reference register picked before any wire: -27.4 ps on 132). The slew rule misfired: the pins' slew property read over 315 ps on 143 nets, mostly the dispatch links into the tiles, where the limit check listed 9 pins over 320 ps. Their BUFx12f sped those links up, hold into the tiles got worse (111 endpoints), and the reroute of 575 nets left 209 markers (158 cut spacing, 26 shorts), so the stage wrote no layout. An earlier start of p7b ran out of memory beside a second ECO that was started on the same folder by mistake; the figures above are from the second, complete start. Commit 9cfd2d0 takes the slew buffers out again; the two other changes stay and have not run without them.

The two long data nets over the slew limit in p7 (0.349 and 0.328 ns) stay open, as do p7's hold miss into tile 14's capture registers and its setup miss on ``pos_ready``.

What the runs of p7 to p8 leave
-------------------------------

* The registers at the far ends of the register tree, behind branch buffers that the legalizer moved off the tiles, see the clock 60 to 110 ps after the mean once anything is added on their branch (a repeater, a clone's long input). Among them are port registers of the egress and the ingress, which sign-off holds within 48 ps. The tree needs its branch points in the channels from the start (for instance with the tiles as blockages for the tree's own buffer placement), or those port registers need a tap of their own.
* The flow picks the reference register of the port budgets when it reads the constraints, at the tree stage, and global route and detailed routing keep that choice; on the extracted wires sign-off picks another and reads the port paths 12 to 25 ps worse. The ECO reads the constraints again; the global route stage does not yet.
* The ECO's hold fixes decided on the extraction (commit 879351a) ran only together with the slew buffers that commit 9cfd2d0 took out again.
* The useful skew met the ingress head paths that limited p5 and p6, so registering the pop decision is no longer the only way left for them; it remains the fix that needs no skew.

Runs p9, p9b and p9c: port register taps
----------------------------------------

.. image:: cpe_routed_p9b.png
   :width: 640
   :alt: routed top of run p9b: tiles outlined, keep-out hatched, top routing by layer

p8 left the port registers at the far end of the register tree 61 to 71 ps after the mean at global route. Runs p9b and p9c took p8's placement (p7's, on the tile views of run t5) through the tree stage, global route, detailed routing and the ECO, with two changes against p8 that both runs share:

* The global-route stage routes the design once before its repair and reads the constraints again on those routes (``top_pre_grt.tcl``), so that the port budgets count from the register that the routes put nearest the mean, and its own global route follows. In p8 the choice made at the tree stage read 12 ps better than a choice on the routes.
* The ECO takes the nets for its slew buffers from the timer's own limit check on the extraction, and skips a net whose driver has under 20 ps of setup slack.

They differ in how the late port registers are brought to the mean (``top_port_taps.tcl``). Port registers of the clk tree more than 20 ps from the mean register arrival are grouped by place (30 um). In p9b each group gets a BUFx24 tap at its centre; in p9c the group's branch head, the highest clock buffer above it (up to four levels) whose registers are all more than 20 ps late, is fed anew and takes its neighbours along. In both, the feed is a register-tree net within 120 um that a wire model (0.35 ps/um and the measured tap delay) ranks best, and the four best are each tried with parasitics estimated again. A first start of p9 also took the clock gates on port paths (which sign-off does not count as registers) and was stopped in global route.

The tree stage's lines (SS, placement estimate)::

   p9b  [INFO FLW-0965] port_tap_0 feeds 7 port registers from clknet_4_5_0_clk_regs: 7.5 ps from the mean (74.3 before)
   p9b  [INFO FLW-0965] port_tap_1 feeds 1 port registers from clknet_4_2_0_clk_regs: -1.7 ps from the mean (36.9 before)
   p9b  [INFO FLW-0965] port_tap_2 feeds 2 port registers from clknet_4_8_0_clk_regs: 4.9 ps from the mean (37.4 before)
   p9c  [INFO FLW-0969] clkbuf_5_27__f_clk_regs heads 109 registers, 7 of them on port paths, 74.3 ps from the mean
   p9c  [INFO FLW-0969] clkbuf_5_16__f_clk_regs_clone2 heads 158 registers, 3 of them on port paths, 37.4 ps from the mean
   p9c  [INFO FLW-0965] clkbuf_5_27__f_clk_regs feeds 7 port registers from clknet_1_0_0_clk_regs: -12.4 ps from the mean (74.3 before)
   p9c  [INFO FLW-0965] clkbuf_5_16__f_clk_regs_clone2 feeds 3 port registers from clknet_leaf_9_clk: 8.8 ps from the mean (37.4 before)

Both kept the 10 gate clones and 6 branch clones of p8; the useful skew took 190 buffers for 287 registers (p9b) and 203 for 344 (p9c). The tree's hold repair inserted 2,767 and 2,742 buffers; p8's log gives 803 for the same area (+0.2%), since its buffer count restarts when the repair undoes a move, so the counts do not compare. At global route (no overflow in either), the project's probe with the constraints read again on the global-route wires gave:

.. list-table::
   :header-rows: 1

   * - Figure (SS setup, FF hold)
     - p8
     - p9b
     - p9c
   * - setup WNS (ps)
     - -12.1
     - -5.0
     - +1.3
   * - hold WNS (ps)
     - +0.8
     - +1.4
     - -1.9
   * - port registers more than 40 ps from the mean
     - 10 (up to +71)
     - 0
     - 0
   * - global route's hold buffers
     - 927
     - 869
     - 665
   * - highest clock-pin slew off the macros (ps)
     - 210
     - 232 (port_tap_2/A)
     - 196
   * - tile clock pins, spread (ps)
     - not taken
     - 51.6
     - 49.6

p9b was routed first (detailed route at eight threads, 62 minutes, one M2 spacing marker against a tile obstruction), and p9c beside it at six threads. p9b's ECO (``reports/5_4_eco.txt``, 33 minutes of it in the reroute of 899 nets)::

                                              before      after
   setup WNS at slow (ps)                      -21.3        9.7
   setup endpoints at slow                         2          0
   hold WNS at fast (ps)                       -15.8       -0.8
   hold endpoints at fast                         34          2
   slew violations, both corners (pins)           12          0

   [INFO FLW-0987] 34 endpoints miss hold on the extracted wires, 28 of them with setup to spare
   [INFO FLW-0989] 3 nets break the slew limit on the extracted wires
   [INFO FLW-0984] 42 buffers ahead of 20 hold endpoints that the repair left
   [INFO FLW-0994] 3 BUFx12f drive the nets that broke the slew limit when extracted
   cells added 439, resized 27, removed 0; detailed route passes 1, markers left 0

``signoff run signoff/cpe.toml --only slack,electrical,clocks,routing`` on p9b after ``make top-final`` gave clocks PASS (port skew 36.2 ps against 48, clock-pin slew 38.9 ps at TT against 60), routing PASS, electrical with nothing over a limit (it failed only on the pending row for the clock slews, which nothing fails under any more), setup +9.655 ps at SS, and hold -0.841 ps at FF on two endpoints, from tile 11's ``res_data[24]`` into the collector's capture register. The ECO's own extraction had read the same two figures (+9.7 and -0.8 ps).

A second ECO round (commit 0e348d0, ``make top-eco-2``) starts from the first one's result. It read the two hold endpoints on its own extraction and mended them by the plan alone, since on the routed database repair_design and the hold repair stopped on a net whose global route was gone (``RSZ-0074``); its setup sizing, aimed at +20 ps, swapped 27 cells' threshold. ``reports/5_5_eco.txt``::

                                              before      after
   setup WNS at slow (ps)                        9.7       24.7
   hold WNS at fast (ps)                        -0.8        0.1
   hold endpoints at fast                          2          0
   slew violations, both corners (pins)            0          0

   cells added 4, resized 27, removed 0
   nets routed again 78 (78 changed by the repair, 0 with markers, 0 without pin access)
   detailed route passes 1, markers left 0
   step times (s): extraction 65 repair 35 placement 2 global_route 2 detailed_route 2067 fill 8 final_extraction 57

The router's passes took as long for 78 nets as the first round's for 899, so the second round adds about 35 minutes to ``make signoff``.

p9c's ECO read setup +8.4 ps and hold -8.8 ps (14 endpoints) before repair and +23.8 and +5.7 ps after it, but its reroute of 745 nets stalled at 769 markers from the fourth pass to the twelfth (479 shorts, 209 end-of-line keep-outs, clustered on M3 around x = 98 um, y = 255 to 275 um), so it wrote no layout. That cluster was not traced; p9b goes on.

``signoff run signoff/cpe.toml -j 8`` on p9b after round 2 and ``make top-final top-bumps top-abstract-views`` (with ``signoff/pending`` emptied of the top's rows) passed 29 checks, drc (3,563 s) and lvs among them, and failed one::

   PASS  electrical   13 of 13 items passed, 114 s
   PASS  slack        36 of 36 items passed, 115 s
   PASS  clocks       16 of 16 items passed, 409 s
   PASS  routing      6 of 6 items passed, 648 s
   PASS  lvs          7 of 7 items passed, 773 s
   PASS  ir           2 of 2 items passed, 808 s
   PASS  drc          3 of 3 items passed, 3563 s
   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 4547.5, recorded as 4344.4 (within 86.9)
           fail excepted_endpoints: 2096, recorded as 2094 (within 0.02)
           fail setup_slack_ns: 0.024699, recorded as -0.006084 (within 0.0192)
   SIGNOFF FAIL cpe (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup +24.7 ps at SS, hold +0.057 ps at FF (+9.5 ps at TT, +15.5 ps at SS), port skew 36.2 ps, clock-pin slew 38.9 ps at TT, clock latency 557 ps at SS, IR drop 1.52%, power 149.2 mW, 31,095 placed cells and 365,419 at both levels. ``record`` compares the figures with ``runs/signoff.csv``, which held p6's; ``signoff run --only size,placement,exceptions,slack,power,routing --record`` wrote p9b's figures into it. A whole run against the renewed record was not made.

The project's own checks on p9b's final layout and the sign-off's extraction:

* ``make check-clocks-top`` fails its mean gap at SS: tile registers at 562.5 ps against the top's 596.5 ps, -34.0 ps against the 30 ps bar (+4.9 ps at FF). The ECO's BUFx16f ahead of the register tree, added by a rule taken from p6 (which had +30.6 ps at FF), now delays the top's registers too far at SS; without it the gap would be about -16 ps at SS and +16 ps at FF by p6's figures for that buffer (17.5 and 10.8 ps). The ECO should add it only when the extracted gap asks for it. Tile clock pins: spread 31.0 ps at SS and 35.4 ps at FF (p6: 40.2 and 41.5), against the 20 ps aim. SLVT share 0%.
* ``make check-flat-timing``: func at SS passes (setup +19.3 ps, hold +14.4 ps), shift at SS passes (+68.4, +28.7 ps); func at FF fails hold by 1.7 ps (p6: -11.6 ps), from tile 15's ``u_output_stage.word[44]`` into the collector's ``captured[44]``, whose clock comes through the branch clone whose input wire gives 93.6 ps at FF. The flow's 20 ps margin covers the paths that tiles capture, not the ones that the top captures from the tiles. Shift at FF passes (setup +516.1 ps, hold +6.9 ps; its log, written after the first version of this record, was read later).
* ``make check-top-final``, ``make check-xcheck-netlist``, ``make check-scan-top`` and ``make check-lef`` pass (the top LEF: 321 signal pins on three edges, 632 obstructions each with a DESIGNRULEWIDTH).

Commit e052d76 answers both misses in the flow (the ECO adds the BUFx16f only where its extracted SS gap is above -10 ps; the collector's capture registers carry the 20 ps flow margin at hold); no flow has run with it. What p9b leaves: the mean gap and the flat hold miss above, both from the register tree's late branch near the egress and tile 15; p9c's way (the whole late branch fed anew) met the tree and its timing (+23.8 ps, +5.7 ps after its ECO) but its ECO's reroute stalled. The second ECO round costs a whole router run (34 minutes for 78 nets).

Run p9d: the ECO of commits e052d76 and cd32ab4 on p9b's routed database
------------------------------------------------------------------------

p9d repeats the ECO stage on p9b's detailed route (``5_2_route.odb``) with the flow of commit e052d76, at six threads so that a run beside it kept its eight. Its figures show what the ECO does with the two changes, not a layout: the database was routed without the collector's hold margin, which the tree and global-route stages now apply.

The first start stopped in ``repair_design``::

   [INFO FLW-0996] Tile registers -12.4 ps from the top's at SS: the register tree keeps its delay
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place8170/Y' and net 'net8169' at grid (73815, 192945): found route to 1 pins, expected 5

Without the register tree's BUFx16f the repair built its buffer trees from global routes, which a routed database lacks. A probe on the same database ran the ECO's steps up to the repair three ways: as they stood (RSZ-0074), with the BUFx16f inserted first (passed, 98 nets over the slew limit on the estimate, 42 buffers), and with every wire estimated anew just before the repair (passed, 21 nets, 5 buffers). Commit cd32ab4 estimates the wires anew before ``repair_design``.

The second start went through round 1::

   [INFO FLW-0972] Before repair: setup -21.3 ps at slow (TNS -21.6, 2 endpoints), hold -15.8 ps at fast (34 endpoints), slew 12 pins, capacitance 0 pins
   [INFO RSZ-0038] Inserted 5 buffers in 21 nets.
   [INFO RSZ-0032] Inserted 1075 hold buffers.
   [INFO FLW-0984] 61 buffers ahead of 28 hold endpoints that the repair left
   [INFO FLW-0974] 2192 nets to route: 2191 changed by the repair, 1 with markers, 1011 of them with wires
   [INFO FLW-0972] After repair: setup 19.8 ps at slow (TNS 0.0, 0 endpoints), hold -23.9 ps at fast (128 endpoints), slew 0 pins, capacitance 0 pins

The hold repair gave nearly every one of the collector's 1,024 capture registers a buffer for its new 20 ps margin, and the router took the 2,192 nets from 2,430 markers after its first pass to 0 in 56 minutes at six threads. The round's closing figure counts the flow margins: it sources the sign-off constraints again, but the margins set on pins stay. Round 2's own reading of the same layout, with the sign-off constraints alone, was setup +19.8 ps and hold -3.9 ps at FF on 7 endpoints, for which it planned 14 buffers. Round 2 was stopped in its router, so p9d has no final layout and no sign-off run. The closing figure of round 1 should be read without the margins; that was not changed.

Run p10: ``make signoff`` from a clean clone, to the ECO
--------------------------------------------------------

p10 is the first ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of the repository (commit 2552cde, with an empty HOME, in its own build folder). Its top ECO would have stopped on RSZ-0074 as p9d's first start did, so the clone was moved to commit cd32ab4, which changes the ECO script alone, 30 minutes into the run, while its tile flow ran and before any top stage had read that script. The run could not end inside one working session: tile flow 2 h 20 min (its router shared the cores with p9d for the first hour), top flow to the ECO 2 h 30 min, and sign-off about an hour after the ECO rounds. Its tile and top stages answer for the flow of commit cd32ab4.

The tile came out as t5: the router's marker counts after each pass (13,336, 3,874, 3,344, 989 and so on) and the tree stage's 1,105 hold buffers equal t5's.

The top, against p9b (same placement flow, p9b's tree and global-route stages of commits 916fb38 and 0e348d0):

.. list-table::
   :header-rows: 1

   * - Stage
     - p9b
     - p10
   * - tree stage: port register taps
     - 3, within 12.9 ps of the mean
     - 3, within 12.9 ps of the mean
   * - tree stage: hold buffers (two repairs)
     - 2,767 and 476
     - 3,879 and 476 (the collector's new hold margin)
   * - global route: setup after repair (estimate)
     - -5.0 ps
     - +0.056 ps
   * - global route: hold buffers
     - 869
     - 1,827
   * - global route report: worst slack
     - -5.01 ps
     - +0.32 ps
   * - detailed route: markers after the first pass, at the end; time
     - 9,543, 1; 62 min
     - 9,774, 1; 76 min (eight threads beside CI and a tile run)
   * - ECO round 1, on the extraction before repair
     - setup -21.3 ps, hold -15.8 ps (34 endpoints)
     - setup +5.7 ps, hold -8.9 ps (11 endpoints)
   * - ECO round 1: tile registers less top registers at SS
     - -12.4 ps (p9d's reading)
     - -34.0 ps

The ECO's log on p10::

   [INFO FLW-0972] Before repair: setup 5.7 ps at slow (TNS 0.0, 0 endpoints), hold -8.9 ps at fast (11 endpoints), slew 9 pins, capacitance 0 pins
   [INFO FLW-0996] Tile registers -34.0 ps from the top's at SS: the register tree keeps its delay
   [INFO RSZ-0032] Inserted 127 hold buffers.
   [INFO FLW-0984] 22 buffers ahead of 11 hold endpoints that the repair left
   [INFO FLW-0973] 153 cells added, 27 resized, 0 removed
   [INFO FLW-0974] 371 nets to route: 370 changed by the repair, 1 with markers, 157 of them with wires

Without any balance buffer, p10's tiles see the clock 34.0 ps before the top's registers at SS, which fails the project's 30 ps bar; at FF the gap would be near -2 ps, since it has stood about 32 ps above the SS gap in every run. The tree stage balanced the two at SS on its estimate (``Registers at 588 ps, tile registers at 593 ps``); the extraction moved them apart. Commit d706bb6 gives the ECO the other half of the rule: where the SS gap is below -25 ps, the BUFx16f goes ahead of the tile tree, and delays the tiles by about 17.5 ps at SS and 10.8 ps at FF.

Run p10b: the tile-tree balance on p10's detailed route
-------------------------------------------------------

p10 was stopped in its first ECO round's router, and p10b ran round 1 of commit d706bb6 on p10's detailed route, at six threads beside the release run's tile. The rule took the new branch::

   [INFO FLW-0972] Before repair: setup 5.7 ps at slow (TNS 0.0, 0 endpoints), hold -8.9 ps at fast (11 endpoints), slew 9 pins, capacitance 0 pins
   [INFO FLW-0978] Tile registers -34.0 ps from the top's at SS: a BUFx16f ahead of tile_clock_root delays the tile tree
   [INFO RSZ-0032] Inserted 946 hold buffers.
   [INFO FLW-0973] 973 cells added, 27 resized, 0 removed
   [INFO FLW-0974] 1997 nets to route: 1996 changed by the repair, 1 with markers, 1024 of them with wires
   [INFO FLW-0972] After repair: setup 15.0 ps at slow (TNS 0.0, 0 endpoints), hold -2.3 ps at fast (1 endpoints), slew 1 pins, capacitance 0 pins
   [ERROR FLW-0978] 1 router markers remain after the ECO (see .../reports/5_4_eco_drc.rpt)

(The balance message carried FLW 978 in d706bb6, which the marker error already used; commit bbb6d72 gives it 982.) Delaying the tiles made the hold repair add 946 buffers, against p10's 127 without the buffer: the paths from the top into the tiles lost the 10 ps or so that the tiles' clock gained at FF. The round's closing figures count the flow margins (see p9d); the layout's gap was not measured, because the round stopped.

The stop is the detailed route's one marker, which the route stage left from its fifth pass to its 46th and the ECO's twelve passes kept::

   violation type: Metal Spacing
       srcs: obstruction:  obstruction:  obstruction:  obstruction:  obstruction:  net:net10135
       bbox = (198.9230, 246.8520) - (198.9360, 246.8700) on Layer M2

An M2 wire of ``net10135`` runs 4 to 17 nm west of the keep-out's routing obstruction (its west edge at x = 198.94 um). The placement blockage keeps cells 1.08 um away, but nothing keeps the router's M2 tracks off the obstruction's edge, and the ECO's own retry only handles pins without access. The same marker will stop the ECO of a run on this flow; the route stage has to keep its wires off the keep-out's edge (a routing blockage with a margin, or an obstruction on the M2 and M3 tracks next to it), and that change was not made or tried.

Run p10c: the keep-out's track margins, and the back half of make signoff on p10
--------------------------------------------------------------------------------

The marker of p10 and p10b is the enclosure of a via. ``net10135`` came up the M3 track next to the keep-out's west edge, at x = 198.909 um, 27 nm from the obstruction at 198.936 um: half the M3 width (9 nm) plus the M3 spacing (18 nm), so the track is legal for the wire. It turned west onto M2 there, and the via's M2 enclosure reaches 14 nm east of the track, to 198.923 um, 13 nm from the M2 obstruction against a spacing of 18 nm. The router never moved it, since every way round the keep-out's edge takes that track.

Commit cb8ddf0 gives each of M1 to M5 a 72 nm strip of obstruction beside the two keep-out edges that run along the layer's direction (west and east on the vertical M1, M3 and M5, south and north on M2 and M4), in the floorplan hook (``flow/scripts/top_keepout_margin.tcl``). A wire beside an edge then stands 72 nm further from the neighbouring layers' obstructions than their spacing, more than any via enclosure exceeds a wire's half width. The floorplan with the strips has the same supply shapes, rows and cells as p10's (compared shape by shape), and its keep-out rules pass in ``check_top_floorplan.tcl``. The ECO adds the strips to a layout that lacks them and routes the nets with wires on them again with the rest.

A probe on p10's detailed route (six threads) added the ten strips, found 13 nets with wires or vias on them (``net10135`` among them), took their wires off, and ran the detailed router: 150, 28, 23, 1 and 0 markers after its five passes, 50 minutes. ``net10135`` now runs on M3 at x = 198.837 um and M5 at 198.732 um.

p10c then runs what ``make signoff`` does after the top's detailed route, by hand at six threads on p10's database, with cb8ddf0's scripts: both ECO rounds, the final stage, the bump feed points, the top's views, the top's sign-off and the project's own checks. It is a preview of the release run r1, whose top routes with the strips from its floorplan.

p10c's ECO rounds, in their own words (round 1, then round 2)::

   [INFO FLW-0972] Before repair: setup 5.7 ps at slow (TNS 0.0, 0 endpoints), hold -8.9 ps at fast (11 endpoints), slew 9 pins, capacitance 0 pins
   [INFO FLW-0982] Tile registers -34.0 ps from the top's at SS: a BUFx16f ahead of tile_clock_root delays the tile tree
   [INFO RSZ-0032] Inserted 946 hold buffers.
   [INFO FLW-0994] 3 BUFx12f drive the nets that broke the slew limit when extracted
   [INFO FLW-0932] 10 track margins added beside the keep-out; 10 more nets on them
   [INFO FLW-0974] 2007 nets to route: 1996 changed by the repair, 1 with markers, 10 on the keep-out's margins, 1034 of them with wires
   [INFO FLW-0972] After repair: setup 15.7 ps at slow (TNS 0.0, 0 endpoints), hold -2.3 ps at fast (1 endpoints), slew 1 pins, capacitance 0 pins

   [INFO FLW-0972] Before repair: setup 15.7 ps at slow (TNS 0.0, 0 endpoints), hold -2.3 ps at fast (1 endpoints), slew 1 pins, capacitance 0 pins
   [INFO FLW-0994] 1 BUFx12f drive the nets that broke the slew limit when extracted
   [INFO FLW-0974] 9 nets to route: 9 changed by the repair, 0 with markers, 0 on the keep-out's margins, 2 of them with wires
   [INFO FLW-0972] After repair: setup 21.3 ps at slow (TNS 0.0, 0 endpoints), hold 0.6 ps at fast (0 endpoints), slew 1 pins, capacitance 0 pins

Both rounds' detailed routes ended with no marker, round 1 after 55 minutes for 2,007 nets, round 2 after 50 minutes for 9 (the router works over the whole die in every round). The figures count the flow margins on pins (see p9d).

The slew pin that both rounds left is ``_30588_/A1``, the end of a net from a driver at the west edge, (10.8, 199.3) um, to the spine beside the keep-out, (195.5, 254.9) um, some 240 um. Each round put a BUFx12f beside the driver, which cannot help where the wire's own RC sets the slew: 329.5 ps after round 1 and 326.0 ps after round 2 by the ECO's extraction, 0.385 ns in sign-off. Commit a0d2fa5 puts a slew buffer halfway between the driver and its loads' centre when every load is over 80 um from the driver, moved out of any macro or hard blockage to 1 um past its nearest edge. A third round on p10c's result placed it at (103.5, 227.2) um and legalized it 0.7 um away; that probe ran out of memory in its detailed route (the kernel stopped it beside the release run and p10c's DRC), so the buffer's effect on the slew has not been measured.

p10c's final layout went through the top's whole sign-off run (``signoff run signoff/cpe.toml``, six threads, without ``--record``). It ended::

   FAIL  electrical   7 of 13 items passed, 293 s
           fail slew/func/SS: 1 pins over; worst _30588_/A1 0.3846 ns (at most 0.32)
           (the same pin at TT, 0.378 ns, and FF, 0.3753 ns, in func and shift)
   PASS  slack        36 of 36 items passed, 295 s
   PASS  clocks       16 of 16 items passed, 647 s
   PASS  routing      6 of 6 items passed, 966 s
   PASS  drc          3 of 3 items passed, 4677 s
   FAIL  record       17 of 18 items passed, 0 s
           fail cell_area_um2: 4736.2, recorded as 4547.5 (within 91)
   SIGNOFF FAIL cpe (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

Every other check passed, LVS, IR drop, power, crossings, equivalence and gate simulation among them. Its figures: setup slack +21.3 ps at SS, hold +0.554 ps at FF, 149.21 mW. ``record`` compares with p9b's figures in ``runs/signoff.csv``; the ECO's 946 hold buffers and the tile-tree buffer add 189 um2 of cells, and a release run writes the file anew (``--record``). The slew pin is the net above, which commit a0d2fa5 addresses in the ECO; the release run r1 reaches its ECO with that commit.

The project's own checks then ran on p10c's final layout (``make -k checks check-scan-top check-xcheck-netlist check-clocks-tile check-clocks-top check-top-final check-flat-timing check-lef``), and every one passed::

   CLOCKS arrival clk tile pins: 16 pins, min 318.0, mean 326.6, max 342.0 ps, spread 24.0 ps
   CLOCKS PASS mean_gap: tile registers 563.2 ps against the top's 581.4 ps, -18.2 ps (at most 30 ps either way)
   CLOCKS arrival clk tile pins: 16 pins, min 227.1, mean 238.2, max 255.2 ps, spread 28.1 ps
   CLOCKS PASS mean_gap: tile registers 390.6 ps against the top's 382.0 ps, +8.6 ps (at most 30 ps either way)
   FLAT func slow: worst setup slack 21.3 ps, worst hold slack 17.3 ps
   FLAT func fast: worst setup slack 193.2 ps, worst hold slack 0.6 ps
   FLAT shift slow: worst setup slack 66.4 ps, worst hold slack 31.5 ps
   FLAT shift fast: worst setup slack 506.3 ps, worst hold slack 0.6 ps
   REGFILE PASS cpe_tile: 19.5% of tile cell area (limit 50%)
   PASS chains hold every scan flop  5209 of 5209
   LEF PASS cpe

The first two are at SS, the next two at FF. The tile-tree balance of d706bb6 took the register means from -34.0 ps (p10 without a buffer, read by the ECO) to -18.2 ps at SS and +8.6 ps at FF, inside the 30 ps bar both ways, and flat hold at FF, -1.7 ps on p9b, is met by 0.6 ps. The tile clock pins spread 24.0 ps at SS, against 31.0 ps on p9b and the 20 ps aim. The hand-off views (``make views``) and the integration notes were not made from p10c.

.. image:: cpe_routed_p10c.png
   :width: 600
   :alt: routed top of run p10c: sixteen tiles outlined, the top's signal routing, SRAMs, keep-out hatched
