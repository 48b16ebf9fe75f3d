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
