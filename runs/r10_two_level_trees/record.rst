r10: two-level clk_core trees and slew repeaters on the routed database
=======================================================================

r10 is the first routed run of the two-level clk_core local trees (clock trial c21) and of the repeaters that the route repair now gives to a short net which sizing leaves over the slew limit. It was not one command from a clean checkout: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clone of commit 6008a82 built synthesis to global route, the end of a working session stopped its detailed route, and the same command was started again in the same clone at 21:19. The route repair's slew repeaters (commit 1705860) were merged into that clone during its detailed route, before the repair stage read them. Every stage script therefore matches commit 1705860, and the flow files of the run of record, r11, are the same.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS
     - Other
   * - clock tree
     - 
     - +10.0 ps
     - 5,582 hold buffers in the shift-mode repair (6,574 on r09)
   * - global route
     - +30.1 ps
     - +8.3 ps
     - overflow 0
   * - detailed route
     - -1.2 ps
     - +1.9 ps at FF
     - 0 violations, 22 min, 28.1 GB
   * - route repair
     - +50.2 ps before and +16.0 ps after the re-route
     - +9.5 ps at FF
     - 129 cells added (2 slew repeaters among them), 645 changed; 0 violations; 24 min, 28.2 GB

Detailed routing took 31 ps of setup from global route (42 ps on r09), and the repair's re-route of every signal net took 34 ps (46 ps on r09), inside its 50 ps margin with 16 ps to spare. The extracted database had 14 pins over the slew limit before the repair. Two of them were the first links of scan chains 15 and 13, from the port buffers of ``scan_in[15]`` and ``scan_in[13]`` to ``u_allocator.work_pending_start_q[17]`` and ``u_detector.evaluation_lag_q[0]`` (465 and 462 ps at SS). Three sizing rounds took those port buffers to ``BUFx8`` without mending them, and each link got a ``BUFx4f`` halfway, which the other twelve pins did not need:

.. code-block:: text

   Pins over the slew limit 14, over the capacitance limit 0
   Slew round 3: test_port_buffer9873 BUFx6f_ASAP7_75t_R to BUFx8_ASAP7_75t_R
   Slew repeater slew_repeater_1 BUFx4f_ASAP7_75t_L on net9872 (1 loads) at 114.76 91.80 um
   Slew repeater slew_repeater_2 BUFx4f_ASAP7_75t_L on net9870 (1 loads) at 122.91 97.61 um
   after repair and routing, slow: setup 16.0 ps, hold 34.5 ps
   after repair and routing, fast: setup 315.4 ps, hold 9.5 ps
   Pins over the slew limit 0, over the capacitance limit 0

Sign-off
--------

The command's own verdict, with r09's pending list still in the clone:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 136 s
           fail pending/slew/*/*: nothing fails under the pending row medora_prp:electrical:slew/*/*: remove the row
   SIGNOFF FAIL medora_prp (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Nothing failed under either row of that list (the clock script passed among the own checks), so the list was emptied (commit fbd80fb), and sign-off and its release bars were run again on the same database:

.. code-block:: text

   $ signoff run signoff/medora_prp.toml -D flow=build/flow --out build/signoff/pass
   PASS  electrical   13 of 13 items passed, 139 s
   PASS  slack        36 of 36 items passed, 141 s
   PASS  clocks       16 of 16 items passed, 511 s
   SIGNOFF PASS medora_prp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   $ signoff run signoff/medora_prp.toml -D flow=build/flow --release --out build/signoff/release
   SIGNOFF PASS medora_prp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks, on the final database:

.. code-block:: text

   SCAN SHIFT PASS
   FOUR STATE PASS
   SLVT share 6.81% (limit 32%)
   utilization 45.04% (target 46%, accepted 40 to 52%)
   clk_core: 7104 sinks (16 macro clock pins), insertion late 312.9 ps at u_detector.list_valid_q[0]$_SDFFE_PP0P_/CLK, early minimum 222.7 ps
   clk_core: skew 72.3 ps (late against early, common-path credit only), worst pair meets at clk_core_distribution/Y
   clk_core: 30 regional gates, output spread 23.9 ps (g_accum2.u_icg_1/GCLK to g_detect.u_icg_1/GCLK)
   CLOCK PASS
   IDLE RATIO PASS
   FLOORPLAN CHECK PASSED
   VIEWS PASS

The run of record is r11, a clean clone of commit fbd80fb built by the same command (``runs/r11_signed_off/record.rst``).
