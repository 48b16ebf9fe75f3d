Cluster position engine: specification
======================================

The cluster position engine (``cpe``) turns pixel clusters from two front-end links into hit positions for a track-trigger processor, which carries four of these engines, one per tracker sector group. Each cluster is binned into six row and six column charge sums, and a small INT8 network, chosen by the cluster's class (detector layer and incidence-angle bin), computes a row and a column correction that is added to the cluster's geometric center. The block is built on ASAP7 at 1.0421 GHz (959.6 ps, 26 times the 40.08 MHz bunch-crossing clock) as sixteen copies of one hardened tile (``cpe_tile``) under a top level that holds the ingress, the distributor, the output collector, the egress, the weight store, the loader and the APB registers.

The ports, formats, registers and the outcome of every conflict are given in the interface description ("Interface of the cluster position engine"). This page gives the computation, the structure and the plan of the implementation.

Computation
-----------

The reference model (``model/cpe_model.py``) implements this section and is bit-exact with the RTL.

Binning
~~~~~~~

Every pixel of a cluster is a hit, whatever its charge. Let ``rmin`` and ``rmax`` be the smallest and largest row offsets of the cluster's pixels, and ``cmin`` and ``cmax`` the same for columns. The cluster spans ``rmax - rmin + 1`` rows and ``cmax - cmin + 1`` columns.

Charges are summed into eight raw row bins and eight raw column bins, indexed by the offsets themselves, as the beats arrive. After the last beat the six features of each axis are taken from the raw bins starting at the minimum offset, so that the bin of a pixel is its offset minus the cluster's minimum offset on that axis::

    row_feature[k] = min(127, raw_row[rmin + k])   for k = 0..5, 0 where rmin + k > 7
    col_feature[k] = min(127, raw_col[cmin + k])   for k = 0..5, 0 where cmin + k > 7

The raw sums reach at most 12 x 15 = 180 and need eight bits. The network input is ``x[0..5] = row_feature[0..5]`` and ``x[6..11] = col_feature[0..5]``, unsigned 7-bit.

For example, a cluster with row offsets 3 and 4 in its first beat and 2 and 7 in its second has ``rmin`` = 2, spans six rows and uses the network, with the charges of rows 2 to 7 in features 0 to 5.

Bypass
~~~~~~

A cluster that spans more than six rows or more than six columns skips the network. Its corrections are zero and its ``bypassed`` flag is set.

Weights
~~~~~~~

A tile holds 128 INT8 entries, loaded from one set of the weight store. Entries 106 to 127 and bits 7:4 of the shift entries are written like the rest, but nothing reads them, so they have no flops in the tile.

============= ==================================================================
Entries       Content
============= ==================================================================
0 to 71       hidden weight ``wh[j][i]`` at entry ``12j + i`` (neuron ``j`` = 0..5, input ``i`` = 0..11)
72 to 83      output weight ``wo[k][j]`` at entry ``72 + 6k + j`` (output ``k`` = 0 row, 1 column)
84 to 99      bias ``b[n]``, INT16, low byte at entry ``84 + 2n``, high byte at ``85 + 2n``. ``n`` = 0..5 are the hidden biases, 6 the row output's, 7 the column output's.
100 to 105    hidden shift ``s[j]`` in bits 3:0 of entry ``100 + j``, bits 7:4 ignored
106 to 127    not used
============= ==================================================================

Network
~~~~~~~

All sums are exact in 20-bit two's complement; none can overflow, because twelve products of at most 128 x 127 plus a bias of 32768 stay below 2^19. For each hidden neuron ``j``::

    a[j] = b[j] + sum(i = 0..11) wh[j][i] * x[i]
    h[j] = 0                                       where a[j] <= 0
         = min(127, (a[j] + 2^(s[j]-1)) >> s[j])   where a[j] > 0 and s[j] > 0
         = min(127, a[j])                          where a[j] > 0 and s[j] = 0

The shift rounds half up. For each output ``k``::

    y[k] = b[6 + k] + sum(j = 0..5) wo[k][j] * h[j]
    c[k] = max(-32768, min(32767, y[k]))

