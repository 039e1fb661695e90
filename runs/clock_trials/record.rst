Clock structure trials
======================

The trials of the clock scripts behind the trunk plan, each from a placed database through the tree stage and, where worth it, global route, with 4 threads. Trials c0 to c7 start from run r05's placement at the first outline, and trials c8 onwards from the placement at the fixed outline (core 255.80 x 127.98 um). The trunk plan keeps the structure and its budget.

At the first outline
--------------------

Each trial takes the placed database of run r05 through the tree stage (``4_cts.odb``) and, where the tree-stage figures were worth it, through global route (``5_1_grt.odb``). The figures are from ``scripts/clock_report.tcl`` at SS with the 5% derate: latest late arrival (insertion), skew as the latest late against the earliest early arrival with credit only for the common path, late arrival spread of the clk_core gate outputs, and the largest slew at a flop or macro clock pin. On a tree database the parasitics are estimated from placement with clock wires on M5, and on a global-route database from its routes. Trial c0 is the structure of the previous pass (three 61 um trunk spans, one gate per region, one free-branch root, clusters of 24 sinks within 35 um). Run r07 routed the structure of trial c0 to the final database, where sign-off's extraction gives the gate spread within its limit and the insertion and skew a little worse than at global route.

.. list-table::
   :header-rows: 1

   * - Trial, database
     - Change
     - clk_core insertion, skew (ps)
     - Gate spread (ps)
     - clk_rx insertion, skew (ps)
     - Clock pin slew, core and rx (ps)
   * - r05, ``6_final.odb`` with its SPEF
     - routed pass
     - 606, 180
     - 124
     - 351, 86
     - 223 at TT (sign-off)
   * - r07, ``6_final.odb`` with its SPEF
     - structure of c0, routed and repaired
     - 443, 121
     - 21
     - 219, 87
     - 89 (6 pins over 60), 86 (1 pin); 84 at TT on 2 pins (sign-off)
   * - c0, ``4_cts.odb``
     - previous pass
     - 428, 72
     - 18
     - 237, 101
     - 57, 72
   * - c0, ``5_1_grt.odb``
     - previous pass
     - 442, 99
     - 24
     - 251, 89
     - 115 (56 pins over 60), 132 (1 pin)
   * - c1, ``4_cts.odb``
     - gate copies above 400 sinks, two 92 um trunk spans, clusters of 20 within 22 um
     - 395, 77
     - 22
     - 289, 155
     - 47, 46
   * - c2, ``4_cts.odb``
     - c1 with copies above 250 sinks
     - 392, 78
     - 38
     - 291, 157
     - 49, 46
   * - c3, ``4_cts.odb``
     - c1 with a free-branch root per quadrant and macro buffers on leaf nets
     - 397, 89
     - 21
     - 283, 150
     - 50, 48
   * - c4, ``4_cts.odb``
     - c3 with macro buffers back above the leaves, copies also above 100 um of spread, rx distribution buffer
     - 392, 81
     - 24
     - 222, 56
     - 50, 28
   * - c4, ``5_1_grt.odb``
     - as above
     - 371, 81
     - 31
     - 222, 58
     - 107 (21 pins over 60), 28
   * - c5, ``4_cts.odb``
     - c4 with two distribution buffers and free-branch roots by cluster
     - 406, 100
     - 24
     - 222, 56
     - 47, 28
   * - c6, ``4_cts.odb``
     - c4 with clusters of 16 within 15 um
     - 409, 112
     - 25
     - 222, 56
     - 48, 28
   * - c7, ``4_cts.odb``
     - c4 with the H taps sized on an M6 wire estimate
     - 392, 81
     - 28
     - 222, 56
     - 50, 28
   * - c7, ``5_1_grt.odb``
     - as above
     - 377, 88
     - 26
     - 222, 57
     - 110 (13 pins over 60), 28
   * - limit
     -
     - 350, 80
     - 25
     - 350, 80
     - 60 at TT

Trials c1 and c2 lost clk_rx skew because two capture write-clock buffers moved onto the capture tree's root net, 119 ps against flops at up to 289 ps. In trial c3 the macro buffers on leaf nets came 40 ps after their gate's flops. Trial c2's third g_corr_root copy saw 128 ps of slew at its clock pin from its H tap, which set its spread. In trial c5 the two distribution buffers were not common to the east and west taps, and the skew rose to 100 ps. The smaller clusters of trial c6 gave the trees more leaf buffers and deeper upper levels, and the core skew rose to 112 ps at the tree stage. Sizing the H taps on an M6 estimate (trial c7) brought the gate output spread at global route from 31 to 26 ps but raised the skew to 88 ps and the insertion to 377 ps, so it is not in the flow. Trial c4 is the committed state.

