r05: first routed pass and full sign-off
========================================

RTL of commit 331e4b1, flow and sign-off configuration of commit 4ed2e5b, work area ``build/pnr``, 8 threads. ``make signoff WORK_HOME=build/pnr`` ran synthesis through GDS and the views, then ``signoff run signoff/medora_prp.toml`` in full and ``make own-checks``.

.. image:: routed.png

The picture is made by ``scripts/layout_picture.py`` from ``6_final.odb``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Cells
     - Setup WNS / TNS at SS
     - Hold WNS at FF
     - Other
   * - placement
     - 4 min 45 s
     - 63,585
     - +44.3 / 0 ps
     - -12.4 ps, ideal clocks
     - 46% utilization
   * - clock tree
     - 2 min 5 s
     - 72,767 (7,574 hold buffers)
     - +1.3 / 0 ps
     - +7.2 ps
     - placement parasitics
   * - global route
     - 7 min 6 s
     -
     - +0.5 ps
     - -16.5 ps (RSZ-0064)
     - overflow 0, 24% usage
   * - detailed route
     - 32 min 7 s, 27 GB
     -
     -
     -
     - 0 violations (21,032 after the first iteration)
   * - final
     - 3 min
     - 74,158 placed, 9,987 um2
     - -48.7 / -1,342 ps (81 endpoints)
     - -22.2 ps (8 endpoints)
     - DRC 0, SLVT 5.6%, utilization 49.5% by sign-off's count

A first route with a double-width trunk was stopped after 11 iterations stuck at 48 rectangle-only markers on M5, because the kit's width tables allow no double width there. The trunk now has double spacing only.

Sign-off
--------

The first full run ended SIGNOFF FAIL, with every failure in ir, slack, clocks, electrical and record (no recorded figures yet). With those misses in ``signoff/pending``, and the main figures recorded in ``runs/signoff.csv`` by a second full run with ``--record`` on the same database, it reads SIGNOFF OPEN. Passed: lock, design, bench, coverage (99.8% of lines, 99.5% of branches), mutants, gatesim, size, equiv, rtl, structure, crossings (82), placement, macros, grid, routing, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions and goals (270,984).

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure
     - Cause
   * - setup, func, SS
     - -48.7 ps, 81 endpoints
     - aligner ``read_base_q`` into the decision window selects; met at +0.5 ps at global route and lost in detailed routing, with no repair after routing
   * - hold, func, TT and FF
     - -3.6 ps and -22.2 ps
     - detector scan inputs from a bank address register; repair at global route stopped with RSZ-0064
   * - hold, shift
     - -261 ps at SS
     - ring-to-core bridge paths timed on clk_scan between the ring tree (229 ps) and the core tree (465 ps); the flow repairs hold in functional mode only
   * - output hold, shift
     - -86 ps at SS
     - ``scan_out[16]`` and ``scan_out[17]`` leave about 200 ps before the mean clk_scan arrival
   * - clock latency, skew, slew
     - 540 ps, 318 ps, 223 ps at TT
     - the stock tree under the gates; 58 clock pins on leaf nets that also carry a macro clock pin exceed the 60 ps slew
   * - data slew
     - 93 pins over 320 ps, worst 371 ps
     - nets that lengthened in detailed routing
   * - port buffers
     - 37 ports
     - test inputs under case analysis are skipped by the flow's port buffering
   * - IR drop
     - VDD 7.84% (49.4 mV), VSS 7.13%
     - 104.7 mW at SS, of which 76.7 mW in the macros, fed at the 15 points of the integration notes

Own checks on ``6_final.odb``: scan shift simulation, four-state simulation, SLVT share (5.60%), utilization (48.83%) and the idle ratio (12.30%) pass. The clock script first stopped with a segmentation fault in OpenSTA's pin arrival query, because it read arrivals before timing had been updated after read_spef. With timing updated first it reads, at SS with the 5% derate: clk_core insertion 606.4 ps, skew 179.8 ps, gate output spread 123.6 ps; clk_rx insertion 351.3 ps, skew 86.3 ps. It fails, as it should, on all five.

Next
----

- Timing repair after detailed routing, and hold repair in shift mode.
- The specification's trunk: M6 and M7 only, a balanced H to the gate sites, equal-depth local trees, one buffer for each macro clock pin.
- Buffers on the test inputs before the clock tree.
- The power grid sized for 18.9 mV at the feed points. The macro power that sign-off uses is the kit's macro Liberty power plus the specification's 25.6 mW, which the IR budget must be checked against.
- The outline, derived from this pass's routed area at 46% utilization.