``c[0]`` is the row correction and ``c[1]`` the column correction, in 1/256 pixel. The ``saturated`` flag is set when either ``c[k]`` differs from ``y[k]``.

Position
~~~~~~~~

A pixel covers the unit square from its row and column to the next, so its center lies half a pixel inside. The geometric center of a cluster is the center of its bounding box::

    center_row = 256 * seed_row + 128 * (rmin + rmax + 1)
    center_col = 256 * seed_col + 128 * (cmin + cmax + 1)
    row_pos    = clip(center_row + c[0])
    col_pos    = clip(center_col + c[1])

``clip`` limits a value to 0 .. 2^19 - 1, and the ``clipped`` flag is set when either position was limited. The largest center plus the largest correction is 1023 x 256 + 15 x 128 + 32767 = 296,575, so only the lower limit can be reached, and the hardware clips at 0 alone. A bypassed cluster uses the same center with zero correction, and its ``saturated`` and ``clipped`` flags are 0.

Example: seed row 100, seed column 10, one pixel at row offset 0, column offset 0, charge 5, and a network whose weights are all zero with ``b[6]`` = 64 and ``b[7]`` = -300 gives ``row_pos`` = 25600 + 128 + 64 = 25792 and ``col_pos`` = 2560 + 128 - 300 = 2388. With seed column 0 the column position would be -172, which is clipped to 0 with the ``clipped`` flag set.

The sums stay inside 20 bits at every step: the largest hidden sum plus the rounding addend is 226,315 + 16,384 = 242,699, and the largest output sum is 130,304.

Structure
---------

============ ============== ==========================================================================
Level        Module         Contents
============ ============== ==========================================================================
top          ``cpe``        two ingress paths, distributor, 16 dispatch registers, output collector,
                            egress FIFO, weight store (four ``fakeram_256x64``), loader, APB bridge and
                            registers, reset synchronizers and reset tree, 16 tiles
tile         ``cpe_tile``   input register, cluster decoder and projection builder, four cluster slots,
                            weight register file, five lanes, output stage, result buffer
============ ============== ==========================================================================

SRAMs, clock gates and synchronizers sit behind the wrappers ``cpe_weight_sram``, ``cpe_clock_gate`` and ``cpe_sync``. The tiles are instantiated by a generate loop over ``TILES`` = 16. ``LANES``, the lane count of the tile, is set by its default and never overridden from the top.

Tile
~~~~

The tile ports are listed below. Every port is launched by a flop and captured by a flop on the other side, with no logic between a port and its flop inside the tile.

===================== ===== ===== ================================================================
Port                  Dir   Width Function
===================== ===== ===== ================================================================
``clk``               in    1     core clock
``rst_n``             in    1     synchronous reset, active low, from the top's reset tree
``cin_valid``         in    1     a cluster beat is on ``cin_data``
``cin_data``          in    64    cluster beat, in the link format; sent only against a credit
``cin_credit``        out   1     one-cycle pulse for each freed cluster slot
``wt_valid``          in    1     weight write
``wt_addr``           in    4     word of the weight set
``wt_data``           in    64    eight entries, entry ``8 wt_addr + e`` in bits ``8e+7 : 8e``
``res_valid``         out   1     a position word is on ``res_data``
``res_data``          out   64    position word, held until acknowledged
``res_ack``           in    1     one-cycle pulse, the word was taken
``busy``              out   1     a cluster is anywhere in the tile
``scan_en``           in    1     scan shift enable
``test_mode``         in    1     test mode
``scan_in``           in    1     scan chain input
``scan_out``          out   1     scan chain output
===================== ===== ===== ================================================================

The top sends a tile only well-formed clusters whose class matches the tile's, one beat per cycle at most, and only while it holds a credit for the tile. A tile starts with four credits after reset. ``wt_valid`` comes only while the tile is offline and idle.

The decoder reads the header and the projection builder adds each pixel's charge to its raw row bin and raw column bin as the pixel beats arrive. In the cycle after the last beat the features are selected and saturated, the bypass decision is made, and the cluster takes one of four slots. A slot moves to a lane's second feature register as soon as one is free, which frees the slot and sends a credit. A bypassed cluster goes from its slot to the output stage directly.

