r09: fixed outline, scan order by clock leaf, even gate copies and slew margins
===============================================================================

Commit d57c34f, cloned afresh, one command: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, 2 h 18 min from 18:29 to the end of the own checks, with 30.3 GB of memory at most (``/usr/bin/time -v``). It built every stage from synthesis to the views, ran sign-off with ``--record`` (the figures in ``runs/signoff.csv``) and the project's own checks beside it. Against r08 it brings:

- the outline fixed at RTL freeze, core 255.80 x 127.98 um, die 257.96 x 130.14 um, with the bump sites generated again for it;
- scan chains ordered after the clock tree along a tour of clock regions and leaves (``runs/scan_order/record.rst``);
- gate copies and free-branch roots split into equal sink counts, leaf buffers kept inside the macro channels, far sinks moved to a nearer leaf and far dummy loads removed (clock trials c14 and c15);
- a routed-database repair with a 50 ps setup margin, slew and capacitance repaired last with 20% to spare, and the drivers of nets within 15% of the slew limit on extracted parasitics sized up.

.. image:: routed.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Setup WNS at SS
     - Hold WNS
     - Other
   * - synthesis to detailed placement
     - 18:34 (5 min)
     - 
     - 
     - 
   * - clock tree
     - 18:37
     - 
     - +10.0 ps
     - 6,574 hold buffers in the shift-mode repair (8,166 on the same placement before the scan order), 12 in functional repair
   * - global route
     - 18:48
     - +30.2 ps
     - +10.0 ps
     - overflow 0, 21.9% usage, 371 hold buffers
   * - detailed route
     - 19:17 (28 min, 28.0 GB)
     - -12.4 ps
     - -0.8 ps at FF
     - 0 violations
   * - route repair
     - 19:51 (34 min, 28.9 GB)
     - +50.6 ps before and +4.7 ps after the re-route
     - +7.1 ps at FF
     - 148 cells added, 571 changed; 0 violations
   * - final, GDS
     - 19:53
     - 
     - 
     - 
   * - views
     - 20:20
     - 
     - 
     - every corner and mode in a session of its own
   * - sign-off and own checks
     - 20:37 (sign-off)
     - 
     - 
     - run side by side

Detailed routing took 42 ps of setup against the global-route figure (+30.2 to -12.4 ps), and the repair's re-route of every signal net took 46 ps (+50.6 to +4.7 ps), 9 ps more than on r08. The 50 ps margin covered it with 4.7 ps to spare. The next step for this stage is still a route of the changed nets only (``runs/repair_changed_nets/record.rst``).

.. code-block:: text

   before repair, slow: setup -12.4 ps, hold 21.9 ps
   after repair, changed nets estimated, slow: setup 50.6 ps, hold 21.9 ps
   Instances added: 148, changed or moved: 571, removed: 0
   after repair and routing, slow: setup 4.7 ps, hold 22.6 ps
   after repair and routing, fast: setup 311.7 ps, hold 7.1 ps
   u_detector.peak_magnitude[23]$_SDFFE_PP0P_/SI  320.00  658.74 -338.74 (VIOLATED)
   Route repair: 2037 s, peak memory 28.9 GB

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL medora_prp (not signed off): 26 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail pending/slew/*/TT nothing fails under the pending row medora_prp:clocks:slew/*/TT: remove the row
   fail slew/func/SS 1 pins over; worst u_detector.peak_magnitude[23]$_SDFFE_PP0P_/SI 0.6587 ns (at most 0.32)
   pass setup/func/SS 0.004721 ns (at least 0), u_aligner.read_base_q[1]$_DFF_P_/QN to u_aligner.g_element[0].select_triple_q$_DFF_P_/D
   pass hold/func/FF 0.007098 ns (at least 0), u_accumulator.g_bank[6].enable_q$_SDFF_PN0_/QN to u_accumulator.u_bank6.u_macro/ce_in
   pass hold/shift/SS 3e-06 ns (at least 0), u_csr.core_ready$_DFF_P_/QN to u_bridge_acknowledge_sync.sync_stage1_q[1]$_DFF_P_/D

The only failed check is the pending row of r08's clock pin slew: every clock pin now meets 60 ps (40.2 ps at TT in sign-off). The row was removed and the rows of the electrical miss and the clock script were written from r09 (commit 7c4c31c), and sign-off and its release bars were run again on the same database with that list (below).

With that list, on the same database:

