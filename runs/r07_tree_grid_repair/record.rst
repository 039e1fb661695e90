r07: regional clock structure, bump mesh and routed-database repair
===================================================================

Commit 02a22d7, cloned afresh, 8 threads: ``make global-route``, then ``make signoff`` once 30 GB of memory were free. Against r05 and r06 it brings four changes:

- the clock scripts' first structure (trial c0 of the trunk plan): root muxes at the pins, a placed trunk to a distribution buffer at the core centre, four H taps, gates at their sinks' centroids, trees only below the taps, a buffer beside every macro clock pin, balancing delay buffers, delay chains that match clk_scan through the rx and ring muxes to the core tree, and shift-mode hold repair;
- the supply mesh on M8 and M9 with the bump sites of the integration notes as sign-off's sources;
- a buffer at every test pin;
- the ``route-repair`` stage after detailed routing.

.. image:: routed.png

Net names
---------

The first sign-off run of r07 failed 12 checks, because the clock scripts named each new buffer's output net after the buffer. The netlist that sign-off writes then held a cell and a net of one name (``clk_balance_1``), which stopped its netlist reader (gatesim, equiv, rtl, structure, crossings, power, ir and the own checks), and 101 clock nets had no parasitics. ``rename_nets.tcl`` in this folder renamed the 103 such nets in ``6_1_fill.odb`` to ``<name>_output``, and the final stage, GDS, views, the full sign-off and the own checks were run again on it. Only net names changed. The clock scripts now name the nets so (commit fe4421c), and the figures below are from the second sign-off run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS at SS
     - Hold WNS
     - Other
   * - clock tree
     - 4 min 44 s
     - met
     - +10.0 ps (7,732 hold buffers in the shift-mode repair, 4 more in functional repair)
     - placement parasitics
   * - global route
     - 6 min 31 s
     - +0.07 ps
     - +10.0 ps (720 hold buffers)
     - overflow 0, 24.6% usage
   * - detailed route
     - 34 min 9 s, 27.5 GB
     - -43.8 ps (80 endpoints)
     - -17.5 ps at FF (117 endpoints)
     - 0 violations, 79 slew pins
   * - route repair
     - 35 min 41 s
     - +10.4 ps before and -22.3 ps after the re-route (41 endpoints)
     - +5.5 ps at FF
     - 0 violations, 10 slew pins
   * - final, sign-off's extraction
     - 2 min 11 s
     - -11.9 ps (1 endpoint)
     - +2.2 ps (shift, FF)
     - 73,622 placed cells, 9,953 um2

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL medora_prp (not signed off): 24 passed; failed: ir, slack, electrical, record; open: clocks
   fail setup/func/SS: -0.011888 ns (at least 0), u_csr.peak_select_q[2] to u_csr.selected_magnitude_q[12]; 1 of 16863 endpoints miss
   fail slew/func/SS: 10 pins over; worst _119934_/C 0.3427 ns (at most 0.32)
   fail slew/func/TT: 84.295 ps (at most 60), u_accumulator.detector_bank2_q[0]$_DFF_P_/CLK; 2 of 7942 pins over
   pass drop/VDD 2.6929 % (at most 3), 17 mV at clkbuf_4_10__f_g_corr3.gated_clock (97.848, 27.27)
   pass drop/VSS 2.3017 % (at most 3), 14.5 mV at clkbuf_4_12__f_g_corr3.gated_clock (97.848, 43.2)

The remaining ir, slack and electrical failures are pending rows that nothing fails under any more (hold in both modes, port buffers, IR drop), and record fails because the recorded figures of ``runs/signoff.csv`` are r05's. The true misses are setup by 11.9 ps on one endpoint, 10 data pins over the slew limit at SS, and 2 clock pins over 60 ps at TT. Hold is met in every mode and corner: functional +16.9, +13.1 and +5.1 ps at SS, TT and FF, shift +16.9, +13.1 and +2.2 ps, where r05 missed shift hold by 261 ps. Power on the workload is 107.0 mW at SS.

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS (18 chains, 7942 flops, 730 shift cycles)
   FOUR STATE PASS
   SLVT share 6.45% (limit 32%)
   utilization 48.73% (target 46%, accepted 40 to 52%)
   clk_core: 7104 sinks (16 macro clock pins), insertion late 443.0 ps, skew 120.8 ps, clock pin slew up to 88.6 ps
   clk_core: 19 regional gates, output spread 21.0 ps
   clk_rx: 538 sinks (8 macro clock pins), insertion late 218.5 ps, skew 86.5 ps, clock pin slew up to 85.5 ps
   CLOCK FAIL: 5 figures over their limits
   idle ratio 13.65% (limit 18%), TT, extracted parasitics

The gate output spread (21.0 ps) and the clk_rx insertion now meet the specification. clk_core insertion (443 ps against 350), both skews (121 and 87 ps against 80) and clock pin slew do not. The deepest local trees, under g_detect and g_accum1, set the insertion, as the trunk plan describes.
