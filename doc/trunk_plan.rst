medora-prp clock trunk plan
===========================

The clock structure is placed by ``flow/scripts/clock_prepare.tcl`` before the flow's tree builder runs and is finished by ``flow/scripts/clock_finish.tcl`` after it. The tree builder only builds the trees below the taps that these scripts list. The settings are in the CLOCK TREE section of ``flow/config.mk``. Every figure below names the run and the database it was measured on.

Structure
---------

- The three root muxes are fixed at their clock pins: ``u_core_clock_mux`` at the north-west pin (2.7, 125.0), ``u_rx_clock_mux`` at the south centre and ``u_ring_clock_mux`` at the ring pins. The mux cells are swapped to ``AO22x2`` in SLVT and the regional gates to ``ICGx3`` in SLVT, with the same function. The trunk and tree buffers are SLVT, and the delay buffers LVT.
- The clk_core trunk runs south from the mux and then east to the distribution point at the core centre (125.1, 63.2). Three ``BUFx24`` repeaters are placed on it by script, the first beside the mux and the others 61 um apart, at (2.7, 63.6) and (63.7, 63.2).
- A ``BUFx24`` distribution buffer at the centre drives four H taps at the quadrant centres, (63.1, 32.1), (187.1, 32.1), (63.1, 94.2) and (187.1, 94.2), each 93 um of wire away. Each tap drives the regional gates of its quadrant (7, 6, 2 and 4 gates), so every gate is five buffers from the pin. The taps start as ``BUFx16f``, and after the tree is built each takes the size (``BUFx16f`` to ``BUFx6f``) that brings its gates' mean output arrival closest to the latest tap's. On c0 they are ``BUFx10`` (south-west), ``BUFx16f`` (south-east), ``BUFx8`` (north-west) and ``BUFx12`` (north-east).
- The free branch (762 flops, the enable flops among them) leaves at the distribution point through a root buffer of its own beside the distribution buffer.
- The tree builder runs with ``-clk_nets`` on the 24 taps: the output of every regional gate and of the free-branch roots of clk_core, clk_rx and clk_ring. Leaf clusters hold at most 24 sinks within 35 um, with buffers at most 40 um apart on the tree's own wires. The estimate uses M5 wires.
- The local trees are not of equal depth (two to four levels, by region size). After the tree is built, a leaf buffer whose clock pins see more than 40 ps at SS is upsized to ``BUFx24``, and each tap whose sinks are early, by the middle of their arrival range, gets ``BUFx4`` delay buffers between its root and its tree until it is within 12.5 ps of the latest tap of its clock.
- Each macro clock pin is taken off before the tree is built and gets a ``BUFx12`` of its own beside the pin. Its input hangs on the net above the leaf buffers of its own gate's tree whose driver is nearest to the pin. No macro tree is built.
- clk_rx and clk_ring have no trunk. Each gate sits at its sinks' centroid and each free branch has its own root beside the mux.
- clk_scan gets one branch for each root mux, from a ``BUFx12`` at the west pin, with a repeater halfway on the ring and rx branches. In shift mode the ring and rx trees are shorter than the core tree, so ``BUFx4`` chains beside the ring and rx muxes hold their clk_scan back until the mean sink arrival of each domain matches the core's. The chains are sized after the tree is built, with clk_scan timed through the muxes under a probe clock. The functional paths do not pass them.
- Shift-mode hold is repaired in the same step, before functional repair, under the probe clock. The port delays count from the mean early arrival at the registers, as the shift SDC counts them from the mean arrival.
- The trunk nets (mux to distribution buffer, H and tap-to-gate nets) carry a double-spacing rule. The kit's width tables allow no double width on M4 to M7. Every clock net above the leaf level, the trunk among them, gets the layer range M6 to M7 for the global router (``set_routing_layers -clock``). On the global-route database the trunk and H guides lie on M6 and M7, apart from the via stacks down to the buffer pins.

Gate sites
----------

Each gate is placed at the centroid of its sinks on the placed database, as the specification defines the site, with its enable flop beside it. The planned sites in the specification's floorplan were its first estimate. The correlator slices lie lower than planned (y 23 to 51 against 58) and out of symbol order. Arrivals are the gate output's late arrival at SS on trial c0's tree database.

.. list-table::
   :header-rows: 1

   * - Gate
     - Sinks
     - Planned site
     - Built site
     - Output (ps)
   * - g_align0 to g_align3
     - 340, 231, 254, 340
     - (31 + 62N, 48)
     - (37.5, 30.2), (88.2, 18.2), (146.5, 18.6), (195.6, 28.1)
     - 262, 267, 266, 255
   * - g_corr0 to g_corr7
     - 126 each
     - (15 + 31N, 58)
     - (40.8, 50.7), (41.8, 42.1), (48.3, 23.3), (86.3, 37.4), (140.0, 37.3), (181.8, 26.9), (197.0, 39.2), (172.7, 48.8)
     - 264, 263, 262, 265, 267, 259, 256, 259
   * - g_corr_root
     - 664
     - (124, 74)
     - (82.4, 61.1)
     - 266
   * - g_accum0 to g_accum3
     - 130 each
     - (84 + 41.5N, 80)
     - (75.5, 96.7), (100.9, 96.3), (161.9, 96.2), (197.9, 97.0)
     - 250, 252, 257, 251
   * - g_detect
     - 1,415
     - (147, 100)
     - (135.9, 93.4)
     - 268
   * - g_alloc
     - 1,570
     - (236, 100)
     - (185.3, 66.6)
     - 254
   * - g_capture
     - 521
     - (124, 8)
     - (124.9, 4.6)
     - 62
   * - g_ring
     - 299
     - (35, 110)
     - (33.9, 88.9)
     - not judged