On trial c4's global-route database a clock path through the south-west tap runs: mux output 27 ps, trunk repeaters 55 and 95 ps, distribution buffer 140 ps, H tap 202 ps (``BUFx12`` into 57 fF, 66 ps of slew), free-branch root 241 ps, one balancing buffer, three tree levels, and the flop at 357 ps. The gate outputs lie between 224 and 255 ps, and the local trees add 90 to 130 ps. With one g_capture gate (trial c3) the capture flops alone ranged over 67 ps, because the upper nets of that tree spanned 90 um. With three gates (trial c4) the whole of clk_rx is within 58 ps at global route.

Timing of trial c4
~~~~~~~~~~~~~~~~~~

Slack of trial c4 in each mode, each corner timed in a session of its own with the committed SDC of the mode, at SS for setup and FF for hold. Total negative slack is 0 in every row but functional setup at global route (-1.0 ps), which the global-route step's own repair left. Trial c0 had -0.5 ps of setup there.

.. list-table::
   :header-rows: 1

   * - Database
     - Mode
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - ``4_cts.odb``
     - func
     - +1.1
     - +10.0
   * - ``4_cts.odb``
     - shift
     - +6169
     - +10.1
   * - ``5_1_grt.odb``
     - func
     - -0.6
     - +9.4
   * - ``5_1_grt.odb``
     - shift
     - +6185
     - +10.0

On r05 sign-off failed shift-mode hold by 261 ps (ring to core bridge paths) and the scan_out[16] and scan_out[17] output hold by 86 ps. Shift-mode hold is repaired under the probe clock as described above, and is met on trial c4.

The gate copies need nothing from sign-off's equivalence check beyond what it already proves: each copy is an ICG cell with the same CLK, ENA and SE nets as its original, so every register keeps its clock source, edge and enable. Register names are unchanged. The copies belong to clk_core or clk_rx as their originals do, so the clock-domain crossing check sees no new domain.


Where run r08's clock time went
-------------------------------

Run r08 routed the structure of trial c4. Late arrivals at SS with the 5% derate, read from its final database and SPEF:

.. list-table::
   :header-rows: 1

   * - Point on the path
     - Arrival (ps)
   * - mux output
     - 25.6
   * - trunk repeaters
     - 52.2, 87.2
   * - distribution buffer input, output
     - 97.6, 129.8
   * - H tap outputs (``BUFx6f`` to ``BUFx16f``)
     - 179.2 to 184.3
   * - gate inputs, outputs
     - 188.1 to 214.5, 208.3 to 242.9
   * - latest sinks
     - 386.8

The latest sinks sat on three trees. Under g_align0 (254 sinks) a leaf on the core's west edge hung 24 um below a ``BUFx24`` behind a balancing buffer, four levels deep (313.6 to 386.8 ps in one tree). Under the free-branch root of the north-west quadrant (239 flops over 44 x 50 um), the CSR flops came at 386.8 ps. Under g_accum1 the flops of the bank 3 channel (x 122 to 130 um) were driven by a leaf buffer at (108.6, 112.3), outside the channel, and their net ran around the bank macro on M2 and M3 with 147.5 ps of slew (374.8 ps). g_accum2's bank 4 channel flops saw 87 ps the same way. The tree builder had placed such leaf buffers up to 55 um from their sinks' centroid. The free-branch root of the north-east quadrant drove 422 flops, spread from 296.6 to 355.9 ps, and every other tap had been delayed to its middle.

At the fixed outline
--------------------

Trials c8 to c15 start from the placed database at the fixed outline (commit d837ce8, the same placement key as the main build). Trial c8 is the committed scripts, read from the main build's own tree and global-route stages. Figures are from ``scripts/clock_report.tcl`` as above.

