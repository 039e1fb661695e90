r11: the run of record, signed off
==================================

Commit fbd80fb, cloned afresh, one command: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, 1 h 55 min from 22:45 to the end of the own checks, with 29.6 GB of memory at most (``/usr/bin/time -v``). It built every stage from synthesis to the views, ran sign-off with ``--record`` (the figures in ``runs/signoff.csv``) and the project's own checks beside it. Its flow is that of r10 (``runs/r10_two_level_trees/record.rst``), and every stage gave r10's figures again. Against r09 it brings:

- two-level clk_core local trees built by the clock scripts below the trunk, the H and the gates (clock trials c16 to c21);
- a repeater halfway along a net of up to four loads that three sizing rounds leave within 15% of the slew limit on its extracted parasitics, in the route repair;
- an empty pending list.

The detailed router was paused twice for about two minutes (23:11 and 23:16) while sign-off ran on r10's database beside it and memory ran short. A pause does not change what the router computes.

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
     - 22:50 (5 min)
     - 
     - 
     - 
   * - clock tree
     - 22:54
     - 
     - +10.0 ps
     - 5,582 hold buffers in the shift-mode repair (6,574 on r09), 11 in functional repair
   * - global route
     - 22:59
     - +30.1 ps
     - +8.3 ps
     - overflow 0
   * - detailed route
     - 23:28 (29 min, 27.6 GB)
     - -1.2 ps
     - +1.9 ps at FF
     - 0 violations
   * - route repair
     - 23:52 (24 min, 28.2 GB)
     - +50.2 ps before and +16.0 ps after the re-route
     - +9.5 ps at FF
     - 129 cells added, 2 of them slew repeaters, 645 changed; 0 violations
   * - final, GDS
     - 23:54
     - 
     - 
     - 
   * - views
     - 00:16
     - 
     - 
     - every corner and mode in a session of its own
   * - sign-off and own checks
     - 00:36 (sign-off), 00:40 (own checks)
     - 
     - 
     - run side by side

Detailed routing took 31 ps of setup against global route (+30.1 to -1.2 ps), and the repair's re-route of every signal net took 34 ps (+50.2 to +16.0 ps). On r07, r08 and r09 the re-route took 33, 37 and 46 ps, so the 50 ps margin covers every loss seen so far, and r11 keeps 16 ps of it. The route of the changed nets alone would lose less, and stays untaken (``runs/repair_changed_nets/record.rst``).

.. code-block:: text

   before repair, slow: setup -1.2 ps, hold 31.3 ps
   before repair, fast: setup 308.7 ps, hold 1.9 ps
   Pins over the slew limit 14, over the capacitance limit 0
   Slew repeater slew_repeater_1 BUFx4f_ASAP7_75t_L on net9872 (1 loads) at 114.76 91.80 um
   Slew repeater slew_repeater_2 BUFx4f_ASAP7_75t_L on net9870 (1 loads) at 122.91 97.61 um
   after repair, changed nets estimated, slow: setup 50.2 ps, hold 34.5 ps
   Instances added: 129, changed or moved: 645, removed: 0
   after repair and routing, slow: setup 16.0 ps, hold 34.5 ps
   after repair and routing, fast: setup 315.4 ps, hold 9.5 ps
   Pins over the slew limit 0, over the capacitance limit 0

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 81 s
   PASS  slack        36 of 36 items passed, 83 s
   PASS  clocks       16 of 16 items passed, 371 s
   PASS  drc          3 of 3 items passed, 537 s
   PASS  ir           2 of 2 items passed, 635 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS medora_prp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass setup/func/SS 0.015991 ns (at least 0), u_aligner.read_base_q[1]$_DFF_P_/QN to u_aligner.g_element[60].select_single_q$_DFF_P_/D
   pass hold/func/FF 0.00952 ns (at least 0), u_capture.write_word[97]$_DFF_P_/QN to u_capture_d1.u_macro/wdata_in[33]
   pass hold/shift/SS 0.003738 ns (at least 0), u_csr.core_ready$_DFF_P_/QN to u_bridge_acknowledge_sync.sync_stage1_q[1]$_DFF_P_/D
   pass slew/func/SS 0 pins over; worst g_align3_enable_q$_DFF_P_/D 0.2738 ns (at most 0.32)
   pass slew/func/TT 30.136 ps (at most 60), u_correlator.g_slice[5].u_slice.partial_rows[95]$_DFF_P_/CLK; 0 of 7942 pins over
   pass drop/VDD 2.4311 % (at most 3), 15.3 mV at clk_macro_u_capture_e0_u_macro_rclk (29.268, 45.09)

The release bars, on the same database:

