Interface of the cluster position engine
========================================

The engine ``cpe`` takes pixel clusters on two 64-bit valid/ready links, returns one 64-bit position word per cluster on a third, and is configured over APB3. This page gives everything that can be seen at its ports and registers. The arithmetic that turns a cluster into a position is in the specification, section "Computation", and is repeated nowhere else.

Ports
-----

======================================== ===== ===== ======== ===================================================
Port                                     Dir   Width Clock    Function
======================================== ===== ===== ======== ===================================================
``clk``                                  in    1              core clock, 1.0421 GHz (959.6 ps)
``rst_n``                                in    1     async    core reset, active low
``pclk``                                 in    1              APB clock, 100 MHz, asynchronous to ``clk``.
                                                              It may stop between accesses, except while a reset
                                                              is asserted.
``presetn``                              in    1     async    APB reset, active low
``clus0_valid``, ``clus1_valid``         in    1     clk      cluster beat offered
``clus0_data``, ``clus1_data``           in    64    clk      cluster beat
``clus0_ready``, ``clus1_ready``         out   1     clk      beat accepted when valid and ready are high
``pos_valid``                            out   1     clk      position word offered
``pos_data``                             out   64    clk      position word
``pos_ready``                            in    1     clk      position word taken when valid and ready are high
``apb_psel``, ``apb_penable``            in    1     pclk     APB3 select and enable
``apb_pwrite``                           in    1     pclk     APB3 write
``apb_paddr``                            in    12    pclk     byte address, bits 1:0 ignored
``apb_pwdata``                           in    32    pclk     write data
``apb_prdata``                           out   32    pclk     read data
``apb_pready``                           out   1     pclk     end of transfer
``apb_pslverr``                          out   1     pclk     transfer refused or cut by a core reset
``scan_en``                              in    1     static   scan shift enable, 0 in functional mode
``test_mode``                            in    1     static   test mode, 0 in functional mode
``scan_in``                              in    18    shift    scan chain inputs
``scan_out``                             out   18    shift    scan chain outputs
======================================== ===== ===== ======== ===================================================

A beat moves on a link when valid and ready are both high at a rising edge of ``clk``. The engine never withdraws ``pos_valid`` or changes ``pos_data`` before the word is taken, except when a core reset begins. The links may raise and lower valid freely, also inside a cluster.

Cluster format
--------------

A cluster is a header beat followed by one or two pixel beats, ``ceil(count / 6)`` of them. Bit 63 tells the two kinds apart.

Header beat:

======== ======== ============================================================
Bits     Field    Meaning
======== ======== ============================================================
63       marker   1
62:61    layer    detector layer, 0 to 3
60:57    angle    incidence-angle bin, 0 to 15
56:53    count    number of pixels, 1 to 12
52:43    row      seed row, unsigned
42:33    col      seed column, unsigned
32:17    tag      returned unchanged in the position word
16:0     --       ignored
======== ======== ============================================================

The class of a cluster is ``{layer, angle}``, six bits (bits 62:57).

Pixel beat:

======== ============================================================
Bits     Meaning
======== ============================================================
63       marker, 0
62:60    ignored
59:0     pixels 0 to 5, pixel ``p`` in bits ``10p+9 : 10p``
======== ============================================================

Each pixel holds its row offset in bits 9:7, its column offset in bits 6:4 and its charge in bits 3:0, all unsigned. Offsets count from the seed row and column. Pixel ``k`` of the cluster (0 to count-1) is pixel ``k mod 6`` of pixel beat ``k / 6``. Pixels of the last beat at and above ``count`` are ignored, whatever they hold.

Malformed input
~~~~~~~~~~~~~~~

Each link is read as a sequence of clusters. Where a header is due:

* a beat with marker 0 is discarded alone and counted in that link's ``MALFORMED`` register;
* a header with a count of 0 or above 12 is discarded alone and counted in ``MALFORMED``. Pixel beats that the link sends after it arrive where a header is due and are discarded one by one in the same way.

Where a pixel beat is due, bit 63 is not read, so a header in that place is taken as pixel data. A cluster whose class has no online tile (see ``TILE_CFG``) is discarded whole, header and pixel beats, and counted in that link's ``DROP`` register. Discarded beats are accepted at one beat a cycle.

Position word
-------------

======== ============== ================================================================
Bits     Field          Meaning
======== ============== ================================================================
63       --             0
62:47    tag            the cluster's tag
46       clipped        a position was clipped to its field
45       saturated      a correction was saturated to INT16
44       bypassed       the cluster spans more than six rows or columns and skipped the network
43:38    class          the cluster's class
37:19    col_pos        column position in 1/256 pixel, unsigned
18:0     row_pos        row position in 1/256 pixel, unsigned
======== ============== ================================================================

Each cluster gives exactly one position word. Words leave in the order in which the tiles finish, not in input order: the tag identifies them. A bypassed cluster has zero correction.

Registers
---------