.. list-table::
   :header-rows: 1

   * - Trial, database
     - Change
     - clk_core insertion, skew (ps)
     - Gate spread (ps)
     - clk_rx insertion, skew (ps)
     - Clock pin slew, clk_core (ps)
   * - c8, ``4_cts.odb``
     - committed scripts
     - 394.1, 83.0
     - 31.5
     - 224.0, 56.5
     - 68.7 (10 pins over 60)
   * - c8, ``5_1_grt.odb``
     - as above
     - 392.9, 99.6
     - 35.1
     - 224.0, 55.1
     - 85.4 (34 pins over 60)
   * - c9, ``4_cts.odb``
     - copies of equal sink counts by bisection, free-branch roots by cluster within each quadrant (70 um), every leaf buffer moved to its sinks' centroid
     - 391.3, 77.8
     - 31.4
     - 205.5, 55.0
     - 53.5
   * - c9, ``5_1_grt.odb``
     - as above
     - 567.2, 270.0
     - 26.7
     - 213.4, 57.0
     - 653.2 (3 pins over 60)
   * - c10, ``4_cts.odb``
     - c9 with leaf buffers moved only across a macro, gates sized ``ICGx2`` to ``ICGx5`` and delay buffers in front of early gates
     - 406.5, 82.9
     - 33.1
     - 203.0, 55.5
     - 53.5
   * - c11, ``4_cts.odb``
     - c9 with leaf buffers moved only across a macro, early gates on ``ICGx5``, late trees on ``BUFx24``
     - 402.7, 80.3
     - 26.7
     - 203.0, 55.5
     - 53.4
   * - c11, ``5_1_grt.odb``
     - as above
     - 548.0, 242.1
     - 22.3
     - 213.5, 56.6
     - 579.9 (3 pins over 60)
   * - c13, ``4_cts.odb``
     - c11 with clusters of 30 sinks within 30 um and tree buffers 80 um apart
     - 412.9, 79.7
     - 36.2
     - 203.0, 55.7
     - 57.4
   * - c14, ``4_cts.odb``
     - c11 with sinks over 40 um from their leaf buffer moved to a nearer leaf net
     - 402.7, 80.3
     - 26.7
     - 203.0, 55.5
     - 40.8
   * - c14, ``5_1_grt.odb``
     - as above
     - 397.3, 89.0
     - 26.7
     - 213.5, 56.6
     - 91.1 (4 pins over 60); 88.7 at TT, 88.5 at FF
   * - c15, ``4_cts.odb``
     - c14 with dummy loads more than 40 um from their leaf buffer removed
     - 402.7, 80.3
     - 26.7
     - 203.0, 55.5
     - 40.8
   * - c15, ``5_1_grt.odb``
     - as above
     - 390.8, 90.4
     - 27.1
     - 213.5, 56.6
     - 57.0; 53.7 at TT
   * - limit
     -
     - 350, 80
     - 25
     - 350, 80
     - 60 at every corner

Splitting by sink count. With k-means, the copies of one region held 216 to 606 sinks, and the free-branch root of the north-east quadrant 422 flops. Recursive bisection at the median of the wider extent gives equal counts: g_detect 354, 354, 354, 353; g_alloc 393, 392, 393, 392; g_corr_root 332 and 332; g_align0 and g_align3 170 and 170; g_capture 174, 174, 173. The free branch, split within each quadrant at 70 um of spread, gets seven roots of 18 to 200 flops. The insertion on the tree database hardly moves (391.3 against 394.1 ps), because every tap is still balanced to the latest, now a macro read clock under g_align0. A first attempt that capped k-means clusters at their even share (on run r08's placement) left one cluster with every point that the full clusters refused, spread across the region, and its sinks came about 40 ps after the rest. Bisection has no such leftover.

Leaf buffers in the channels. Moving every leaf buffer to its sinks' centroid (c9) lengthened the nets above them, because the tree builder had balanced its upper wires to those positions, and on run r08's placement tree cell inputs saw up to 160 ps of slew at global route. From c10 on, only a leaf buffer with a macro between it and one of its sinks moves (97 of them), and all land within 6.4 um of the centroid once legal.

Gate outputs. A larger gate cell loads its H net more than it gains: on c9's tree database every gate's output was 6 to 8 ps later as ``ICGx5`` than as ``ICGx2``. Trial c10 sized the gates towards the latest output at its fastest size and put a delay buffer in front of each gate that stayed early. A ``BUFx4`` there adds 35 to 50 ps behind the slow edge of the H net (up to 87 ps), and even ``BUFx2`` overshot, so the outputs spread from 261 to 292 ps and the insertion rose to 407 ps. Trial c11 only moves the gates that are early by more than 10 ps to ``ICGx5``, which brings the spread within 25 ps at global route (22.3 ps).

The far sink. On c9 and c11 at global route one flop of bank 7's address register, placed beside bank 2 at x = 106 um, hung on a leaf net of g_accum3 whose driver stood 70 um away, with 580 to 653 ps of slew, and it failed hold by 63 ps after the global-route stage's repair. It sets the insertion and the skew of both trials. Without it, the latest sinks of c11 at global route lie between 377 and 382 ps, against 378 to 393 ps in c8.

The far sink, moved. Trial c14 moves every sink that lies more than 40 um from its leaf buffer to the leaf net of the same tap whose driver is nearest, where that driver is at most half as far (two sinks, the bank 7 flop among them). At global route the flop is gone from the slow pins, the hold repair ends at +10.0 ps, and the clock pins over 60 ps are four enable flops of the free branch, each alone beside its gate (g_corr5 to g_corr7 and g_align3), on long leaf nets of their free-branch roots. The dummy load that the tree builder hung on the bank 7 flop's old leaf net still sees 471 ps at its input. Against c8 at global route, c14 brings the skew from 99.6 to 89.0 ps, the gate spread from 35.1 to 26.7 ps and the clock pins over 60 ps from 34 to 4, and leaves the insertion where it was (397.3 against 392.9 ps). Its latest sinks (g_detect's third copy, 397.3 ps, and the north-west free-branch root, 385.9 ps) come from a gate output of 250.6 ps and a tree of 150 ps.

