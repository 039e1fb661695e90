medora-prp design review
========================

The plan was reviewed before design work by reading it against the requirements alone. Concrete cases were worked through it step by step: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards in normal operation, at limits, on errors and across resets. Only faults shown by a failing case are listed. Each was fixed in the plan, and the fixes stand in the specification. The findings R1 to R10 come from the review of the plan, and R11 from the review of the supply plan after the first routed pass. S1 to S6 come from a second review of the fixed plan together with the interface specification, and were settled in both.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pass 0, lag 1, symbol 0 needs d[-1], which is zero. The aligner reads decision word -1, the 7-bit address wraps it to row 127, and the product uses d[8191]. Every lag from 1 up disagrees with the model.
     - high
     - The aligner carries a valid bit with each decision of its window, and a product with an invalid decision is zero.
     - bench run ``r1`` (the r1_tail case: last decisions all +3, lags 1, 63, 64 and 2047 against the model), and the datapath unit test at 6, 7 and 8 columns
   * - R2
     - With 8 cycles of forwarding, a write's acknowledge leaves before the bridge round trip ends. A read right behind it misses its own data and returns the previous read's value, and back-to-back reads fall further behind.
     - high
     - Forwarding takes 12 ring cycles. Writes are posted and acknowledged at the node. A packet that finds the bridge busy gets the error bit and keeps its data bytes. The interface specification gives the 16-cycle spacing.
     - bench run ``registers`` (a write then an immediate read, three reads back to back, reads and writes at exactly 16 cycles, closer spacing never returning an old value)
   * - R3
     - With g_capture enabled from the registered valid, word 0 is lost. With the pin alone, word 127 waits for an edge that never comes and row 127 keeps old data.
     - high
     - While armed, g_capture opens on the pin or the registered valid, and the macro write enable is the registered valid. ``cap_req`` rises only after the rx domain returns armed.
     - bench run ``r3`` (late first word, idle values unlike any word, rows 0 and 127 through lag 0 and the floor sum against the model), and the capture unit test
   * - R4
     - With ``tap_ready`` registered at the pin, a one-cycle ready makes the allocator drop valid one edge late, so an assignment is lost, or one is sent twice when ready stays high.
     - high
     - ``tap_ready`` feeds the next state of the tap output registers directly, a path of about 500 ps.
     - bench run ``r4`` (one-cycle pulses, ready held high and random ready, each assignment taken exactly once)
   * - R5
     - A 6-bit node number overflows at node 63. A node whose ring domain is reset alone returns to a reset number that another node holds, and answers for it.
     - high
     - The node number is a full byte. A node that has not been enumerated since its ring reset forwards every packet but enumerate unchanged.
     - bench run ``ring_reset``
   * - R6
     - At C = 7 the aligner shifts by 8 x (p mod 8) instead of 7p mod 64, and the last pass writes lags 2048 to 2050 to bank address 256, which wraps to 0.
     - medium
     - Word offset Cp div 64 and shift Cp mod 64, with two previous decision words kept for C = 6 and 7. Lags above 2047 are never written.
     - the model at C = 6, 7 and 8, and unit tests of the aligner and correlator mapping at C = 6, 7 and 8
   * - R7
     - The 64-input tree needs about 1,350 ps, while a stage between two gated regions has about 630 ps at SS. Two stages miss on every column.
     - high
     - 600 ps of logic per stage, and the tree over three stages. The extra cycle of fill fits the allowance.
     - run r03: placed setup slack +28.7 ps at SS with scan flops, clock gates, 5% OCV and the locked uncertainty
   * - R8
     - A skew split of 25, 40 and 15 ps fills 80 ps nominally. With the 5% derate, a free-branch flop at 320 ps against a gated flop at 240 ps that share only the root mux shows 105 ps.
     - high
     - Skew is measured at SS with the derate and common-path credit only. Split of 15 ps at the gate outputs, 30 ps in the local trees and 8 ps on the free branch, which leaves the trunk at the distribution point.
     - the clock script on the clock-tree and routed databases (not written yet)
   * - R9
     - One aligner gate drives about 1,700 flops and eight macro read clocks over 90 to 100 um. Its three-level tree gives 345 ps of insertion, 361 ps derated. One bank gate is the same.
     - high
     - Four gates each for the aligner and the banks, one per macro channel, so each local tree spans about 35 um.
     - the clock script, insertion per gate (not written yet)
   * - R10
     - The IR budget was taken at 0.7 V. At SS 3% is 18.9 mV, and the fixed macro powers draw 11% more current, so a grid sized for 21 mV reads about 23 mV.
     - medium
     - The IR analysis runs at SS with the stated macro powers, and the grid is sized for 18.9 mV.
     - sign-off's ir check at SS, with the feed points of the integration notes (not run yet)
   * - S1
     - A gap in ``cap_valid`` leaves the word count where it was, so the window joins symbols that were not consecutive and is correlated without any sign of error.
     - high
     - A gap means a failed capture. The rx domain stores nothing more and raises fail, and the core counts it and requests the window again.
     - bench run ``r3`` (gaps of 1 and 5 cycles and before word 127, ``CAPTURE_FAILS``, ``EVENTS`` and the retried window against the model)
   * - S2
     - After an rx reset in mid-burst, the DSP keeps sending the old burst. If the rx domain is armed again before it ends, the rest of the old burst becomes the start of the new window.
     - high
     - ``cap_req`` and arm stay low for at least 64 core cycles after every fall and after a core reset, and the DSP ends a burst within 16 rx cycles. The rx domain arms only on a rise of arm seen after its own reset.
     - bench run ``rx_reset`` (rx reset swept over the burst and the arm handshake, the DSP running on for 14 words after the fall) and the bench's check that ``cap_req`` stays low 64 cycles after every fall
   * - S3
     - "Beats its strength" has no defined strength. A value kept from an older evaluation lets a group whose echo has gone hold its place.
     - medium
     - A group's strength is the current evaluation's largest magnitude over its eight lags, collected by the detector in its second sweep.
     - bench run ``r4`` (the hysteresis case: a group held until beaten by the margin twice in a row, by current strengths), the allocator unit test and the model's tests
   * - S4
     - A strong echo whose candidate start lies within 16 lags of two weak groups cannot move either without breaking the spacing to the other, so it is never placed.
     - medium
     - The candidate must beat every group in conflict. The weakest moves, and the others are disabled and placed again later.
     - bench run ``r4`` (the hysteresis case, run 2: a new echo between two weak groups moves one and disables the other), the allocator unit test and the model's tests
   * - S5
     - A ring reset that ends inside a packet lets the node take the packet's tail as a new frame, so a data byte can act as an enumerate command and renumber nodes.
     - high
     - After a ring reset the node takes frames only after it has seen the frame low, and acts only on complete seven-byte frames.
     - bench run ``ring_reset`` (reset ending at each byte of a packet whose data reads as enumerate 3)
   * - S6
     - A core reset during a register read clears the read data while the acknowledge is on its way to the ring, so the read returns zero with the acknowledge.
     - high
     - The bridge's read-data holding register is not reset and changes only when a new access loads it.
     - bench run ``core_reset`` (core reset swept over 72 core cycles of a register read, never an acknowledge with cleared data)
   * - R11
     - Fed at 15 points a rail, each a 0.544 um square on one M7 strap, the routed r05 database reads 7.84% on VDD (49.4 mV at 98.2, 30.0) and 7.13% on VSS against 3%. About 42 mV of it is lost spreading the current from the points through M5 to M7, and the chip grid above M7 would add its own drop.
     - high
     - The grid goes on to M9: 1.6 um M8 straps every 10 um and 1.6 um M9 straps every 5.556 um, joined to every M7 strap. The chip's bumps land on the M9 straps, each rail on a 50 um grid with VSS 25 um east of VDD and a 10 um landing, as the integration notes state. Signals stay on M1 to M7, and the straps up to M7 are unchanged.
     - sign-off's power and ir checks on the r05 routed database with the mesh of the grid script added: VDD 2.22% (14.0 mV), VSS 2.08% (13.1 mV). Its grid, macros and drc checks pass on that database. A routed pass with the mesh built at the floorplan is not run yet.

