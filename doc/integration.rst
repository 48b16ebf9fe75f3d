Integration notes
=================

The cluster position engine is delivered as one hard block, ``cpe``, with its own sixteen hardened tiles inside. These notes say what the chip around it must provide and what it gets.

Views
-----

``make views`` writes the hand-off views of both levels into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - ``cpe.gds``, ``cpe_tile.gds``
     - layout, the top with the tile's layout merged
   * - ``cpe.lef``, ``cpe_tile.lef``
     - abstract: outline, pins, and routing obstructions over every occupied layer (M1 to M9 at the top, with the keep-out left open on M1 to M5) less each pin grown by its layer's spacing
   * - ``cpe_*.lib``, ``cpe_tile_*.lib``
     - timing views at the slow, typical and fast corners, one corner per session
   * - ``cpe.v``, ``cpe_tile.v``
     - final netlists
   * - ``cpe_SS.spef``, ``cpe_tile_SS.spef`` and so on
     - parasitics extracted by the sign-off run at SS, TT and FF
   * - ``cpe_func.sdc``, ``cpe_shift.sdc``, ``cpe_tile.sdc``, ``cpe_tile_shift.sdc``
     - constraints of the two modes at each level

Clocks and resets
-----------------

``clk`` comes from the chip PLL at 26 times the 40.08 MHz bunch-crossing clock (1.0421 GHz, 959.6 ps) and ``pclk`` from the APB fabric at 100 MHz. They are asynchronous to each other. Both enter at the south edge. The block balances its own tree against the tiles' insertion delay, so the chip only needs to deliver each clock to its pin with the slew of a BUFx2 driver or better.

``rst_n`` and ``presetn`` are active low and may be asserted at any time. Each is synchronized inside on both edges, so the chip needs no reset synchronizer of its own. The minimum lengths are in the interface description, section Resets: 60 ns for ``rst_n`` and four ``pclk`` cycles for ``presetn``, with both clocks running.

Port budgets
------------

The specification's budgets assume that the link receiver sits next to the west edge and the track finder farther away on the east:

============== ========= ==========================
Ports          Edge      Budget outside the block
============== ========= ==========================
``clus*``      west      430 ps in and out
``pos_*``      east      480 ps in and out
``apb_*``      south     4 ns in and out
``scan_*``     south     4 ns in shift mode
============== ========= ==========================

Note that ``pos_ready`` pops the egress FIFO in the cycle in which it arrives, through an input buffer only, so its 480 ps budget is real and cannot be relaxed by a register at the chip level without halving the egress rate.

Power
-----

The block uses one supply pair, VDD and VSS, at 0.7 V nominal. Its grid ends in M8 and M9 straps of the chip grid, which the chip feeds from its bump array on M9. The chip's bumps have 16 um pads. Each rail has its bumps on a 50 um square lattice, and the VSS lattice is offset from the VDD one by 25 um in both directions. The array is centered on the die, which puts 72 VDD and 56 VSS bumps over the 438 x 387 um block. The block's M9 straps repeat every 10.8 um, so every pad covers a strap of its own rail, and the IR-drop analysis feeds the grid at points 4 um apart along those straps under each pad. ``make top-bumps`` writes these feed points, and the sign-off configuration lists them as its [power] sources. The static drop budget of 2% is shared: 0.4% inside each tile and 1.6% at the top, with 1.5 mW for each weight SRAM.

Keep-out
--------

A 30 x 30 um area with a 5 um halo in the spine, north of center, holds the chip's thermal diode and ring-oscillator monitor. The block places no cells there and routes nothing on M1 to M5 over it. M6 and above may cross it. The chip connects its monitor from above.

Test
----

Scan shift runs at 100 MHz with ``scan_en`` and ``test_mode`` at 1. There are 18 chains: 16 through the tiles and one each for the top's ``clk`` and ``pclk`` registers. Each scan flop of the kit has an inverting output, so a chain may invert the shifted data. The length and polarity of each chain are printed by ``make check-scan-top``.