Far dummy loads. Trial c15 also removes the tree builder's dummy loads (inverters with no output) that lie more than 40 um from their leaf buffer, nine of them, and the leaf nets that had run out to them get short. At global route every flop and macro clock pin of clk_core is then within 60 ps at SS (57.0 ps at the enable flop of g_corr6), the latest sink comes at 390.8 ps, and the inputs of the remaining dummy loads see up to 156 ps. The global-route stage's hold repair ends at +2.2 ps instead of +10.0 ps.

Late trees. From c11 on, a tree whose latest sink is more than 12.5 ps after the median tap's takes ``BUFx24`` throughout before the taps are balanced (ten trees in c11). Its gain could not be told apart from the other changes of c11, and the latest sinks of every tree still come within a few picoseconds of each other once the taps are balanced.

Larger clusters. Trial c13 let the tree builder make leaf clusters of 30 sinks within 30 um and space its buffers 80 um apart, to save a level. The longer unbuffered upper nets gave up to 190 ps of slew at tree cell inputs and a later tree stage (412.9 ps), so it went no further than the tree stage.

Other trials that were not kept:

- Trial c12, a fifth H tap beside the distribution buffer for the gates within 32 um of the centre (g_alloc at the centre had been 93 um from its quadrant's tap). Even at ``BUFx8`` its gates came 36 ps before the others, and the gate outputs spread from 227 to 274 ps on the tree database.
- Trial c12 also rebalanced the taps on global-route parasitics, in a hook after the global-route stage's repair. Its sink ranges took in one root with an unbuffered far sink, so it judged every other root 90 to 125 ps early, added 38 delay buffers, and the incremental global route that followed stopped on signal 11. It needs a range that ignores such a sink, and a repeat, before it can be proposed as a stage.

Timing of the fixed-outline trials
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup and hold as the flow's own repair reports them at the end of each stage (setup at SS against the 30 ps margin, hold at both corners against the 10 ps margin). The trials were not timed by sign-off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree stage, setup and hold WNS (ps)
     - Global route, setup and hold WNS (ps)
   * - c8
     - +31.7, +10.0
     - +18.1, +10.0
   * - c11
     - +17.8, +10.0
     - +30.0, -63.4 (the far sink)
   * - c14
     - +17.8, +10.0
     - +30.0, +10.0
   * - c15
     - +17.8, +10.0
     - +30.1, +2.2

On c14 and c15 the tree stage ends 12 ps short of the setup margin, at one CSR flop (``u_csr.capture_fails_q[31]``), and the global-route stage's repair restores it.

Scratch tools (the per-stage arrival listing and the clock report at TT and FF) were run from the build folder and are not part of the flow. No trial went beyond global route, so none of these figures is a routed one.

The trunk plan's figures up to run r09
--------------------------------------

The trunk plan gives the structure, the gate sites, the budget and the arrivals of the final routed database of run r11. The figures that it carried up to run r09, and the rules of the scripts of that structure in full, are kept here.

Structure rules
~~~~~~~~~~~~~~~

- The H taps start as ``BUFx16f``, and each takes the size that brings its gates' mean output closest to the latest tap's.
- A gate whose sinks exceed 400 or spread over more than 100 um is split into copies with the same clock, enable and test enable, by recursive bisection of its sinks at the median of the wider extent, so that the copies hold equal counts. A gate output early by more than 10 ps against the latest gate takes ``ICGx5``, whose input load holds it back by 6 to 8 ps.
- The free branch gets a root for every cluster of its flops in each quadrant, split like a gate's sinks but at 70 um of spread.
- The local trees are built by the tree builder in clusters of at most 20 sinks within 22 um. A leaf buffer with a macro between it and one of its sinks is moved to its sinks' centroid, inside the macro channel. A sink more than 40 um from its leaf buffer moves to a nearer leaf of the same tap, and a dummy load of the tree builder that far away is removed. A tree whose latest sink lies more than half a balancing step after the median tree's takes ``BUFx24`` throughout, and every other tree then gets ``BUFx4`` delay buffers below its root until its sinks' middle is within half a step of the latest.
- Each macro clock pin gets a ``BUFx12`` beside the pin, driven from the net above the leaf buffers of its own gate's tree.
- The muxes, gates, trunk and tree buffers are SLVT, the delay buffers LVT. The clk_rx free branch has a root beside the rx mux.

Gate sites on the placed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Centroids of each gate copy's sinks on the placed database of the fixed outline (commit d837ce8), in microns from the die's south-west corner:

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

Budget by stage
~~~~~~~~~~~~~~~

Each stage's share of the derated late arrival at SS, read from each database by a listing of the arrivals at the trunk cells, the H taps, every gate copy and free-branch root and their latest sinks. A local tree counts from its gate or root output to its latest sink. Run r08 is the routed structure of trial c4 at the first outline, trial c15 the committed scripts at global route of the fixed outline, and run r09 the final routed database of those scripts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Plan, derated (ps)
     - Run r08, routed (ps)
     - Trial c15, global route (ps)
     - Run r09, routed (ps)
   * - root mux
     - 26
     - 26
     - 27
     - 26
   * - trunk, mux output to distribution input
     - 158 with the H
     - 72
     - 81
     - 73
   * - distribution buffer, H net and H tap
     -
     - 82 to 87
     - 87 to 99
     - 81 to 88
   * - H tap to gate input
     -
     - 4 to 31
     - 9 to 31
     - 4 to 25
   * - gate
     - 37
     - 20 to 28
     - 21 to 32
     - 20 to 29
   * - local tree, with its balancing buffers
     - 105
     - 85 to 172
     - 99 to 150
     - 96 to 151
   * - latest sink
     - 326
     - 387
     - 391
     - 380

At global route of trial c15 the trunk and H took 178 to 200 ps to the gate inputs, 20 to 42 ps over their share. The north-west pin puts four buffer stages on the way to the quadrants (two repeaters, the distribution buffer and an H tap), each 28 to 47 ps with its wire. A longer span would save a repeater but add about as much wire delay, because a 95 um span on M6 and M7 already costs about what a repeater does, so the time is taken from the local trees. Their overrun on r08 came from leaf nets routed around the bank macros (147 ps of slew), from trees of 400 to 600 sinks under one gate copy, and from a free-branch tree of 422 flops, and every other tap was delayed to the latest. Equal copies, free-branch roots by cluster, leaf buffers inside the macro channels and far sinks moved to a nearer leaf remove most of those outliers, but the north-west free-branch tree still took 150 ps at global route. Every tree is still three or four levels below its gate, and every tap is balanced to the latest.

On run r09's routed database the gate outputs lie within 21.5 ps. The latest sink is a detector flop under g_detect's second copy (380.1 ps, from a gate output of 229.4 ps and a tree of 150.7 ps), and the north-west free-branch root comes next (365.1 ps, tree 151.1 ps). The taps came out as ``BUFx16f`` (south-west and north-east), ``BUFx12`` (north-west) and ``BUFx6f`` (south-east), and 20 of the 30 clk_core gate copies took ``ICGx5``. The worst pair for skew met at the distribution buffer, so the two sinks shared only the mux and the trunk, and the derate on their separate paths could take up to 25 ps. The latest sinks of the trees lay between 321 and 380 ps.

Measured arrivals by database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures of ``scripts/clock_report.tcl`` at SS with the 5% derate.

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
   * - run r09, routed
     - 380.1, 96.2
     - 21.5
     - 199.1, 53.5
     - 44.5; 40.2 at TT, 38.8 at FF
   * - runs r10 and r11, routed (two-level trees, section below)
     - 312.9, 72.3
     - 23.9
     - 191.1, 52.1
     - 33.8; 30.1 at TT, 29.4 at FF
   * - limit
     - 350, 80
     - 25
     - 350, 80
     - 60 at every corner

On trial c15 at global route every clk_core clock pin was within 60 ps at SS (57.0 ps at the enable flop of g_corr6, 53.7 ps at TT), which sits alone beside its gate on a long leaf net of its free-branch root, and the tree builder's remaining dummy loads saw up to 156 ps at their inputs. On run r09 the slowest clock pin is a bank 6 address flop (44.5 ps), and a dummy load sees 207.7 ps at its input (``clkload203``). Against c15 at global route the routed run r09 brings the insertion from 390.8 to 380.1 ps and the gate spread from 27.1 to 21.5 ps, and the skew rises from 90.4 to 96.2 ps.

Run r09's figures by stage were read with the same listing as the earlier columns, from a copy of its final database and SPEF outside the flow. The listing and the clock report at TT and FF are scratch tools and are not part of the flow.

Local trees of two levels
-------------------------

Trials c16 to c23 build the clk_core local trees in the project's own script (``flow/scripts/clock_local.tcl``, called from the prepare hook, and a sizing step in the finish hook) instead of the tree builder, which now builds only the clk_rx and clk_ring trees. The trunk, the H, the gate copies, the macro pin buffers and the clk_rx, clk_ring and clk_scan structure are those of c15. The trials start from the placement that ``make place`` gives at the fixed outline for this commit, whose place key differs from c15's by the banks that the floorplan now moves down from the core's north edge. The baseline row c15b is c15's committed scripts on that same placement.

- Below every clk_core gate copy and free-branch root, the sinks are split into leaf clusters of at most 20 within 20 um, first apart at any macro that lies between a cluster's centre and one of its sinks, then by bisection into equal counts. Each cluster gets a leaf buffer at its centroid.
- The leaves are grouped by bisection into groups of at most 10 within 60 um, and each group gets a ``BUFx24`` driver beside the gate. Every flop is then two cells below its gate or root. A macro clock pin buffer hangs on a driver net, as before.
- Each leaf and macro pin buffer takes the size (``BUFx3`` to ``BUFx24``) that brings its latest sink closest to, and not after, the tap's latest leaf at its fastest, without more than 40 ps of slew at its pins on the placement estimate. The drivers of each tap then take the size (``BUFx12f``, ``BUFx16f`` or ``BUFx24``, all 2.3 fF at the input, so that the gate outputs stay where the early-gate step put them) that brings the tap's middle closest to the latest tap's. The delay buffers no longer serve these taps.

Our estimate before the trials: c15's local trees took 99 to 150 ps from the gate output to the sink. A ``BUFx24`` driver with its net takes 30 to 40 ps and a leaf with its net 25 to 30 ps, so a two-level tree takes about 65 to 75 ps, and the latest sink should come 25 to 35 ps earlier behind the same gate outputs (253 to 282 ps at the tree stage), near 350 ps.

.. list-table::
   :header-rows: 1

   * - Trial, database
     - Change
     - clk_core insertion, skew (ps)
     - Gate spread (ps)
     - clk_rx insertion, skew (ps)
     - Clock pin slew, clk_core (ps)
     - Setup, hold WNS (ps)
   * - c15, ``4_cts.odb``
     - tree builder below the taps (placement of c8 to c15)
     - 402.7, 80.3
     - 26.7
     - 203.0, 55.5
     - 40.8
     - +17.8, +10.0
   * - c15, ``5_1_grt.odb``
     - as above
     - 390.8, 90.4
     - 27.1
     - 213.5, 56.6
     - 57.0
     - +30.1, +2.2
   * - c15b, ``4_cts.odb``
     - c15's scripts on this placement
     - 406.4, 78.2
     - 27.0
     - 200.6, 56.6
     - 43.9
     - +30.0, +10.0
   * - c15b, ``5_1_grt.odb``
     - as above
     - 407.0, 98.7
     - 21.6
     - 211.3, 55.2
     - 60.7 (1 pin over 60)
     - +30.2, +10.0
   * - c16, ``4_cts.odb``
     - one driver per tap, leaf clusters split at 20 um, leaves and drivers slowed to the latest tap, then delay buffers as before
     - 386.6, 74.5
     - 22.4
     - 200.6, 56.6
     - 29.6
     - +34.9, +10.0
   * - c17, ``4_cts.odb``
     - leaf clusters parted at macros, a driver per 10 leaves at its group's centroid, no delay buffers below the local taps
     - 371.0, 82.7
     - 44.4
     - 200.6, 56.6
     - 29.1
     - +32.3, +10.0
   * - c18, ``4_cts.odb``
     - c17 with the drivers beside the gate
     - 360.7, 73.3
     - 30.2
     - 200.6, 56.6
     - 29.4
     - +38.5, +10.0
   * - c19, ``4_cts.odb``
     - c18 with 12 leaves per driver and driver sizes of one input capacitance
     - 370.0, 80.7
     - 26.1
     - 200.6, 56.6
     - 29.0
     - +33.0, +10.0
   * - c20, ``4_cts.odb``
     - c19 with 10 leaves and 50 um per driver, macro pin buffers sized with the leaves
     - 357.7, 72.8
     - 28.2
     - 200.6, 56.6
     - 34.5
     - +30.1, +10.0
   * - c20, ``5_1_grt.odb``
     - as above
     - 354.0, 84.4
     - 26.0
     - 203.5, 52.0
     - 37.2
     - +30.2, +10.0
   * - c21, ``4_cts.odb``
     - c20 with driver groups split by bisection down to 60 um
     - 357.9, 76.5
     - 28.4
     - 200.6, 56.6
     - 34.2
     - +31.6, +10.0
   * - c21, ``5_1_grt.odb``
     - as above
     - 351.0, 81.7
     - 23.8
     - 203.3, 52.1
     - 37.2
     - +30.1, +8.3
   * - c22, ``4_cts.odb``
     - c21 with a driver more than 40 um from its gate placed at its group's centroid
     - 364.9, 77.5
     - 34.0
     - 200.6, 56.6
     - 38.8
     - +30.3, +10.0
   * - c23, ``4_cts.odb``
     - c21 with a driver more than 40 um from its gate placed halfway to its group
     - 357.9, 73.5
     - 28.4
     - 200.6, 56.6
     - 33.0
     - +31.4, +10.0
   * - c23, ``5_1_grt.odb``
     - as above
     - 368.1, 98.7
     - 50.0
     - 203.5, 52.0
     - 37.2
     - +30.2, +10.0
   * - limit
     -
     - 350, 80
     - 25
     - 350, 80
     - 60 at every corner
     - +30 margin, met

Setup and hold are the flow's own repair at the end of each stage, setup at SS against the 30 ps margin and hold at both corners against the 10 ps margin. Trial c21 is the committed state. Against c15b on the same placement at global route it brings the clk_core insertion from 407.0 to 351.0 ps, the skew from 98.7 to 81.7 ps and the largest clock pin slew from 60.7 to 37.2 ps, and keeps the gate spread within its limit (21.6 to 23.8 ps). The global-route stage's hold repair ends at +8.3 ps, 1.7 ps short of its margin but positive. The trial's own report lines at global route:

.. code-block:: text

   clk_core: 7104 sinks (16 macro clock pins), insertion late 351.0 ps at u_accumulator.g_bank[6].address_q[2]$_DFFE_PP_/CLK, early minimum 247.5 ps
   clk_core: skew 81.7 ps (late against early, common-path credit only), worst pair meets at clk_core_distribution/Y
   clk_core: clock pin slew up to 37.2 ps at u_accumulator.g_bank[7].g_total_select.total_q[7]$_DFFE_PP_/CLK, tree cell inputs up to 129.5 ps at clk_core_leaf_22_0/A
   clk_core: 30 regional gates, output spread 23.8 ps (g_accum0.u_icg/GCLK to g_detect.u_icg_1/GCLK)

The gain at global route, 56 ps against c15b, is more than our estimate of 25 to 35 ps, because the tree builder's taps were all delayed to the latest of its trees (150 ps in c15), while the latest two-level tree takes 98 ps. At global route of c21 the path to the latest sinks runs: mux output 26.6 ps, distribution input 109.2 ps, H tap outputs 196.7 to 209.1 ps, gate inputs 206.1 to 225.3 ps, gate outputs 234.4 to 258.2 ps (free-branch roots 237.1 to 251.9 ps), and local trees of 59 to 98 ps, so the latest sinks of the ordinary trees come at 341 to 343 ps (g_detect's second copy, g_align2 and g_accum2).

