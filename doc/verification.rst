Verification
============

The engine is verified against the bit-exact reference model (``model/cpe_model.py``) and its SystemVerilog twin (``tb/cpe_ref_pkg.sv``), which ``make model-check`` holds against each other over 492 fixed and 1,000 random cases. Both benches were written from the specification and the interface description, without reference to the RTL's internals, and score every position word bit-exact, each tag exactly once.

Top-level bench
---------------

``tb/cpe_tb.sv`` drives both links, the position output and APB, with ``clk`` at 959.6 ps and ``pclk`` at 10 ns, and checks every word, register and handshake.

================================ ================================================================================
Run                              What it covers
================================ ================================================================================
``workload``                     16 tiles over four classes of four tiles, each link's classes following the
                                 allocation within every 16 clusters, both links always valid, ``pos_ready``
                                 high. Prints ``clusters_per_kcycle`` and checks words on consecutive cycles.
``random_mix``                   independent random classes; prints ``random_mix_clusters_per_kcycle``
``latency_sizes``                idle-block latency (``latency_cycles``), every count 1 to 12, bypassed,
                                 malformed and dropped clusters with the DROP and MALFORMED counters
``backpressure``                 random ``pos_ready``, a burst through one tile, both links on one tile with
                                 random valid gaps (reservation and tie rule), the collector's round robin
                                 with every tile backlogged (at most 19 words of other tiles before a tile's
                                 first and 17 between two of its own)
``reconfigure``                  loads and class changes while other tiles carry traffic, refused commands,
                                 a LOAD of an online idle tile refused with its weights kept
``registers``                    reset values, access types, unmapped addresses, fetch read-back
``core_reset``                   ``rst_n`` at random phase in mid-traffic: outputs low within three cycles, no
                                 handshake after, no stale word, first beat after release, idle-block latency
                                 after each reset
``reset_sweep``                  the core reset at its 60 ns minimum swept over every core cycle of APB reads,
                                 writes and commits: ``apb_pslverr`` = 1 leaves no visible change
``apb_reset``                    ``presetn`` in mid-access with traffic running, first access after release
================================ ================================================================================

Figures of the RTL run of commit 94249b3: 799.0 clusters per thousand cycles on the workload (target at least 650), 780.6 on the random mix, and 112 cycles of latency (at most 114).

Release 1.1 bench
-----------------

The release 1.1 bench is ``eco/tb.patch`` applied to a copy of the released one (``make eco1-bench`` runs it on the patched RTL). Every run that drains the block to idle also checks that ``BYPASSED`` equals the bypassed words delivered, which the reference marks by the rule of more than six rows or columns. ``random_mix`` reads ``BYPASSED`` through its measurement window and holds each read between the words delivered before it began and four more than those delivered by its end. ``registers`` checks its reset value and a refused write, ``core_reset`` the count cleared and counting again after each reset, and ``apb_reset`` that APB resets leave it alone. Two runs are new:

================================ ================================================================================
Run                              What it covers
================================ ================================================================================
``bypass_timing``                a read in each core cycle from c-2 to c+3 around a bypassed word's entry in
                                 cycle c (old count through c+1, new from c+2), and groups of 2, 4 and 2
                                 bypassed words granted back to back, each followed by a pause of up to 748
                                 cycles in which the count must not move
``bypass_count``                 30% bypassed clusters on both links with a stalling consumer, reads during
                                 traffic, refused writes, reads cut by core resets, counting again from 0
================================ ================================================================================

The bench cannot see inside the block, so it places a read's core cycle by holding ``clk`` low while the APB side raises the request and counting core edges to the acknowledge. It finds the read carried out four edges after the hold, and it takes the acknowledging edge to end the cycle of the read. A bridge with one more acknowledge stage and a counter one cycle early would pass that case. Saturation at 0xFFFF takes 65,535 bypassed words, about 82,000 cycles, so it is a run of its own outside the sign-off bench (``make eco1-bench-saturation``, 13 s). ``make eco1-bench-netlist`` runs ``bypass_timing``, ``bypass_count`` and the saturation run on a gate netlist of the top (by default the ECO's final one), and ``make eco1-bench-bad`` shows that ``bypass_timing`` fails on a counter fed one cycle early and on an event register clocked by the collector's word gate.

Tile bench
----------

``tb/cpe_tile_tb.sv`` acts towards one tile as the top does: credits, the three-cycle hold-off after an acknowledge, and weight writes only while the tile is idle. Its ten runs cover the sustained rate (five clusters per 98 cycles, ``tile_clusters_per_kcycle`` = 51.02), the tile latency (106 cycles), every size and the saturation and clipping cases, collisions of a bypass with lane finishes and the hand-over to a lane's second feature register, back-pressure, weight rewrites, reset, and three random seeds. Address and data buses carry random values whenever their valid is low.

Mutants and coverage
--------------------

signoff's mutant run on the top, on the frozen RTL (commit 3014494), catches 30 of 30 mutants over all modules, with one more proved equivalent, and 20 of 20 in control logic, with lines at 100% and branches at 99.3%. The runs on earlier RTL left one survivor, which removed the core reset from the collector's hold-off and acknowledge flops, which no legal reset can show, because a legal ``rst_n`` lasts at least 62 core cycles and the tiles leave reset from the same stage. That weakness of the bench still stands, whether or not a run draws that mutant.

signoff's mutant run on the tile catches 29 of 30 mutants over all modules and 20 of 20 in control logic, with lines and branches at 100%. The one survivor inverts bit 2 of the reset value of the output stage's round-robin pointer. That value matters only if the first grant after a reset sees lane 2 together with lane 0 or 1, but the first result after a reset always comes from a single lane, so no input sequence changes an output. A lock-step run of the original and the mutated tile over 54 runs showed no difference in any cycle.

Known gaps
----------

* After a core reset the bridge acts on a request only once it has seen it low. At legal reset lengths the APB side has already dropped its request, so no test reaches that guard, and a mutant on it can survive.
* A load takes fewer core cycles than one APB access, so "LOAD while a load runs" and "online write to the tile being loaded" are reached only with the core clock slowed for a short window of the ``reconfigure`` run.
* The 16-bit saturation of DROP and MALFORMED is not reached (about 65,000 beats). That of ``BYPASSED`` is reached only outside the sign-off bench, so a mutant on its saturation compare would survive the sign-off's mutant run.
* Scan and ``test_mode`` are not exercised by the benches. The scan chains are checked by ``make check-scan-tile`` (Icarus, four-state) and ``check-scan-top`` (Verilator, two-state, all 18 chains with the tile netlists inside) on the netlists. The Verilator run cannot show an unknown value, and it does not shift while a reset is asserted.
* The tile bench cannot see which lane starts when, so the collision run sweeps timings around the collision rather than proving that two lanes started together.