The tile has five lanes (``LANES`` = 5). At the first synthesis four lanes gave 20,005 placed cells (taps included) and five an estimated 23,000 from the size of one lane, against the planned 22,000, so five is the nearer count, and it also leaves margin on throughput: the 16 tiles of five lanes alone could retire 80/98 = 0.816 clusters per cycle, above both the block's 0.8 (see "Top") and the 0.65 required. A lane evaluates one cluster at a time with one INT8 multiply-accumulate. Each hidden neuron takes 14 cycles (bias load, twelve products, activation) and each output 7 (bias load, six products), 98 cycles per cluster. A read of the weight register file goes from the lane's address register to its operand register in one cycle. The operand register feeds a product register, and the 20-bit accumulator loop closes in one cycle. Biases and shifts are at fixed entries and reach the lanes by direct wires, so the read ports serve only weights. A lane starts its next cluster in the cycle after it finishes, from its second feature register.

Each lane writes its two corrections into its own result register, which holds them until the output stage has taken them. A lane stalls only when it finishes a cluster while that register is still full. The output stage takes one result a cycle from the lanes and the bypass path by round robin, adds the corrections to the center, clips, sets the flags and writes the position word into a result buffer of two words, whose head drives ``res_valid`` and ``res_data``.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile port runs from a flop on one side of the boundary to a flop on the other, with
no logic between port and flop (at the top, ``cin_data`` passes the 2:1 select of its two dispatch registers), so each port path is one cycle of 959.6 ps less the 30 ps
setup uncertainty, 929.6 ps, shared between the top and the tile. The tile's constraints
give the top's share as the input and output delays, counted from the mean clock arrival
of the tile's registers (``at_mean_arrival clk``).

We take the figures from the floorplan and the kit's slow corner. The wire between the
spine and a tile at most two slots away (two 84.5 um tiles and a 12 um channel, plus the
spine) is about 150 ps with its repeaters, with about 28 ps of OCV on top. A scan flop
takes about 55 ps from clock to output with its load and needs about 30 ps of setup, and
a port buffer with the wire to its flop takes about 45 ps. At each end we allow 30 ps
between the clock of a port register and the mean arrival of its level.

==================================== ============= ===============
Part of the path (ps)                into the tile out of the tile
==================================== ============= ===============
top flop, clock to output            55
wire and repeaters                   150           150
OCV on the wire                      28            28
top port register off the mean       30            30
top flop setup                                     30
**top needs**                        **263**       **238**
tile port buffer and wire to flop    45
tile flop, clock to output, buffer                 90
tile flop setup                      30
tile port register off the mean      30            30
**tile needs**                       **105**       **120**
spare of 929.6 ps                    562           572
delay in the tile's SDC (top share)  550           550
top's spare                          287           312
tile's spare                         275           260
==================================== ============= ===============

The spare is split about evenly, so either level can absorb a longer wire or a deeper
clock tree than planned. Hold is checked with a minimum delay of 0 ps both ways, so each
level holds its own data past its own capture edge and the wire only adds margin.

``scan_en`` and ``test_mode`` have no register at the top. They come from the top's south
pins through a buffer tree, to which we give 300 ps. The functional constraints time them
like data instead of holding them at 0, so that the flow also repairs hold on the shift
paths through the scan inputs. In the shift mode (10 ns) both are held at 1, and
``scan_in`` and ``scan_out`` get 4.5 ns outside the tile: the top's 4 ns pin budget and
its wiring. The other ports keep their functional delays in the shift mode.

Top
~~~

