medora-prp clock trunk plan
===========================

The clock structure of the first routed database is described here, together with the arrivals measured on it and what the specification's trunk still needs. The tree is built by ``flow/scripts/clock_prepare.tcl`` and ``flow/scripts/clock_finish.tcl`` around the flow's tree builder.

What is built
-------------

- The three root muxes sit at their clock pins and are fixed there: ``u_core_clock_mux`` at the north-west pin (2.8, 125.0), ``u_rx_clock_mux`` at the south centre (126.0, 1.1) and ``u_ring_clock_mux`` above the ring node (39.8, 125.0). Left free, the tree builder moves each root driver into the middle of its sinks, and in a trial on the placed database the wire from the pin then cost about 90 ps before the mux output.
- From the core mux the trunk runs through two repeaters, at (38.3, 107.5) and (86.2, 83.4), to the distribution buffer ``clkbuf_0_core_clock`` at (117.6, 58.1), about 7 um from the planned distribution point (124, 62). The tree builder's upper levels feed the gate sites from there.
- The free branch (sequencer, synchronizers, register file, port registers and enable flops) leaves the trunk after the second repeater, through a chain of seven delay buffers that match it to the gated trees.
- Every regional gate is placed at the centroid of its sinks (flops and macro clock pins) and fixed, with its enable flop beside it. The sites are listed below.
- The local tree below each gate is the tree builder's, balanced to the other gates' trees with delay buffers.
- The macro clock pins are taken off the tree before it is built and joined afterwards to the nearest leaf net of their own gate (``g_align`` for the read clocks, ``g_capture`` for the write clocks, ``g_accum`` for the banks). The tree builder would otherwise give them a macro tree of their own, clocked well before the flops of the same gate.
- The trunk nets, from each root mux through the upper buffers to every gate's clock pin, carry a double-spacing rule on M4 to M7. The kit's width tables allow no double width (0.024 or 0.12 um on M4 and M5, 0.032 or 0.16 um on M6 and M7), and a first route with 0.048 um on M5 left 48 rectangle-only markers on the trunk, so only the spacing is doubled.
- The tree is estimated with M5 wire resistance (``set_wire_rc -clock -layer M5``) while it is built and repaired.

Gate sites
----------

Sites are in microns from the south-west corner of the die. Arrivals are at the gate output, at SS with the 5% derate, late and early.

.. list-table::
   :header-rows: 1

   * - Gate
     - Sinks
     - Planned site
     - Built site
     - Late (ps)
     - Early (ps)
   * - g_align0 to g_align3
     - 340, 231, 254, 340
     - (31 + 62N, 48)
     - (35.5, 30.0), (89.7, 18.1), (151.7, 18.4), (195.5, 28.1)
     - 329, 380, 355, 345
     - 287, 332, 311, 302
   * - g_corr0 to g_corr7
     - 126 each
     - (15 + 31N, 58)
     - (40.8, 50.8), (48.1, 42.1), (48.3, 23.5), (89.7, 37.3), (139.1, 37.0), (181.8, 26.7), (197.0, 39.1), (172.7, 48.6)
     - 404, 393, 398, 408, 407, 417, 389, 395
     - 353, 343, 348, 356, 355, 364, 340, 345
   * - g_corr_root
     - 664
     - (124, 74)
     - (82.5, 61.0)
     - 339
     - 296
   * - g_accum0 to g_accum3
     - 130 each
     - (84 + 41.5N, 80)
     - (81.1, 96.7), (101.4, 96.7), (164.1, 95.8), (193.0, 96.7)
     - 415, 377, 394, 396
     - 362, 330, 344, 346
   * - g_detect
     - 1,415
     - (147, 100)
     - (130.4, 93.2)
     - 293
     - 255
   * - g_alloc
     - 1,570
     - (236, 100)
     - (185.3, 66.7)
     - 294
     - 256
   * - g_capture
     - 521
     - (124, 8)
     - (124.9, 4.6)
     - 133
     - 112
   * - g_ring
     - 299
     - (35, 110)
     - (33.9, 88.6)
     - 142
     - 121

The correlator slice centroids lie lower than planned (y 23 to 51 against 58) and out of symbol order, among the capture channels.

Measured arrivals
-----------------

Measured with OpenSTA at SS with the functional SDC (5% derate on cells and wires), from the clock pin to every flop and macro clock pin. Skew is the latest late arrival against the earliest early arrival, with credit only for the common path up to the root mux output, so it is an upper bound.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, late (ps)
     - Skew (ps)
     - Spread of mean arrivals (ps)
     - Limit
   * - clk_core
     - 606
     - 192
     - 131
     - 350 insertion, 80 skew
   * - clk_rx
     - 351
     - 106
     - 67
     - 350 insertion, 80 skew
   * - clk_ring
     - 250
     - 35
     - 8
     -

The core gate outputs spread over 124 ps against the limit of 25 ps. The latest core sink is a bank clock pin, which hangs on a leaf net about 20 to 35 um from its driver.

These figures are from the routed database (``6_final.odb``) with its extracted parasitics. Every figure that passes through a macro rests on the kit's typical-only macro views and is an estimate.

What is still planned
---------------------

- The trunk is not held to M6 and M7. The router takes the trunk nets on M4 to M7 like every other clock net.
- The gate outputs are not balanced. The tree builder balances sink arrivals, so the gates of the two large regions (g_detect and g_alloc, about 1,500 sinks each) see the clock about 110 ps before the correlator gates, because their local trees are deeper. A balanced H from the distribution point to the gate sites, with local trees of equal depth, is the plan's remedy.
- The free branch leaves the trunk before the distribution point and is padded with delay buffers, rather than leaving at the distribution point with a tree of matching delay.
- Each macro clock pin (25 fF) needs a buffer of its own beside the pin. Hung on shared leaf nets up to 35 um from their buffers, they slow the flops of those nets to 223 ps of clock slew at TT (58 pins over the kit's 60 ps).
- Insertion is 606 ps against 350 ps. On the clock-tree database, the root mux and the trunk to the distribution buffer took about 175 ps, the tree's upper levels about 125 ps, the balancing delay buffers about 115 ps and the gate with its local tree about 150 ps. Shallower local trees for the two large regions would remove most of the balancing delay.
