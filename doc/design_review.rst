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
