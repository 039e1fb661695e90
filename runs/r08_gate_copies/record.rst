r08: gate copies, setup margins and clean net names
===================================================

Commit fe4421c, cloned afresh, 8 threads: ``make global-route``, then ``make signoff`` once 30 GB of memory were free. Once the views were written, that make was stopped before its sign-off step, and ``signoff run signoff/medora_prp.toml --record`` and ``make own-checks`` ran side by side on the same database, so that the recorded figures in ``runs/signoff.csv`` come from this run. Against r07 it brings:

- the clock structure of trial c4 (``runs/clock_trials/record.rst``): copies of the gates of wide regions, two 92 um trunk spans, a free-branch root per quadrant, and a distribution buffer for the three g_capture gates;
- clock buffer nets named apart from their cells;
- setup repaired 30 ps beyond zero before routing and 40 ps beyond zero in the routed-database repair.

.. image:: routed.png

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
     - 4 min 21 s
     - +30.1 ps
     - +10.0 ps (7,955 hold buffers in the shift-mode repair, 8 more in functional repair)
     - placement parasitics
   * - global route
     - 8 min 47 s
     - +30.0 ps
     - +10.0 ps (137 hold buffers)
     - overflow 0, 25.0% usage
   * - detailed route
     - 31 min 49 s, 28.0 GB
     - +17.9 ps
     - +3.9 ps at FF
     - 0 violations, 32 slew pins
   * - route repair
     - 34 min 11 s
     - +40.9 ps before and +3.7 ps after the re-route
     - +6.4 ps at FF
     - 102 cells added, 157 changed; 0 violations, 19 slew pins

From the clean checkout to the views took 1 h 30 min (13:36 to 15:06 by the stage stamps).

The 30 ps margin before routing did what it was set for: detailed routing took 12 ps of it, against 44 ps on r07. The repair's re-route of every signal net lost 37 ps again.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL medora_prp (not signed off): 24 passed; failed: ir, slack, electrical; open: clocks
   setup/func/SS 0.003668 ns, u_aligner.read_base_q[1] to u_aligner.g_element[33].select_triple_q
   fail slew/func/SS: 19 pins over; worst _119808_/A1 0.336 ns (at most 0.32)
   fail slew/func/TT: 4 pins over; worst _077398_/C 0.3211 ns (at most 0.32)
   fail slew/func/TT: 147.19 ps (at most 60), u_accumulator.update_mask_q[3]$_DFFE_PP_/CLK; 16 of 7942 pins over
   pass drop/VDD 2.8862 % (at most 3), 18.2 mV at clkbuf_1_1__f_g_align1.gated_clock (97.848, 26.19)
   pass drop/VSS 2.5141 % (at most 3), 15.8 mV at clkbuf_1_1__f_g_align1.gated_clock (97.848, 25.92)
   N/A   record       20 figures were written to runs/signoff.csv, not compared

The ir and slack failures are only pending rows of the run's commit that nothing fails under any more (setup, hold, IR drop, port buffers). With the pending list of the next commit the run reads SIGNOFF OPEN, and the true misses are data slew (19 pins at SS, 4 at TT and 3 at FF, at most 16 ps over) and clock pin slew at TT (16 pins, up to 147 ps). Setup and hold are met in both modes at every corner: setup +3.7 ps at SS, hold +6.4, +14.8 and +22.3 ps at FF, TT and SS in functional mode and +1.7 ps at FF in shift mode. 73,836 placed cells, 10,037 um2 of cells, 49.6% utilization by sign-off's count, 107.7 mW on the workload at SS.

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS
   FOUR STATE PASS
   SLVT share 6.96% (limit 32%)
   utilization 49.00% (target 46%, accepted 40 to 52%)
   clk_core: 7104 sinks (16 macro clock pins), insertion late 386.8 ps, skew 114.1 ps
   clk_core: clock pin slew 147.5 ps at 16 pins (bank 2 and 3 channels)
   clk_core: 28 regional gates, output spread 34.6 ps (g_detect.u_icg/GCLK to g_align2.u_icg/GCLK)
   clk_rx: 538 sinks (8 macro clock pins), insertion late 210.9 ps, skew 60.7 ps
   CLOCK FAIL: 4 figures over their limits
   idle ratio 13.78% (limit 18%), TT, extracted parasitics

Against r07 the gate copies took clk_core insertion from 443 to 387 ps and clk_rx skew from 87 to 61 ps, which now meets its limit, but the gate output spread rose from 21 to 35 ps and the clock pin slew from 2 pins to 16 pins over 60 ps, in the bank channels. The taps are sized and balanced on the placement estimate, from which the routed H nets differ.
