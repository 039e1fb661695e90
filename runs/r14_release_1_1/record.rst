Run r14: functional ECO 1 with the corner step (release 1.1)
=============================================================

Run r14 made functional ECO 1 again on release 1.0's final database of run r13, with the corner step (trial e14) after the repair pass. Release 1.0 is signed off again with run r11's figures. The corner step left sign-off's deck no corner hit and sign-off's routing check one corner marker (run r13: 354), so DRC passes on the ECO's database. Setup (-55.9 ps) and that one marker stay open, so release 1.1 is not signed off. Run r15 followed with the one change that mended the marker.

What ran
--------

1. A copy of run r13's clone and build folder (release 1.0 built from a clean clone of 876bd63, its stages kept by content) moved to f5d5011, which changes only ``eco/`` scripts and documents, and ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``: 1 h 34 min, 13.0 GB at most. Release 1.0's stages were kept; its sign-off read SIGNOFF PASS (28 passed) and its own checks passed. The ECO stage, its views, sign-off and own checks ran again from release 1.0's final database. The ECO's sign-off read SIGNOFF FAIL: 26 passed, slack and routing open under their pending rows, and DRC failed only because nothing failed under its pending row any more.
2. That row was removed and the routing row given r14's figure (303bd98), and the ECO's sign-off ran again on the same database with ``signoff run signoff/medora_prp_eco1.toml -D flow=build/flow --out build/signoff/eco1 --record``, as ``make signoff`` runs it (see below).
3. ``make eco-checks-faults`` on r14's ECO database: the wire check, its search for empty or misplaced boxes, the floorplan check's chain balance and the corner step's verification each failed on their bad inputs.

The ECO stage
-------------

Up to the repair pass the stage repeated run r13 exactly: 246 cells added by the patch and 6 by the repair, 65 swept, 1,101 nets in the first routing pass (17 violations left after 20 iterations, none after a second round with the 4 held nets beside them), 358 in the second. The corner step then ran on the repair pass's spliced database (``eco_stage.txt`` among the ECO's reports):

::

    corner check: the router's check of eco_repair_routed.odb in 37 tiles of 20 um over the ECO's metal: 879 markers,
      on ECO nets: Corner Spacing M2 117, Corner Spacing M3 238, Corner Spacing M4 4, Corner Spacing M6 1, ...
    corner round 1: 360 corner spacing markers on ECO nets, 349 line ends extended on 239 nets, 11 not mended
    corner round 1 checked: 526 markers, on ECO nets: Corner Spacing M2 3, Corner Spacing M3 3, ...;
      3 markers not on the round's start, 2 extensions beside them taken back (_037633_, net9235)
      new: Lef58EolKeepOut M2 _001873_ and _037633_ at 143.6350 77.1120
      new: Lef58EolKeepOut M3 _017858_ and net9235 at 182.9700 79.8170
      new: Min Width M3 net9235 at 182.9880 79.8070
    corner round 2: 9 corner spacing markers on ECO nets, 2 line ends extended on 2 nets, 7 not mended
    corner round 2 checked: 525 markers, on ECO nets: Corner Spacing M2 3, Corner Spacing M3 3, ...;
      2 markers not on the round's start, 1 extensions beside them taken back (_037633_)
    eco_repair_routed.odb to 6_final.odb: wire boxes empty or outside the die 0, nets removed 0,
      nets with other wires outside the list 0, clock nets routed again 0 ()

Each check took about 2 minutes and 4.2 GB. After the second round, with its extension taken back, the router's check reads 8 corner markers on ECO nets (the same database of trial e14 read them one by one). Six lie where both nets' metal already runs side by side, which the check reads as a corner where a via's metal meets its wire. Sign-off's routing check lists one of the eight, ``_001873_`` with ``_037633_`` on M2, whose extensions each round took back for an end-of-line keep-out marker.

Sign-off of the ECO
-------------------

The first sign-off of the ECO, in step 1:

::

    SIGNOFF FAIL medora_prp_eco1 (not signed off): 26 passed; failed: drc; open: routing, slack
    FAIL  drc          pending/*: nothing fails under the pending row medora_prp_eco1:drc: remove the row
    OPEN  routing      rules/Corner_Spacing/M2: 1 in violations.txt: _001873_ and _037633_ at 143.633 77.121 um
    OPEN  slack        setup/func/SS: -0.055881 ns, u_allocator.candidate_q[7]$_SDFFE_PN0P_/QN to
                       u_allocator.work_pending_count_q[12]$_SDFFE_PN0P_/D; 12 of 16894 endpoints miss, by 0.2915 ns in all
    PASS  frozen, goals, placement, parasitics, power, ir, clocks, corners, crossings, structure, grid, macros, lvs,
          electrical, design, bench, coverage, mutants, gatesim, equiv, rtl, sdc, constrained, exceptions, size, lock

Figures equal run r13's: 252 cells added, 65 removed, none moved or resized among the start cells, 1,152 nets routed again, 70,430 placed cells, 9,706.7 um2 of cell area, 537,283 um of wire, power 105.4 mW, IR drop 2.43%, hold +8.8 ps at FF in func and +3.6 ps at SS in shift, clock pin slew 30.1 ps, mutants 93.3% (control 90%), lines 99.8% and branches 99.6%.

The second sign-off of the ECO, in step 2, on the same database with the DRC row removed:

::

    SIGNOFF OPEN medora_prp_eco1 (not signed off): 27 passed; open: routing, slack
    OPEN  routing      error rules: openroad exited with -9: ... see build/signoff/eco1/routing/tile21-1.log
    OPEN  slack        setup/func/SS: -0.055881 ns (the same paths as above)
    PASS  drc and the 26 checks that passed before

Its routing check did not finish: one tile's router session was killed for memory (signal 9), since run r15 and a CI run were started beside it, and the failure counts under the routing row. Its routing figure is therefore step 1's, one marker. The same memory shortage killed run r15's first routing pass of the ECO (see run r15). Step 2 took 28 min 39 s and 10.2 GB, and wrote the same figures to ``runs/signoff.csv`` as run r13.

Own checks
----------

Release 1.0: all pass with r11's figures (clk_core 312.9 ps insertion). ECO: all pass with r13's figures (``build/eco1/own_checks.log``): scan shift through 18 chains and 7,951 flops (chain 11 at 452), four-state, SLVT share 6.90%, utilization 45.10%, clock script (clk_core 312.2 ps insertion), idle ratio 14.24%, floorplan check and the views' read-back.
