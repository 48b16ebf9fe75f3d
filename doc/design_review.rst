Design review
=============

The plan was reviewed before the RTL was written, by working concrete cases through it: ordinary traffic, limits, errors and mode changes, with the budgets recomputed. Each row below is a fault that a case showed, with its fix and the test or run that covers it. Rows S1 to S3 come from a second pass over the plan, done by reading alone. They changed the reset scheme and the binning rule. Rows E1 to E3 come from the same kind of review of the release 1.1 plan (the ``BYPASSED`` counter as a functional ECO). Runs are named as the testbench names them (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The acknowledge takes four flops to clear the tile's word, so a collector that re-grants in the next cycle sends the word twice and under load pops the next one unseen.
     - serious
     - The collector never grants a tile in the three cycles after a grant. A tile can still deliver one word every four cycles against 5/98 needed.
     - ``latency_sizes`` (one word per tag on an idle block), ``backpressure`` (burst through one tile), collector assertion
   * - R2
     - One online tile for class 7. Link 0 sends header A, link 1 header B in the next cycle, or while link 0 pauses inside A: the tile sees a header where a pixel beat is due.
     - serious
     - The chosen tile is reserved for its link from the header to the last beat, pauses included. The tie rule settles only two headers in one cycle.
     - ``backpressure``: both links on one tile with random valid gaps, bit-exact
   * - R3
     - Links are served in order, so a head cluster whose class has no credit stalls its link: 0.63 with independent random classes over four classes, about 0.54 over sixteen.
     - serious
     - The traffic for which the full rate holds is stated in the interface description. The sustained workload follows it, and a second run reports the random mix.
     - ``workload`` (``clusters_per_kcycle`` = 799.0), ``random_mix`` (780.6)
   * - R4
     - A registered ``pos_ready`` gives at most 0.5 words per cycle, below the 0.65 needed.
     - serious
     - Four-word egress FIFO at the east edge, popped by the raw ``pos_ready`` through an input buffer, with collector credits returned over a one-cycle wire.
     - ``workload`` (consecutive ``pos_valid``), ``backpressure``. Sign-off of run p5: the ``pos_ready`` paths into the egress meet setup at TT (+147 ps) and at FF, and are not among the worst paths that the SS setup and the hold reports list. Their own slack at SS was not read out.
   * - R5
     - ``rst_n`` falls just after an edge while ``clus0_valid`` and ``clus0_ready`` are high. The ready flop still shows 1 at the next edge, the link counts the beat, and the port register has already been cleared.
     - serious
     - Superseded by S1: the handshake outputs are cleared by flops before the logic behind them is reset.
     - ``core_reset``: ``rst_n`` at random phase in mid-traffic, no handshake after the outputs fall, on RTL and on the final netlists (sign-off ``gatesim`` of run p5, 18 of 18). Four-state simulation on RTL (``make check-xcheck-rtl``) and on p5's final netlist with the tile's (``scripts/xcheck.sh``, passes)
   * - R6
     - The core side performs an APB write after the APB side was told of the reset (pslverr = 1), or a reset clears read data after the acknowledge.
     - serious
     - The core side acts on a request only once it has seen it low. Held address and data have no reset. The core reset's minimum length covers two ``pclk`` periods plus the synchronizer.
     - ``reset_sweep``: core reset over every core cycle of APB reads, writes and commits
   * - R7
     - Two lanes that start together finish together, and a bypassed cluster can reach the output stage in that cycle, so one result is overwritten.
     - moderate
     - Each lane has its own result register, held until the output stage takes it. The output stage arbitrates lanes and the bypass path by round robin.
     - tile bench ``collision``: bypass onto a lane's last cycle, two lanes starting together
   * - R8
     - Each SRAM clocked every cycle draws about 2.9 mW against the 1.5 mW per SRAM of the IR budget.
     - moderate
     - One clock gate per SRAM, enabled only on an access.
     - Sign-off of run p5 on the sustained workload: 0.197 mW for the SRAM the loader reads and 0.129 mW (leakage) for each of the others, from ``power/instances.tsv``. ``ir`` with 1.5 mW per SRAM: 1.35% on VDD and 1.47% on VSS, within 1.6%
   * - R9
     - The latency table left out the lane's result register and output stage, and M6 (horizontal) cannot carry buses north over the keep-out.
     - moderate
     - Table corrected. North-bound buses use M7 over the keep-out or the side channels.
     - ``latency_sizes`` (``latency_cycles`` = 112). Top global route of run p5: no overflow on any layer, M7 at 3.8% of its tracks. On p5's final layout ``make check-top-final`` finds no M1 to M5 shape over the keep-out, and 495 M7 and 430 M6 (east-west) wire shapes over it
   * - S1
     - The asynchronous AND on ``clus0_ready``, ``clus1_ready`` and ``pos_valid`` can fall a few ps before the link samples it, so one link flop sees ready high and another low. The same edge reaches a data-timed reset stage untimed.
     - serious
     - Both edges of ``rst_n`` are synchronized. The handshake outputs fall from their flops first, and the logic is reset at least one cycle later. The minimum reset length includes these cycles.
     - ``core_reset``: ``rst_n`` at random phase, outputs low within three cycles, no handshake after
   * - S2
     - Core reset releases at 1 ns. An APB write raised at 10 ns is performed by the core at 13 ns, but the reset state is still asserted at the 20 ns edge and the access ends with pslverr = 1. A request synchronizer cleared by the reset also reads a stale high request as seen low.
     - serious
     - The APB side raises no request while the synchronized core reset state is asserted. The core's request synchronizer has no reset and runs through a core reset.
     - ``reset_sweep``: pslverr = 1 must leave no visible change
   * - S3
     - Row offsets 3 and 4, then 2 and 7: six rows, so the network is used, but with bins by offset row 7 has no bin, and with bins counted from the minimum the first beat cannot be binned on arrival.
     - moderate
     - The bin of a pixel is its offset minus the cluster's minimum offset. Charges go into eight raw bins per axis as they arrive, and six are selected after the last beat.
     - reference vectors (``tests/cases/ref_vectors.txt``), ``latency_sizes``, tile ``sizes``
   * - E1
     - Release 1.1 plan: each new flop on the nearest leaf of the register tree. Beside the event register that is the collector word register's gated clock (open only on a grant): two bypassed words granted in cycles n and n+1, then a pause, and the second word is never counted while the counter adds one in every idle cycle.
     - serious
     - The 17 flops run on the free-running ``clk``. The ECO script traces each new register's clock to the port and stops unless it is ``clk`` through buffers alone, as in the patched netlist (``FLW-1019``), and the netlist patch stops on a new register clocked from a gate.
     - ``bypass_timing``: 2, 4 and 2 bypassed words back to back, each group followed by a pause of up to 748 cycles with the count unchanged, on the patched RTL (``make eco1-bench``) and on a gate netlist (``make eco1-bench-netlist``, run on ECO run e3's final netlist with the saturation run: all three pass; and passed again on the release run r5's final netlist); ``make eco1-bench-bad`` fails on the event register clocked by the gate, ``make eco1-netlist-bad`` on a patched netlist with that clock
   * - E2
     - Release 1.1 plan: 16 new sinks (7.6 fF of pins plus wire) on a released leaf, with repair allowed on new nets only. Every released register on that leaf sees the clock later, and release 1.0 has +1.04 ps of hold at FF and 58.4 ps of clock slew at TT against 60 ps.
     - serious
     - Each group of new flops gets a leaf buffer of its own on the nearest ungated branch, sized so that its arrival matches the sibling leaves' sinks. Any endpoint whose hold slack falls below 10 ps and below its released value gets hold buffers, released paths included, judged with the changed nets' parasitics estimated rather than read from the released extraction.
     - The ECO's sign-off (``cpe_eco1``) and ``make checks-eco1`` on its final layout; the run record gives the sibling leaves' arrivals before and after (ECO run e3 and the release run r5, whose layouts are the same: up to 6.8 ps later at SS; in r5 the sign-off of cpe_eco1 passes with hold +0.743 ps at FF, and flat hold at FF is +1.2 ps in func, clocks pass; on the same layout built again in run r6 flat hold at FF is +1.2 ps in func and +1.5 ps in shift with the registers behind clock gates timed)
   * - E3
     - The plan said a word counts as soon as it enters the FIFO. With the event registered once, a word offered in cycle c is counted at edge c+2, so a read carried out in cycle c+1 returns the old count.
     - moderate
     - The word is in the count from cycle c+2, the first cycle after the edge at which it can leave, so the count is never below the words delivered and at most four above. The interface description states the cycle.
     - ``bypass_timing``: a read in each cycle from c-2 to c+3 of a word's entry; ``make eco1-bench-bad`` fails on a counter fed one cycle early

Budgets recomputed without a fault: 16 x 22,000 + 12,000 = 364,000 cells. 64/98 = 0.653 clusters per cycle with four lanes. The accumulator bound is 12 x 128 x 127 + 32,768 = 227,840, below 2^19. The register file takes 30 to 40% of the tile's cell area with four or five lanes. The tile outline is 72 to 77 um at 52% and the top about 400 x 340 um, an aspect of 1.18. The position word uses 63 of its 64 bits.