.. code-block:: text

   $ signoff run signoff/medora_prp.toml -D flow=build/flow
   OPEN  electrical   7 of 13 items passed, 220 s
   SIGNOFF OPEN medora_prp (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

   $ signoff run signoff/medora_prp.toml -D flow=build/flow --release
   FAIL  electrical   7 of 13 items passed, 222 s
   SIGNOFF FAIL medora_prp (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars fail on the one data pin. The clock script's row is the project's own and is not judged by the command, so the release verdict does not show it, and the block is not signed off while it fails.

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS
   FOUR STATE PASS
   SLVT share 7.15% (limit 32%)
   utilization 45.73% (target 46%, accepted 40 to 52%)
   clk_core: 7104 sinks (16 macro clock pins), insertion late 380.1 ps at u_detector.peak_magnitude[239]$_SDFFE_PP0P_/CLK, early minimum 265.7 ps
   CLOCK FAIL: clk_core insertion 380.1 ps is over 350 ps
   CLOCK FAIL: clk_core skew 96.2 ps is over 80 ps
   clk_core: 30 regional gates, output spread 21.5 ps (g_align0.u_icg_1/GCLK to g_alloc.u_icg/GCLK)
   clk_rx: 538 sinks (8 macro clock pins), insertion late 199.1 ps at u_capture_e1.u_macro/wclk, early minimum 133.6 ps
   clk_rx: skew 53.5 ps (late against early, common-path credit only), worst pair meets at clk_rx_distribution/Y
   idle ratio 14.32% (limit 18%), TT, extracted parasitics
   VIEWS PASS (SS, TT and FF, func and shift)

The floorplan check in that run read the placed database, because its target set the database for ``mkdir`` and not for the flow's session. With that fixed (commit 7c4c31c) it was run on r09's final database: ``utilization 46.4% ... FLOORPLAN CHECK PASSED: .../6_final.odb``.

Against r08
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - die
     - 250.20 x 126.36 um
     - 257.96 x 130.14 um
   * - placed cells, cell area (sign-off)
     - 73,836, 10,037 um2
     - 72,003, 9,916 um2
   * - utilization (sign-off)
     - 49.6%
     - 46.4%
   * - shift-mode hold buffers
     - 7,955
     - 6,574
   * - setup at SS, hold at FF (func)
     - +3.7 ps, +6.4 ps
     - +4.7 ps, +7.1 ps
   * - data pins over 320 ps at SS, TT, FF
     - 19, 4, 3
     - 1, 1, 1
   * - clock pins over 60 ps at TT (sign-off)
     - 16, up to 147.2 ps
     - 0, up to 40.2 ps
   * - clk_core insertion, skew, gate spread
     - 386.8, 114.1, 34.6 ps
     - 380.1, 96.2, 21.5 ps
   * - clk_rx insertion, skew
     - 210.9, 60.7 ps
     - 199.1, 53.5 ps
   * - IR drop VDD, VSS
     - 2.89%, 2.51%
     - 2.44%, 2.43%
   * - workload power at SS
     - 107.7 mW
     - 109.1 mW
   * - SLVT share, idle ratio
     - 6.96%, 13.78%
     - 7.15%, 14.32%

Misses and causes
-----------------

- One data pin, the SI of ``u_detector.peak_magnitude[23]``, sees 659 ps at SS. Its scan link is 95 um long, from a shift-mode hold buffer placed beside the source flop at x 101 um to the flop at x 196 um. The repair sized the buffer from BUFx2 to BUFx4f, which took the pin from 752 to 654 ps, because the wire's own RC sets the slew. It needs a repeater on the routed net, or a scan tour without such a long link.
- clk_core insertion and skew: the trunk and H take up to 179 ps before the gates, and the tree builder's local trees take 96 to 151 ps, with every tap balanced to the latest. Two-level local trees built by the clock scripts (trial c21, ``runs/clock_trials/record.rst``) read 351.0 ps and 81.7 ps at global route on the same placement, against 407.0 ps and 98.7 ps for r09's scripts, and are the structure of the next run.
- Shift-mode hold at SS passes by 0.003 ps on a crossing into ``u_bridge_acknowledge_sync``. The flow's shift-mode repair gives every port the fast corner's mean early arrival, so about 1,950 of the 6,574 shift-mode hold buffers repair misses that sign-off, which counts each corner from its own mean, does not see (``runs/scan_order/record.rst``). The fix needs that repair in a session of its own.

Not run: sign-off's antenna check (the kit has no antenna rules), and no LVS deck for the kit, as in earlier runs.
