Runs
====

Each row is one flow run that decided something. Setup slack is at SS with the functional constraints (5% derate, 27 ps uncertainty), hold at FF, both with placement parasitics and ideal clocks until the clock tree exists. Cells are standard cells without taps, end caps, fill and decap. Overflow and DRC read 'not run' until a run reaches global and detailed routing. r05 to r11 are timed by sign-off on extracted parasitics with a built clock tree, and their hold column is the functional mode at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Columns
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `r00 <r00_scan_enable/record.rst>`_
     - before 616a81e
     - 8
     - detailed placement
     - -497.4
     - -3,129.6
     - -12.5
     - not run
     - not run
     - not kept
     - 15,101 with macros
   * - `r01 <r01_place_c8/record.rst>`_
     - 616a81e
     - 8
     - detailed placement
     - +18.7
     - 0
     - -12.6
     - not run
     - not run
     - 67,595
     - 9,775
   * - `r02 <r02_column_trials/record.rst>`_ (6)
     - 616a81e, 6 columns
     - 6
     - detailed placement
     - -42.1
     - -358.8
     - -12.2
     - not run
     - not run
     - 63,937
     - 9,007
   * - `r02 <r02_column_trials/record.rst>`_ (7)
     - 616a81e, 7 columns
     - 7
     - detailed placement
     - -38.0
     - -345.7
     - -12.1
     - not run
     - not run
     - 68,089
     - 9,609
   * - `r03 <r03_place_c6/record.rst>`_
     - 9b17dae
     - 6
     - detailed placement
     - +28.7
     - 0
     - -12.1
     - not run
     - not run
     - 63,662
     - 9,032

   * - r04
     - 331e4b1
     - 6
     - detailed placement
     - +44.3
     - 0
     - -12.4
     - not run
     - not run
     - 63,585
     - 9,018

   * - `r05 <r05_route/record.rst>`_
     - 4ed2e5b (RTL of 331e4b1)
     - 6
     - final, GDS, full sign-off
     - -48.7
     - -1,342
     - -22.2
     - 0
     - 0
     - 74,158 placed
     - 9,987

   * - `r06 <r06_release/record.rst>`_
     - a70b2ca (RTL of 331e4b1)
     - 6
     - ``make signoff`` from a clean checkout
     - -48.7
     - -1,342
     - -22.2
     - 0
     - 0
     - 74,158 placed
     - 9,987

   * - `r07 <r07_tree_grid_repair/record.rst>`_
     - 02a22d7
     - 6
     - final, GDS, full sign-off
     - -11.9
     - -11.9
     - +5.1
     - 0
     - 0
     - 73,622 placed
     - 9,953

   * - `r08 <r08_gate_copies/record.rst>`_
     - fe4421c
     - 6
     - final, GDS, full sign-off
     - +3.7
     - 0
     - +6.4
     - 0
     - 0
     - 73,836 placed
     - 10,037
   * - `r09 <r09_fixed_outline/record.rst>`_
     - d57c34f
     - 6
     - ``make signoff`` from a clean checkout, full sign-off
     - +4.7
     - 0
     - +7.1
     - 0
     - 0
     - 72,003 placed
     - 9,916
   * - `r10 <r10_two_level_trees/record.rst>`_
     - 1705860 (resumed, not a clean checkout)
     - 6
     - full sign-off
     - +16.0
     - 0
     - +9.5
     - 0
     - 0
     - 70,243 placed
     - 9,688
   * - `r11 <r11_signed_off/record.rst>`_
     - fbd80fb
     - 6
     - ``make signoff`` from a clean checkout, full sign-off
     - +16.0
     - 0
     - +9.5
     - 0
     - 0
     - 70,243 placed
     - 9,688
   * - `r12 <r12_release_1_1/record.rst>`_
     - 42c8f2a (release 1.0), 16e5ff7 and 94c24c9 (ECO, resumed)
     - 6
     - release 1.0 and functional ECO 1, full sign-off of both
     - +16.0 (1.0), -54.5 (ECO)
     - 0 (1.0), -217.5 (ECO)
     - +9.5 (1.0), +7.7 (ECO, flow's report)
     - 0
     - 0
     - 70,243 placed (1.0), 70,430 (ECO)
     - 9,688 (1.0)
   * - `r13 <r13_release_1_1/record.rst>`_
     - 876bd63 (release 1.0), 767344d (ECO) and d134e05 (ECO sign-off again)
     - 6
     - release 1.0 and functional ECO 1, full sign-off of both
     - +16.0 (1.0), -55.9 (ECO)
     - 0 (1.0), -291.5 (ECO)
     - +9.5 (1.0), +8.8 (ECO)
     - 0
     - 0 (1.0), corner spacing (ECO)
     - 70,243 placed (1.0), 70,430 (ECO)
     - 9,688 (1.0), 9,706.7 (ECO)
   * - `r14 <r14_release_1_1/record.rst>`_
     - 876bd63 (release 1.0, kept from r13), f5d5011 (ECO) and 303bd98 (ECO sign-off again)
     - 6
     - functional ECO 1 with the corner step, full sign-off of both
     - +16.0 (1.0), -55.9 (ECO)
     - 0 (1.0), -291.5 (ECO)
     - +9.5 (1.0), +8.8 (ECO)
     - 0
     - 0 (1.0); ECO: deck 0, routing 1 corner marker
     - 70,243 placed (1.0), 70,430 (ECO)
     - 9,688 (1.0), 9,706.7 (ECO)
   * - `r15 <r15_release_1_1/record.rst>`_
     - 876bd63 (release 1.0, kept from r13), 31c708f (ECO) and 819bbce (ECO sign-off again)
     - 6
     - functional ECO 1 with the corner step's keep-out rule, full sign-off of both
     - +16.0 (1.0), -55.9 (ECO)
     - 0 (1.0), -291.5 (ECO)
     - +9.5 (1.0), +8.8 (ECO)
     - 0
     - 0 (1.0), 0 (ECO: routing check and deck)
     - 70,243 placed (1.0), 70,430 (ECO)
     - 9,688 (1.0), 9,706.7 (ECO)
   * - r16
     - e5850ec
     - 6
     - stopped after 1 h 36 min, during release 1.0's sign-off and the ECO stage's first routing pass beside it: its commit still listed the slack row that trial e17 showed no longer failing, so the run was started again as r17 from the commit without it. Release 1.0's stages had reached GDS and views in 1 h 32 min. No record of its own
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - not read
   * - `r17 <r17_release_1_1/record.rst>`_
     - aaf4218, from a clean clone with an empty build folder
     - 6
     - release 1.0 and functional ECO 1 with the timing step, full sign-off of both
     - +16.0 (1.0), +12.5 (ECO)
     - 0 (1.0), 0 (ECO)
     - +9.5 (1.0), +8.8 (ECO)
     - 0
     - 0 (1.0), 0 (ECO: routing check and deck)
     - 70,243 placed (1.0), 70,430 (ECO)
     - 9,688 (1.0), 9,706.7 (ECO)
   * - `r18 <r18_release_1_2/record.rst>`_
     - a519e25, from a clean clone with an empty build folder; route repair again at 98093ea
     - 6
     - release 1.2's RTL from ``rtl/``, through the routed-database repair (after it: setup +2.5 ps, hold +4.6 ps at FF on the repair's own timing); not signed off, and its database is not release 1.2's, which is built from the patched copy
     - +5.2 before repair (detailed route, extracted)
     - 0
     - +1.9 at FF before repair
     - 0
     - 0 (detailed route)
     - 69,205 after synthesis
     - not read
   * - `r19 <r19_release_1_2/record.rst>`_
     - 3a9cdd9 to e1d4cf1, release 1.2's work area; detailed route and repair taken from r18
     - 6
     - release 1.2 to GDS and views with the hold ECO; full sign-off failed on routing and drc (the hold ECO's lost router patches), all else passed
     - +2.5
     - 0
     - +12.2
     - 0
     - routing 5 of 19, drc 3 of 7 (sign-off)
     - 74,087 (final)
     - not read
   * - `r20 and r21 <r19_release_1_2/record.rst>`_
     - 6b233a5 (r20) and 737af63 (r21), on r19's repaired database
     - 6
     - hold ECO with the gate balance, final and GDS; r21 also with the two-session ECO; sign-off's layout and timing checks on r21 passed (10 groups); r21's full sign-off at 5d2f78a, run under load, passed 28 checks and ended with equiv undecided (equiv alone passed), faults not run
     - +2.5 (flow)
     - 0
     - +12.2 (flow)
     - 0
     - 0: routing 6 of 6, drc 3 of 3 (r21, sign-off)
     - as r19
     - not read
   * - `r22 <r22_release_1_2/record.rst>`_
     - 1f851a2, release 1.2's work area, from synthesis (result copy behind g_alloc)
     - 6
     - release 1.2 laid out anew to the final database, GDS and views; full sign-off SIGNOFF PASS (29 checks); own checks 8 of 8 pass
     - +14.2 at SS (sign-off)
     - 0
     - +13.0 at FF, func and shift (sign-off)
     - 0
     - 0: routing 6 of 6, drc 3 of 3 (sign-off)
     - 73,990 (final)
     - 10,295 (sign-off)

The trials of functional ECO 1's stage, e01 to e17, on release 1.0's final database, are recorded in `eco1_trials <eco1_trials/record.rst>`_.

The clock structure trials c0 to c7 (from r05's placed database), c8 to c23 (from the placed database of the fixed outline) and c25 (from r10's placement), to the tree stage and global route, are recorded in `clock_trials <clock_trials/record.rst>`_.

The routed-database repair that routes only the changed nets, tried on r08's routed database, is recorded in `repair_changed_nets <repair_changed_nets/record.rst>`_.

The hand-off views and their read-back, developed on r08's final database, are recorded in `views_r08 <views_r08/record.rst>`_.

The shift-mode hold buffers of r08, and the scan chain order after the clock tree that removes most of those on chain links, are recorded in `scan_order <scan_order/record.rst>`_, at the clock-tree stage of the fixed outline.

r04 repeats r03 after the capture fix of 331e4b1 (arm only on a new rise after an rx reset), with no other change. It has no record of its own.

Hold is before any hold repair, which the flow runs after the clock tree.