Measured arrivals
-----------------

Trial c0 is the placed database of run r05 taken through the tree stage and global route with this structure. The figures are from ``scripts/clock_report.tcl`` at SS with the 5% derate: latest late arrival (insertion), skew as the latest late against the earliest early arrival with credit only for the common path, late arrival spread of the regional gate outputs, and the largest slew at a flop or macro clock pin. On a tree database the parasitics are estimated from placement with clock wires on M5, and on a global-route database from its routes.

.. list-table::
   :header-rows: 1

   * - Run, database
     - clk_core insertion, skew (ps)
     - Gate output spread (ps)
     - clk_rx insertion, skew (ps)
     - Clock pin slew (ps)
   * - r05, ``4_cts.odb``
     - 613, 142
     - 136
     - 372, 101
     - 156, 197
   * - r05, ``5_1_grt.odb``
     - 681, 194
     - 125
     - 382, 105
     - 294, 170
   * - r05, ``6_final.odb`` with its SPEF
     - 606, 180
     - 124
     - 351, 86
     - 223 at TT (sign-off)
   * - c0, ``4_cts.odb``
     - 428, 72
     - 18
     - 237, 101
     - 57, 72
   * - c0, ``5_1_grt.odb``
     - 442, 99
     - 24
     - 251, 89
     - 115 (56 pins over 60), 132 (1 pin)
   * - limit
     - 350, 80
     - 25
     - 350, 80
     - 60 at TT

On c0's global-route database the clock pin slew at TT is 116 ps on the core and 126 ps on rx, about the same as at SS, so the slew there is set by the leaf wires and not by the cells. Every macro clock pin is at 26 to 32 ps.

The clk_core path to a g_detect sink on c0's tree database runs: mux output 26 ps, trunk to the distribution buffer 135 ps, distribution buffer output 167 ps, H tap 189 to 230 ps, gate 241 to 268 ps, then four tree levels and the leaf net to between 392 and 426 ps. The gates of the two largest regions (g_detect and g_alloc, about 1,500 sinks spread over about 200 um each) have the deepest trees, about 155 ps from the gate output, against about 75 ps for a correlator slice. Every other tap is delayed to match them, so their trees set the insertion.

Timing
------

Slack of c0 in each mode, each corner timed in a session of its own with the committed SDC of the mode, at SS for setup and FF for hold. Total negative slack is 0 in every row but functional setup at global route (-0.9 ps), which the global-route step's own repair left.

.. list-table::
   :header-rows: 1

   * - Database
     - Mode
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - ``4_cts.odb``
     - func
     - +15.9
     - +10.0
   * - ``4_cts.odb``
     - shift
     - +6227
     - +10.1
   * - ``5_1_grt.odb``
     - func
     - -0.5
     - +9.1
   * - ``5_1_grt.odb``
     - shift
     - +6224
     - +9.9

On r05 sign-off failed shift-mode hold by 261 ps (ring to core bridge paths) and the scan_out[16] and scan_out[17] output hold by 86 ps. On c0 the shift-mode repair inserted 7,729 hold buffers, most of them on scan paths that functional repair would otherwise have taken, and functional repair 8 more. Run r05 had 7,574 hold buffers in all.

What is still open
------------------

- clk_core insertion is 442 ps at global route against 350 ps. The trunk and H bring the gate outputs to about 250 ps, and the deepest local trees (g_detect, g_alloc, g_align0) add about 190 ps. Shallower trees for the wide regions, or gates closer to the trunk for them, are needed to reach the limit.
- clk_core skew grows from 72 ps at the tree stage to 99 ps at global route, and the gate output spread from 18 to 24 ps. The wide trees slow down more on their routed leaf nets than the small ones, while the taps are balanced on the placement estimate. The g_accum gates are the earliest and g_detect the latest.
- At global route 56 core clock pins (mostly flops in the bank channels) and the rx ``u_capture.write_enable`` flop are over 60 ps, at SS and at TT alike. A run with the same settings but fixed tap sizes had 35 such pins, so the count moves with the router. Smaller leaf clusters in the bank channels are the next step. The macro clock pins, which failed on r05, are all within the limit.
- clk_rx skew is 89 ps at global route. The capture macros' write clock buffers hang on nets whose drivers lie 30 to 88 um away.
- Two trials did not help and are not in the flow. Estimating the tree on M3 wires gave 126 to 175 ps of core skew at global route, and quadrant drivers at the distribution point in place of the H taps gave 57 ps of gate output spread.
- No figure after detailed routing exists for c0.