.. code-block:: text

   $ signoff run signoff/medora_prp.toml -D flow=build/flow --release --out build/signoff/release
   SIGNOFF PASS medora_prp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure that sign-off records is the same as on r10 (``runs/signoff.csv``), except the time of the RTL simulation. The GDS differs from r10's only in its header's date.

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS
   FOUR STATE PASS
   SLVT share 6.81% (limit 32%)
   utilization 45.04% (target 46%, accepted 40 to 52%)
   clk_core: 7104 sinks (16 macro clock pins), insertion late 312.9 ps at u_detector.list_valid_q[0]$_SDFFE_PP0P_/CLK, early minimum 222.7 ps
   clk_core: skew 72.3 ps (late against early, common-path credit only), worst pair meets at clk_core_distribution/Y
   clk_core: clock pin slew up to 33.8 ps at u_accumulator.g_bank[7].g_total_select.total_q[7]$_DFFE_PP_/CLK, tree cell inputs up to 103.9 ps at clk_core_leaf_22_0/A
   clk_core: 30 regional gates, output spread 23.9 ps (g_accum2.u_icg_1/GCLK to g_detect.u_icg_1/GCLK)
   clk_core budget (ps): mux output 25.6; distribution input 96.7; H tap outputs 175.4 to 184.2; gate inputs 181.5 to 200.5; gate outputs 208.7 to 232.6; free-branch root outputs 210.9 to 226.3; local trees 57.3 to 90.6
   clk_rx: 538 sinks (8 macro clock pins), insertion late 191.1 ps at u_capture.write_row[1]$_SDFFE_PN0P_/CLK, early minimum 132.8 ps
   clk_rx: skew 52.1 ps (late against early, common-path credit only), worst pair meets at u_rx_clock_mux.u_select/Y
   CLOCK PASS
   idle ratio 14.19% (limit 18%), TT, extracted parasitics
   utilization 45.7% (cells 9892 um2, macros 5056 um2, core 255.80 x 127.98 um)
   FLOORPLAN CHECK PASSED
   VIEWS PASS (SS, TT and FF, func and shift)

Against r09
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r11
   * - placed cells, cell area (sign-off)
     - 72,003, 9,916 um2
     - 70,243, 9,688 um2
   * - utilization (sign-off)
     - 46.4%
     - 45.7%
   * - shift-mode hold buffers
     - 6,574
     - 5,582
   * - setup at SS, hold at FF (func)
     - +4.7 ps, +7.1 ps
     - +16.0 ps, +9.5 ps
   * - shift-mode hold at SS
     - +0.003 ps
     - +3.7 ps
   * - data pins over 320 ps at SS, TT, FF
     - 1, 1, 1
     - 0, 0, 0
   * - clock pins over 60 ps at TT (sign-off), worst
     - 0, 40.2 ps
     - 0, 30.1 ps
   * - clk_core insertion, skew, gate spread
     - 380.1, 96.2, 21.5 ps
     - 312.9, 72.3, 23.9 ps
   * - clk_rx insertion, skew
     - 199.1, 53.5 ps
     - 191.1, 52.1 ps
   * - IR drop VDD, VSS
     - 2.44%, 2.43%
     - 2.43%, 2.31%
   * - workload power at SS
     - 109.1 mW
     - 105.4 mW
   * - SLVT share, idle ratio
     - 7.15%, 14.32%
     - 6.81%, 14.19%
   * - time and memory of the one command
     - 2 h 18 min, 30.3 GB
     - 1 h 55 min, 29.6 GB

Weaknesses left
---------------

- Shift-mode hold at SS passes by 3.7 ps, on the crossing from ``u_csr.core_ready`` into ``u_bridge_acknowledge_sync``. It is the smallest margin in the block.
- The flow's shift-mode hold repair gives every port the fast corner's mean early arrival at both corners, so part of the 5,582 shift-mode hold buffers repairs misses that sign-off, which counts each corner from its own mean, does not see (about 1,950 of 6,574 on r09, ``runs/scan_order/record.rst``). The fix needs that repair in a session of its own, and was not made.
- The bank 6 and 7 address flops are placed beside bank 2, 70 um from their leaf buffer's driver beside g_accum3, so that leaf buffer's input sees 103.9 ps of slew. No check judges a tree cell's input, and the flops' clock pins meet 60 ps. A gate copy of their own (trial c25) spread the gate outputs past 25 ps and was not taken.
- The route repair routes every signal net again and takes 34 ps of the 50 ps setup margin.

Not run: sign-off's antenna check (the kit has no antenna rules), and no LVS deck for the kit (sign-off traces the GDS's metal to the cells' pins), as in earlier runs.
