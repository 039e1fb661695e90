Functional ECO 1: lane group clear
==================================

This plan describes how release 1.1 was built, and holds for the ECO stage at commit 953339a, where ``eco/eco.mk`` is part of the build. Release 1.2 applies the same patches, and its own from ``release/patches``, to a copy that the flow lays out anew (``release/release.mk``), so neither the stage nor ``eco/medora_prp_eco1.toml`` is run.

Release 1.1 adds the lane group clear (specification, section Group clear) to release 1.0 by an ECO on release 1.0's signed-off routed database. The frozen RTL, bench, model and constraints of release 1.0 stay as they are, so that ``make`` rebuilds release 1.0 exactly. The change is kept as patches in ``eco/patches`` (RTL, model, cases, bench), which ``make eco-source`` applies to a copy under ``build/eco1/src``. ``eco/design.json`` describes the patched copy, and ``signoff/medora_prp_eco1.toml`` signs it off with the same locked limits.

Flow
----

The ECO runs as one make stage (``make eco-stage``) on release 1.0's final database, in a work area of its own (``build/eco1/pnr``), followed by the flow's final report and GDS steps and the views.

1. Synthesis. The patched RTL is synthesized with release 1.0's settings (``make synth`` with the copy's RTL, in ``build/eco1/flow``). This netlist is the ECO configuration's ``files.synth``.
2. Netlist patch (``eco/scripts/eco_netlist.py``). Registers are matched by name between the ECO netlist and the database. The three registers that synthesis leaves unnamed are renumbered by a new synthesis, so they are paired by the function of their data input. Every net of both netlists is simulated on 16,384 random patterns, with each register output, port and macro output given the same random value in both. A register is new when the database lacks it, and changed when its data input differs. For each new or changed register we walk the fan-in cone of its data input in the ECO netlist. A net whose values equal those of a database net with the same support is taken from the database. One equal to the inverse of such a net gets a new inverter. Any other net gets a copy of its driving gate, and the walk goes on through that gate's inputs. Where a changed register's new function is its old one ANDed or ORed with a new flop's output, or with a net of the ECO netlist within three gates of one, a single gate on one net of its old cone gives it. We take the net with the most setup slack in release 1.0 whose every reached register comes out right, so the gate lands off the critical path and the old cone stays. Seventeen of the twenty allocator work registers are mended so. Where several database nets are equal (the branches of a buffer tree), we take the one whose driver has the earliest arrival in release 1.0's timing on its extracted parasitics, plus a picosecond for each micron to the register being patched. A new load goes onto that net directly only if the net's setup slack covers 40 ps and a picosecond a micron, up to 80 um. Otherwise a tap buffer beside the net's driver feeds all new loads of that net, and so does the inverter of an inverse, so that release 1.0's paths see one small load more. A match must also hold on a second, independent set of patterns, and nets that are nearly constant on the patterns are never matched. Once every changed register takes its new data net, the gates of its old cone that drive nothing are swept. The script then simulates every register of the patched database against the ECO netlist on a third set of patterns, and stops on any difference. Sign-off's equiv check proves the same formally.
3. New registers. Each new register becomes the scan flop of its netlist cell's drive and threshold voltage (``SDFHx1``), named as in the ECO netlist with its brackets escaped, as the flow's netlist reader stores every other register.
4. Scan. The nine new flops join the chain of ``u_csr.run_enable`` (the ``CONTROL`` flop), right after it, in name order. The link that left that flop, which is either a direct scan input or the first buffer of a buffered link, leaves the last new flop instead. The chain list of the ECO database (``scan_chains.txt`` in the ECO's reports) records the changed chain with its new length.
5. Clock. The new flops take the clock net of the same flop, ``clk_core_leaf_6_8_output``. This is the free-branch leaf that clocks the register file's ``CONTROL`` and ``WINDOWS`` flops and the sequencer's configuration copies, which lie around x 140 to 165 um, y 72 to 79 um. No clock cell is added, moved or resized.
6. Placement. Fill is removed. Each new gate starts at the mean position of the drivers of its inputs and the loads of its output, each new flop at the ``CONTROL`` flop, and each tap at the driver that it taps. Every start cell is locked during detailed placement, so only new cells move. The stage stops if any start cell has moved.
7. Routing. The nets whose pins changed lose their wires. So do signal nets with a wire on M1 or M2, or a via that lands on them, within 0.1 um of a new cell, because those would block the new cell's pins, which lie on M1 and are reached over V1 and M2. A wire on M3 over a new cell leaves its pins free and stays. A net whose pins spread over more than 40 um is taken only where it lies on M1 over the new cell itself, since a via on the pin of an old cell beside it blocks nothing: routed again, such a net comes back on other layers with slower edges (on run r12 the scan enable trunk to the chain-end gates went from 239 ps of slew at its far load to 460 ps, and on trial e11 to 423 ps, when a repeater of the repair stood beside its driver). Clock nets never do: only the leaf that gains the new flops is routed again. Every other signal net is then made a special net whose shapes, patches (RECT) included, are special wires, and the design is written as DEF. A routing session reads that DEF, and global and detailed routing route only the ECO's nets, around fixed wires. Detailed routing on the database itself reached no violations but crashed while writing pin access points back. The router stops after 20 iterations. If violations are left, the held nets beside them join the list and the routing runs again from a new DEF, in up to three rounds. The new wires are copied, opcode by opcode, into the placed database, where every other net still has its own wire, and each copy is compared shape by shape with the routed wire. A patch's offsets are read from the wire's own data: the python binding's ``getRect`` gives no values back and ``dbWire.getShape`` gives a patch neither layer nor place, which put 6,633 patches at the origin on trial e10.
8. Repair. On freshly extracted parasitics, slew, capacitance, setup and hold are repaired with every start cell and every net not driven by a new cell set don't-touch, so that only the ECO's own cells are sized or buffered. Changed nets are estimated from placement and the rest keep their parasitics, as in release 1.0's repair on the routed database. What the repair changed is legalized with the start cells locked and routed by the same method as step 7. A second pass on the wires and parasitics of the first (trial e11) found no move that mended anything, since what still fails lies on start cells, and was taken out; step 9 sizes those cells in place.
9. Timing (``eco/scripts/eco_timing.py``). The repair may touch only the ECO's own cells, and what still fails after it lies on start cells (trials e08 to e11, runs r12 to r15). On parasitics extracted from the repair pass's routed database in a session of its own, the step reads every endpoint under a target of +10 ps at the slow corner in func mode (on run r15's database the ECO's own timing read -55.9 ps there, as sign-off did). For the worst such endpoint it tries each faster threshold voltage of each cell on its worst path between the launching register and the endpoint (R to L or SL, L to SL), keeps the one swap that gains that endpoint the most, and reads the endpoints again, until none is under the target. The kit's R, L and SL views of one cell share their outline, pins and obstructions, but for the names of the implant layers; the step compares them cell by cell and takes only such a twin, so no wire changes and no cell moves. Registers, clock gates, clock tree cells and macros are never candidates, nor is a twin on the flow's don't-use list. A swap is refused where the fast corner's worst hold slack would fall below the smaller of the flow's hold margin (10 ps) and its value before the step. The step lists each swapped cell with its old and new master, the endpoint that it served and that endpoint's slack before and after (``eco_timing_cells.tsv`` among the ECO's reports), and the four worst paths before and after (``eco_timing_paths.txt.before`` and ``.after``). A stronger drive at the same origin and a tap buffer from a driver with slack are the next means in order; they would route wires again, are needed only where the swaps leave an endpoint failing, and are not built: the step names any such endpoint in the stage's report and leaves it to sign-off.
10. Corner spacing (``eco/scripts/eco_corner.py``). The routing sessions hold the other nets as special wires, and the router keeps no corner-to-corner spacing against special shapes (technology LEF, LEF58_CORNERSPACING: 20 nm on M2 and M3, 40 nm on M4 to M7). On run r13 that left 354 corner spacing markers in sign-off's routing check and 135 hits of the deck's corner rules, almost all between a new line end and a held line end on the neighbouring track, staggered by under 20 nm along it. After the repair pass the router's own check runs over the ECO's metal, on the spliced database where every net is regular, in tiles of 20 um (about 2 minutes and 5 GB; over the whole die at once it took 40 GB). Each corner spacing marker that names an ECO net is mended on the ECO's side: its line end is drawn on along its own track past the other line end, by 10 nm, or 6 or 3 nm where that keeps other shapes clear, so that the two ends run side by side at the track spacing and face no corner. An extension is planned only where it keeps the layer's end-to-end spacing ahead on its track, the minimum spacing beside it and the corner spacing to every other line end, boxes of one net on one track merged as one piece; where a third line end on the other neighbouring track would face the new end, the extension is drawn past that one too. Extensions are patches (RECT) on the ECO net's wire, and only ECO nets change. The router caches the design that its first check read, so each round's result is checked in a session of its own, and every extension of the round beside a marker that the round's start did not have is taken back. End-of-line keep-out markers take nothing back: the router's check reads that rule on about 300 of release 1.0's own line ends in the ECO's area and on 51 of the ECO's before any extension, and sign-off found none of them. A second round tries other extensions for what the first took back. The step reports the markers before and after, the extensions kept and what was not mended, with the reason.
11. Fill and timing. Fill is placed again and the supplies are connected. Timing is reported on freshly extracted parasitics at both corners.
12. Final steps. The flow's final report (``6_final.odb``, DEF, netlist and SPEF) and GDS merge run in the ECO's work area, then the views are written as for release 1.0.
13. Wire check. Each step may change only the wires of its own list: the first routing pass from release 1.0's database to its splice, the repair to the repaired database and the second pass from there to its own splice, the timing step from there to its own database (no net: it swaps masters only), and the corner step from there to the final one (the nets that it extended). No clock net but the leaf of the new flops may be routed again, and no wire box may be empty or lie outside the die. The stage stops otherwise. The routing session holds the other nets as special wires, and the router checks no corner spacing against special shapes, so corner spacing between new and held wires shows only in the corner step's tiles, in sign-off and in the router's own check of the whole final database, where every net is regular again (``make eco-router-check``, a diagnosis outside the stage: over the whole die it takes 40 GB, and run beside sign-off it was killed for memory on run r13's first attempt). The repair reads parasitics extracted in a session of its own, because extraction orders every wire of its database again, and on run r12, where the repair extracted in the session that wrote its database, 1,590 wire ends of release 1.0 lost their extension on the way to GDS.

Checks
------

Sign-off runs ``signoff/medora_prp_eco1.toml`` on the ECO database. Its ``[frozen]`` table compares against release 1.0's final database and keeps ports, pins, pin order, outline, placement and clock tree. The new flops and the swept gates are listed under ``except``; fill is not counted by the check. Its goals are at most 400 cells added, no start cell moved and at most 11 start cells resized (the count that the timing step's analysis plans; sign-off counts a start cell whose master changed in place as resized, not as moved). Every project check of release 1.0 runs on the ECO database too: scan shift through every chain (the changed chain at its new length), the four-state simulation, the clock script, the idle ratio (with the patched bench), the SLVT share, utilization, the floorplan check and the views' read-back. Because the nine flops go into one chain, the floorplan check allows the ECO's core chains to differ by nine flops (452 against 443), where release 1.0's differ by at most one. Shift takes nine cycles more a pattern. ``make signoff`` builds release 1.0 and then the ECO, and runs sign-off and the checks on both.

The stage's own checks are each seen to fail on a bad input by ``make eco-checks-faults`` (runs r14 and r15, ``runs/checks_seen_failing.rst``): the wire check on a copy with one held net's wire taken off, its search for empty or misplaced boxes on a patch without size at the origin, the floorplan check's chain balance at release 1.0's bar of one flop, the corner step's verification on a copy with one extension laid over a held wire, and the timing step's footprint comparison on a copy of the kit's SL views with one pin rectangle of ``NAND2x1_ASAP7_75t_SL`` moved by 36 nm, which it must refuse as the twin of ``NAND2x1_ASAP7_75t_R`` while it takes the kit's own ``NAND2x2_ASAP7_75t_SL``.
