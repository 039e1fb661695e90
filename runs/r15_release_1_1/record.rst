Run r15: functional ECO 1 with the corner step's keep-out rule (release 1.1)
=============================================================================

Run r15 made functional ECO 1 again on release 1.0's final database of run r13, with the corner step of commit 31c708f: end-of-line keep-out markers of the router's check no longer take an extension back (trial e15). The picture (eco_routed.png, by scripts/layout_picture.py) is the ECO's final database of run r15. Release 1.0 is signed off again with run r11's figures. Routing and DRC now pass on the ECO's database. Setup (-55.9 ps) stays open, so release 1.1 is not signed off.

What ran
--------

1. A copy of run r14's clone and build folder (release 1.0 built from a clean clone of 876bd63 in run r13, its stages kept by content) moved to 31c708f, which changes only the corner step, and ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``: 1 h 44 min, 12.6 GB at most. Release 1.0's stages were kept; its sign-off read SIGNOFF PASS (28 passed) and its own checks passed. The ECO stage ran again from release 1.0's final database. Its first routing pass was killed for memory (signal 9) while run r14's second sign-off and a CI run ran beside it; the stage's loop counted that as a round left with violations and routed again from the same list, which reproduced run r14's first pass (17 violations, 4 held nets freed), and a third round reached none. From there the stage repeated run r14 up to the corner step. The ECO's sign-off read SIGNOFF FAIL: 27 passed, slack open under its pending row, and routing failed only because nothing failed under its pending row any more. Its own checks passed.
2. That row was removed (819bbce), and the ECO's sign-off ran again on the same database from a clone of that commit whose build folder is r15's, with ``signoff run signoff/medora_prp_eco1.toml -D flow=build/flow --out build/signoff/eco1_step2 --record``, as ``make signoff`` runs it but into a folder of its own: 19 min 52 s, 9.6 GB. It read SIGNOFF OPEN (see below) and wrote the same figures to ``runs/signoff.csv`` as runs r13 and r14.
3. ``make eco-checks-faults`` on r15's ECO database, to see the corner step's verification fail on its bad input with the report line of 31c708f: the wire check, its search for empty or misplaced boxes, the floorplan check's chain balance and the corner step's verification each failed on their bad inputs (``1 markers not on the round's start (and 3 end-of-line keep-out, not judged), 1 extensions beside them taken back (_000253_)``, new: Short M3 ``_000253_`` and ``_023016_``).

With release 1.0's stages kept and the ECO built again, ``make signoff`` took 1 h 34 min on run r14 and 1 h 44 min here, where the killed routing pass cost a round and run r14's second sign-off and CI ran beside it for half an hour.

The corner step
---------------

From the stage's report (``eco_stage.txt`` among the ECO's reports):

::

    corner round 1: 360 corner spacing markers on ECO nets, 349 line ends extended on 239 nets, 11 not mended
    corner round 1 checked: 526 markers, on ECO nets: Corner Spacing M2 3, Corner Spacing M3 3, ...;
      1 markers not on the round's start (and 2 end-of-line keep-out, not judged), 1 extensions beside them taken back (net9235)
    corner round 2: 8 corner spacing markers on ECO nets, 1 line ends extended on 1 nets, 7 not mended
    corner round 2 checked: 524 markers, on ECO nets: Corner Spacing M2 3, Corner Spacing M3 3, ...;
      0 markers not on the round's start (and 0 end-of-line keep-out, not judged), 0 extensions beside them taken back
    eco_repair_routed.odb to 6_final.odb: wire boxes empty or outside the die 0, nets removed 0,
      nets with other wires outside the list 0, clock nets routed again 0 ()

Each check took about 2 minutes and 4.2 GB. The six corner markers that the router's check still reads on ECO nets all lie where both nets' metal already runs side by side, which the check reads as a corner where a via's metal meets its wire.

Sign-off of the ECO
-------------------

The first sign-off, in step 1:

::

    SIGNOFF FAIL medora_prp_eco1 (not signed off): 27 passed; failed: routing; open: slack
    FAIL  routing      pending/*: nothing fails under the pending row medora_prp_eco1:routing: remove the row
    OPEN  slack        setup/func/SS: -0.055881 ns, u_allocator.candidate_q[7]$_SDFFE_PN0P_/QN to
                       u_allocator.work_pending_count_q[12]$_SDFFE_PN0P_/D; 12 of 16894 endpoints miss, by 0.2915 ns in all
    PASS  drc, frozen, goals, placement, parasitics, power, ir, clocks, corners, crossings, structure, grid, macros,
          lvs, electrical, design, bench, coverage, mutants, gatesim, equiv, rtl, sdc, constrained, exceptions, size, lock

The second sign-off, in step 2, with the routing row removed:

::

    SIGNOFF OPEN medora_prp_eco1 (not signed off): 28 passed; open: slack
    OPEN  slack        setup/func/SS: -0.055881 ns (the same paths)
    PASS  routing, drc and the 26 other checks

Figures: 252 cells added (246 by the patch, 6 by the repair), 65 removed, none moved or resized among the start cells, 1,152 nets routed again, 70,430 placed cells, 9,706.7 um2 of cell area, 537,283 um of wire, power 105.4 mW, IR drop 2.43%, hold +8.8 ps at FF in func and +3.6 ps at SS in shift, clock pin slew 30.1 ps, mutants 93.3% (control 90%), lines 99.8% and branches 99.6%. DRC ran on 73 of the die's 364 windows, as sign-off draws them, and routing over the whole die.

Release 1.0
-----------

SIGNOFF PASS (28 passed) with run r11's figures; its own checks pass (clk_core 312.9 ps insertion). ``runs/signoff.csv`` did not change.

Own checks of the ECO
---------------------

All pass with run r13's figures (``build/eco1/own_checks.log``): scan shift through 18 chains and 7,951 flops (chain 11 at 452), four-state, SLVT share 6.90%, utilization 45.10%, clock script (clk_core 312.2 ps insertion, 71.7 ps skew, 23.1 ps gate spread; clk_rx 191.1 ps, 52.1 ps, 10.0 ps), idle ratio 14.24%, floorplan check and the views' read-back.

What is left
------------

- Setup: -55.9 ps at SS on 12 endpoints, on start cells that the ECO does not size; four attempts in ``signoff/pending``.
- The router's own check still reads six corner markers on ECO nets where both nets' metal runs side by side; sign-off's routing check and deck find nothing there. About 50 end-of-line keep-out markers of the router's check lie on ECO nets, as about 300 lie on release 1.0's own line ends in the same area; sign-off judges neither.
