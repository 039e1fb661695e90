Run r12: release 1.0 rebuilt and functional ECO 1 (release 1.1)
================================================================

Run r12 rebuilt release 1.0 from a clean checkout and made functional ECO 1 on its final database. Release 1.0 is signed off again with run r11's figures. The ECO's database misses sign-off on setup, data slew, parasitics and the GDS's wires, so release 1.1 is not signed off. Its misses and their causes are below and in ``signoff/pending``.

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