Each link has a port register and a FIFO of four beats. ``clusN_ready`` comes from a flop and falls while the FIFO still has room for the beats that can arrive during the registered-ready delay. The distributor reads the head beat of each FIFO, finds the online tiles configured for its class that hold a credit and are not reserved by the other link, picks one by round robin with one pointer for each link, and sends the whole cluster there through that tile's dispatch register. The two links can feed two different tiles in the same cycle. A tile reads ``cin_data`` only with ``cin_valid``, so each tile has one dispatch register for each link, which loads whenever the link's head beat could go to the tile (a tile of the header's class, or the tile reserved for the link's pixel beats). The send decision, which comes late out of the round robin, is registered once for each tile and selects between the two registers on the way to the tile's pins. It never reaches the 64 data inputs, which at global route missed setup by 55 ps through its fan-out. The dispatch registers take the free clock. A clock gate would sit a subtree ahead of 64 flops spread between the spine and the tile, and its enable could not settle in time. Clock gates elsewhere at the top open on flops through a few gates, and late signals only select data. The FIFOs of the ingress and egress follow the same rule. A spare entry's gate opens for every beat offered at the write pointer, because that entry is free unless it is read in the same cycle, and the head register's gate opens whenever a beat could refill it, with the late pop (from the distributor, or ``pos_ready`` at the egress) selecting between the refill and the held beat.

The collector captures each tile's ``res_valid`` and ``res_data`` in a flop, grants one tile a cycle by round robin, registers the grant, and selects the granted word into the collector register in the next cycle, and answers with a one-cycle ``res_ack``. It does not grant a tile in the three cycles after a grant, because the acknowledge, its capture in the tile, the tile's result register and the top's capture of it take four flops: for three cycles after a grant the top still sees the tile's old word. A tile can still deliver one word every four cycles against the 5/98 that it produces.

The egress FIFO of four words sits at the east edge. Its head register drives ``pos_valid`` and ``pos_data``, and ``pos_ready`` pops it through an input buffer alone, because a registered ``pos_ready`` would cap the egress at one word every two cycles. The collector holds a credit for each free FIFO entry, which the egress returns from a flop when a word is popped. A credit comes back five cycles after the grant that used it (grant register, collector register, egress head, pop, credit return flop), so four entries and this five-cycle loop carry at most four words in five cycles, and the block retires at most 0.8 clusters per cycle.

The weight store holds four ``fakeram_256x64``. Each has its own clock gate, enabled only in cycles with an access, because a macro clocked every cycle draws about 2.9 mW (1.345 pJ an edge in its Liberty) against the 1.5 mW per SRAM of the power grid plan, and the kit model drives ``rd_out`` unknown after every cycle with ``ce_in`` low. The loader reads one word per cycle and writes it to the tile over the weight bus one cycle later.

Latency
~~~~~~~

The latency is counted from the edge that accepts the last beat of a cluster to the edge at which its position word is first offered, on an idle block. The top captures each tile's result in a flop before the collector chooses among them, because the tile's result register is up to two tile slots away from the collector. The collector then registers its grant before the 16-way select of the 64-bit word: at placement the unregistered select missed the period by 280 ps before repair.

======================================================================= ======
Step                                                                    Cycles
======================================================================= ======
port register, FIFO, dispatch register, tile input register             4
last pixel beat binned, features saturated, loaded into the lane        2
lane schedule                                                           98
pipeline tail of the last output (operand, product, accumulate)         2
lane result register, output stage                                      2
result buffer, top capture, grant, collector register, egress head    5
total                                                                   113
======================================================================= ======

The requirement is 114 cycles at most.

Clocks and modes
----------------

========= ======== ================ ========= ======================
Clock     Port     func             shift     setup / hold uncertainty
========= ======== ================ ========= ======================
``clk``   ``clk``  959.6 ps         10 ns     30 / 8 ps
``pclk``  ``pclk`` 10 ns            10 ns     300 / 8 ps
========= ======== ================ ========= ======================

The clocks are asynchronous to each other. In ``func`` ``scan_en`` and ``test_mode`` are 0; in ``shift`` both are 1. Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF, power and IR drop at TT. The SDC is in ps and fF.

Resets
------

``rst_n`` and ``presetn`` are synchronized by two-flop ``cpe_sync`` synchronizers on both edges, because an output that falls asynchronously could be seen high by one flop of the link and low by another. ASAP7's scan flops have no asynchronous reset, so every register has a synchronous one.

