medora-prp clock trunk plan
===========================

clk_core enters at the north-west corner pin, where the chip spine ends, and most of its 7,104 sinks lie south and east of it. The structure is placed by ``flow/scripts/clock_prepare.tcl`` before the flow's tree builder runs and is finished by ``flow/scripts/clock_finish.tcl`` after it. The clk_core local trees below the gates and the free-branch roots are built by ``flow/scripts/clock_local.tcl``, called from the prepare hook, and the tree builder builds only those of clk_rx and clk_ring. The settings are in the CLOCK TREE section of ``flow/config.mk``. Figures are late arrivals at SS with the 5% derate from ``scripts/clock_report.tcl``, and each names the database it was measured on. The trials behind the structure are in the run record of the clock structure trials.

Structure
---------

- Root muxes are fixed at their clock pins. ``u_core_clock_mux`` sits at the north-west pin (2.8, 128.8). The muxes are ``AO22x2`` and the gates ``ICGx3``, both in SLVT. Trunk and tree buffers are SLVT, delay buffers LVT.
- The trunk runs south from the mux and then east to the distribution point at the core centre (129.0, 65.1), 190 um on M6 and M7 under a double-spacing rule. A ``BUFx24`` repeater stands beside the mux and another 95 um along, at (34.1, 65.1). The kit allows no double width on M4 to M7.
- A ``BUFx24`` distribution buffer at the centre drives four H taps at the quadrant centres, (65.0, 33.1), (192.9, 33.1), (65.0, 97.1) and (192.9, 97.1), 96 um of wire each. Each tap drives the gates and free-branch roots of its quadrant. The taps start as ``BUFx16f``, and each takes the size that brings its gates' mean output closest to the latest tap's.
- A gate whose sinks exceed 400 or spread over more than 100 um is split into copies with the same clock, enable and test enable, by recursive bisection of its sinks at the median of the wider extent, so that the copies hold equal counts. A gate output early by more than 10 ps against the latest gate takes ``ICGx5``, whose input load holds it back by 6 to 8 ps.
- The free branch (762 flops) gets a root for every cluster of its flops in each quadrant, split like a gate's sinks but at 70 um of spread, seven roots of 18 to 200 flops.
- Each clk_core local tree has two levels. The sinks of a gate copy or free-branch root are parted at any macro between them, then split by bisection into clusters of at most 20 within 20 um, each with a leaf buffer at its centroid. The leaves are grouped by bisection into groups of at most 10 within 60 um, and each group gets a ``BUFx24`` driver beside the gate. Every flop is two cells below its gate or root.
- Each leaf takes the size, ``BUFx3`` to ``BUFx24``, that brings its latest sink closest to the tap's latest leaf at its fastest. The drivers of a tap then take ``BUFx12f``, ``BUFx16f`` or ``BUFx24``, which share one input capacitance so that the gate outputs do not move, to bring the tap's middle closest to the latest tap's. No clk_core tap gets delay buffers.
- The clk_rx and clk_ring trees are built by the tree builder in clusters of at most 20 sinks within 22 um, with far sinks moved to a nearer leaf and delay buffers below early roots.
- Each macro clock pin gets a buffer beside the pin, driven from the net above the leaf buffers of its own gate's tree. Under clk_core it is sized with the leaves.
- clk_rx has no trunk. The three g_capture gates are driven by a ``BUFx16f`` beside the rx mux at the south centre, and its free branch has a root beside the mux.

Gate sites
----------

Gate sites are the centroids of their sinks on the placed database of the fixed outline (commit d837ce8).

.. list-table::
   :header-rows: 1

   * - Gate
     - Sinks
     - Sites (um)
   * - g_align0 to g_align3
     - 170 and 170, 231, 254, 170 and 170
     - (12.7, 34.2), (63.0, 24.4), (92.0, 20.0), (151.4, 19.4), (172.8, 27.1), (228.3, 33.3)
   * - g_corr0 to g_corr7
     - 126 each
     - (46.3, 50.5), (44.7, 40.7), (55.6, 23.4), (95.7, 38.9), (149.8, 38.7), (186.3, 32.7), (195.2, 42.2), (173.9, 50.8)
   * - g_corr_root
     - 332 and 332
     - (63.6, 68.0), (111.8, 54.7)
   * - g_accum0 to g_accum3
     - 130, 130, 65 and 65, 65 and 65
     - (76.8, 100.6), (97.5, 98.5), (142.1, 99.8) and (186.0, 96.1), (175.3, 102.5) and (216.8, 96.0)
   * - g_detect
     - 354, 354, 354, 353
     - (105.4, 72.4), (112.6, 100.5), (159.5, 103.5), (235.6, 104.5)
   * - g_alloc
     - 393, 392, 393, 392
     - (126.0, 62.5), (178.9, 69.8), (214.8, 71.4), (244.6, 71.7)
   * - g_capture (clk_rx)
     - 174, 174, 173
     - (46.5, 4.5), (129.4, 4.5), (210.9, 4.7)
   * - g_ring (clk_ring)
     - 299
     - (43.4, 88.3)