Review of the ECO plan (functional ECO 1)
-----------------------------------------

The ECO plan for the lane group clear was reviewed against the requirements, the plan's section on the change, the specification (section Group clear), the interface specification and release 1.0's flow, checks and clock structure. E1 to E3, from the review of the change itself, are settled in the specification, and the rows below continue their numbering. Cases were worked through the netlist patch, placement, scan, clock hook-up, routing, the new timing paths, the sign-off configuration and the project's checks.

Timing figures below come from OpenSTA with placement-estimated parasitics, at SS in the func mode of the committed constraints. They were read on the placed database of a trial of the ECO stage on release 1.0's final database (316 cells added, 147 swept), and on release 1.0's final database by the same method, which reads +12.5 ps of worst setup slack and no failing endpoint there. The same estimate at FF reads hold misses on release 1.0 that its sign-off does not, so it was used only to compare the two databases, and it shows no new hold miss.

These cases were worked and held:

- Chain polarity. Each ``SDFHx1`` inverts, and the links hold no inverter, so the scan shift simulation's rule (the chain inverts when its length is odd) follows the new length of 452.
- Shift-mode hold on the nine new links. The worst is +21.7 ps at FF, like release 1.0's own links, 7,810 of whose 7,942 scan inputs are driven straight from a flop.
- The clock leaf. ``clk_core_leaf_6_8`` (``BUFx12f``) goes from 20 to 29 sinks, its slew from 19 to 26 ps, and the arrival at the ``CONTROL`` flop moves by 3.3 ps.
- The run copy's fall from the allocator's store. Setup slack is +518.6 ps and hold slack +160.5 ps at SS, and hold is +65.0 ps at FF. Hold from the run copy into the g_alloc flops is +77.1 ps or more at FF.
- Legalization moved the new cells by 3.7 um at most, and no start cell moved.
- The three unnamed registers, beside the sequencer, do not feed their own data inputs, so they pair by function. The sweep removes only gates of the old cones of the 28 changed registers.
- Functional matching took no wrong net. Every equal-function group that the new cones use is one net and its buffered copies. Release 1.0 has three groups with different drivers, and the new cones use none of them.