The core reset runs through a short chain of registers. The synchronizer output first clears the flops that drive ``clus0_ready``, ``clus1_ready`` and ``pos_valid``, and two registered stages later the reset reaches the top's logic and the tiles, timed like data. On release the handshake outputs are enabled only after the last stage has released. The minimum length of ``rst_n`` (60 ns) covers the synchronizer, the reset tree and, for the APB side, two ``pclk`` periods plus its own synchronizer of the core reset state.

The APB bridge crosses into the core domain with a four-phase request and acknowledge, one synchronized level each way. Address, write data and read data are held stable while the level that qualifies them is in flight, and the registers that hold them have no reset. The synchronizer of the request in the core domain has no reset either and runs during a core reset, so that after the reset the core side acts on a request only once it has really seen it low. The APB side raises no request while the synchronized core reset state is asserted. The synchronizer of the acknowledge in the APB domain is likewise free of ``presetn``, so that after an APB reset the bridge raises a new request only after it has seen the acknowledge low.

In ``test_mode`` the synchronizer outputs follow the reset ports.

Floorplan
---------

The tile is square at 52% starting utilization: 84.51 um on a side, with a core of 83.43 um inside a 0.54 um margin, from 3,616.5 um2 of synthesized cells with scan flops. It came out larger than the planned 72 to 77 um because the tile has five lanes. The register file sits in the middle with the lanes around it, and the decoder, projection builder and output stage along the port edge. All signal pins are on the one edge that faces the spine, on M4, with the clock pin at its middle. Tiles route M1 to M5, and their supply straps and pins end on M5.

The top is a spine between two tile columns on each side, with channels of 12 um at most::

                       north
      +------+ +------+ +-----+ +------+ +------+
      | T12  | | T13  | |spare| | T14  | | T15  |
      +------+ +------+ +-----+ +------+ +------+
      | T8   | | T9   | |keep | | T10  | | T11  |
 west +------+ +------+ |-out | +------+ +------+ east
 clus | T4   | | T5   | |dist,| | T6   | | T7   | pos
      +------+ +------+ |coll.| +------+ +------+
      | T0   | | T1   | |SRAM,| | T2   | | T3   |
      +------+ +------+ |APB  | +------+ +------+
                       south
              clk, rst_n, pclk, presetn, APB, scan

From the south the spine holds the APB bridge and registers, the four SRAMs with their pins toward the loader, and then the distributor and collector near the die's center, where every tile is at most two slots away. The keep-out (30 x 30 um plus a 5 um halo, with no cells and no M1 to M5 routing) holds the chip's thermal diode and ring-oscillator monitor and sits in the spine north of center. The buses to the northern tiles pass it on M7, the only vertical layer allowed over it, or in the channels beside it. Tiles east of the spine are mirrored so that their pins face it. The ingress registers sit at the west edge and the egress FIFO at the east edge.

RTL freeze and outlines
~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 3014494, after the top's clock tree and global route on the routed tile's views (runs p4 and p5). The last changes gave the top's dispatch and capture registers the free clock and split each tile's dispatch register by link, each for a report named in the run records. The outlines below follow from the starting utilization and the channel rule, and are the ones the layouts use.

========= ====================== ==================== ======================================
Level     Die (um)               Core                 Rule
========= ====================== ==================== ======================================
cpe_tile  84.51 x 84.51          0.54 um margin       near-square at 52% starting utilization
cpe       438.048 x 386.91       macros and spine     aspect 1.132 (at most 1.3), channels 11.83 and 11.97 um (at most 12)
========= ====================== ==================== ======================================

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL has not changed since the freeze. The top's implementation changed in run p6, each time for a miss of run p5's sign-off, and the run record ("Top closure") gives the figures:

* The tile clock pins hang four buffers below the clock port, from a trunk up the spine to a hub in the channel between rows 0 and 1 and one between rows 2 and 3, and from each hub to a west and an east leg buffer halfway between the pins of two columns. In p5 row 2's buffer stood south of the keep-out and tiles 8 and 11 saw the clock 180 ps late.
* A clock gate whose registers spread over more than 60 um is cloned by position before the clock tree is built, and the clock tree routes on M4 to M7.
* The keep-out's placement blockage stands 1.08 um outside its routing obstruction, so that no cell pin lies against the obstruction.
* ``scan_out[16]`` and ``scan_out[17]`` get port buffers when the top's chains are stitched. In ``func`` sign-off bounds every ``scan_out`` from its register's clock pin without the clock tree's latency, since nothing samples it in that mode.
* After routing, a BUFx16f ahead of the top's register tree centres the mean clock arrival of the tile registers on the top's at SS and FF, since the tree stage balances SS alone. The SRAM clock gates take the x4 drive (run p6c).

