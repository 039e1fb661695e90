Clock structure trials c0 to c7
===============================

The trials of the clock scripts behind the trunk plan, each from the placed database of run r05 through the tree stage and, where worth it, global route, with 4 threads. The trunk plan keeps the structure and the figures of the routed runs.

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

Timing
------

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