No routed ECO database exists yet, so the wire copy, extracted timing and the router's result were not worked.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E4
     - Among nets of equal function the match takes the first name in sort order, which is the root of a repair buffer tree. Of the 292 old nets that feed new cells, 35 have buffered copies, and the root was taken each time. ``core_reset`` gets 14 new loads straight on the output of ``u_core_reset_sync.sync_stage2_q`` at the north-west (48.8, 96.9), and its span grows from 17 to 112 um. That flop's output slew goes from 61 to 439 ps against the 320 ps limit, and release 1.0's path from the core reset to ``u_allocator.tap_valid`` goes from +154.2 to -1.0 ps.
     - high
     - Taken in another form. Among equal nets the stage takes the one whose driver has the earliest arrival in release 1.0's extracted timing, plus a picosecond a micron to the register. A new load goes on an older net only if that net's slack covers 40 ps and a picosecond a micron, up to 80 um; otherwise one tap buffer beside the driver feeds the new loads, so ``core_reset`` now gets one small load at the synchronizer. The ECO repair sizes and buffers the new cells only, with every start cell and older net don't-touch.
     - the stage report of runs r12 to r15 and r17 (each tap with its slack and distance), sign-off's electrical and slack on the ECO database of runs r12 to r15 and r17, and trials e06 to e09 (runs/eco1_trials)
   * - E5
     - A new gate starts at the mean of every other pin on every net that it touches, so one large old net outweighs the gate's own cone. The last gate of ``u_allocator.work_enable_q[2]`` (flop at x 196.7) touches ``core_reset``, whose other 16 pins centre on x 106, and starts at x 117.5. That of ``work_pending_count_q[12]`` (x 184.7) starts at x 137.9, and that of ``u_csr.bridge_read_data[24]`` (x 38.5) at x 68.1. Thirty endpoints fail setup (WNS -197.3 ps, TNS -2,586 ps): the allocator load down to -197.3 ps, the ``STATUS`` read path -179.7 ps, the request fall decode into ``group_clear`` -112.8 ps, and the run copy at the run start -34.7 ps. Fourteen new pins exceed the slew limit (up to 475 ps). ``eco_finish.tcl`` only prints slack, so nothing stops the flow before sign-off.
     - high
     - Taken. A new gate starts between the drivers of its inputs and the loads of its output. Seventeen of the twenty allocator work registers keep their old cone and get one AND gate on its net with the most slack (rectification), the ECO repair runs on extracted parasitics after the first routing pass, and what it changes is routed in a second pass. The stage reports timing on fresh extraction, and sign-off, not the stage, judges it.
     - the ECO stage's timing reports and sign-off's slack and electrical on the ECO database of runs r12 to r15 and r17; the trials e05 to e09 give the figures before each fix
   * - E6
     - The rule that reroutes nets with a wire within 0.1 um of a new cell on M1 to M3 also takes clock nets. On the trial it removed the wires of 37 clock nets, among them the H branches ``clk_core_h_ne_output`` (155 um on M6 and 84 um on M7 under ``trunk_2s``) and ``clk_core_h_nw_output`` (73 and 63 um). Together these feed 14 gate copies and four free-branch roots, with 4,094 flops and 8 bank macros below them. The rule also takes the north-east free-branch root's net, 4 local nets and 29 leaf nets. Run r11's gate output spread is 23.9 ps against 25, so a reroute of the H can break it. The [frozen] clock_tree item compares cells, places and sinks, not wires, so it does not see the change.
     - high
     - Taken in part. Clock nets are never routed again as neighbours, and the stage's wire check compares every net of release 1.0 outside its lists with release 1.0's wires and stops on any clock net routed again other than the new flops' leaf. Neighbours are taken on a fixed halo of 0.1 um on M1 and M2 (M3 since 017ee1e no more, as it blocks no pin), nets whose pins spread over 40 um only where their metal overlaps a new cell (195f8cf, after the scan enable trunk came back from a reroute at 460 ps of slew on run r12), and those left blocking after a round are added from the router's violations. The routing session holds the other nets as special wires, against which the router checks no corner spacing; the corner step after the repair pass finds what that leaves with the router's own check, where every net is regular, and draws the ECO's line ends past the held ones that they face (trials e11 to e15, runs r14 and r15).
     - the wire check of runs r12 to r15 and r17, seen to fail on a copy with one held net's wire taken off (make eco-checks-faults), the corner step's verification, seen to fail on a copy with an extension laid over a held wire, sign-off's routing and DRC checks of runs r14 and r15, and the clock script on the ECO database of runs r12 to r15 and r17
   * - E7
     - All nine flops go into chain 11, which grows from 443 to 452 while the other 15 core chains stay at 443. The floorplan check fails when a domain's chains differ by more than one flop, and the plan runs it on the ECO database.
     - medium
     - Not taken. The change is to stitch the nine flops into the nearest core chain, so chain 11 grows to 452. The floorplan check takes the allowed spread of a domain's chains as a setting, one flop for release 1.0 and nine for the ECO, and shift takes nine more cycles a pattern.
     - the floorplan check and the scan shift simulation on the ECO database of runs r12 to r15 and r17, and the floorplan check at release 1.0's bar on that database, which fails as it should (make eco-checks-faults)
   * - E8
     - ``files.odb`` and ``files.gds`` of the ECO configuration name ``build/eco1/final/medora_prp.odb`` and ``.gds``. No make target writes them, since the ECO stage writes ``6_final.odb`` and ``6_final.gds`` under ``build/eco1/pnr``. Every layout and timing check of the ECO sign-off fails for a missing file.
     - high
     - Taken. ``files.odb`` and ``files.gds`` name ``6_final.odb`` and ``6_final.gds`` of the ECO's work area.
     - the ECO sign-off of runs r12 to r15 and r17
   * - E9
     - The ECO configuration as committed has no [frozen] table and no goals, so no start cell moved, at most 400 cells added, and ports, pins, pin order, outline and clock tree unchanged are never checked. A table whose ``except`` lists only fill fails placement on the 147 swept cells and clock_tree on the 9 new flops, which sign-off counts as a removed cell and an added sink.
     - high
     - Taken. The [frozen] table keeps ports, pins, pin_order, outline, placement and clock_tree against release 1.0's final database. Its except list (the nine flops and the swept gates by name) is written from the stage report by ``eco/scripts/frozen_except.py``. Fill is not listed, because the check does not count it. The goals are ``cells_added`` at most 400 and ``cells_moved`` at 0, and since the timing step (after run r15) ``cells_resized`` at most 11, the count that its analysis plans: sign-off counts a start cell whose master changed in place as resized, which the placement keep allows.
     - the frozen and goals checks of the ECO sign-off of runs r12 to r15 and r17. A trial run of the frozen check with fill alone under except failed on the swept gates and new flops, and on the unmatched fill entry
   * - E10
     - As committed, ``eco/design.json`` runs release 1.0's twelve bench runs, and ``eco/patches`` holds no bench patch although the plan lists one. No run writes ``CONTROL`` [15:8] while a lane runs. A netlist patch that applies lane 0's clear to lane 1's load therefore passes gatesim on the ECO netlist, a mutant in the request or run-copy logic survives the bench, and only equiv can show either.
     - medium
     - Taken. The bench patch (``eco/patches/40-tb.patch``) adds the group clear tests against the patched model's cases, and joins release 1.0's tests two to a run so that twelve runs hold all of them.
     - the ECO's bench, coverage, mutants and gatesim in the ECO sign-off of runs r12 to r15 and r17, and the ECO bench in CI
