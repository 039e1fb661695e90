medora-prp clock trunk plan
===========================

clk_core enters at the north-west corner pin, where the chip spine ends, and most of its 7,104 sinks lie south and east of it. ``flow/scripts/clock_prepare.tcl`` places the trunk, the H and the gates before the flow's tree builder runs, and ``flow/scripts/clock_finish.tcl`` finishes the structure after it. The tree builder only builds the local trees below the gates and the free-branch roots. The settings are in the CLOCK TREE section of ``flow/config.mk``. Positions are cell centres in microns from the die's south-west corner, and arrivals are late arrivals at SS with the 5% derate, both read from the final routed database of run r09 with its SPEF. The rules of the scripts in full, the trials behind them and the figures of earlier runs are in the run record of the clock structure trials.

Trunk and H
-----------

- The root mux ``u_core_clock_mux`` (``AO22x2``, SLVT) is fixed at the pin, at (3.1, 128.7).
- The trunk runs south from the mux and then east to the distribution point at the core centre (129.8, 65.2), 190 um on M6 and M7 under a double-spacing rule (the kit allows no double width on M4 to M7). ``BUFx24`` repeaters stand beside the mux and 95 um along, at (34.9, 65.2).
- A ``BUFx24`` distribution buffer drives four H taps at the quadrant centres, 96 um of M6 and M7 wire each. Each tap is sized so that its gates' mean output comes closest to the latest tap's. On run r09 they are ``BUFx16f`` at (65.6, 33.3) in the south-west, ``BUFx6f`` at (193.2, 33.3) in the south-east, ``BUFx12`` at (65.4, 97.1) in the north-west and ``BUFx16f`` at (193.5, 97.1) in the north-east.
- Each tap drives the gates and free-branch roots of its quadrant. Gates with more than 400 sinks or 100 um of spread are split into copies of equal sink counts, and the free branch (762 flops) gets a root for each cluster of its flops in a quadrant. The gates are ``ICGx3``, or ``ICGx5`` where the output is early (20 of the 30 clk_core copies on run r09).
- clk_rx has no trunk. The three g_capture gates are driven by a ``BUFx16f`` beside the rx mux at the south centre.

Gate sites
----------

Gate sites as built on run r09, one position for each copy:

.. list-table::
   :header-rows: 1

   * - Gate
     - Sinks
     - Sites (um)
   * - g_align0 to g_align3
     - 170 and 170, 231, 254, 170 and 170
     - (13.0, 34.4) and (65.6, 25.2), (93.3, 20.9), (157.1, 19.6), (177.5, 26.9) and (227.6, 33.3)
   * - g_corr0 to g_corr7
     - 126 each
     - (45.6, 51.2), (49.6, 40.1), (56.6, 23.4), (96.1, 39.3), (157.1, 38.7), (186.2, 33.9), (195.5, 43.3), (174.6, 51.4)
   * - g_corr_root
     - 332 and 332
     - (63.4, 68.7), (111.3, 54.9)
   * - g_accum0 to g_accum3
     - 130, 130, 65 and 65, 65 and 65
     - (81.6, 100.3), (102.0, 99.8), (145.8, 99.8) and (189.7, 96.8), (174.7, 101.1) and (217.1, 97.3)
   * - g_detect
     - 354, 354, 354, 353
     - (104.7, 72.2), (112.7, 100.6), (156.5, 102.5), (236.5, 104.9)
   * - g_alloc
     - 393, 392, 393, 392
     - (128.4, 62.8), (180.6, 69.8), (216.6, 72.0), (245.8, 71.1)
   * - free-branch roots
     - 45 and 44, 15, 130 and 129, 200 and 199
     - south-west (73.2, 54.4) and (90.5, 52.5), south-east (157.2, 46.3), north-west (70.2, 85.2) and (110.8, 84.1), north-east (145.2, 79.0) and (194.7, 82.8)
   * - g_capture (clk_rx)
     - 174, 174, 173
     - (46.9, 5.3), (130.1, 4.7), (211.8, 5.0)
   * - g_ring (clk_ring)
     - 299
     - (45.1, 87.9)

