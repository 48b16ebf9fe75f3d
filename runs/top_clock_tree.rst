Top clock tree against the real tile size
=========================================

Run p3 took p2's placement (tile view written after the tile's clock tree, 84.51 um) through the clock tree with ``make top-cts`` and tried global route.

Clock structure
---------------

Left to the stock tree builder, the tiles and all 56 clock gates of the top shared one early tree, and the gated and free top registers ended 150 ps apart, with 370 to 400 ps of skew. The flow now parks the SRAM and tile clock pins before the tree (``top_cts_prepare.tcl``). After it, ``top_post_cts.tcl`` hangs each SRAM behind its clock gate, builds the tile branches by script (a trunk up the spine, a north and south split, one buffer per tile row driving four tile pins, none in the keep-out), reads the tiles' insertion delay from their slow view (242 ps) and adds trim buffers until the tiles' registers and the top's line up: 603 ps at the top's registers and 612 ps inside the tiles, at SS.

Results
-------

========================= ==================== ======================
p3                        first try            second try
========================= ==================== ======================
setup at SS (ps)          +0.4                 -1.6 (TNS -2.5)
hold at FF (ps)           -235, repair stopped -262.7, repair off
top cells                 not written          18,787
========================= ==================== ======================

Hold repair ran 18 minutes and took TNS from -165 ns to -34 ns before it was stopped. Most of the hold work sits on scan inputs of the dispatch registers. Their clock gates' enables pass about 16 logic levels from ``u_distributor.credit``, so the flow delays those gates' clocks, and scan paths between delayed and undelayed registers then need hold buffers. Two fixes follow: register the distributor's clock-gate enables in the RTL, and order chain 16 by clock gate, as the tile's stitch already does.

Global route stopped at pin access (DRT-0073) on ``busy`` of two tiles, which sits 0.024 um below an M4 obstruction in the trial view. The final tile abstract must be checked for this before the next run.

p4: clock gates and their enables
---------------------------------

p4 took the top from synthesis through its clock tree on the routed tile's views, and was restarted from synthesis three times as the tree showed the cause of each miss. After the tree, ``top_post_cts.tcl`` delays the clock of any gate whose enable misses setup, and each such buffer moves that gate's registers away from the rest of the tree.

A probe of the stock tree on the placed database (scratch session, no repair) read the gates' enables and clock arrivals. The dispatch gates' clocks arrived 150 to 200 ps ahead of their 64 flops, which the placer spreads over up to 100 um between the spine and the tile, and six of sixteen enables missed setup by up to 245 ps even once they came from flops::

    ICG u_distributor.g_dispatch\[15\].u_gate.u_icg  ena_slack -244.6  clk_arr 343.2
    ICG u_distributor.g_dispatch\[12\].u_gate.u_icg  ena_slack -181.7  clk_arr 390.1
    REG arrivals n=4085 min=462.6 p10=491.7 med=541.0 p90=599.3 max=637.2

The collector's capture gates, spread the same way along each tile's result pins, then put one tile's registers at 807 ps against a median of 577 ps once the flow had delayed its gate. Smaller sink clusters (12 sinks, 20 um) and ``-balance_levels`` left the arrivals where they were.

=========================================== =============== ========== ================== =========
RTL at the tree                             delayed gates   WNS before WNS after repair     hold
=========================================== =============== ========== ================== =========
p3: enables through the round robin         not counted     not kept   -1.6 ps            repair off
dispatch enables from flops                 83              -243.5     stopped at -36     not reached
and FIFO gates from flops                   36              -168.1     stalled at -92     not reached
and dispatch registers ungated              21              -237.9     not run            not reached
and capture registers ungated (final)       0               -150.0     -2.7 (7 endpoints) met, 1,775 buffers
=========================================== =============== ========== ================== =========

The final RTL keeps clock gates where the enable and the registers are local (ingress, egress, collector word register, loader rows, one per SRAM), and gives the dispatch and capture registers the free clock with a load enable. The tree's repair ran 30 minutes at four threads. Global route then stopped at pin access on ``busy`` of two tile instances, because the router held the pin to the 72 nm wide-metal spacing of the abstract's obstructions; with the obstructions at the minimum width (``top_tile_obstructions.tcl``) a scratch global route of this database had no overflow on any layer.

What was not checked
--------------------

Timing here uses placement parasitics. For p3, detailed routing, the final stage, the GDS merge and sign-off were not reached; p4 continues in the route record.
