medora-prp clock trunk plan
===========================

The clock structure is placed by ``flow/scripts/clock_prepare.tcl`` before the flow's tree builder runs and is finished by ``flow/scripts/clock_finish.tcl`` after it. The tree builder only builds the trees below the taps that these scripts list. The settings are in the CLOCK TREE section of ``flow/config.mk``. Every figure below names the run and the database it was measured on.

Structure
---------

- The three root muxes are fixed at their clock pins: ``u_core_clock_mux`` at the north-west pin (2.7, 125.0), ``u_rx_clock_mux`` at the south centre and ``u_ring_clock_mux`` at the ring pins. The mux cells are swapped to ``AO22x2`` in SLVT and the regional gates to ``ICGx3`` in SLVT, with the same function. The trunk and tree buffers are SLVT, and the delay buffers LVT.
- A region whose sinks number more than 400 or spread over more than 100 um is split into clusters by k-means on the sink positions. Each cluster gets a copy of the region's gate (``g_detect.u_icg_1`` and so on) with the same clock, enable and test enable pins and an output net of its own, placed at the cluster's centroid. The enable flop stays beside the original gate. Six regions are split: g_detect and g_alloc into four, g_capture into three, g_align0, g_align3 and g_corr_root into two, which gives 28 clk_core gates and 3 clk_rx gates.
- The clk_core trunk runs south from the mux and then east to the distribution point at the core centre (125.1, 63.2), 184 um in all, on M6 and M7. Two ``BUFx24`` repeaters are placed on it by script, one beside the mux and one 92 um along, at (33.0, 63.2).
- A ``BUFx24`` distribution buffer at the centre drives four H taps at the quadrant centres, (63.1, 32.1), (187.1, 32.1), (63.1, 94.2) and (187.1, 94.2), each 93 um of wire away. Each tap drives the gates of its quadrant and the quadrant's free-branch root (10, 9, 6 and 7 loads), so every gate is four buffers from the pin. The taps start as ``BUFx16f``, and after the tree is built each takes the size (``BUFx16f`` to ``BUFx6f``) that brings its gates' mean output arrival closest to the latest tap's.
- The free branch (762 flops, the enable flops among them) gets one root buffer per quadrant at the centroid of its flops there (93, 14, 229 and 426 flops), driven from the quadrant's H tap like a gate.
- The tree builder runs with ``-clk_nets`` on the 38 taps: the output of every gate and copy and every free-branch root. Leaf clusters hold at most 20 sinks within 22 um, with buffers at most 40 um apart on the tree's own wires. The estimate uses M5 wires.
- After the tree is built, a leaf buffer whose clock pins see more than 40 ps at SS is upsized to ``BUFx24``, and each tap whose sinks are early, by the middle of their arrival range, gets ``BUFx4`` delay buffers between its root and its tree until it is within 12.5 ps of the latest tap of its clock.
- Each macro clock pin is taken off before the tree is built and gets a ``BUFx12`` of its own beside the pin. Its input hangs on the net above the leaf buffers of its own gate's tree whose driver is nearest to the pin. No macro tree is built.
- clk_rx and clk_ring have no trunk. Each free branch has its own root beside the mux. The three g_capture gates are driven by a ``BUFx16f`` beside the rx mux, because the mux cell is too weak for the wire along the capture band.
- clk_scan gets one branch for each root mux, from a ``BUFx12`` at the west pin, with a repeater halfway on the ring and rx branches. In shift mode the ring and rx trees are shorter than the core tree, so ``BUFx4`` chains beside the ring and rx muxes hold their clk_scan back until the mean sink arrival of each domain matches the core's. The chains are sized after the tree is built, with clk_scan timed through the muxes under a probe clock. The functional paths do not pass them.
- Shift-mode hold is repaired in the same step, before functional repair, under the probe clock. The port delays count from the mean early arrival at the registers, as the shift SDC counts them from the mean arrival.
- The trunk nets (mux to distribution buffer, H and tap-to-gate nets, and the rx distribution net) carry a double-spacing rule. The kit's width tables allow no double width on M4 to M7. Every clock net above the leaf level gets the layer range M6 to M7 for the global router (``set_routing_layers -clock``). On trial c4's global-route database the trunk guides lie on M6 and M7, apart from the via stacks down to the buffer pins. The router dropped the tree builder's own rule on two root nets below gates (``clknet_0_detect_clock_1`` and ``clknet_0_capture_clock_2``) to clear overflow.

Trunk repeaters
---------------

On M6 and M7 a micron of wire has about 12 ohm and 0.16 fF, so a span of length L adds about 0.5 x 0.0019 x L^2 ps of wire delay, while a ``BUFx24`` at SS takes about 24 ps with no load. The wire delay equals the buffer delay at about 150 um, so the 184 um trunk wants one or two spans and not three. On trial c0's global-route database the three 61 um spans took 28, 33 and 33 ps, and the mux to the distribution buffer input took 94 ps. With two 92 um spans on trial c4 it takes 69 ps (trunk_1 28 ps, trunk_2 40 ps). The distribution buffer then takes 45 ps into 45 fF and the H taps 50 to 62 ps into up to 57 fF.

Gate sites
----------