Registers are 32 bits at word addresses. Fields not listed read 0 and ignore writes. An access completes with ``apb_pslverr`` = 1 in the cases the table names, at an address that is not listed, and when a core reset cuts it (see "Resets"). All state behind the registers is in the core domain and is cleared by a core reset only, except the bridge itself. The core side carries out each access in a single core cycle: a read returns the value that the register holds in that cycle, and a write takes effect at the edge that ends it.

======= ============ ====== =========================================================================
Offset  Name         Access Fields
======= ============ ====== =========================================================================
0x000   ID           RO     0x43504531
0x004   STATUS       RO     bit 0: a load is running. bit 1: the last ``LOAD`` was refused.
0x008   TILE_BUSY    RO     bit ``t``: tile ``t`` holds a cluster, from the cycle its header is sent
                            to the tile until the collector has taken its position word
0x010   WDATA_LO     RW     bits 31:0 of the weight word to commit
0x014   WDATA_HI     RW     bits 63:32 of the weight word to commit
0x018   WADDR        RW     bits 9:4: set (0 to 63), bits 3:0: word (0 to 15)
0x01C   WCOMMIT      WO     any write stores ``{WDATA_HI, WDATA_LO}`` at ``WADDR`` in the weight store
0x020   WFETCH       WO     any write reads the word at ``WADDR`` into ``RDATA_LO`` and ``RDATA_HI``
0x024   RDATA_LO     RO     bits 31:0 of the last fetched word
0x028   RDATA_HI     RO     bits 63:32 of the last fetched word
0x030   LOAD         WO     bits 5:0: set, bits 11:8: tile. Copies the set into the tile's weights.
0x040   TILE_CFG0    RW     bits 5:0: class, bit 8: online. ``TILE_CFGt`` is at ``0x040 + 4t``.
0x080   DROP0        RO     clusters of link 0 discarded for lack of an online tile, 16 bits, saturating
0x084   DROP1        RO     the same for link 1
0x088   MALFORMED0   RO     beats of link 0 discarded as malformed, 16 bits, saturating
0x08C   MALFORMED1   RO     the same for link 1
0x090   BYPASSED     RO     position words with ``bypassed`` = 1 that entered the egress FIFO, 16 bits,
                            saturating (from release 1.1)
======= ============ ====== =========================================================================

``BYPASSED`` counts at the egress FIFO's input, not at the ``pos_ready`` handshake. A word that the collector offers to the FIFO in core cycle c is in the count from cycle c+2, which begins at the first edge at which the word can leave on the position link, so a read carried out in cycle c+1 still returns the old count. With the FIFO empty, ``pos_valid`` offers the word in cycle c+1, and a read carried out in that cycle returns the old count. The count is therefore never below the number of bypassed words delivered and at most four above it, since the FIFO holds four words. Like the other counters it stops at 0xFFFF.

Reads of ``WCOMMIT``, ``WFETCH`` and ``LOAD`` return 0. Writes to read-only registers have no effect and complete with ``apb_pslverr`` = 1. After a core reset every register reads 0 except ``ID``; the weight store is not cleared.

Weight store
~~~~~~~~~~~~

The store keeps 64 sets of 16 words of 64 bits. Word ``w`` of a set holds weight entries ``8w`` to ``8w+7``, entry ``8w+e`` in bits ``8e+7 : 8e``. The entry layout is given in the specification, section "Computation". Set ``s``, word ``w`` lies in SRAM ``s / 16`` at row ``16 (s mod 16) + w``. The store's content after power-up is unknown and must be written before a set is loaded.

Loading a tile
~~~~~~~~~~~~~~

A write to ``LOAD`` is refused, with ``apb_pslverr`` = 1 and ``STATUS`` bit 1 set, when a load is already running, when the tile is online, or when the tile holds a cluster (``TILE_BUSY``). Otherwise ``STATUS`` bit 1 is cleared, bit 0 is set, and the loader copies the 16 words of the set to the tile, one word per cycle when the store is free. ``STATUS`` bit 0 falls when the last word is in the tile. A load takes at most 40 core cycles.

Tile configuration
~~~~~~~~~~~~~~~~~~

A tile receives clusters only while its online bit is 1. Its class can be changed only while it is offline: a write to ``TILE_CFGt`` while tile ``t`` is online updates the online bit alone, and completes with ``apb_pslverr`` = 1 if its class field differs from the stored class. A write that sets the online bit of the tile that a running load is filling is refused whole, with ``apb_pslverr`` = 1. Taking a tile offline stops new clusters from being sent to it. Clusters already in it, and the rest of a cluster being sent to it, finish normally.

Where requests meet
-------------------

==================================================== =====================================================================
Requests                                             Outcome
==================================================== =====================================================================
``WCOMMIT`` or ``WFETCH`` while a load runs          both complete. The APB access takes the store in its cycle and the
                                                     loader waits one cycle. A commit to the set being loaded reaches the
                                                     tile if the loader reads that word after the commit, else not: the
                                                     order is free, so software must not commit to a set while it loads.