Later runs changed the top's flow again, each for a miss of the run before it ("Top closure" gives the figures):

* Port registers of the ``clk`` register tree that lie more than 20 ps from the mean arrival get a BUFx24 tap from a register-tree net chosen by a wire model and a trial of four feeds (run p9b). p8's egress port registers stood up to 74 ps from the mean.
* The global-route stage routes once, reads the constraints again on those routes, and then routes and repairs, because the port budgets count from a register picked when the constraints are read (run p9b).
* The ECO takes its slew buffers from the timer's limit check, and a second ECO round on the first one's result is a stage of ``make signoff`` (run p9b).
* The ECO adds the BUFx16f ahead of the register tree only when the extracted mean of the tile registers lies less than 10 ps before the top's at SS, since on p9b it took that gap from -12.4 ps (the ECO's own figure on p9b's routed database, without the buffer) to -34.0 ps (``make check-clocks-top`` on p9b's final layout), past the 30 ps bar. The collector's 1,024 capture registers carry the same 20 ps flow hold margin as the paths into the tiles, since flat timing of p9b found hold -1.7 ps at FF into one of them (commit e052d76).
* Where the extracted mean of the tile registers lies more than 25 ps before the top's at SS, the ECO puts the BUFx16f ahead of the tile tree instead (commit d706bb6): run p10's tile registers stood 34.0 ps before the top's with neither buffer.
* On each of M1 to M5 the keep-out's obstruction has a 72 nm strip beside the two edges that run along the layer's direction, so that a via on the track next to an edge keeps its spacing to the obstructions of the layers above and below. Run p10's route left one M2 Metal Spacing marker there, the enclosure of a via on the M3 track next to the west edge, through its last 42 passes and the ECO's twelve.
* The ECO puts a slew buffer halfway between the driver and its loads' centre, moved out of any macro or hard blockage, when every load lies more than 80 um from the driver (commit a0d2fa5): run p10c's sign-off failed one pin at 0.385 ns at the end of a 240 um net, which a buffer beside the driver had left to the wire's own RC.
* Each leg buffer of the tile tree drives a column buffer for each of its two columns, in the channel beside the tile edge that carries the columns' clock pins, and each column buffer drives the two pins of its column above and below the channel, so that the tile clock pins hang five buffers below the clock port and every wire of the tree runs straight along a channel or up and down beside a column. The global-route stage stops where a load of the tile tree lies on guides over 1.25 times its direct distance from its buffer and 10 um (``make check-tile-clock-guides`` runs the same check). Until run r1 each leg buffer drove its four pins itself, and r1's global route took its south-west leg to tiles 4 and 5 by the channel north of them (guides of 187 and 180 um against 95 and 97 um direct): they saw the clock 53 and 67 ps after the leg's other tiles at SS, and flat timing failed hold at FF into tile 5 by 15.6 ps.

Release figures
~~~~~~~~~~~~~~~

Release 1.0 is the release run r2 ("Top closure", "Release run r2"): one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone at commit c75d367, with the RTL of the freeze. Both levels pass sign-off and every own check passes on its layouts.

================================ ==================================================================
Figure                           Release 1.0 (r2; the tile's layout is t5's)
================================ ==================================================================
Tile, setup and hold             +17.6 ps at SS, +4.3 ps at FF (sign-off)
Top, setup and hold              +20.0 ps at SS, +1.04 ps at FF; shift +42.1 ps and +1.47 ps (sign-off)
Flat timing, func and shift      hold +1.5 ps at FF in both, setup +20.0 ps (func) and +42.1 ps (shift) at SS (r6)
Tile clock pins                  five buffers below the port, spread 23.0 ps at SS and 18.4 ps at FF
Register clock means             tile registers -5.7 ps from the top's at SS, +10.8 ps at FF
Top cells                        31,631 placed, 4,562.0 um2 of cell area
IR drop                          tile 0.237%, top 1.52%
Power, sustained workload at TT  148.9 mW, 130.9 mW of it in the tiles and SRAMs
================================ ==================================================================