Each gate is placed at the centroid of its sinks on the placed database, as the specification defines the site, with its enable flop beside it. The planned sites in the specification's floorplan were its first estimate. The correlator slices lie lower than planned (y 23 to 51 against 58) and out of symbol order. Arrivals are the gate output's late arrival at SS on trial c4's global-route database.

.. list-table::
   :header-rows: 1

   * - Gate
     - Sinks
     - Planned site
     - Built sites
     - Output (ps)
   * - g_align0 to g_align3
     - 340, 231, 254, 340
     - (31 + 62N, 48)
     - g_align0 (19.4, 34.8) and (93.7, 16.1), g_align1 (88.2, 18.2), g_align2 (146.5, 18.6), g_align3 (138.2, 18.6) and (212.4, 30.9)
     - 243, 243, 247, 255, 246, 225
   * - g_corr0 to g_corr7
     - 126 each
     - (15 + 31N, 58)
     - (40.8, 50.7), (41.8, 42.1), (48.3, 23.3), (86.3, 37.4), (140.0, 37.3), (181.8, 26.9), (197.0, 39.2), (172.7, 48.8)
     - 236, 236, 234, 241, 244, 225, 224, 235
   * - g_corr_root
     - 664
     - (124, 74)
     - (60.8, 67.2), (119.9, 50.4)
     - 229, 245
   * - g_accum0 to g_accum3
     - 130 each
     - (84 + 41.5N, 80)
     - (75.5, 96.7), (100.9, 96.3), (161.9, 96.2), (197.9, 97.0)
     - 235, 245, 228, 226
   * - g_detect
     - 1,415
     - (147, 100)
     - (67.5, 106.1), (104.1, 77.2), (147.9, 107.7), (225.3, 103.7)
     - 226, 245, 237, 240
   * - g_alloc
     - 1,570
     - (236, 100)
     - (100.2, 60.4), (153.4, 62.4), (194.6, 70.1), (233.2, 68.9)
     - 244, 246, 233, 238
   * - g_capture
     - 521
     - (124, 8)
     - (49.5, 4.8), (138.4, 4.3), (217.7, 4.8)
     - 104, 91, 100
   * - g_ring
     - 299
     - (35, 110)
     - (33.9, 88.9)
     - not judged

Measured arrivals
-----------------

Figures from ``scripts/clock_report.tcl`` at SS with the 5% derate: latest late arrival (insertion), skew as the latest late against the earliest early arrival with credit only for the common path, late arrival spread of the clk_core gate outputs, and the largest slew at a flop or macro clock pin. The routed databases are read with their SPEF. The trials behind the present structure, c0 to c7, are recorded in ``runs/clock_trials/record.rst``. Run r07 routed the structure of trial c0 (one gate per region), and run r08 the present structure, that of trial c4.

.. list-table::
   :header-rows: 1

   * - Run, database
     - clk_core insertion, skew (ps)
     - Gate spread (ps)
     - clk_rx insertion, skew (ps)
     - Clock pin slew, core and rx (ps)
   * - r05, routed, stock tree below the gates
     - 606, 180
     - 124
     - 351, 86
     - 223 at TT (sign-off)
   * - r07, routed, structure of trial c0
     - 443, 121
     - 21
     - 219, 87
     - 89 (6 pins over 60), 86 (1 pin); 84 at TT on 2 pins (sign-off)
   * - trial c4, global route
     - 371, 81
     - 31
     - 222, 58
     - 107 (21 pins over 60), 28
   * - r08, routed, structure of trial c4
     - 387, 114
     - 35
     - 211, 61
     - 148 (16 pins over 60), under 60; 147 at TT on 16 pins (sign-off)
   * - limit
     - 350, 80
     - 25
     - 350, 80
     - 60 at TT

On trial c4's global-route database a clock path through the south-west tap runs: mux output 27 ps, trunk repeaters 55 and 95 ps, distribution buffer 140 ps, H tap 202 ps, free-branch root 241 ps, one balancing buffer, three tree levels, and the flop at 357 ps. The gate outputs lie between 224 and 255 ps, and the local trees add 90 to 130 ps.

Shift-mode hold is repaired under the probe clock as described above. It is met on run r07 at every corner, where r05 failed it by 261 ps.

The gate copies need nothing from sign-off's equivalence check beyond what it already proves: each copy is an ICG cell with the same CLK, ENA and SE nets as its original, so every register keeps its clock source, edge and enable. Register names are unchanged.

What is still open
------------------

- clk_core insertion is 387 ps on the routed run r08, against 350 ps (371 ps at global route on trial c4). The trunk reaches the distribution buffer in about 70 ps, but the H taps carry 6 to 10 loads each (up to 57 fF) and take 50 to 62 ps, and every tap is balanced to the latest one. Splitting each H tap into two, or a clk_core pin nearer the core centre than the north-west corner (about 40 ps, one trunk span), are the next steps.
- clk_core skew is 114 ps and the gate output spread 35 ps on r08, against 81 and 31 ps at global route on trial c4 and 18 to 24 ps of spread at the tree stage. The taps are sized and balanced on the placement estimate, and the routed H nets differ from it between quadrants. Balancing on global-route parasitics is the next step.
- 16 core clock pins are over 60 ps on r08 (up to 148 ps), flops in the accumulator bank 2 and 3 channels whose leaf nets run on M2 and M3 along the channels.
- clk_rx meets every limit on r08 (211 ps insertion, 61 ps skew).