``LOAD`` while a load runs                           refused
``LOAD`` of an online or busy tile                   refused
``TILE_CFG`` class write to an online tile           class unchanged, online bit written, ``apb_pslverr`` = 1
``TILE_CFG`` online write to the tile being loaded   refused whole
A link's header has more than one eligible tile      each link keeps one pointer over the sixteen tiles. The header goes
                                                     to the first eligible tile above the tile that took that link's
                                                     previous header, wrapping round, and to the lowest-numbered eligible
                                                     tile after a core reset
Both links send a header for the one eligible tile   the link that lost the previous such tie wins (link 0 after reset);
in the same cycle                                    the other waits or goes to another eligible tile
A link's cluster is being sent to a tile             that tile is reserved for the link from the header to the last beat,
                                                     pauses included, and is not eligible for the other link
Two tiles hold results                               the collector takes one a cycle, round robin
A tile's result word after it was taken              the tile is not taken again in the three cycles after a grant, so a
                                                     word is never sent twice
Class of a cluster has no online tile                the cluster is discarded and counted in ``DROP``
Read of ``BYPASSED`` in the cycle of an increment    the read returns the count before the increment. A word offered in
                                                     cycle c is seen by reads carried out in cycle c+2 and later
Class has online tiles, none with a free slot        the link stalls until one frees a slot
==================================================== =====================================================================

Throughput and order
--------------------

Each tile evaluates five clusters at a time, one in each of its lanes, and retires 5/98 clusters per cycle, so the sixteen tiles alone could retire 80/98 = 0.816 clusters per cycle. The position link carries at most four words in five cycles, so the block retires at most 0.8 clusters per cycle. The requirement is 0.65 clusters per cycle (650 per thousand cycles). The full rate of 0.8 (800 per thousand cycles) holds when each link's classes follow the tile allocation within every 16 clusters: with four classes of four tiles, each run of 16 clusters on a link holds four of each class. Each link is served in order, so a head cluster whose class has no free slot stalls its link, and with independent random classes the rate falls. The testbench reports that rate without a target.

Without contention the position word of a cluster leaves at most 114 cycles after its last beat is accepted (``pos_valid`` rises in cycle 114 or earlier, counting the accepting edge as 0).

Resets
------

Both resets are asserted low at the ports at any time and are synchronized inside, on both edges, so that every output changes only with its own clock.

======================= ====================================================================================
Reset                   Effect
======================= ====================================================================================
``rst_n``, minimum      60 ns low, with ``clk`` and ``pclk`` running
                        (at least 62 core cycles and 6 APB cycles)
``rst_n`` asserted      within 3 core cycles ``clus0_ready``, ``clus1_ready`` and ``pos_valid`` are low, from
                        flops. The logic behind them is reset at least one cycle later, so no beat is
                        accepted or offered by logic in reset. All core state is cleared: tile weights,
                        tile configuration, credits, counters, registers and every cluster in flight.
``rst_n`` released      the ready and valid outputs stay low until the release has passed the reset tree,
                        at most 8 core cycles after the pin rises; a beat offered in the first cycle that
                        ready is high is accepted. The weight store keeps its content.
``presetn``, minimum    4 APB cycles low, with ``pclk`` running
``presetn`` asserted    only the bridge is reset. The links and the tiles run on. An access in progress is
                        abandoned with ``apb_pready`` low. It may have been carried out, once, or not
                        at all.
``presetn`` released    the first access may start in the first cycle after the release. It is held until
                        the crossing is idle, so it completes later than usual but correctly.
======================= ====================================================================================

APB across a core reset
~~~~~~~~~~~~~~~~~~~~~~~

Every access travels to the core domain over a four-phase request and acknowledge. The bridge sees the core's reset state through a synchronizer and acts as follows:

* While the core reset state is asserted, an access raises no request and completes with ``apb_pslverr`` = 1 and no effect.
* The release of ``rst_n`` reaches the bridge through the core synchronizer and the reset stages (at most five ``clk`` edges) and then the bridge's two-flop synchronizer on ``pclk``, so an access whose ``apb_psel`` rises before the second rising edge of ``pclk`` after ``rst_n`` rises can still end with ``apb_pslverr`` = 1 and no effect, depending on the phase of the clocks. Every later access completes normally.
* An access whose acknowledge arrives completes normally: a read returns the register's value, a write has taken effect.
* An access whose request is pending when the core reset state appears completes with ``apb_pslverr`` = 1. A register write then has no visible effect, because the reset clears the register or the write never happened. A ``WCOMMIT`` may already have written the weight store, which the reset does not clear.
* After a core reset the core side acts on a request only after it has seen the request low, so a request raised before the reset is never carried out after it.

Test
----

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift mode both are 1, both clocks run at 100 MHz, and each chain shifts one bit per ``clk`` or ``pclk`` edge from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 15 run through tiles 0 to 15, chain 16 through the top's ``clk`` registers and chain 17 through its ``pclk`` registers. With ``test_mode`` = 1 the reset synchronizers pass the reset ports straight through, so the tester controls reset.