What sets the figures now:

- Insertion. One flop of bank 6's address register, placed beside bank 2, is the only sink of its leaf, 70 um from its driver beside g_accum3. That driver net has 129.5 ps of slew at the leaf input at global route, and the flop comes at 351.0 ps, 8 ps after the next. Moving that driver to its leaf (c22) put the long wire on the gate's net instead: g_accum3's output became the latest gate output (287.6 ps against 281.9 ps in c21), the gate spread rose to 34.0 ps and the driver sizing held every tap back to it (365 ps at the tree stage), so c22 went no further. Placing that driver halfway (c23) left the tree stage as in c21, but at global route g_accum3's input saw 121.7 ps of slew, its output came last by far (gate spread 50.0 ps) and the insertion rose to 368.1 ps at a bank 5 flop. The flop belongs next to its bank, which is a placement matter.
- Skew. The worst pair meets at the distribution buffer, the far flop late against the earliest sinks, under the free-branch root ``clk_core_free_ne_1`` and g_corr2 (late arrivals from 288 ps at global route). The three driver sizes of one input capacitance can hold a tap back only a little, so the taps behind early gates stay early. Without the far flop the latest sink is 343 ps, and we estimate the skew at about 74 ps.
- Gate spread. The gate inputs spread over 19 ps on the H nets, and every gate copy now drives one to four drivers of 2.3 fF each beside it, so the spread (23.8 ps) is set by the H and by the driver count under each gate, not by the trees.

