medora-prp specification
========================

medora-prp measures the pulse response of one receive lane at a time. It captures a window of 8,192 PAM4 symbols with their slicer errors from the DSP, correlates error against delayed decision over 2,048 lags, and adds the result into eight accumulator banks over up to 256 windows. It then finds the noise floor and the 16 strongest peaks, and places four groups of eight equalizer taps for the lane. One profiler serves the eight lanes of an octal SerDes macro, so the chip holds 64 of them.

We harden the block in ASAP7 as one flat level, ``medora_prp``, with the core clock at 1.125 GHz. It holds 16 macros and about 70,000 placed cells as built (70,243 on run r11), against the first estimate of 50,000. The size is the measured one at 6 lag columns: nothing was cut or padded to meet the estimate. A partition would add abstracts, flat timing and a split IR budget for no gain in run time, so every level in the flow and in sign-off is this one.

Ports, registers, protocols and the function as seen from outside are defined in the interface specification (medora-prp interface) and are not repeated here. This is release 1.2. It holds the lane group clear of release 1.1 (section Group clear), whose register fields are ``CONTROL`` bits [15:8] and ``STATUS`` bits [25:18], and the result registers read a copy of the detector's results (section Detection and allocation). Release 1.0's RTL, testbench and constraints are frozen, so both changes are patches (``eco/patches`` for the group clear, ``release/patches`` for release 1.2's own) that make applies to a copy, which the flow lays out anew. Every size and delay below is an estimate until trial synthesis. Every figure through a macro stays an estimate, because the kit's SRAM models are typical-only (0.7 V) and are timed with a 10% derate each way.

Units
-----

A run profiles one lane. The sequencer requests a capture, waits for the window, has it correlated over all lags into the banks, and repeats for the programmed number of windows. The detector and the allocator then run once, and the tap assignment goes out on the east port.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - ``prp_capture``
     - clk_rx
     - input register for the 512 data bits and valid, word counter, capture state, write port of the capture macros
   * - ``prp_aligner``
     - clk_core
     - read port of the capture macros, decision window with valid bits, shift to the pass's lags, 3e
   * - ``prp_correlator``
     - clk_core
     - C lag columns, each with 64 products, a 64-input carry-save tree and a 22-bit saturating lag accumulator
   * - ``prp_accumulator``
     - clk_core
     - eight 256x32 banks, read-modify-write of the pass totals, read ports for the detector and the register bridge
   * - ``prp_detector``
     - clk_core
     - floor sum, local maxima, sorted list of 16 peaks, group strengths
   * - ``prp_allocator``
     - clk_core
     - group state of eight lanes, the move rule, the tap output registers
   * - ``prp_sequencer``
     - clk_core
     - run and window control, capture handshake, pass start, gate enables
   * - ``prp_csr``
     - clk_core
     - the 24 registers and the core side of the register bridge
   * - ``prp_ring_node``
     - clk_ring
     - frame decode, 12-cycle delay line, ring side of the register bridge

Every kit cell sits behind a wrapper: ``prp_regfile_128x64`` (two-clock macro ``fakeregfile_128x64``), ``prp_ram_256x32`` (``fakeram7_256x32``), ``prp_clock_gate`` (ICG with test enable), ``prp_clock_mux`` (scan clock select), ``prp_sync`` (two-flop synchronizer) and ``prp_reset_sync``.

Data path
---------

Capture buffer
~~~~~~~~~~~~~~

Eight ``fakeregfile_128x64`` macros hold the window. They are written on clk_rx and read on clk_core, and row w holds word w. Two macros hold the decisions. D0 takes ``cap_data[63:0]`` (symbols 0 to 31) and D1 takes ``cap_data[127:64]`` (symbols 32 to 63). Six macros hold the errors, with Em taking error bits 64m to 64m+63, which is ``cap_data[128+64m+63:128+64m]``. Symbols 0 to 31 therefore lie wholly in E0, E1, E2 and D0, and symbols 32 to 63 in E3, D1, E4 and E5. The floorplan uses this split.

Widths
~~~~~~

The widths follow from the symbol ranges (error -32 to +31, decision level +/-1 or +/-3). Totals are sized for the largest legal input. Registers that take a bank magnitude are sized for any 32-bit total, legal or not.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Largest magnitude
     - Width
   * - 3e
     - 96
     - 8 bits signed
   * - product e x d
     - 96
     - 8 bits signed
   * - column sum of one word (64 products)
     - 64 x 96 = 6,144
     - 14 bits signed
   * - pass total (128 words)
     - 128 x 6,144 = 786,432
     - 21 bits signed, held in a 22-bit saturating accumulator
   * - bank total after 256 windows
     - 256 x 786,432 = 201,326,592
     - 29 bits signed needed, 32-bit banks
   * - magnitude a[k] of a bank total
     - 2^31
     - 32 bits unsigned
   * - floor sum S over 1,984 lags
     - 1,984 x 2^31 < 2^42
     - 42 bits unsigned
   * - threshold compare, 31744 x a[k] against M x S
     - below 2^46 and 2^50
     - 50 bits unsigned
   * - hysteresis compare, 16 x m against G x s
     - below 2^36 and 2^40
     - 40 bits unsigned

The saturating accumulator never saturates on legal input. It is still built and flagged, and even a clamped pass total (2^21) summed over 256 windows stays below 2^31, so the banks never wrap. The legal floor sum is below 2^39, and the 42-bit register matches ``FLOOR_SUM_HI``.

Correlation schedule
~~~~~~~~~~~~~~~~~~~~

With C lag columns, pass p covers lags Cp to Cp+C-1 and reads the 128 words of the window in order. Lag k goes to bank k mod 8 at address k div 8. At most eight consecutive lags fall in one pass, so a pass never writes one bank twice.

- For error word w, the aligner needs decisions 64w-Cp-(C-1) to 64w+63-Cp. With Cp = 64q + r, it reads decision word w-q and keeps the two previous decision words, then shifts the window of 64+C-1 decisions by r symbols. At C = 8, r is a multiple of 8 and one previous word is enough. At C = 6 or 7, r runs through every value, and when r+C-1 exceeds 64 the window reaches back into word w-q-2.
- Decision words below 0 do not exist, while the 7-bit address wraps in the macro. The aligner therefore carries a valid bit with each decision of the window, and a product whose decision is invalid is zero.
- 3e is formed once per symbol and used by all columns. Each product selects 0, e or 3e and negates it by the decision's sign.
- At C = 6 or 7 the last pass runs past lag 2047. Lags above 2047 are never written.
- Error words that lie wholly below a pass's lags may be skipped. The throughput budget below does not count on it.

Throughput
~~~~~~~~~~

A pass takes 128 word cycles and 4 cycles of overhead, and a window takes ceil(2048 / C) passes. Passes overlap in the pipeline, and each pass's totals move to a holding register, so the read-modify-write of pass p runs under pass p+1. The window time is measured as the interface specification defines it (section Sequencing). Beyond the passes it holds the pipeline fill, the last bank write and the arm handshake before the next request, about 30 cycles. We allow 150.

The goal is a window time times C of at most 272,000, which is the 34,000-cycle limit at C = 8. At C = 7 and 6 the last pass is partly idle, so the goal leaves only 181 and 189 cycles beyond the passes, against 208 at C = 8. The 150-cycle allowance holds at every column count.

.. list-table::
   :header-rows: 1

   * - C
     - Passes
     - 132 x passes
     - With 150 cycles of fill
     - Limit (272,000 / C)
     - Window at 1.125 GHz
   * - 8
     - 256
     - 33,792
     - 33,942
     - 34,000
     - 30.2 us
   * - 7
     - 293
     - 38,676
     - 38,826
     - 38,857
     - 34.5 us
   * - 6
     - 342
     - 45,144
     - 45,294
     - 45,333
     - 40.3 us

C is the sizing parameter (``LAG_COLUMNS``). It is set at the first synthesis, within 6 to 8, to come nearest 50,000 placed cells, and ``CAPABILITY`` reports it.

The first full-size placements gave the counts below (runs r01 to r03), so we set C = 6. Seven columns is no smaller than eight, because its aligner needs the full 64-position shift and its banks a column select. At 6 columns the bench measures a window of 45,164 cycles, which is 270,984 against the goal of 272,000.

.. list-table::
   :header-rows: 1

   * - C
     - Synthesized cells
     - Placed standard cells
     - Flops
   * - 6
     - 65,990
     - 63,662
     - 7,941
   * - 7
     - 70,078
     - 68,089
     - 8,045
   * - 8
     - 69,909
     - 67,595
     - 8,267

The design is therefore about 27% over the planned 50,000 cells at the smallest accepted column count. Most of the excess is control logic that the plan sized at about 1,000 flops: the detector and the allocator place about 8,900 and 10,600 cells.

Pipeline
--------

Stage budget
~~~~~~~~~~~~

We budget 600 ps of logic per clk_core stage at SS. The worst stage runs between two gated regions, and the scan flop figures are the kit's SS Liberty for SDFHx1 (LVT) at 40 ps slew.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 888.8
   * - setup uncertainty
     - -27
   * - clock to output, with 5% derate
     - -90
   * - setup of a scan flop
     - -45
   * - skew between two gated regions, nominal (gate outputs 15, local trees 30)
     - -45
   * - 5% derate on the clock paths of two regions
     - -25
   * - left for derated logic
     - 656.8
   * - logic at the 5% late derate (656.8 / 1.05)
     - 625
   * - budget, keeping 25 ps for wire and slew
     - 600

The 64-input tree needs ten carry-save levels at about 88 ps each (FAx1, LVT, SS). With the product select in front and the carry-propagate add behind, it takes about 1,350 ps, so it is split over three stages.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Registers and gate
   * - 1
     - read address
     - address registers in the capture channels, g_align
   * - 2
     - macro read (about 220 ps clock to output, typical model derated 10% each way)
     - macro output
   * - 3
     - decision shift by Cp mod 64 with valid bits, 3e
     - aligner register, g_align
   * - 4
     - product select and three carry-save levels (8 products to 3 rows per column and slice)
     - slice registers, g_corr0 to g_corr7
   * - 5
     - four carry-save levels (24 rows to 6)
     - root registers, g_corr_root
   * - 6
     - three carry-save levels and the carry-propagate add
     - 14-bit column sum, g_corr_root
   * - 7
     - 22-bit saturating accumulate
     - lag accumulators, g_corr_root

The accumulate is a one-cycle loop and must close in one period. At the end of a pass the totals move to the holding register, and the accumulator unit takes them in three cycles: bank read, add, bank write. The first window of a run writes without reading. The stage split is settled at trial synthesis.

Detection and allocation
------------------------

The detector sweeps the banks twice for the lane of the run. The first sweep sums the floor. The second finds the local maxima, tests each against the floor and enters it into a sorted list of 16 entries (lag and magnitude), one candidate per cycle, so a sweep takes about 2,048 cycles. The rules are those of the interface specification (section Detection).

- Group strength is the current evaluation's largest a[k] over the group's eight lags. The detector collects it in its second sweep, with one 32-bit maximum for each of the lane's four groups, cleared at the start of the sweep. The group starts do not change during detection, because the allocator runs after it. A group that is placed or moved in an evaluation is marked touched, and the move rule never asks for a touched group's strength, so no strength is needed after a move.
- The allocator follows the interface specification (section Allocation). A candidate that conflicts with more than one group must beat every group in conflict. The weakest of them moves, and the others are disabled and placed again later (steps 5 and 8). Two weak groups on either side of a strong echo therefore cannot keep it out.
- The allocator state of eight lanes is kept in flip-flops (about 1,000).
- The detector clears its floor sum and peak list at the start of detection and refills them during its sweeps, and the allocator reads them there. The result registers read a copy in ``prp_csr`` instead (738 flip-flops: the floor sum, the count and lane, and 16 lags and magnitudes), loaded in the cycle in which the assignment is offered and ``RUN_COUNT`` counts. Every read then returns one evaluation, and a read of ``RUN_COUNT`` after the others shows whether an offer fell between them (interface specification, section Registers). The copy is clocked through g_alloc, whose enable flop is high from the allocation's open cycles to one cycle after the offer and throughout the core reset, so the copy's clock stops with the allocator's and adds nothing to idle power.

Group clear
-----------

When a lane retrains, its groups no longer describe its channel, and the hysteresis keeps the old taps for several evaluations. The group clear lets firmware restart one lane's allocation from no groups, without a core reset and without touching the other lanes (interface specification, section Group clear). Release 1.1 added it by a functional ECO on release 1.0's routed database, and release 1.2 lays it out with the rest of the block.

.. list-table::
   :header-rows: 1

   * - Field
     - Function
   * - ``CONTROL`` [15:8] ``group_clear``
     - write 1 to bit 8+L to request a clear of lane L. Write-only, reads 0.
   * - ``STATUS`` [25:18]
     - bit 18+L is 1 from the write until the store of the evaluation that applied the clear

- Requests. Eight flip-flops in ``prp_csr``, beside the register file on the free branch. A ``CONTROL`` write sets the bits written as 1, and the run start of a lane clears that lane's bit. When both fall in one cycle the write wins. The requests cannot sit in the allocator, because its flops are behind g_alloc, which is closed while the allocator is idle.
- Run copy. One flip-flop in ``prp_sequencer`` beside its other copies of the configuration, loaded at the run start with the run lane's request. It falls at the allocator's store, the edge at which the group registers change.
- A request binds to a run. A clear applied at the end of the run in which it was written would place four groups at once, without hysteresis, from bank totals that mix windows from before and after the retrain. With one lane enabled every clear would land so. With the run copy, the clear waits for the lane's next run, whose windows all come after the write.
- Allocator load. With the run copy set, the lane's enables and pending counts load as 0. Start and pending start load as stored, because every rule reads them only through an enable or a pending count above 0. The detector still collects strengths for the stored groups, and the allocator never reads the strength of a disabled group.
- Status. ``STATUS`` bit 18+L is lane L's request, or the run copy while the run lane is L. Because the run copy falls at the store, software that reads the bit at 0 then reads the cleared lane's new groups.
- ``CONTROL`` bits [15:8] read 0. If they read the requests back, a read-modify-write of ``CONTROL`` would request a clear again whenever the pending clear was applied between its read and its write, and no write could withdraw the stray request.
- A core reset drops every request and the run copy. The ring and rx resets leave them.

The clear adds 9 flip-flops (eight requests and the run copy), the write decode, the load gating and the read path. The new flops are clocked from the free branch beside the register file, and no gate enable changes.

Capture
-------

Normal capture
~~~~~~~~~~~~~~

The capture follows the interface specification (section Handshake). The core raises arm, the rx domain returns armed, and only then does the core raise ``cap_req``, so no word can arrive before the rx domain takes it.

- While armed, g_capture opens on ``cap_valid`` at the pin or on the registered valid. Word 0 is then taken on its own edge, and word 127 is written one edge after it arrives.
- The macro write enable is the registered valid, and the write row is the word count.
- After row 127 is written, the rx domain raises done. The core lowers ``cap_req`` and arm together, and the rx domain returns to idle when it sees arm low.

Failed and abandoned captures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A gap in ``cap_valid`` between word 0 and word 127 means a failed capture (interface specification, section Failed capture). The rx domain stores nothing more and raises fail. A window with a gap is never correlated, because it would join symbols that were not consecutive.
- After a capture is abandoned (fail, or the rx domain in reset), the DSP may still be sending the rest of the old burst. The core keeps ``cap_req`` and arm low for at least 64 core cycles (56.9 ns) after every fall and after its own reset (interface specification, section Ending a burst). The DSP ends a burst within 16 rx cycles (19.3 ns) of the fall, so the old burst has ended at least 35 ns before the rx domain can be armed again.
- The rx domain arms only on a rise of arm that it sees after its own reset. A capture abandoned for an rx reset is therefore never resumed by an arm level that stayed high.

Register bridge and ring node
-----------------------------

Every ring byte passes through a 12-cycle delay line. A read is requested when its address byte arrives and must be answered before that byte leaves. The bridge round trip is about 5 ring cycles: the request level is synchronized into the core, the register is read into the read-data holding register, and the acknowledge level is synchronized back. Writes are posted once the complete packet has arrived. The interface specification (section Read and write) gives the 16-cycle spacing between packets to one node that keeps the bridge free.

- After a ring reset, the node takes a frame only after it has seen ``ring_in_frame`` low, and acts only on a complete seven-byte frame. A reset that ends inside a packet therefore cannot make the tail of that packet act as a command, so no node is renumbered by it. ``ring_out_frame`` stays low until the same point.
- The read-data holding register in the core is not reset, and changes only when a new access loads it. A core reset during a register read therefore cannot return cleared data with the acknowledge.
- The ring side's address and write-data holding registers are not reset either. A request that the core still sees after a ring reset carries the complete access, and the core finishes it (interface specification, section Resets).
- When the core enters reset with a request outstanding, the ring side lowers its request and answers with the error bit if the packet has not yet been answered. After its reset the core takes no request until it has seen the request low, so an access is never made twice.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Setup / hold uncertainty (ps)
     - Entry
   * - clk_core
     - 888.8
     - 27 / 8
     - north edge, west end
   * - clk_rx
     - 1204.7
     - 36 / 8
     - south edge, centre
   * - clk_ring
     - 4000
     - 120 / 8
     - north edge
   * - clk_scan
     - 10000
     - 300 / 8
     - west edge, shift only

The clocks are asynchronous to each other. Every crossing is a level through ``prp_sync``, and every bus that goes with a level is held stable until the level has been answered.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Level
     - Held data
   * - core
     - rx
     - arm
     -
   * - rx
     - core
     - armed, done, fail, rx out of reset
     - capture macros, read only after done is seen
   * - ring
     - core
     - bridge request
     - address, write data
   * - core
     - ring
     - bridge acknowledge, core out of reset
     - read data

Each domain has its own active-low reset, asserted asynchronously at the pin and used synchronously after ``prp_reset_sync``. ASAP7 has no scan flop with an asynchronous reset, so no flop has one. A reset clears its own domain only, and every regional gate of the domain is forced open while it is in reset, so the synchronous reset reaches gated flops. The slowest case is the ring domain, which needs two edges to synchronize, one to open its gate and one more to clear the gated flops, 16 ns in all. The other side then needs up to three edges of its own clock to see the level return to idle. We set the minimum length at 64 ns (16 ring cycles), which covers both with a wide margin.

Modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` selects clk_scan at the root mux of each of the three clocks, and ``scan_en`` opens every gate through its test enable and selects the scan input of every flop.

Clock trunk and regional gates
------------------------------

Insertion and skew
~~~~~~~~~~~~~~~~~~

clk_core enters at the north-west corner, while most of its sinks lie to the south and east. The trunk runs from the root mux on M6 and M7, at double width and double spacing, to a distribution point near the centre of the block (124, 62). From there a balanced H feeds the gate sites. The free branch leaves the trunk at the distribution point, like the gates, and its tree matches the delay of a gate and its local tree.

.. list-table::
   :header-rows: 1

   * - clk_core, pin to sink at SS
     - ps
   * - root mux
     - 25
   * - trunk and H to the gate sites
     - 150
   * - regional gate
     - 35
   * - local tree (one channel or slice, about 35 um)
     - 100
   * - total
     - 310
   * - with the 5% late derate
     - 326
   * - limit
     - 350

clk_rx is short. From the south centre it passes its mux (25 ps) and g_capture (35 ps), and a tree along the south band (about 150 ps) reaches the input register and the eight macro write clocks, about 210 ps or 221 ps derated.

Skew is measured at SS with the 5% derate, late against early, with credit only for the common path. The paths of two regions share at least the mux and the trunk to the distribution point, so their separate parts are at most 250 ps, and the derate takes at most 0.05 x 250 x 2 = 25 ps. That leaves 55 ps of the 80 ps limit for nominal skew.

.. list-table::
   :header-rows: 1

   * - Share of skew
     - ps
   * - spread of the gate outputs
     - 15
   * - local trees
     - 30
   * - free branch against the gated sinks
     - 8
   * - nominal total
     - 53
   * - derate between two regions
     - 25
   * - total against the 80 ps limit
     - 78

The gate outputs' own spread limit is 25 ps. The derate on the H and the gate adds up to about 10 ps to the 15 ps nominal.

Regional gates
~~~~~~~~~~~~~~

Every gate is open while its domain is in reset and while ``scan_en`` is high. A gate's site is the centroid of its sinks after global placement, and the sites below are the first estimate.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Region
     - Open while
     - Site (um)
   * - g_align0 to g_align3
     - clk_core
     - capture channel N (E0 E1, D0 E2, E3 D1, E4 E5): read addresses, aligner slice and the two macros' read clocks
     - passes are running
     - (31 + 62N, 48)
   * - g_corr0 to g_corr7
     - clk_core
     - slice N, symbols 8N to 8N+7: products and the first three tree levels of every column
     - the correlator holds a word
     - (15 + 31N, 58)
   * - g_corr_root
     - clk_core
     - upper tree levels, carry-propagate adds, lag accumulators, holding register
     - the correlator holds a word
     - (124, 74)
   * - g_accum0 to g_accum3
     - clk_core
     - banks 2N and 2N+1 with their read-modify-write logic
     - a bank access is pending (accumulation, detection, register read)
     - (84 + 41.5N, 80)
   * - g_detect
     - clk_core
     - detector and peak list
     - detection
     - (147, 100)
   * - g_alloc
     - clk_core
     - allocator state
     - allocation
     - (236, 100)
   * - g_capture
     - clk_rx
     - input register and macro write clocks
     - armed, and ``cap_valid`` at the pin or the registered valid
     - (124, 8)
   * - g_ring
     - clk_ring
     - delay line and ring side of the bridge
     - frame activity (input frame register, bytes in the delay line, bridge busy)
     - (35, 110)

The sequencer, the synchronizers, the register file and the port registers stay on the free branch. The copy of the results that the result registers read is the one part of ``prp_csr`` behind a gate (g_alloc), since it loads only at the offer. The tap output registers are port registers, so ``tap_ready`` reaches them while every gate is closed.

A gate sees the trunk clock about 135 ps before the free-branch flops, so its enable is captured early. The sequencer therefore decides each core enable two cycles ahead and registers it once more in a flop beside the gate, on the free branch. The long path, up to the block's diagonal, is then flop to flop in a full cycle. The last hop to the gate is a few microns, launched at about 326 ps and captured at about 1,064 ps by the next early edge, so it has about 500 ps of slack.

Floorplan
---------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - standard cells, 50,000 at about 0.18 um2 (about 12,000 scan flops)
     - 9,000 um2
   * - capture macros, 8 x 8.36 x 33.6
     - 2,247 um2
   * - banks, 8 x 8.36 x 42
     - 2,809 um2
   * - cells and macros
     - 14,056 um2
   * - core at 46% utilization
     - 30,557 um2
   * - core outline, about 2:1, long edge south
     - 248 x 124 um

The table above is the first estimate. The outline was re-derived from the first routed pass at RTL freeze and is now fixed.

The first routed pass (run r05) holds 9,987 um2 of placed cells, taps included, and 5,056 um2 of macros, 15,043 um2 in all. At 46% the core needs 32,702 um2. A 2:1 rectangle of that area is 255.7 x 127.9 um, which on the site and row grid becomes 255.80 x 127.98 um (4,737 sites by 474 rows). With the 1.08 um pin margin the die is 257.96 x 130.14 um, 33,571 um2, long edge south. The correlator is wire-bound, hence the low utilization. Utilization is sign-off's figure, cells, taps and macros over the core, on the routed database without fill and decap. Closure that removes cells (hold buffers, for example) lowers it, and nothing is added to bring it back to 46%.

Bands
~~~~~

Coordinates are in microns from the south-west corner of the core.

.. list-table::
   :header-rows: 1

   * - Band
     - y
     - Contents
   * - south
     - 0 to 48
     - capture input register along the south pins (y 0 to 12), the eight capture macros above it (y 12 to 46), read registers and aligner slices in the channels
   * - middle
     - 48 to 80
     - correlator slices, placed freely, with the lag accumulators and the sequencer at the top centre
   * - north
     - 80 to 128
     - banks from x 70 eastward, flush with the north edge (y 86 to 128), read-modify-write logic in their channels, detector among the banks, allocator in the east tenth (x 230 to 256), ring node and register file at the north-west (x 0 to 70)

- The capture macros stand upright in mirrored pairs, west to east E0 E1, D0 E2, E3 D1, E4 E5, so that symbols 0 to 31 lie west and 32 to 63 east. The pairs are centred at 1/8, 3/8, 5/8 and 7/8 of the core width (x 32, 96, 160 and 224).
- The banks stand upright in four mirrored pairs, evenly spaced from x 70 to the allocator's tenth (centres at about x 84, 128, 172 and 216). Bank pair N holds banks 2N and 2N+1.
- The two macros of a pair have one pin channel of 12 um between them.
- The macro pins all lie on one edge (west in R0). The west macro of each pair is flipped (MY) and the east one is not, so the pins face the channel between them. Every pin needs about 50 ps of hold buffering at every corner, so every pin channel is at least 10 um wide.
- Every macro has a halo of 1.5 um, and the channel mouths get soft blockages 4 um deep.
- Each error sample feeds C products, so the placer is left free to group products by symbol. The column trees converge on the lag accumulators at the top centre of the middle band.

Power grid
----------

The chip's bumps land on the block's own M9 straps, at the sites given in the integration notes (section Supply): each rail has its bumps on a 50 um square grid, the VSS grid 25 um east of the VDD grid, with 15 bumps for each rail on the present die. Signals stay on M1 to M7, and M8 and M9 carry only the supply.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
     - Pitch
   * - M1
     - horizontal
     - rails on every row
     - row
   * - M2
     - horizontal
     - followpins over the M1 rails
     - row
   * - M5
     - vertical
     - 0.12 um straps, and over the macros a finer set that reaches their M4 supply bars
     - 5.4 um, 2.16 um over macros
   * - M6
     - horizontal
     - 0.288 um straps
     - 5.4 um
   * - M7
     - vertical
     - 0.544 um straps
     - 12.8 um
   * - M8
     - horizontal
     - 1.6 um straps, 32% of the layer
     - 10 um
   * - M9
     - vertical
     - 1.6 um straps, the block's supply pins, 58% of the layer
     - 5.556 um (50 um over nine)

The static IR budget is 3% per rail at SS, 18.9 mV of 0.63 V, counted from the bumps. No chip grid lies between a bump and the block, so the budget is the whole drop on the die for this block, and only the bumps and the package add to it. The macros draw fixed powers, so their current at 0.63 V is 11% higher than at 0.7 V.

.. list-table::
   :header-rows: 1

   * - Load
     - Power at SS
     - Current at 0.63 V
   * - eight ``fakeram7_256x32``, 1.2 mW each
     - 9.6 mW
     - 15.2 mA (1.90 mA each)
   * - eight ``fakeregfile_128x64``, 2.0 mW each
     - 16.0 mW
     - 25.4 mA (3.17 mA each)
   * - macros
     - 25.6 mW
     - 40.6 mA
   * - standard cells
     - from the workload run at SS
     - from the first routed pass

Sign-off adds these macro powers to the kit's own macro power, so on the workload of the first routed pass the block draws 104.7 mW, of which 76.7 mW is macro power. That is 166 mA per rail, or about 11 mA per bump.

The first routed pass had straps up to M7 only, fed at 15 points per rail, each a 0.544 um square on one M7 strap, and read 7.84% on VDD. Fed along every M7 strap, the same database reads 1.19%, so about 42 mV of the 49.4 mV was lost spreading the current from the points through M5 to M7, which together give each net a sheet of about 7 ohm per square. That loss scales with the sheet resistance, so even M5 to M7 straps of twice the width would leave about 21 mV from the points alone, and they would take signal tracks from a wire-bound design. M8 and M9 are free, because no signal uses them, and a bump lands on several microns of strap rather than on a point. The M9 straps cover 58% of the layer (about 1.4 ohm per square for each net, in y), so that each bump reaches two straps of its net, and the M8 straps (about 2.5 ohm per square, in x) join every M7 strap that they cross. The straps up to M7 keep their r05 widths and pitches, and the V7 arrays lie inside the M7 straps, so the mesh takes no track from the signals.

.. list-table::
   :header-rows: 1

   * - Worst VDD cell, r05 routed database at SS
     - Straps up to M7, 15 points
     - M8 and M9 mesh added, 15 bumps
   * - drop from the feed to M7
     - 42.5 mV
     - 7.1 mV
   * - M7 to M5
     - 1.6 mV
     - 1.6 mV
   * - M5 to the cell, vias and rails
     - 5.3 mV
     - 5.3 mV
   * - total
     - 49.4 mV (7.84%)
     - 14.0 mV (2.22%)

The worst cell in both cases is a clock-tree cell at the end of a row in the capture channel between D0 and E2 (98.2, 30.0). That channel holds a single M5 strap of each net, 4.8 um from the cell, which accounts for the 5.3 mV below M5. With the mesh, VSS reads 13.1 mV (2.08%) in the same channel (98.0, 27.0). The totals are sign-off's ir check on the r05 database with the mesh of the grid script added. The parts come from the same analysis fed along every M7 or every M5 strap. The grid is checked again on every routed database.

Scan
----

The design is full scan. Chains stay inside one clock domain, so no lockup latch is needed, and they are balanced by length within each domain. No chain ends on the first stage of a synchronizer. The chains are stitched by location after global placement and ordered again once the clock tree is built. Each domain is walked as one short tour by position that visits each clock region (a gate or a free-branch root) once, each leaf buffer of a region in turn, and the flops of a leaf one after another. The tour is then cut into chains of equal length, and each piece goes to the chain whose scan ports lie nearest its ends. Most links then share their clock path down to the leaf, so shift mode needs few hold buffers on them. The tour avoids links above 40 um where it can. The macros take no write while ``scan_en`` is high, so shifting leaves their contents alone. They are in no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each (estimate)
     - Ports
   * - 16
     - clk_core
     - about 700
     - ``scan_in[15:0]``, ``scan_out[15:0]``
   * - 1
     - clk_rx
     - about 550
     - ``scan_in[16]``, ``scan_out[16]``
   * - 1
     - clk_ring
     - about 250
     - ``scan_in[17]``, ``scan_out[17]``

A load of the longest chain takes about 7 us at 100 MHz.

Verification
------------

The specification and a bit-exact reference model in Python come before the RTL. The model covers correlation, banks, detection and allocation at C = 6, 7 and 8, the group clear requests, the run copy and the ``STATUS`` bits. The self-checking top-level testbench is written from the specification by someone other than the RTL's author, and compares bank totals, peak lists and tap assignments with the model. Its runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - workload
     - sustained runs over the eight lanes. Reports ``window_cycles`` and ``lag_columns`` for the throughput goal, and gives the activity for power.
   * - idle
     - a run waiting for a capture that never comes, with every region gated, for the idle power ratio
   * - r1_tail
     - a window whose last decisions are all +3, at lags 1, 63, 64 and 2047
   * - capture_gaps
     - gaps in ``cap_valid`` of one and several cycles, a late first word, idle bus values unlike any data word, a burst that runs on for 16 cycles after ``cap_req`` falls. Rows 0 and 127, ``CAPTURE_FAILS`` and the retry are checked.
   * - tap_ready
     - ``tap_ready`` as one-cycle pulses, held high and random. Every assignment is delivered exactly once.
   * - ring_spacing
     - a write followed at once by a read of the same register, three reads back to back, reads at the minimum spacing. No packet returns an earlier value.
   * - ring_reset
     - enumerate, a ring reset alone, a packet to the old number, a ring reset ending at each byte of a packet
   * - accumulate
     - two windows added into the banks, with peaks at the ends of the lag range
   * - extreme
     - windows of the largest legal products, for the widths and the saturation flag
   * - hysteresis
     - a new echo between two placed groups, which moves one and disables the other, a candidate that comes and goes, pending counts
   * - resets
     - each reset alone in mid-traffic, at the minimum length, alone and together, from a random state and in each cycle of a transfer between clocks, an access in the first cycle after each reset ends, an rx reset in mid-burst, a core reset in each cycle of a register read
   * - registers
     - every register's reset value and access, RW1C, writes to read-only registers, addresses above 23, bank reads during a run
   * - result_reads
     - ``RUN_COUNT`` and the result registers read at the minimum packet spacing from late in a run's correlation until past its offer, on two lanes with 16 peaks each. A result read ahead of the offer shows the last evaluation and one from the offer on the new one, and between two equal reads of ``RUN_COUNT`` every result read shows the evaluation that it numbers.
   * - status_phase
     - the transfer of a waiting assignment moved against a ``STATUS`` read until the read falls in the first cycle without a pending assignment, which must show phase 3. No read shows phase 5 without the pending bit.
   * - group clear
     - the model's group clear cases, each checked against the same runs without the clear. A clear in the start cycle of the lane's run and in each of its phases, while it waits on ``tap_ready``, of another lane, of a lane not enabled, with ``run_enable`` cleared and for all eight lanes. A read-modify-write of ``CONTROL`` with a clear applied between the read and the write, ``STATUS`` and the group registers polled through the cleared allocation, a core or ring reset during the write, and a write in the first cycle after each reset ends.

Unit tests check the aligner and correlator mapping at C = 6, 7 and 8, and the allocator over a sequence of evaluations, against the model. Mutants run from the first landing whose testbench passes, and survivors get better tests. Coverage runs from RTL freeze on. Our own scripts add a scan shift simulation through every chain and a short four-state simulation (Icarus) in which no control output is unknown after reset.

Sign-off
--------

Sign-off is the ``signoff`` command with the locked limits. CI runs the lock, design and bench checks, the flow through global placement and the early check on the placed database. A short CI script holds the placed design to the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, chains, routing layers). ``make signoff`` rebuilds from a clean checkout to GDS and runs every check, together with our scripts for the targets that the command does not measure.

.. list-table::
   :header-rows: 1

   * - Target
     - Plan
     - Measured by
   * - setup and hold in both modes, SS and FF
     - 600 ps of logic per stage at SS
     - sign-off
   * - insertion at most 350 ps, skew at most 80 ps (clk_core and clk_rx, macro clock pins included)
     - 326 ps derated, 53 ps nominal skew
     - our clock script, on the clock-tree and routed databases
   * - gate output spread at most 25 ps
     - 15 ps nominal
     - our clock script
   * - idle at most 18% of full load (cells only, TT)
     - trunk, free branch and leakage, about 8%
     - our script, from the workload and idle runs
   * - SLVT at most 32% of cells
     - LVT by default, SLVT only on failing paths
     - our script
   * - window time x C at most 272,000
     - 271,536 at C = 8
     - bench figures
   * - static IR drop at most 3% per rail at SS
     - mesh up to M9 with bumps on M9, about 2.2% per rail
     - sign-off, with the bump sites of the integration notes
   * - signals on M1 to M7
     - top routing layer M7
     - sign-off

Until every check passes, each miss stands in the pending list with its figure.
