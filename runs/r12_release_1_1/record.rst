Run r12: release 1.0 rebuilt and functional ECO 1 (release 1.1)
================================================================

Run r12 rebuilt release 1.0 from a clean checkout and made functional ECO 1 on its final database. The picture (eco_routed.png, by scripts/layout_picture.py) is the ECO's final database of run r12; it matches release 1.0's but for the new cells around the CSR and the allocator. Release 1.0 is signed off again with run r11's figures. The ECO's database misses sign-off on setup, data slew, parasitics and the GDS's wires, so release 1.1 is not signed off. Its misses and their causes are below and in ``signoff/pending``.

What ran
--------

1. A clean clone of 42c8f2a ran ``make gds views NUM_CORES=8``. Its first attempt lost its detailed route to memory (signal 9, 27.7 GB) while an ECO trial routed beside it (trial e01), and ``make`` resumed it from the route stage: 1 h 11 min and 29.9 GB for the rest. Its synthesis netlist, final DEF and final netlist equal run r11's byte for byte.
2. The clone moved to 16e5ff7, whose release 1.0 inputs hash the same, so ``make`` kept those stages, and ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``. (An earlier attempt at 7125808 lost its ECO detailed route to memory beside two trial routes and was stopped.) Sign-off of release 1.0 read SIGNOFF PASS (28 passed), and its own checks passed.
3. The ECO stage built its database, but its wire check stopped the stage: it read 50,748 nets of release 1.0 as changed, because the repair session's extraction had encoded every wire again. The check was corrected in aaf7b6e, 7213872 and 94c24c9 to compare wires within one encoding, and run on the same database it read 0 changed nets outside the lists and one clock net routed again, the new flops' leaf. Only that check's script had changed, so the stage's stamp was set by hand for the new key, and ``make eco-views`` (24 min) and the ECO's half of ``make signoff`` (its sign-off with ``--record`` and its own checks, by the same commands as the recipe) ran at 94c24c9. This part of the run is therefore resumed, not clean.

Release 1.0
-----------

Every figure of sign-off equals run r11's: setup +16.0 ps at SS, hold +9.5 ps at FF, shift-mode hold +3.7 ps at SS, IR drop 2.43%, 105.4 mW, 70,243 placed cells, 45.66% utilization. ``runs/signoff.csv`` did not change.

The ECO stage
-------------

From the stage's report (``eco_stage.txt`` among the ECO's reports):

::

    registers in the ECO netlist: 7951
    registers added: 9
    registers whose next state changed: 28
    registers rectified by one gate on their old cone: 17, gates 17
    registers equal to the ECO netlist after the patch (seed 4): 7951
    cells added: 246
      copied gates 166, inverters 31, tap buffers 21, registers 9
    cells swept: 65
    scan: chain 11 (core) grows from 443 to 452 flops
    clock: new flops on clk_core_leaf_6_8_output, the leaf of u_csr.run_enable$_SDFFE_PN0P_
    start cells moved by placement: 0
    nets to route again: 1366
    before repair: slow setup -173.3 ps, hold 34.5 ps; fast setup 315.3 ps, hold 8.6 ps; slew over 15
    after repair, changed nets estimated: slow setup -18.1 ps, hold 34.5 ps; ... slew over 2
    repair: cells added 6, resized 52, moved 15; nets to route again 486, 339 of them over changed cells

The first routing pass reached no violations. The second left 8 after 20 iterations, freed the 4 held nets beside them, and reached none in its second round. The flow's report on fresh extraction then read setup -54.5 ps at SS with 10 failing endpoints, hold +7.7 ps at FF and 5 pins over the slew limit.

Sign-off of the ECO
-------------------

``signoff run signoff/medora_prp_eco1.toml --record`` on the ECO's database read SIGNOFF FAIL: 21 passed, and routing, power, IR, DRC, LVS, parasitics, slack and electrical failed.