The drivers stand beside the gate because a gate output that runs out to drivers at their groups' centroids (c17) came up to 15 ps later and spread the gate outputs over 44 ps. With twelve leaves per driver (c19) the macro pin buffers, still ``BUFx12`` then, came last (370 ps at bank 4's clock pin), so they are sized with the leaves from c20 on. Slowing every leaf and driver to the latest tap and then adding delay buffers (c16) put 28 delay buffers into the clk_core taps and ended at 386.6 ps.

The leaf inputs see up to 78 ps of slew at global route on the ordinary trees and 129.5 ps at the far flop's leaf. Sign-off measures clock pin slew on the routed database at every corner, and these trials were not routed.

c21 routed, and trial c25
-------------------------

Run r10 routed c21's structure (commit 1705860, the same clock scripts as 0065045). The clock script on its detailed-route database (``5_route_unrepaired.odb``, parasitics extracted from the routed wires) reads the clk_core insertion and skew within their limits, about 38 ps and 9 ps better than at global route, as r09's routes were 27 ps better than its global route for insertion:

.. code-block:: text

   clk_core: 7104 sinks (16 macro clock pins), insertion late 313.2 ps at u_accumulator.g_bank[6].address_q[2]$_DFFE_PP_/CLK, early minimum 222.8 ps
   clk_core: skew 72.5 ps (late against early, common-path credit only), worst pair meets at clk_core_distribution/Y
   clk_core: clock pin slew up to 34.5 ps at u_aligner.g_symbol[21].triple_q[1]$_DFF_P_/CLK, tree cell inputs up to 106.7 ps at clk_core_leaf_22_0/A
   clk_core: 30 regional gates, output spread 23.8 ps (g_accum2.u_icg_1/GCLK to g_detect.u_icg_1/GCLK)
   clk_rx: 538 sinks (8 macro clock pins), insertion late 190.8 ps at u_rx_reset_sync.sync_stage1_q$_DFF_P_/CLK, early minimum 133.0 ps
   clk_rx: skew 51.6 ps (late against early, common-path credit only), worst pair meets at u_rx_clock_mux.u_select/Y

