r01: first placement at 8 lag columns
=====================================

Commit 616a81e (RTL of 52efccc), 8 threads, ``make flow-place``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 69,909 (63,207 without 6,700 buffers)
   * - Placed standard cells
     - 67,595, of which 8,267 scan flops
   * - Cell area
     - 9,775 um2
   * - Utilization (cells, taps and macros over the core)
     - 48.8%
   * - Setup at SS
     - WNS +18.7 ps, TNS 0
   * - Hold at FF, before repair
     - WNS -12.6 ps, TNS -808 ps, 350 endpoints
   * - SLVT share
     - 5.4%
   * - Run time
     - 8 min 42 s through both checks

Worst setup paths::

   +18.7 ps  u_detector.magnitude_lag_q[10] -> u_detector.floor_sum[41]    17 levels
   +26.2 ps  u_correlator.pass_done -> top-level flop                     14 levels
   +56.8 ps  aligner select_single_q -> correlator partial rows           12 to 14 levels

What it decided
---------------

- Placed timing is within the R7 target at 8 columns, so the three-stage tree holds.
- The design is 35% over the planned 50,000 cells. The lag column count was then tried at 6 and 7 (r02).
- The floorplan check failed on utilization (48.8% against its 36 to 48% band) at the planned 248 x 124 um core.

Not checked: clock tree, routing, IR and every sign-off check beyond ``--early``.