Budget
------

The specification's budget (Clock trunk and regional gates, Insertion and skew) is mux 25 ps, trunk and H to the gates 150 ps, gate 35 ps and local tree 100 ps, 310 ps or 326 ps derated. The table gives each stage's share of the derated late arrival on the routed run r08, at global route of trial c15 and at global route of trial c21, the committed scripts at the fixed outline.

.. list-table::
   :header-rows: 1

   * - Stage
     - Plan, derated (ps)
     - Run r08, routed (ps)
     - Trial c15, global route (ps)
     - Trial c21, global route (ps)
   * - root mux
     - 26
     - 26
     - 27
     - 27
   * - trunk, mux output to distribution input
     - 158 with the H
     - 72
     - 81
     - 83
   * - distribution buffer, H net and H tap
     -
     - 82 to 87
     - 87 to 99
     - 88 to 100
   * - H tap to gate input
     -
     - 4 to 31
     - 9 to 31
     - 7 to 28
   * - gate
     - 37
     - 20 to 28
     - 21 to 32
     - 26 to 36
   * - local tree, with its balancing buffers
     - 105
     - 85 to 172
     - 99 to 150
     - 59 to 98, 103 to one far flop
   * - latest sink
     - 326
     - 387
     - 391
     - 351

The trunk and H take 178 to 200 ps to the gate inputs at global route, 20 to 42 ps over their share. The north-west pin puts four buffer stages on the way to the quadrants (two repeaters, the distribution buffer and an H tap), each 28 to 47 ps with its wire. A longer span would save a repeater but add about as much wire delay, because a 95 um span on M6 and M7 already costs about what a repeater does, so the time is taken from the local trees. Their overrun on r08 came from leaf nets routed around the bank macros (147 ps of slew), from trees of 400 to 600 sinks under one gate copy, and from a free-branch tree of 422 flops, and every other tap was delayed to the latest. Equal copies, free-branch roots by cluster, leaf buffers inside the macro channels and far sinks moved to a nearer leaf remove most of those outliers, but the north-west free-branch tree still takes 150 ps. With the tree builder every tree was three or four levels below its gate (99 to 150 ps with its balancing buffers), and every tap was balanced to the latest. The two-level trees of trial c21 take 59 to 98 ps, and the latest ordinary sinks come at 341 to 343 ps at global route. The latest sink (351.0 ps) is one flop of bank 6's address register, placed beside bank 2, alone on a leaf 70 um from its driver beside g_accum3.

Measured arrivals
-----------------

.. list-table::
   :header-rows: 1

   * - Database
     - clk_core insertion, skew (ps)
     - Gate spread (ps)
     - clk_rx insertion, skew (ps)
     - Clock pin slew, clk_core (ps)
   * - run r08, routed (first outline)
     - 386.8, 114.1
     - 34.6
     - 210.9, 60.7
     - 147.5 (16 pins over 60)
   * - trial c15, tree stage (placement estimate)
     - 402.7, 80.3
     - 26.7
     - 203.0, 55.5
     - 40.8
   * - trial c15, global route
     - 390.8, 90.4
     - 27.1
     - 213.5, 56.6
     - 57.0
   * - trial c21, tree stage (placement estimate)
     - 357.9, 76.5
     - 28.4
     - 200.6, 56.6
     - 34.2
   * - trial c21, global route
     - 351.0, 81.7
     - 23.8
     - 203.3, 52.1
     - 37.2
   * - run r09, routed (the scripts of trial c15)
     - run r09
     - run r09
     - run r09
     - run r09
   * - limit
     - 350, 80
     - 25
     - 350, 80
     - 60 at every corner

What is still open
------------------

- clk_core insertion, 351.0 ps at global route of trial c21, and skew, 81.7 ps. Both are set by the bank 6 flop placed beside bank 2. Without it the latest sink comes at 343 ps and the skew is about 74 ps. Moving its driver beside its leaf (trial c22) or halfway (trial c23) put the long wire on the gate's net and made g_accum3 the latest gate.
- Skew and gate spread on the routed database. The taps are balanced on the placement estimate. The gate spread (23.8 ps at global route) is set by the H nets and by the one to four drivers under each gate. A rebalance on global-route parasitics after the global-route stage's repair was tried (trial c12) and is not in the flow.
- Clock pin slew. On trial c21 at global route every clk_core clock pin is within 37.2 ps at SS, and the leaf inputs see up to 78 ps, 129.5 ps at the far flop's leaf. The trial was not routed, and sign-off's check at every corner has not run on this structure.
