Run r22: release 1.2 with the result copy behind g_alloc, laid out from synthesis and signed off
================================================================================================

.. image:: routed.png

Run r22 lays release 1.2 out from nothing in its own work area (``build/release/flow``), with every stage of the flow, at commit 1f851a2. Its patched copy differs from r19's to r21's in one place: the result copy in ``prp_csr`` (738 flip-flops) is clocked through g_alloc instead of the free branch of clk_core (``release/patches/50-rtl.patch``), because on r19 and r21 its clock ran in idle and the idle ratio read 20.59% and 20.58% against the specification's 18%. g_alloc's enable flop follows ``allocate_enable_ahead`` one cycle late: the sequencer holds that high from the allocation's open cycles to the cycle after the offer, so the gate passes the edge that ends the ``run_done`` cycle, and the gate is open throughout the core reset. No gate enable, port or other register changed. Everything ran at 8 threads (``NUM_CORES=8``). Figures of the flow's own timing below are the stage logs'.

Its final database is release 1.2's hand-off: the full sign-off read SIGNOFF PASS (29 checks) and the project's own checks passed 8 of 8 on it (sections Full sign-off and Own checks on the final database).

Before the layout, on the patched copy: ``make release-bench`` (sign-off's lock, design and bench: bench 18 of 18, 1,483 s), ``signoff run ... --only coverage,mutants,faults,rtl`` (coverage 3 of 3, mutants 2 of 2; its rtl check needs the final database and stopped at once with an error, and the run was stopped during faults, see below) and ``signoff run ... --only faults`` (2 of 2: the bench fails with each mend undone, the copy's fault patch rebased on the new copy).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time on this machine
     - Figures
   * - synthesis
     - 5 min
     - 69,205 cells, as r19 (the copy's flops change clock, not number)
   * - floorplan and placement
     - 12 min
     - 46% utilization (placement log)
   * - clock tree
     - 17 min
     - setup +30.4 ps at SS after the tree's repair; 6,500 shift-mode hold buffers (r19: 6,155); 16 core chains of 489 or 490 flops; g_alloc's local trees now five (``allocate_clock_1`` to ``_5``), with the copy's flops among their sinks
   * - global route
     - 22 min
     - overflow 0; setup +30.0 ps, hold +10.1 ps (estimated parasitics) after 150 buffers and 58 hold buffers
   * - detailed route
     - 1 h 41 min, 28.9 GB
     - 0 violations; 564,593 um of wire; before repair setup +17.4 ps at SS, hold +4.7 ps at FF (extracted; r18: +5.2 and +1.9 ps)
   * - routed-database repair
     - 07:23 to 09:06
     - router violations after repair 0; after its re-route setup +14.2 ps at SS, hold +7.8 ps at FF in func, shift probe +12.2 ps at SS and +7.8 ps at FF (r19 to r21: setup +2.5 ps)
   * - hold ECO
     - 6 min 22 s, 2.3 GB, then the apply session
     - 3 gate swaps (clk_core gate output spread 21.5 ps at SS by the stage's timing), 21 func and 2 shift hold swaps; 25 masters set; hold +13.0 ps at FF in func, shift probe +13.3 ps at SS and +13.0 ps at FF; setup +14.22 ps before and after
   * - final and GDS
     - to 09:24
     - 73,990 cells in the final database (layout picture); the GDS stage's alignment found no path end to align

The first start of the detailed route was killed by the kernel for want of memory 50 minutes in (``Command terminated by signal 9``), at 27 GB, while two sign-off runs and the own idle check's compile ran beside it. It was started again at 05:43 with only smaller jobs beside it, and the sign-off runs beside it were marked as the kernel's first choice to kill.

Idle ratio estimate on the global-routed database
-------------------------------------------------

``scripts/idle_ratio.py`` on ``5_1_grt.odb`` (the own check's script, parasitics estimated from placement, so the figure is an estimate and not the own check on the final database):

.. code-block:: text

   workload: standard cells 33.8407 mW (sequential 9.1184, combinational 16.1222, clock 8.6002), macros 50.5285 mW left out, 259151 pins annotated
   idle: standard cells 5.3164 mW (sequential 1.2726, combinational 1.5064, clock 2.5375), macros 2.0624 mW left out, 259151 pins annotated
   idle ratio 15.71% (limit 18%), TT, parasitics estimated from placement, so the figure is an estimate

On r19's final database (extracted) idle was 7.33 mW with 3.46 mW of clock; here idle clock power is 2.54 mW.

Views
-----

``make release-views`` wrote the hand-off views from the final database into ``build/release/views``, one session for each corner and mode (14:54 to 15:48, 54 min): the abstract, the netlist, the Liberty views and SPEF at SS, TT and FF, the two modes' constraints and the GDS.

Full sign-off
-------------

``signoff run signoff/medora_prp_release.toml -j 10 --record --out build/signoff/r22_full``, with nothing else on the machine (15:52 to 18:05, 2 h 13 min): **SIGNOFF PASS medora_prp_release: 29 passed**; not applicable: frozen, antenna, rebuilt, levels, record. The run wrote its 20 figures to ``runs/signoff.csv`` (the rows ``medora_prp_release``). The verdict lines of its checks, each followed here by the figures of that check taken from its ``report.json`` (the run folder is not committed):

.. code-block:: text

   PASS  slack        36 of 36    setup func: +14.2 ps SS, +220.2 ps TT, +309.2 ps FF; hold func: +37.1 ps SS, +21.3 ps TT, +13.0 ps FF
                                  setup shift: +6.205 ns SS; hold shift: +24.8 ps SS, +18.6 ps TT, +13.0 ps FF
   PASS  electrical   13 of 13    0 pins over at any corner; worst slew _122270_/B1 0.3122 ns at FF (at most 0.32)
   PASS  clocks       16 of 16    clock pin slew 28.6 ps at TT (at most 60); port register skew within limits in every mode and corner
   PASS  ir           2 of 2      VDD 2.5781 % (16.2 mV), VSS 2.4757 % (15.6 mV) at clk_core_local_23_0 (at most 3)
   PASS  power        5 of 5      105.9 mW at SS on the workload, 76.7 mW of it macro power
   PASS  routing      6 of 6      router violations 0; 563,123 um of wire, 809,332 vias
   PASS  drc          3 of 3      0 violations
   PASS  lvs          7 of 7
   PASS  equiv        6 of 6
   PASS  gatesim      24 of 24
   PASS  bench        18 of 18
   PASS  coverage     3 of 3      lines 99.81 %, branches 99.57 %
   PASS  mutants      2 of 2      93.3 % caught, control 90.0 % (the four survivors of the mutant record)
   PASS  rtl          7 of 7      6 of 28,260 compare points rest on 20,000 random cycles, not a full proof
   PASS  faults       2 of 2
   figures: synth_cells=69189 placed_cells=74502 cell_area_um2=10295 utilisation_pct=47.5 period_ns=0.8888
            setup_slack_ns=0.01422 hold_slack_ns=0.013016 clock_latency_ns=0.3127 (clk_scan, SS) clock_skew_ns=0.0527

The rtl check's note stands as the tool wrote it: 6 compare points of 28,260 (among them ``u_accumulator.g_bank[0].g_total_select.column_q[0]`` and ``u_aligner.address_base_q[0]``) were compared over 20,000 random cycles, not proved. The equiv check, which compares the synthesized and the final netlists, passed 6 of 6.

Hold margin goal
----------------

After the full sign-off, a goal was added to ``signoff/medora_prp_release.toml``: ``hold_slack_ns`` (the slack check's worst hold slack over both modes and all three corners) at least 0.010 ns, the margin of the integration notes. Two runs of ``--only size,bench,slack,goals`` at 4 threads, side by side (18:50 to 19:22), one on r22's final database and one on a scratch work area whose final database is r22's ``5_route_repaired.odb``, the repair's output before the hold ECO:

.. code-block:: text

   final database:        hold_slack_ns  pass  0.013016 (at least 0.01)
   before the hold ECO:   hold_slack_ns  fail  0.007802 (at least 0.01)

Both runs read ERROR on the goal ``die_area_um2`` of the locked limits, whose figure comes from a group that was not run, so each ended SIGNOFF FAIL; the goal itself is judged by the lines above. The full sign-off above ran before the goal was added and has not been run again with it.

Own checks on the final database
--------------------------------

``make own-checks`` with release 1.2's settings (the variables of ``release-own-checks``), run in two parts: the first seven checks beside the views stage (14:55 to 15:50; neither writes what the other reads), and ``views-readback`` after sign-off, once the views were complete. Lines of their output, shortened where a path or a cell name was long (the scan line sums the 18 chain lines):

.. code-block:: text

   idle ratio 15.05% (limit 18%), TT, extracted parasitics 6_final.spef
     workload: standard cells 33.7223 mW (sequential 9.1586, combinational 16.5547, clock 8.0089)
     idle: standard cells 5.0765 mW (sequential 1.2728, combinational 1.5258, clock 2.2778)
   clk_core: 7848 sinks (16 macro clock pins), insertion late 328.0 ps, early minimum 230.7 ps
   clk_core: skew 78.7 ps (late against early, common-path credit only)
   clk_core: 30 regional gates, output spread 21.5 ps (g_corr5.u_icg/GCLK to g_align1.u_icg/GCLK)
   clk_rx: 538 sinks (8 macro clock pins), insertion late 210.1 ps, early minimum 143.7 ps
   clk_rx: skew 54.4 ps; 3 regional gates, output spread 13.3 ps
   CLOCK PASS
   SLVT share 5.19% (limit 32%)
   utilization 46.89% (target 46%, accepted 40 to 52%)
   FLOORPLAN CHECK PASSED (utilization 47.5%, core 255.80 x 127.98 um)
   18 chains, 8686 flops: chains 0 to 15 of 489 (even, inverted) or 490 (odd, not inverted), 16 (rx) 530, 17 (ring) 324
   SCAN SHIFT PASS
   FOUR STATE PASS
   views SS func: 633 ports, 2240 arcs compared, worst difference 0.00 ps, 0 errors
   VIEWS PASS
   views SS shift: 633 ports, 2380 arcs compared, worst difference 0.00 ps, 0 errors
   VIEWS PASS
   views TT func: 633 ports, 2240 arcs compared, worst difference 0.00 ps, 0 errors
   VIEWS PASS
   views TT shift: 633 ports, 2380 arcs compared, worst difference 0.00 ps, 0 errors
   VIEWS PASS
   views FF func: 633 ports, 2240 arcs compared, worst difference 0.00 ps, 0 errors
   VIEWS PASS
   views FF shift: 633 ports, 2380 arcs compared, worst difference 0.00 ps, 0 errors
   VIEWS PASS
   own checks: 0 failed (7 checks at 14:55 to 15:50, views read-back at 18:06 to 18:46)

clk_core's skew, 78.7 ps against the specification's 80 ps, has 1.3 ps left; r19 read 76.9 ps. The idle ratio on the final database (15.05%) is a little below the estimate on the global-routed database (15.71%).