Release 1.1
~~~~~~~~~~~

Release 1.0 reports an oversize cluster only in bit 44 (``bypassed``) of its position word, so slow control cannot watch the bypass rate without reading the output stream. Release 1.1 adds the read-only counter ``BYPASSED`` at offset 0x090, which counts the position words with ``bypassed`` = 1 that enter the egress FIFO. The interface description gives its cycle rule. The tile does not change.

The change is made as a functional ECO on release 1.0's top layout, because the released layout is signed off and the change is small: 17 flops (the event register ``u_collector.word_bypassed`` and the count ``u_registers.bypassed_count``), an incrementer with its saturation compare, one more address decode and one more input of the read return. The released RTL, testbench and flow stay exactly as they are, so that ``make`` still builds the release 1.0 database. The RTL and testbench changes are the patches ``eco/rtl.patch`` and ``eco/tb.patch``, which ``make eco1-src`` applies to copies under ``build/cpe_eco1``.

The event register samples ``word_valid`` and bit 44 of ``word_data`` at the collector's output, not the ``pos_ready`` handshake, because ``pos_ready`` arrives late in the cycle and pops the head in the same cycle. Both new registers run on the free-running ``clk``. The nearest clock leaves are gated (the collector's word register opens only on a grant, the SRAM gates only on store accesses), and a counter on either would miss words or count idle cycles.

The ECO (``make eco1-layout eco1-final``, ``flow/scripts/eco1_layout.tcl``) works on ``build/cpe/6_final.odb``:

* The new registers and the cells of their input cones are taken from the patched RTL's synthesis, which is also the reference of the equivalence check. The read return keeps its released multiplexer: each of the bridge's capture registers for data bits 15:0 and the error flag gets a select ahead of its D pin that takes the count (or the write flag) when the held address is ``BYPASSED``. The netlist patch and its report are written by ``make eco1-netlist``.
* New cells are placed at the centre of the cells they connect to, except each read select, which goes beside the capture register that it drives so that the released read path gains one gate and a short wire; all are legalized with every released cell locked. Fill is taken out first and placed again at the end.
* Each group of new registers (the counter beside the registers, the event register beside the collector) gets a leaf buffer of its own on the nearest branch of the register tree that no clock gate lies on, sized so that its clock arrives with the sibling leaves' sinks. The script traces each new register's clock back to the port and stops unless it is ``clk`` through buffers alone, as in the patched netlist.
* The new registers join scan chain 16 ahead of its flop nearest to the counter, so chain 16 grows by 17 flops and keeps its ports.
* Timing before routing reads the released extraction, except for the nets that the ECO makes or whose pins it changes, which are estimated from placement. Any endpoint whose hold slack at FF falls below 10 ps and below its released value gets hold buffers ahead of it; any endpoint whose setup slack at SS falls below zero and below its released value gets ``repair_timing`` with every released cell held (dont_touch). Only the nets whose pins changed are routed again, by incremental global and detailed routing.

Power
-----

The tile grid has M1 and M2 followpins and M5 straps, which are its supply pins. The top's grid has followpins in the spine and channels, M6 and M7 straps over the whole die that reach the tiles' M5 pins, and M8 and M9 straps of the chip grid. The 2% static IR budget is split into 0.4% inside the tile and 1.6% at the top, with 1.5 mW for each SRAM.

Scan
----

Scan is full, with synchronous-reset scan flops. Each tile has one chain. The top has 18 chains: ``scan_in[i]`` and ``scan_out[i]`` for i < 16 are wired to tile ``i``'s chain, chain 16 holds the top's ``clk`` registers and chain 17 its ``pclk`` registers. No chain ends on a synchronizer's first stage. Clock gates are ``ICGx*_ASAP7_75t`` cells behind ``cpe_clock_gate``, with the test enable tied to ``scan_en``.
