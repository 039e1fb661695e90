medora-prp clock trunk plan
===========================

clk_core enters at the north-west corner pin, where the chip spine ends, and most of its 7,104 sinks lie south and east of it. ``flow/scripts/clock_prepare.tcl`` places the trunk, the H, the gates and the clk_core local trees before the flow's tree builder runs, and ``flow/scripts/clock_finish.tcl`` sizes and finishes them after it. The tree builder builds only the clk_rx and clk_ring trees. The settings are in the CLOCK TREE section of ``flow/config.mk``. Positions are cell centres in microns from the die's south-west corner, and arrivals are late arrivals at SS with the 5% derate, both read from the final routed database of run r11 with its SPEF. The trials behind the structure are in the run record of the clock structure trials.

Trunk and H
-----------

- The root mux ``u_core_clock_mux`` (``AO22x2``, SLVT) is fixed at the pin, at (3.1, 128.7).
- The trunk runs south from the mux and then east to the distribution point at the core centre (129.8, 65.2), 190 um on M6 and M7 with double spacing. ``BUFx24`` repeaters stand beside the mux, at (3.7, 128.9), and 95 um along, at (34.9, 65.2).
- A ``BUFx24`` distribution buffer drives four H taps at the quadrant centres over 96 um of M6 and M7 each. Each tap is sized so that its gates' mean output comes closest to the latest tap's. On run r11 they are ``BUFx16f`` at (65.6, 33.3) in the south-west, ``BUFx6f`` at (193.2, 33.3) in the south-east, ``BUFx12`` at (65.4, 97.1) in the north-west and ``BUFx16f`` at (193.5, 97.1) in the north-east.
- Each tap drives the gates and free-branch roots of its quadrant. A gate with more than 400 sinks or 100 um of spread is split into copies of equal sink counts, and the free branch (762 flops) gets a root for each cluster of its flops within 70 um in a quadrant. The gates are ``ICGx3``, or ``ICGx5`` where the output is early (23 of the 30 clk_core copies on run r11).
- clk_rx has no trunk. The three g_capture copies are driven by a ``BUFx16f`` beside the rx mux at the south centre.

Local trees
-----------

Below every clk_core gate copy and free-branch root, ``flow/scripts/clock_local.tcl`` builds a tree of two levels:

- The sinks are split into leaf clusters of at most 20 sinks within 20 um, first apart at any macro between them, and each cluster gets a leaf buffer at its centroid.
- The leaves are grouped into groups of at most 10 within 60 um, and each group gets a ``BUFx24`` driver beside the gate. Every flop is therefore two cells below its gate.
- Leaves are sized to the latest leaf of their tap, and drivers (``BUFx12f``, ``BUFx16f`` or ``BUFx24``, all 2.3 fF at the input) to the latest tap. No clk_core tap gets delay buffers.

On run r11 the 37 trees hold 503 leaves and 74 drivers.

Gate sites
----------

Sink counts are those of the tree stage, and sites are the gate cells as placed in the final database of run r11.

.. list-table::
   :header-rows: 1

   * - Gate
     - Sinks
     - Sites (um)
   * - g_align0 to g_align3
     - 170 and 170, 231, 254, 170 and 170
     - (13.0, 34.7) and (65.5, 25.2), (93.3, 20.7), (157.2, 19.8), (177.5, 27.4) and (227.6, 33.6)
   * - g_corr0 to g_corr7
     - 126 each
     - (45.6, 50.9), (49.6, 40.6), (56.6, 23.1), (96.2, 39.0), (157.1, 39.0), (186.2, 33.6), (195.4, 43.3), (174.7, 51.4)
   * - g_corr_root
     - 332 and 332
     - (63.4, 68.7), (111.3, 54.7)
   * - g_accum0 to g_accum3
     - 130, 130, 65 and 65, 65 and 65
     - (81.6, 100.3), (102.0, 99.5), (145.9, 99.5) and (189.7, 96.5), (174.7, 100.8) and (217.1, 97.3)
   * - g_detect
     - 354, 354, 354, 353
     - (104.7, 72.8), (112.8, 100.0), (156.5, 102.7), (236.5, 104.9)
   * - g_alloc
     - 393, 392, 393, 392
     - (128.4, 62.8), (180.5, 69.8), (216.5, 72.2), (245.6, 71.1)
   * - free-branch roots
     - 45 and 44, 15, 130 and 129, 200 and 199
     - south-west (73.2, 54.4) and (90.5, 52.5), south-east (157.2, 46.0), north-west (70.2, 85.2) and (110.8, 84.1), north-east (145.2, 79.0) and (194.7, 82.8)
   * - g_capture (clk_rx)
     - 174, 174, 173
     - (46.9, 5.3), (130.1, 4.7), (211.8, 5.0)
   * - g_ring (clk_ring)
     - 299
     - (45.1, 87.9)

Budget
------

The specification's budget (Clock trunk and regional gates, Insertion and skew) is mux 25 ps, trunk and H to the gates 150 ps, gate 35 ps and local tree 100 ps, 310 ps or 326 ps derated. The table gives the late arrival at each point of the path, as the clock script prints it on run r11, against the plan's derated arrival there. A local tree counts from its gate or root output to its latest sink.

.. list-table::
   :header-rows: 1

   * - Point on the path
     - Plan, derated (ps)
     - Run r11, routed (ps)
   * - root mux output
     - 26
     - 25.6
   * - distribution buffer input
     -
     - 96.7
   * - H tap outputs
     -
     - 175.4 to 184.2
   * - gate inputs
     - 184 (trunk and H 158)
     - 181.5 to 200.5
   * - gate outputs
     - 221 (gate 37)
     - 208.7 to 232.6
   * - free-branch root outputs
     - 221
     - 210.9 to 226.3
   * - local trees
     - 105
     - 57.3 to 90.6
   * - latest sink
     - 326
     - 312.9

The trunk and H take up to 175 ps from the mux output to the gate inputs, 17 ps over their share, because the north-west pin puts four buffer stages (two repeaters, the distribution buffer and an H tap) on the way to the quadrants. The two-level trees take at most 91 ps against 105 ps and recover it.

Measured arrivals
-----------------

Final routed database of run r11, at SS with the 5% derate unless a row names another corner. Skew is late against early, with credit only for the common path.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r11
     - Limit
   * - clk_core insertion, skew (ps)
     - 312.9, 72.3
     - 350, 80
   * - clk_core gate output spread (ps)
     - 23.9 (208.7 to 232.6)
     - 25
   * - clk_rx insertion, skew (ps)
     - 191.1, 52.1
     - 350, 80
   * - clock pin slew at SS, clock script (ps)
     - 33.8 on clk_core, 26.5 on clk_rx
     - 60
   * - clock pin slew at TT, sign-off's clocks check (ps)
     - 30.1, no pin of 7,942 over, both modes
     - 60
   * - clock pin slew at FF, clock script read at FF (ps)
     - 29.4 on clk_core, 22.3 on clk_rx
     - 60

The latest clk_core sink is a detector flop under g_detect's second copy, and the worst pair for skew meets at the distribution buffer. Sign-off's clocks check passes in both modes, and judges clock pin slew at TT only, so the SS figure is the clock script's, and the FF figure comes from the same script read with the FF libraries outside the flow.
