Top route, GDS and sign-off
===========================

Run p5 took the frozen RTL (commit 3014494) from synthesis to GDS on the routed tile's views, with ``make top-synth`` through ``make top-final`` at four threads (detailed routing at eight). It differs from p4 in one RTL change: each tile has a dispatch register for each link, and the send decision out of the round robin is registered once for each tile and selects between them. In p4 that decision fanned out to the 64 data inputs of each dispatch register, and at global route the repair stalled at -55.5 ps on ``u_distributor.g_dispatch[1].dispatch_data[43]``.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - p4 against p5
     - p4
     - p5
   * - tree, setup before repair (ps)
     - -150.0 (1,109 endpoints)
     - -131.3 (351 endpoints)
   * - tree, setup after repair (ps)
     - -2.7 (7 endpoints)
     - +3.5
   * - tree, hold buffers
     - 1,775
     - 695
   * - tree stage time
     - 30 min
     - 7 min
   * - global route, setup after repair (ps)
     - -55.5, stopped
     - +0.45
   * - global route, hold buffers
     - not finished
     - 678, hold met with the 10 ps margin
   * - global route overflow
     - 0
     - 0

The global route of p5 has no overflow on any layer (usage 15.3% on M2, 3.8% on M7), 697,090 um of wire, and the design area is 121,984 um2 (73% of the core with the macros). Its hold repair took most of the stage's 45 minutes, on the capture registers of tile 0, whose ports sit at the far west end of the die.

Run p5b tried one more idea on p5's placement: each tile pin more than half a buffer ahead of the latest got delay buffers of its own. It took 68 buffers and put every register of the top 100 ps later, global route still found 856 hold misses, and it was stopped in its hold repair once p5 had closed hold. The flow does not keep it.

Detailed route and final
------------------------

Detailed routing took 66 minutes at eight threads (20 GB) and went from 9,598 markers after its first pass to one after 64 iterations: an M2 wire of ``net11182`` against the keep-out's obstruction at its west edge, which the drawn layout does not hold, because the obstruction is not metal. The ECO stage (``make top-eco``) was tried on it and stopped after its first pass, which took 20 minutes over the whole die and left eight markers, so the final stage took the route stage's own database with its fill.

.. image:: cpe_routed.png
   :width: 500

The picture shows M1 to M7 of the final GDS with the tiles' layout merged. The M6 and M7 straps cover the die, and the spine's logic, the SRAMs in the south and the keep-out north of center show through them.

The flow's final report, with one extraction read at the slow corner, gives::

    tns max -824.06
    wns max -37.85
    hold violation count 215

The worst setup path runs from ``u_distributor.reserved[21]`` to ``g_ingress[0].u_ingress.head_data[7]``, where the late pop selects between the refill and the held beat, and the worst hold path (-58.7 ps) from the loader's ``row_data`` to tile 8's ``wt_data`` pins. The floorplan rules hold on the final layout (``make check-top-final``): aspect 1.132, channels 11.83 to 11.97 um, no cell, row or M1 to M5 shape over the keep-out, both top chains through all 5,209 scan flops, and 83.6% of the free core in use.

Sign-off
--------

The first whole ``signoff run signoff/cpe.toml`` on p5's GDS and database (eight threads) passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, placement, macros, grid, power, ir, lvs, corners, parasitics, constrained, exceptions and sdc. The static drop at the chip's bump sites came to 1.35% on VDD and 1.47% on VSS, within the top's 1.6%, and with the tile's 0.24% within the 2% of the whole block. On the sustained workload the SRAM that the loader reads draws 0.197 mW and the other three 0.129 mW each, all leakage and well inside 1.5 mW.

The DRC deck ran on 344 of the die's 1,716 windows and passed, with the markers of the 17 rules that stock blocks break too left unjudged, as sign-off does. The run ended::

    SIGNOFF FAIL cpe (not signed off): 24 passed; failed: crossings, routing, slack, clocks, electrical, record

It failed these, each now a row of ``signoff/pending`` but the crossings::

    FAIL  slack       setup -37.8 ps at SS, 62 endpoints; hold -56.2 ps at FF, 200 endpoints
    FAIL  electrical  slew over 0.32 ns on 89 pins at SS; scan_out[17] without a port buffer
    FAIL  clocks      clock slew 166.6 ps at TT on 32 register pins; 4 port registers 56.6 ps off the mean
    FAIL  routing     one M2 marker of net11182 against the keep-out's obstruction
    FAIL  crossings   3,187 unlisted crossings of three kinds, and two entries matching nothing

The crossings were the configuration's: bit 63 of each tile's result word is tied low in the tile and has no clock in its view, the tiles' ``scan_in`` ports are free in func, and the final netlist names the bridge's held registers after its ``access_*`` outputs. With those entries named (and the shift-mode reset entry dropped, since signoff does not search shift) ``signoff run --only crossings`` passes 7 of 7.

The project's own clock check on the final layout (``make check-clocks-top``) fails its 30 ps bar on the mean gap between the tile and top registers (-32.1 ps at SS) and shows the cause of the hold misses: tiles 8 and 11, the far tiles of row 2, see the clock at 458 and 461 ps against 259 to 310 ps for the rest. Row 2 lies beside the keep-out, so its row buffer, which would stand on the spine's center line, goes south of the keep-out, and its long net to the far tiles runs around it. The next run should place row 2's buffer, or one buffer for each half of every row, beside the keep-out in the spine.

Flat timing (``make check-flat-timing``) reads both levels' final netlists with each level's extraction, the tile's once for each of the 16 instances, one mode and corner a session. It fails, as the sign-off does, and on the same cause::

    FLAT func slow: worst setup slack -208.6 ps, worst hold slack -4.7 ps
    FLAT func fast: worst setup slack 164.7 ps, worst hold slack -79.4 ps
    FLAT shift slow: worst setup slack 42.9 ps, worst hold slack 16.5 ps
    FLAT shift fast: worst setup slack 499.0 ps, worst hold slack -73.6 ps

The worst setup paths at SS run from the output stages of tiles 8 and 11 to their ``scan_out`` ports, which the func constraints time like any output; the worst functional path is the -37.8 ps that sign-off gives. The hold misses at FF run from the loader's ``row_data`` into the write registers of tiles 8 and 11 (-79.4 and -77.9 ps), 23 ps worse than sign-off reads them through the tile's view.

The scan shift of all 18 chains (``make check-scan-top`` on p5's final netlist with the tile's) and the four-state reset check on the same netlists both pass.