::

    PASS  frozen       7 of 7 items passed
    PASS  goals        5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim, bench, coverage, mutants, rtl
    FAIL  slack        setup/func/SS: -0.054454 ns, u_allocator.candidate_q[7]$_SDFFE_PN0P_/QN to
                       u_allocator.work_pending_count_q[12]$_SDFFE_PN0P_/D; 10 of 16894 endpoints miss, by 0.2175 ns in all
    FAIL  parasitics   19 of 71706 loaded nets have no or partial parasitics: _001877_, clk_core_leaf_6_8_output,
                       net9680, eco1_net_1, eco1_net_2 and 14 more
    ERROR power, ir    the parasitics do not fit the layout (net u_csr.group_clear\[4\]$_SDFF_PN0_ not found)
    FAIL  electrical   slew: 5 pins over; worst scan_out_gate_15/B 0.4596 ns (at most 0.32)
    FAIL  routing      Corner_Spacing M2 641, M3 5354, M4 747, ...; Min_Area M2 21198, ...
    FAIL  drc          V1.M2.EN.2 17849, M3.S.6 1427, M2.S.6 188, ...; gds/wires: 1590 missing from the GDS
    FAIL  lvs          gds/wires: 1590 wires, vias or pins of the database are missing from the GDS

Figures: 252 cells added (246 by the patch, 6 by the repair), 65 removed, none moved or resized among the start cells, 70,430 placed cells, 9,706.8 um2 of cell area, hold +7.7 ps at FF in func and +4.0 ps at SS in shift, mutants 93.3% (control 90%), lines 99.8% and branches 99.6% covered. ``nets_rerouted`` reads 49,383 because the repair's extraction encoded every wire again.

The ECO's own checks all passed: scan shift through the 18 chains (chain 11 at 452 flops, uninverted), four-state, clock script (clk_core 313.0 ps insertion, 72.0 ps skew, 23.1 ps gate spread), idle ratio 14.24% with the patched bench, SLVT share 6.90%, utilization 45.10%, the floorplan check with the core chains within nine flops, and the views' read-back at SS, TT and FF in both modes.

Causes and fixes
----------------

- Names. The patch named the nine new flops with plain brackets (``u_csr.group_clear[4]$_SDFF_PN0_``), where the flow's netlist reader stores every register with escaped ones. The SPEF names them escaped, so their nets' parasitics were not found: the parasitics, power and IR failures. Fixed in 4008bcb; trial e10 passes parasitics.
- Wires. The repair extracted parasitics in its own session, and extraction orders every wire of the database again. The written wires of 27,371 nets of release 1.0 differed from the start in encoding, and some wire ends lost their extension on the way to DEF and GDS: the routing, DRC and LVS failures. Fixed in f8c19ce: the repair reads parasitics extracted in a session that writes no database, and the wire check covers the repair step.
- Slew. The nine new flops load the scan enable net of the ``CONTROL`` flop, which also feeds the chain-end gates of chains 14 and 15, and the repair may not buffer an older net (460 ps at SS on r12, 434 ps on trial e10). The new flops' scan enable needs a tap buffer of its own.
- Patches. Trial e10, with both fixes, showed a cause that the new encoding had hidden on r12: the splice copies a router patch (RECT) with offsets from ``dbWire.getShape``, which gives a RECT no layer or place, so the patches land at the origin (6,633 shapes missing from the GDS). Open.
- Setup. Three allocator work registers keep copied cones, whose last gates come after release 1.0's evaluation path (candidate to the pending count), and the request fall into ``group_clear`` follows the start lane's adder, which release 1.0 reaches at 918 ps. The repair of the new cells took the worst from -173.3 to -18.1 ps on estimated parasitics, and the routed result is -54.5 ps.

Time and memory
---------------

Release 1.0's stages took 1 h 11 min after the resume (29.9 GB at most, in detailed routing). ``make signoff`` up to the stopped wire check took 42 min 40 s (17.6 GB), the ECO's views 24 min 11 s (1.8 GB), and the ECO's sign-off and own checks 22 min 47 s (11.5 GB). A clean rebuild of both databases with their sign-off thus takes about 2 h 45 min on 8 threads here. The ECO's detailed routing peaked at 14.5 GB.
