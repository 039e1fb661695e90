r06: sign-off from a clean checkout
===================================

Commit a70b2ca, cloned afresh into an empty folder, 8 threads, one command:

.. code-block:: text

   make signoff NUM_CORES=8

It ran synthesis, floorplan, placement, the clock tree, global and detailed routing, the final stage, GDS and the hand-off views, then ``signoff run signoff/medora_prp.toml`` in full and the project's own checks, in 82 min 56 s of wall time (414 min of CPU). The flow and sign-off are the ones of run r05, and every figure came out equal to r05's, so the flow repeats exactly at a fixed thread count.

Results
-------

.. code-block:: text

   SIGNOFF OPEN medora_prp (not signed off): 25 passed; open: ir, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults
   18 chains, 7942 flops, 730 shift cycles at 10 ns, scan_mode = 1, scan_en = 1, functional clocks held low
   SCAN SHIFT PASS
   FOUR STATE PASS
   SLVT share 5.60% (limit 32%)
   utilization 48.83% (target 46%, accepted 40 to 52%)
   CLOCK FAIL: clk_core insertion 606.4 ps is over 350 ps
   CLOCK FAIL: clk_core skew 179.8 ps is over 80 ps
   CLOCK FAIL: clk_core gate output spread 123.6 ps is over 25 ps
   CLOCK FAIL: clk_rx insertion 351.3 ps is over 350 ps
   CLOCK FAIL: clk_rx skew 86.3 ps is over 80 ps
   idle ratio 12.30% (limit 18%), TT, extracted parasitics
   own checks: 1 failed

``make signoff`` exits with an error, because the clock script fails. The open sign-off items are the rows of ``signoff/pending`` listed in the r05 record, with the same figures.

Stage times
-----------

From the flow's logs and the stage stamps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synthesis to detailed placement
     - 5 min 34 s (stamps 09:59 to 10:04:34)
     - 1.7 GB
   * - clock tree
     - 1 min 56 s
     - 1.7 GB
   * - global route with repair
     - 6 min 14 s
     - 2.7 GB
   * - detailed route
     - 36 min 26 s
     - 26.8 GB
   * - fill, final report, GDS, views
     - 5 min 8 s (stamps 10:49:23 to 10:54:31)
     - 3.0 GB
   * - sign-off, all checks, then own checks
     - 27 min
     -