On the final database (``6_final.odb``, after the route repair, with its SPEF) the clock script reads these lines, and its budget line gives the late arrival at each point of the path:

.. code-block:: text

   clk_core: 7104 sinks (16 macro clock pins), insertion late 312.9 ps at u_detector.list_valid_q[0]$_SDFFE_PP0P_/CLK, early minimum 222.7 ps
   clk_core: skew 72.3 ps (late against early, common-path credit only), worst pair meets at clk_core_distribution/Y
   clk_core: clock pin slew up to 33.8 ps at u_accumulator.g_bank[7].g_total_select.total_q[7]$_DFFE_PP_/CLK, tree cell inputs up to 103.9 ps at clk_core_leaf_22_0/A
   clk_core: 30 regional gates, output spread 23.9 ps (g_accum2.u_icg_1/GCLK to g_detect.u_icg_1/GCLK)
   clk_core budget (ps): mux output 25.6; distribution input 96.7; H tap outputs 175.4 to 184.2; gate inputs 181.5 to 200.5; gate outputs 208.7 to 232.6; free-branch root outputs 210.9 to 226.3; local trees 57.3 to 90.6
   clk_rx: 538 sinks (8 macro clock pins), insertion late 191.1 ps at u_capture.write_row[1]$_SDFFE_PN0P_/CLK, early minimum 132.8 ps
   clk_rx: skew 52.1 ps (late against early, common-path credit only), worst pair meets at u_rx_clock_mux.u_select/Y

