Run r13: release 1.0 rebuilt and functional ECO 1 with the splice, neighbour and slew fixes (release 1.1)
=======================================================================================================

Run r13 rebuilt release 1.0 from a clean checkout and made functional ECO 1 on its final database with the fixes of trials e10 and e11. The picture (eco_routed.png, by scripts/layout_picture.py) is the ECO's final database of run r13. Release 1.0 is signed off again with run r11's figures. The ECO's database now passes LVS, data slew, parasitics, power and IR, and misses sign-off on setup (-55.9 ps), and on routing and DRC through corner spacing between new wires and held ones, so release 1.1 is not signed off. The misses and their causes are below and in ``signoff/pending``.

What ran
--------

1. A clean clone of 876bd63 into a fresh build folder ran ``make gds views NUM_CORES=8``: 1 h 29 min, 29.8 GB at most (detailed route 22 min 42 s, 27.8 GB).
2. The clone moved to 195f8cf, which changes only ``eco/`` scripts and documents, so release 1.0's inputs hash the same and ``make`` kept its stages, and ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``. Release 1.0's sign-off read SIGNOFF PASS. The ECO stage stopped in its first step: the router's own check of release 1.0's database over the whole die, which that commit ran in the stage, took about 40 GB and was killed for memory beside release 1.0's sign-off (signal 9). The stage reached no routing.
3. The check left the stage for a target of its own (``make eco-router-check``, 767344d), and the clone, moved to that commit, ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` again: 1 h 25 min, 12.6 GB at most. Release 1.0's sign-off read SIGNOFF PASS (28 passed) and its own checks passed. The ECO stage took 35 min (routing 9 and 6 min), its views 22 min, and its sign-off and own checks 28 min beside each other. The ECO's sign-off read SIGNOFF FAIL: 24 passed, slack, routing and DRC open under their pending rows, and electrical and LVS failed only because nothing failed under their pending rows any more.
4. Those two rows were removed (d134e05) and the ECO's sign-off ran again on the same database with ``signoff run signoff/medora_prp_eco1.toml -D flow=build/flow --out build/signoff/eco1 --record``, as ``make signoff`` runs it. It read SIGNOFF OPEN: 26 passed, and slack, routing and DRC open under their pending rows.

A clean ``make signoff`` of both releases therefore takes about 2 h 55 min on this machine (1 h 29 min of release 1.0's stages and 1 h 25 min for sign-off, the ECO and their checks), and 29.8 GB at most.

Release 1.0
-----------

Every figure of sign-off equals run r11's: setup +16.0 ps at SS, hold +9.5 ps at FF, shift-mode hold +3.7 ps at SS, IR drop 2.43%, 105.4 mW, 70,243 placed cells. The own checks pass with r11's figures (clk_core 312.9 ps insertion and 72.3 ps skew, idle ratio 14.19%, floorplan and views' read-back). ``runs/signoff.csv`` did not change for release 1.0.

The ECO stage
-------------

From the stage's report (``eco_stage.txt`` among the ECO's reports):

::

    registers whose next state changed: 28
    registers rectified by one gate on their old cone: 17, gates 17
    registers equal to the ECO netlist after the patch (seed 4): 7951
    cells added: 246
    cells swept: 65
    taps: 52
    scan: chain 11 (core) grows from 443 to 452 flops
    clock: new flops on clk_core_leaf_6_8_output, the leaf of u_csr.run_enable$_SDFFE_PN0P_
    start cells moved by placement: 0
    nets over new cells, routed again: 638
    nets to route again: 1101
    before repair: slow setup -204.6 ps, hold 34.5 ps; fast setup 315.4 ps, hold 8.7 ps; slew over 13
    after repair, changed nets estimated: slow setup -18.0 ps, hold 34.5 ps; ...; slew over 0
    repair: cells added 6, resized 53, moved 16; nets to route again 358, 209 of them over changed cells
    eco_start.odb to eco_routed.odb: wire boxes empty or outside the die 0, nets removed 65,
      nets with other wires outside the list 0, clock nets routed again 1 (clk_core_leaf_6_8_output)
    eco_routed.odb to eco_repaired.odb: wire boxes empty or outside the die 0, ... outside the list 0
    eco_repaired.odb to 6_final.odb: wire boxes empty or outside the die 0, ... outside the list 0

The first routing pass left 17 violations after 20 iterations, freed the 4 held nets beside them, and reached none in its second round. The second pass reached none. The flow's report on fresh extraction read setup -55.9 ps at SS with 12 failing endpoints, hold +8.8 ps at FF, and no pin over the slew or capacitance limit.

Sign-off of the ECO
-------------------

The first sign-off of the ECO in step 3, ``signoff run signoff/medora_prp_eco1.toml --record``:

::

    SIGNOFF FAIL medora_prp_eco1 (not signed off): 24 passed; failed: lvs, electrical; open: routing, drc, slack
    FAIL  electrical   pending/*: nothing fails under the pending row medora_prp_eco1:electrical: remove the row
    FAIL  lvs          pending/*: nothing fails under the pending row medora_prp_eco1:lvs: remove the row
    OPEN  slack        setup/func/SS: -0.055881 ns, u_allocator.candidate_q[7]$_SDFFE_PN0P_/QN to
                       u_allocator.work_pending_count_q[12]$_SDFFE_PN0P_/D; 12 of 16894 endpoints miss, by 0.2915 ns in all
    OPEN  drc          rule/M2.S.6: 43 of 'Min. corner-to-corner spacing between two M2 : 20nm'
                       rule/M3.S.6: 92 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    OPEN  routing      rules/Corner_Spacing: M2 114, M3 235, M4 4, M6 1
    PASS  frozen, goals, placement, parasitics, power, ir, clocks, corners, crossings, structure, grid, macros,
          design, bench, coverage, mutants, gatesim, equiv, rtl, sdc, constrained, exceptions, size, lock

Figures: 252 cells added (246 by the patch, 6 by the repair), 65 removed, none moved or resized among the start cells, 1,152 nets routed again, 70,430 placed cells, 9,706.7 um2 of cell area, power 105.4 mW, IR drop 2.43% (VDD) and 2.31% (VSS), hold +8.8 ps at FF in func and +3.6 ps at SS in shift, mutants 93.3% (control 90%), lines 99.8% and branches 99.6% covered. The two surviving mutants are numbers 23 and 26, the same two of release 1.0 that ``runs/mutants.rst`` reads against the RTL.

The second sign-off of the ECO in step 4, on the same database with the two rows removed:

::

    SIGNOFF OPEN medora_prp_eco1 (not signed off): 26 passed; open: routing, drc, slack
    OPEN  slack        setup/func/SS: -0.055881 ns (the same paths as above)
    OPEN  drc          rule/M2.S.6: 43, rule/M3.S.6: 92 (the same markers)
    OPEN  routing      rules/Corner_Spacing: M2 114, M3 235, M4 4, M6 1
    PASS  electrical, lvs and the 24 checks that passed before

It took 20 min and 11.4 GB, and wrote the ECO's figures to ``runs/signoff.csv`` (setup -0.055881 ns, hold +0.003596 ns, 105.4 mW, 9,706.7 um2, 537,283 um of wire).

Own checks of the ECO
---------------------

All pass (``build/eco1/own_checks.log``): scan shift through 18 chains and 7,951 flops (chain 11 at 452), four-state, SLVT share 6.90%, utilization 45.10%, clock script (clk_core 312.2 ps insertion, 71.7 ps skew, 23.1 ps gate spread; clk_rx 191.1 ps, 52.1 ps, 10.0 ps), idle ratio 14.24%, floorplan check with core chains of 443 to 452 flops, and the views' read-back at every corner and mode. ``make eco-checks-faults`` on r13's ECO database: the wire check, its search for empty or misplaced boxes and the floorplan check's chain balance each failed on their bad inputs.

What the fixes gained
---------------------

- Patches (RECT) copied with their offsets (017ee1e): no shape of the database is missing from the GDS, and LVS passes (trial e10: 6,633 at the origin).
- Neighbours on M1 and M2, long nets only where their metal overlaps a new cell (017ee1e, 195f8cf): the scan enable trunk keeps release 1.0's wires, and the 5 slew misses at the chain-end gates are gone (r12: 460 ps, e11: 423 ps); no held wire crosses a new flop, so the two shorts of trial e11 are gone. 1,101 nets were routed in the first pass against 1,366 on r12.
- Corner spacing between new wires and held ones stays: the routing session holds every other net as special wires, against which the router checks no corner spacing (trial e11). Routing's corner spacing fell from 188, 490 and 80 (M2 to M4, e10) to 114, 235 and 4.
- Setup stays at -55.9 ps: what fails lies on start cells, which the ECO may not size (``_077275_``, an INVx1 at 174 ps of slew into ``work_pending_count_q[12]``'s new gate), and on the request fall into ``group_clear`` behind the start lane's adder.