Budget
------

The specification's budget (Clock trunk and regional gates, Insertion and skew) is mux 25 ps, trunk and H to the gates 150 ps, gate 35 ps and local tree 100 ps, 310 ps or 326 ps derated. Each stage's share of the derated late arrival on run r09 is given as the range over the 30 gate copies and seven free-branch roots. A local tree counts from its gate or root output to its latest sink.

.. list-table::
   :header-rows: 1

   * - Stage
     - Plan, derated (ps)
     - Run r09, routed (ps)
   * - root mux
     - 26
     - 26
   * - trunk, mux output to distribution input
     - 158 with the H
     - 73
   * - distribution buffer, H net and H tap
     -
     - 81 to 88
   * - H tap to gate input
     -
     - 4 to 25
   * - gate
     - 37
     - 20 to 29
   * - local tree, with its balancing buffers
     - 105
     - 96 to 151
   * - latest sink
     - 326
     - 380

The trunk and H take 160 to 179 ps from the mux output to the gate inputs, up to 21 ps over their share, because the north-west pin puts four buffer stages (two repeaters, the distribution buffer and an H tap) on the way to the quadrants. The gates take less than theirs. Most trees finish within 136 ps, but the north-west free-branch root and the second copy of g_detect take 151 ps, and they set the latest sink.

Measured arrivals
-----------------

Final routed database of run r09, at SS with the 5% derate unless a row names another corner. Skew is late against early, with credit only for the common path.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r09
     - Limit
   * - clk_core insertion, skew (ps)
     - 380.1, 96.2
     - 350, 80
   * - clk_core gate output spread (ps)
     - 21.5 (209.4 to 231.0)
     - 25
   * - clk_rx insertion, skew (ps)
     - 199.1, 53.5
     - 350, 80
   * - clock pin slew at SS, clock script (ps)
     - 44.5 on clk_core, 27.5 on clk_rx
     - 60
   * - clock pin slew at TT, sign-off's clocks check (ps)
     - 40.2, no pin of 7,942 over, both modes
     - 60
   * - clock pin slew at FF, clock script read at FF (ps)
     - 38.8 on clk_core, 23.5 on clk_rx
     - 60

The worst clk_core clock pin at every corner is a bank 6 address flop (``u_accumulator.g_bank[6].address_q[2]``). Sign-off's clocks check judges clock pin slew at TT only, so the SS figure is the clock script's, and the FF figure comes from the same script read with the FF libraries outside the flow. The own checks of run r09 give the same clock script figures.

What is still open
------------------

- clk_core insertion, 380.1 ps on run r09 (30 ps over). The trunk and H take up to 179 ps before the gates, and the deepest trees (151 ps under the north-west free-branch root and g_detect's second copy) set the latest sink, with every tap balanced to the latest.
- clk_core skew, 96.2 ps on run r09 (16 ps over). The worst pair meets at the distribution buffer, so the two sinks share only the mux and the trunk and the derate on their separate paths can take up to 25 ps. The latest sinks of the trees lie between 321 and 380 ps.

Next structure
--------------

The structure and figures above are those of run r09. Since then the clock scripts build the clk_core local trees themselves (``flow/scripts/clock_local.tcl``), and the tree builder builds only those of clk_rx and clk_ring. The sinks of each gate copy or free-branch root are parted at any macro between them and split into clusters of at most 20 within 20 um, each with a leaf buffer at its centroid. Groups of at most 10 leaves within 60 um each get a ``BUFx24`` driver beside the gate, so every flop is two cells below its gate. Leaves are sized to the tap's latest leaf and drivers to the latest tap, and no clk_core tap gets delay buffers. On the same placement, at global route, r09's scripts read 407.0 ps of insertion and 98.7 ps of skew (trial c15b) and the two-level trees 351.0 ps and 81.7 ps, with a gate spread of 23.8 ps and clock pin slew up to 37.2 ps (trial c21). One bank 6 address flop placed beside bank 2 sets both figures. This structure has not yet been routed.
