Functional ECO 1: trials of the ECO stage
=========================================

The ECO stage was built up in trials on release 1.0's final database (run r11's database, which the clean rebuild r12 reproduced byte for byte in netlist, DEF and synthesis). Each trial ran the stage as it stood, from the netlist patch of the same ECO netlist (28 changed registers, 9 new ones). Setup is at SS and hold at FF on the flow's constraints with freshly extracted parasitics, as the ECO's finish step reports them, not sign-off's figures. The final configuration is recorded with the ECO's run of record.

.. list-table::
   :header-rows: 1

   * - Trial
     - Stage as tried
     - Outcome
     - What followed
   * - e01
     - Changed nets unrouted, every other wire kept, detailed routing of the whole block (4 threads)
     - 25 GB. Iteration 0 at 60% after 21 min with 2,157 violations, stopped. Its memory also ended a rebuild of release 1.0 running beside it (signal 9 in that run's detailed route)
     - Route only the ECO's nets, with every other net held
   * - e02
     - 674 changed nets routed, every other net a special net with its shapes as special wires, in the same session
     - 8 GB, 1 min an iteration. Violations fell from 3,407 to 143 by iteration 6 and stayed, at new cells whose pins sat under held wires. Stopped
     - Route again the nets with a wire on M1 to M3 over a new cell (968 more)
   * - e03
     - As e02 with those neighbours, 1,642 nets
     - Detailed routing on one thread (the python mode of openroad ignores ``-threads``), stopped at the time limit after iteration 0 (4,512 violations)
     - ``set_thread_count`` in the script
   * - e04
     - As e03 on 8 threads
     - 0 violations after 8 iterations, then a crash writing pin access points back (``dbITerm::setAccessPoint``)
     - Route from DEF in a session of its own, and copy the wires back
   * - e05
     - Routing session from DEF, wires spliced opcode by opcode into the placed database, each compared shape by shape
     - 0 violations in 12 min, 11 GB, splice in 3 s. Setup -292.0 ps at SS with 498 failing endpoints, hold +2.0 ps at FF. The review of the ECO plan (E4 to E6) found the causes: new loads on buffer-tree roots (``core_reset`` slew 439 ps), new gates pulled away by large old nets, and the neighbour rule rerouting clock nets, the H included
     - Equal nets nearest the register, new gates placed between their inputs' drivers and output's loads, clock nets never rerouted as neighbours
   * - e06
     - As e05 with those changes
     - Setup -178.6 ps with 32 failing endpoints, all on new paths. The worst, the ``STATUS`` read, took ``run_lane[1]`` from the third buffer level of its tree (180 ps of slew behind 24 loads)
     - Prefer the shallowest copy of a net, and repair the new cells
   * - e07
     - Equal nets weighed by buffer depth, a repair step
     - Setup -221.4 ps before the repair: the new loads on ``run_lane[1]``'s flop slowed release 1.0's paths from it (``u_detector.group_strength``, -88 ps). The repair stopped (RSZ-3006): it had been allowed to buffer older nets whose other loads are don't-touch
     - Weigh equal nets by release 1.0's arrival and slack, and feed new loads through a tap buffer beside a far or tight driver; repair only the new cells' own nets
   * - e08
     - Equal nets weighed by release 1.0's arrival at the driver and distance, tap buffers beside far or tight drivers, inverse matches weighed with a new inverter's delay, a repair that cannot touch older nets
     - 344 cells added. Setup -245.4 ps before the repair, now on the allocator's evaluation path: the copied cone put three new gates after ``_081684_``, which release 1.0 already reaches at 1,037 ps. The repair stopped on a pin swap of a don't-touch net (ODB-0372); run again without pin swaps, clones or buffer removal, it reached -105.5 ps on estimated parasitics, stopped before its second routing pass
     - Keep the old cone of a changed register and mend it with one gate off its critical path
   * - e09
     - Rectification by one AND with the run copy's output on the old cone's net with the most slack (12 of the 20 allocator work registers)
     - 267 cells added, 85 swept. Setup -177.2 ps before the repair, worst now the request fall into ``group_clear``, behind the start lane's adder (918 ps in release 1.0). After the repair -38.0 ps on estimated parasitics, worst ``work_pending_count_q[12]``, one of the eight registers left to cone copies. The second routing pass sat at 44, then 9 violations in the router's stubborn iterations, and was stopped when a run of record beside it ran out of memory
     - Gates from the ECO netlist's own cone too (17 of 20 registers), the router bounded to 20 iterations with further rounds that free the held nets beside what is left, and never two detailed routes beside a sign-off run
   * - e10
     - After run r12: new flops named with escaped brackets, the repair reading parasitics from a session of its own, the wire check over the repair step (f8c19ce), on release 1.0's rebuilt database, with sign-off of the layout checks only
     - Wire check 0, 0 and 0 nets changed outside the lists, 1,443 nets routed again. Parasitics, power (105.4 mW) and IR (2.43%) now pass, and so do frozen and placement (252 cells added, 65 removed, none moved). Setup -53.6 ps (13 endpoints), the same 5 slew pins (434 ps at SS) on the scan enable net that the new flops load. LVS and DRC: 6,633 shapes of the database missing from the GDS, all at the origin, and 43 and 121 corner spacing hits on M2 and M3 around the new cells; routing's corner spacing 188 on M2, 490 on M3, 80 on M4. The splice copies a router patch (RECT) with offsets taken from ``dbWire.getShape``, which gives a RECT no layer and no place, so every patch lands at the origin; on r12 the repair's new encoding of the wires had hidden this
     - Copy patches from the routing session's DEF, or copy wires in C++, and give the new flops' scan enable its own buffer
   * - e11
     - Commit 017ee1e: patches (RECT) copied and held with offsets read from the wire's data; neighbours taken on M1 and M2 (vias that land there) within 0.1 um of a new cell, and nets whose pins spread over 40 um only where on M1; a second repair pass on the first pass's wires; sign-off of the layout checks, the clock check and the goals only
     - Wire check 0 at every step and no wire box empty or outside the die; 252 cells added, 65 removed, none moved. Placement, parasitics, frozen, clocks, power (105.4 mW) and IR pass. LVS no longer misses shapes, but finds 2 shorts: two long held nets (``net6821``, ``net9209``) run on M2 across new flops, which have M2 inside. Sign-off's deck: corner spacing 42 on M2 and 88 on M3; routing's corner spacing 106 on M2, 227 on M3. The router's own check finds these on the spliced database, where every net is regular, and none in the routing session, where the held nets are special: it checks no corner spacing against special shapes. Slew: the same 5 pins (423 ps), since a repeater of the repair stood beside the scan enable trunk's driver and had the trunk routed again. Setup -67.5 ps (11 endpoints); the second repair pass resized 9 cells and mended nothing, as what fails lies on start cells (``_077275_``, an INVx1 at 184 ps of slew feeding ``work_pending_count_q[12]``'s new gate)
     - Long nets taken only where their metal (M1 or M2) overlaps a new cell; the second repair pass taken out; the router's check of each splice reported in the stage (195f8cf). A round that routes again the held nets named by the check's new markers would have taken 511 more nets, against the same blind spot at the next ring of held wires, and was not run
   * - e12
     - After run r13, on 767344d with one change to the routing session: each held shape on M2 to M4, vias' metal included, got two more special boxes that widen its ends by 2 nm across the layer's direction over 20 nm and 2 nm beyond, so that the router, which keeps 18 nm from special shapes but checks no corner spacing against them, would hold new corners 20 nm from held ones (3,764,540 such boxes)
     - The first routing pass ended its 20 iterations with 2,990 violations (run r13: 17), 1,643 of them metal spacing and 1,187 end-of-line keep-out between new nets and the widened ends of held ones, 137 shorts. The guards close the track beside every held line end, where new wires must reach pins, so the router cannot mend them. Stopped after the first pass; no layout or sign-off figures
     - Taken out again. Corner spacing between new and held wires stays open in ``signoff/pending`` after two attempts on this cause (trial e11 with run r13: neighbours on M1 and M2 and held patches, which halved it; e12: widened held ends), which followed three fixed causes of the same rows (r12, e10, e11). Rounds that route again the held nets that the router's check names on the spliced database were weighed and not run: on e11 the check named 511 held nets, and the next ring of held wires meets the same blind spot
   * - e13
     - After run r13, on a copy of r13's database after its repair pass (its scripts at d134e05): a routing session in which the held nets within 0.1 um of an ECO net's metal (9,795) stay regular nets with their wires and no guides, the ECO's nets are routed again from scratch and every other net is special as before
     - 17 GB. Iteration 0 ended with 7,671 violations (r13: 4,688) and iteration 19 with 3,952, almost all between neighbours (1,889 end-of-line keep-out on M2, 394 shorts on M2 to M4): the router rips up and reroutes regular nets that have no guides, and they come back across other wires. Nothing spliced
     - Mend the corners after routing instead, on the ECO's side only
   * - e14
     - The corner step (``eco/scripts/eco_corner.py``, commit f5d5011) on the same database: the router's check in 20 um tiles over the ECO's metal, line ends of ECO nets drawn past the held line ends that they face diagonally, each round checked again in a session of its own (the router keeps the design that its first check read: checked in the same session, the first attempt showed no change at all)
     - Before: 879 markers in 37 tiles, 360 corner spacing on ECO nets (117 on M2, 238 on M3, 4 on M4, 1 on M6). Round 1: 346 line ends extended on 239 nets; 3 new markers (end-of-line keep-out, minimum width), 2 extensions beside them taken back; 6 corner markers left on ECO nets. Round 2: 2 more extensions, 1 taken back. After: 348 extensions on 238 nets kept, 8 corner markers on ECO nets. Six of them lie where both nets' metal already runs side by side and the check takes a via's metal apart from its wire; none of the six is in r13's sign-off routing list. Two are in it (``_001873_`` with ``_037633_`` on M2 and ``_017858_`` with ``net9235`` on M3), where every extension gained an end-of-line keep-out marker. Each check about 2 minutes and 5 GB
     - Into the ECO stage after the repair pass, with the wire check over its step and a bad input for its verification (``make eco-checks-faults``). Run r14 repeated these figures: sign-off's deck found no corner hit, and sign-off's routing check one marker, ``_001873_`` with ``_037633_``
   * - e15
     - After run r14, on the same database as e13 and e14: the corner step's verification no longer takes an extension back for an end-of-line keep-out marker, which the router's check reads on about 300 of release 1.0's own line ends in the ECO's area and on 51 of the ECO's before any extension, where sign-off found none (commit 31c708f)
     - Round 1: 349 line ends extended; 1 new marker judged (minimum width on ``net9235``), its extension taken back, 2 end-of-line keep-out markers not judged. Round 2: 1 more extension, no new marker. After: 349 extensions on 239 nets, 6 corner markers on ECO nets, all where both nets' metal already runs side by side, none of them in sign-off's routing list of run r13 or r14. ``_001873_`` with ``_037633_``, the one marker of run r14, is mended
     - Run r15 repeated these figures in the ECO stage, and sign-off's routing check and deck pass on its database
   * - e16
     - After run r15, on a copy of r15's build folder (its repair pass's routed database, ``eco_repair_routed.odb``, extracted in a session of its own): the timing step (``eco/scripts/eco_timing.py``) run by hand four times while it was written. Each run took 31 to 41 s on 4 threads
     - Runs 1 and 2 stopped at once (``path pin u_allocator.work_pending_count_q[12]$_SDFFE_PN0P_/D has no instance in the database``): STA prints a flat name's bus brackets plain and the database keeps them escaped, and the first mend unescaped them the wrong way. Run 3 swapped nothing in 0 trials: STA gives a path's pins from its end back, so the only candidate was the clock mux before the launching register, and the footprint comparison refused every twin, whose implant layers (RVTN, SLVTN) differ by name only. Run 4, with pins taken from the start, the data part after the last register output, and implant layers compared by their boxes: the ECO's own timing read -55.9 ps at SS before (sign-off read -55.9 ps on r15's final database), 13 endpoints under the 10 ps target, 12 of them failing; 194 trials, 12 cells swapped from R to SL (11 start cells, 1 new cell), none refused for hold; +12.5 ps after, hold at FF +8.8 ps before and after, 4,859 to 4,871 SLVT cells of 70,430
     - Into the ECO stage after the repair pass (commit e5850ec), with the wire check over its step (an empty list), the goal ``cells_resized`` at most 11 and a bad input for its footprint comparison
   * - e17
     - The ECO stage with the timing step (commit e5850ec's scripts, but for the order of the step's report lines), ``make eco-views`` on 6 threads in a copy of r15's build folder without its sign-off, so release 1.0's stages were kept by content; then ``signoff run signoff/medora_prp_eco1.toml`` into a folder of its own. Run r16 ran beside it
     - Stage and views 1 h 14 min; the timing step repeated e16's run 4 exactly (37 s), and the corner step and the wire check repeated r15 (timing step to its database: 0 nets changed). Sign-off 22 min 16 s, 9.5 GB: SIGNOFF FAIL, 28 passed, failed only slack, because nothing failed under its pending row any more, and record, because setup moved from -55.9 to +12.5 ps. Setup +12.5 ps at SS (``candidate_q[6]`` to ``work_pending_count_q[12]``; ``next_lane_q[1]`` to ``group_clear[2]`` +15.8 ps), hold +8.8 ps at FF in func and +3.6 ps at SS in shift as on r15, 11 cells resized, 252 added, 65 removed, none moved, frozen passes, power 105.43 mW (105.42 on r15), leakage 2.990 mW at TT (2.989)
     - Slack row taken out of ``signoff/pending`` (aaf4218), and the run of record started from a clean clone of that commit (run r17)