After the route repair the bank 6 address flop no longer sets the insertion. The latest sink is a detector flop under g_detect's second copy (gate output 232.6 ps, tree 80.3 ps), and the deepest tree is g_accum3's first copy (90.6 ps from a gate output of 221.0 ps). The trunk and H take 155.9 to 174.9 ps from the mux output to the gate inputs, against 160 to 179 ps on run r09, and the two-level trees take 57 to 91 ps where the tree builder's took 96 to 151 ps. The own checks of run r10 print no budget line, so that line, and the slew at TT and FF, were read by running the clock script of commit c845a6e on r10's final database outside the build, at TT and FF with those corners' libraries. Run r11, the run of record built from commit fbd80fb, gives exactly these lines, the budget line among its own checks, and the same TT and FF readings, so the trunk plan names run r11.

Trial c25 (not taken) gave a group of leaves more than a set distance from its gate copy or free-branch root a copy of that root of its own at the group's centroid, fed from the nearest H tap, so that the long wire runs on the H tap's net in the trunk layers rather than on a local driver's net (``c25_far_copy.patch`` beside this record, against commit 1705860). At 40 um six groups qualified and the tree stage's early-gate step read gate outputs from 253.4 to 296.6 ps, so the trial was taken at 65 um, where only the bank 6 address flop's leaf (90.5 um from g_accum3's first copy) moved, to a copy ``g_accum3.u_icg_2`` on the north-west tap. On r10's placement, with 4 threads:

.. list-table::
   :header-rows: 1

   * - Trial, database
     - clk_core insertion, skew (ps)
     - Gate spread (ps)
     - clk_rx insertion, skew (ps)
     - Clock pin slew, clk_core (ps)
   * - c25, ``4_cts.odb``
     - 359.4, 77.9
     - 29.7
     - 200.6, 56.6
     - 34.2
   * - c25, ``5_1_grt.odb``
     - 341.2, 77.4
     - 25.5
     - 203.5, 52.0
     - 37.2
   * - c21 at the same stage
     - 351.0, 81.7
     - 23.8
     - 203.3, 52.1
     - 37.2

It takes 10 ps of insertion and 4 ps of skew at global route, but the extra gate on the north-west tap spreads the gate outputs past their limit of 25 ps, and c21 meets insertion and skew once routed. It was not taken.
