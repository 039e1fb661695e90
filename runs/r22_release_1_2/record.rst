Run r22: release 1.2 with the result copy behind g_alloc, laid out from synthesis
===============================================================================

.. image:: routed.png

Run r22 lays release 1.2 out from nothing in its own work area (``build/release/flow``), with every stage of the flow, at commit 1f851a2. Its patched copy differs from r19's to r21's in one place: the result copy in ``prp_csr`` (738 flip-flops) is clocked through g_alloc instead of the free branch of clk_core (``release/patches/50-rtl.patch``), because on r19 and r21 its clock ran in idle and the idle ratio read 20.59% and 20.58% against the specification's 18%. g_alloc's enable flop follows ``allocate_enable_ahead`` one cycle late: the sequencer holds that high from the allocation's open cycles to the cycle after the offer, so the gate passes the edge that ends the ``run_done`` cycle, and the gate is open throughout the core reset. No gate enable, port or other register changed. Everything ran at 8 threads (``NUM_CORES=8``). Figures of the flow's own timing below are the stage logs'.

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

Not run at the commit that records it
-------------------------------------

- The views stage was running (``make release-views``) when the session's work was landed, and ends with the session; it reruns from the final database by content keys.
- sign-off of r22's database: the full ``signoff run signoff/medora_prp_release.toml --record`` needs about 100 minutes with nothing else on the machine (r21's run beside a detailed route ended with equiv undecided).
- the own checks on r22's final database (``make release-own-checks``): the idle ratio on extracted parasitics, the clock check, scan shift, four-state, SLVT share, utilization, floorplan and views read-back. The figures above are the flow's own timing, not sign-off's.
