medora-prp interface
====================

medora-prp profiles one receive lane at a time. The core requests a capture of 128 words from the DSP, correlates the window over 2,048 lags, adds the result into the accumulator banks, repeats for the programmed number of windows, and then sends one tap assignment for the lane to the lane adaptation controller. Software sees the block through 24 registers on the management ring.

Every output is driven by a register. Every input is registered at the pin, except ``tap_ready`` and ``cap_valid`` (see below).

This is release 1.2. Release 1.1 added the lane group clear: ``CONTROL`` bits [15:8], ``STATUS`` bits [25:18] and the rules of section Group clear. In release 1.2 the result registers hold their values until the offer, and ``STATUS`` shows phase 5 only while an assignment waits. The ports and their timing are those of release 1.0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Side
     - Function
   * - ``clk_core``
     - 1
     - in
     -
     - N (west end)
     - core clock, 1.125 GHz
   * - ``rst_core_n``
     - 1
     - in
     - async
     - N (west end)
     - core domain reset, active low
   * - ``clk_rx``
     - 1
     - in
     -
     - S (centre)
     - DSP clock, 830.08 MHz
   * - ``rst_rx_n``
     - 1
     - in
     - async
     - S (centre)
     - rx domain reset, active low
   * - ``clk_ring``
     - 1
     - in
     -
     - N
     - ring clock, 250 MHz
   * - ``rst_ring_n``
     - 1
     - in
     - async
     - N
     - ring domain reset, active low
   * - ``cap_data``
     - 512
     - in
     - clk_rx
     - S
     - one capture word of 64 symbols
   * - ``cap_valid``
     - 1
     - in
     - clk_rx
     - S
     - ``cap_data`` holds a word of the burst
   * - ``cap_req``
     - 1
     - out
     - clk_core
     - S
     - capture request, level
   * - ``cap_lane``
     - 3
     - out
     - clk_core
     - S
     - lane to capture, stable while ``cap_req`` is high
   * - ``tap_assign``
     - 48
     - out
     - clk_core
     - E
     - tap assignment
   * - ``tap_lane``
     - 3
     - out
     - clk_core
     - E
     - lane of the assignment
   * - ``tap_valid``
     - 1
     - out
     - clk_core
     - E
     - assignment offered
   * - ``tap_ready``
     - 1
     - in
     - clk_core
     - E
     - controller takes the assignment
   * - ``ring_in_data``
     - 8
     - in
     - clk_ring
     - N
     - ring byte from the previous node
   * - ``ring_in_frame``
     - 1
     - in
     - clk_ring
     - N
     - ``ring_in_data`` is a packet byte
   * - ``ring_out_data``
     - 8
     - out
     - clk_ring
     - N
     - ring byte to the next node
   * - ``ring_out_frame``
     - 1
     - out
     - clk_ring
     - N
     - ``ring_out_data`` is a packet byte
   * - ``clk_scan``
     - 1
     - in
     -
     - W
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - 1
     - in
     - static
     - W
     - selects ``clk_scan`` at the three clock roots
   * - ``scan_en``
     - 1
     - in
     - clk_scan
     - W
     - shift enable, opens every clock gate
   * - ``scan_in``
     - 18
     - in
     - clk_scan
     - W
     - chain inputs
   * - ``scan_out``
     - 18
     - out
     - clk_scan
     - W
     - chain outputs, driven low until scan insertion

In functional mode ``scan_mode``, ``scan_en`` and ``scan_in`` are held low.

Capture port
------------

Word format
~~~~~~~~~~~

A word holds symbols 64w to 64w+63 of the window, where w is the word number (0 to 127) and symbol j of the word is the j-th oldest.

.. list-table::
   :header-rows: 1

   * - Bits of ``cap_data``
     - Content
   * - ``[2j+1:2j]``, j = 0 to 63
     - decision of symbol j
   * - ``[128+6j+5:128+6j]``, j = 0 to 63
     - slicer error of symbol j, two's complement

Decision codes 0, 1, 2 and 3 stand for the levels -3, -1, +1 and +3. The error lies between -32 and +31.

Handshake
~~~~~~~~~

#. The core raises its internal arm level and waits until the rx domain returns its armed level. Only then does it raise ``cap_req`` with ``cap_lane``.
#. After ``cap_req`` rises, the DSP sends one burst: 128 words for lane ``cap_lane`` on consecutive ``clk_rx`` cycles, with ``cap_valid`` high on exactly those cycles. The delay from ``cap_req`` to the first word is free.
#. The rx domain writes word w into row w of the capture macros. Once row 127 is written it raises its done level, and the core then lowers ``cap_req``. ``cap_req`` falls within 60 ``clk_core`` cycles after word 127, a gap or the fall of ``rst_rx_n``.
#. ``cap_valid`` stays low after the burst until the next rise of ``cap_req``.

Failed capture
~~~~~~~~~~~~~~

The window must hold 128 consecutive words. If ``cap_valid`` is low in any cycle between word 0 and word 127, the rx domain stores nothing more and raises its fail level. The core then lowers ``cap_req``, adds one to ``CAPTURE_FAILS``, sets ``EVENTS.capture_fail`` and requests the same window again. A window with a gap is never correlated.

A capture is also abandoned when the core sees the rx domain enter reset while ``cap_req`` is high. It is counted in the same way and requested again once the rx domain is out of reset. An rx reset before ``cap_req`` rises only delays the request and is not counted. The window is requested again within 4,000 ``clk_core`` cycles after the rx domain is out of reset.

Ending a burst
~~~~~~~~~~~~~~

When ``cap_req`` falls before the burst is complete, the DSP must end the burst within 16 ``clk_rx`` cycles (19.3 ns) of the fall at the block's ``cap_req`` pin. To make sure that no word of an old burst is taken as part of a new window, ``cap_req`` stays low for at least 64 ``clk_core`` cycles (56.9 ns) every time it falls, and for 64 cycles after the core reset ends.

Words that arrive while the rx domain is not armed, or after row 127 is written, are ignored. After its own reset the rx domain arms only on a rise of the core's arm level, so an arm level that stayed high through an rx reset cannot resume an abandoned capture.

Tap assignment port
-------------------

``tap_assign`` is ``{enable[3:0], lag3[10:0], lag2[10:0], lag1[10:0], lag0[10:0]}``, where lagN is the start lag of group N and enable bit N says that group N is placed. Group N covers lags lagN to lagN+7.

One assignment is sent at the end of every run, whether or not it changed. ``tap_valid`` rises with ``tap_assign`` and ``tap_lane`` and holds them unchanged until the rising ``clk_core`` edge at which ``tap_ready`` is also high. That edge transfers the assignment and ``tap_valid`` falls at it. ``tap_ready`` may be high before ``tap_valid``, and may change in any cycle. ``tap_ready`` is used without a pin register, so that a transfer happens exactly at an edge with both high.

While an assignment waits for ``tap_ready``, the next run captures and correlates as usual, but its detection waits until the pending assignment has been taken. A run's evaluation therefore never overwrites or drops an assignment.

Ring
----

Packets
~~~~~~~

A packet is exactly seven bytes with ``ring_in_frame`` high. Two packets are separated by at least one cycle with ``ring_in_frame`` low.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - command: 0x01 enumerate, 0x02 write, 0x03 read
   * - 1
     - node number
   * - 2
     - register address in bits 4:0, bit 5 zero; the answering node sets bit 7 (acknowledge) or bit 6 (error)
   * - 3 to 6
     - data, least significant byte first

Every byte, with its frame bit, leaves the node exactly 12 ``clk_ring`` cycles after it arrived: a byte sampled at ``ring_in_data`` at edge t is driven on ``ring_out_data`` from edge t+12. Data with ``ring_in_frame`` low is not forwarded, and ``ring_out_data`` is 0 while ``ring_out_frame`` is low. The node changes only the bytes listed below, and only in a packet that it acts on.

The node acts only on a complete packet: a frame whose start it saw, seven bytes long. A shorter or longer frame passes unchanged and has no effect. Other command codes pass unchanged.

Enumerate
~~~~~~~~~

An enumerate packet gives the node the number N in byte 1, and leaves with N+1 (modulo 256) in byte 1. After a ring reset the node has no number: it forwards every packet other than enumerate unchanged until it is enumerated again, so a reset node never answers for another. A node that already has a number takes the new one.

Read and write
~~~~~~~~~~~~~~

A node matches a read or write packet when it has been enumerated and byte 1 equals its number.

- Read. The node requests the register when the address byte arrives, and replaces data bytes 3 to 6 with the register value. It sets the acknowledge bit when the value came back from the core before the address byte leaves, and the error bit otherwise. With the error bit set, the data bytes pass unchanged.
- Write. The write is posted. It takes effect within 6 ``clk_ring`` cycles after its last byte is sampled. Once the complete packet has arrived, the node hands the address and data to the core. The acknowledge bit means that the node matched, the core domain was out of reset and the bridge took the write. The data bytes pass unchanged.
- A packet gets the error bit, and no access is made, when the register address is 24 or above (or bit 5 is set), when the node has not yet seen the core domain out of reset, or when the bridge is still busy with the previous access. A read of ``BANK_DATA`` during a run also gets the error bit.

No packet ever returns a value fetched for an earlier packet. To avoid busy errors, the address bytes of two packets to the same node must be at least 16 ``clk_ring`` cycles apart, which leaves nine idle cycles between seven-byte packets. Packets to other nodes need only the one idle cycle. A packet whose address byte arrives 12 ``clk_ring`` cycles plus 4 ``clk_core`` cycles or more after the core domain leaves reset is answered as usual.

Registers
---------

All registers are 32 bits wide and live in the core domain. Bits not listed read 0 and ignore writes. A write to a read-only register is acknowledged and has no effect. An event in the same cycle as a write of 1 to its ``EVENTS`` bit leaves the bit set.

The result registers (``FLOOR_SUM_LO``, ``FLOOR_SUM_HI``, ``PEAK_COUNT`` and the peak list) change together when the run's assignment is offered, in the cycle in which ``RUN_COUNT`` counts, and the group state changes at the store at the end of allocation, just before the offer. Every read returns the values of one evaluation, but two reads can see two evaluations if an offer falls between them. Software that needs one evaluation reads while ``STATUS`` shows phase 0 or 1, or reads ``RUN_COUNT`` before and after its other reads and repeats them if it changed. With the packet spacing of section Read and write, equal counts mean that every read in between returned the evaluation that the count numbers.

The configuration registers (``LANE_ENABLE``, ``WINDOWS``, ``FLOOR_MULTIPLE`` and ``HYSTERESIS``) may be written at any time. The sequencer copies them when a run starts, so a write during a run takes effect from the next run.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``ID``
     - RO
     - 0x50520001
     - block identifier
   * - 1
     - ``CAPABILITY``
     - RO
     - see fields
     - [3:0] lag columns (6 to 8); [7:4] lanes, 8; [11:8] groups, 4; [23:12] lags, 2048
   * - 2
     - ``CONTROL``
     - RW
     - 0
     - [0] ``run_enable``: runs go round the enabled lanes while set. Clearing it stops the sequencer at the end of the current run, after its assignment is offered. [15:8] ``group_clear``, new in release 1.1: writing 1 to bit 8+L requests a clear of lane L's groups (section Group clear), and writing 0 has no effect. These bits are write-only and read 0.
   * - 3
     - ``LANE_ENABLE``
     - RW
     - 0
     - [7:0] one bit per lane
   * - 4
     - ``WINDOWS``
     - RW
     - 0
     - [7:0] windows per run, minus one (1 to 256 windows)
   * - 5
     - ``FLOOR_MULTIPLE``
     - RW
     - 0x40
     - [7:0] M, unsigned 4.4
   * - 6
     - ``HYSTERESIS``
     - RW
     - 0x218
     - [7:0] margin, unsigned 4.4; [11:8] count of consecutive evaluations, 0 acts as 1
   * - 7
     - ``STATUS``
     - RO
     - 0
     - [0] run active; [1] assignment pending; [4:2] lane of the current or last run; [7:5] phase (0 idle, 1 capture, 2 correlate, 3 detect, 4 allocate, 5 wait for ``tap_ready``, shown only while an assignment is pending); [16:8] windows of the current run added into the banks so far, 0 while the sequencer is idle; [17] rx domain out of reset, falling within 4 ``clk_rx`` cycles plus 5 ``clk_core`` cycles after ``rst_rx_n`` falls and rising within 5 ``clk_rx`` cycles plus 5 ``clk_core`` cycles after the rx domain leaves reset; [25:18] group clear pending, bit 18+L for lane L, new in release 1.1
   * - 8
     - ``RUN_COUNT``
     - RO
     - 0
     - runs completed, counted when the assignment is offered
   * - 9
     - ``CAPTURE_FAILS``
     - RO
     - 0
     - captures abandoned for a gap in ``cap_valid`` or an rx reset
   * - 10
     - ``EVENTS``
     - RW1C
     - 0
     - [0] a lag accumulator saturated; [1] a capture failed
   * - 11
     - ``FLOOR_SUM_LO``
     - RO
     - 0
     - S[31:0] of the last evaluation
   * - 12
     - ``FLOOR_SUM_HI``
     - RO
     - 0
     - [9:0] S[41:32]
   * - 13
     - ``PEAK_COUNT``
     - RO
     - 0
     - [4:0] peaks kept in the last evaluation (0 to 16); [10:8] its lane
   * - 14
     - ``PEAK_SELECT``
     - RW
     - 0
     - [3:0] entry of the peak list shown in ``PEAK_LAG`` and ``PEAK_MAG``
   * - 15
     - ``PEAK_LAG``
     - RO
     - 0
     - [10:0] lag of the selected entry, 0 beyond ``PEAK_COUNT``
   * - 16
     - ``PEAK_MAG``
     - RO
     - 0
     - magnitude of the selected entry, 0 beyond ``PEAK_COUNT``
   * - 17
     - ``BANK_ADDR``
     - RW
     - 0
     - [10:0] lag read through ``BANK_DATA``
   * - 18
     - ``BANK_DATA``
     - RO
     -
     - signed total of lag ``BANK_ADDR``; read with the error bit during a run
   * - 19
     - ``GROUP_SELECT``
     - RW
     - 0
     - [2:0] lane shown in the three group registers
   * - 20
     - ``GROUP_LAGS_LO``
     - RO
     - 0
     - [10:0] start of group 0; [26:16] start of group 1
   * - 21
     - ``GROUP_LAGS_HI``
     - RO
     - 0
     - [10:0] start of group 2; [26:16] start of group 3
   * - 22
     - ``GROUP_STATE``
     - RO
     - 0
     - [3:0] group enables; [7:4], [11:8], [15:12], [19:16] pending counts of groups 0 to 3
   * - 23
     - ``SCRATCH``
     - RW
     - 0
     - free for software

Function
--------

Correlation
~~~~~~~~~~~

For a window of symbols n = 0 to 8191 with decision level d[n] and error e[n]::

   h[k] = sum over n = k .. 8191 of e[n] * d[n-k],    k = 0 .. 2047

Terms with n-k below 0 do not exist. The core correlates ``C`` lags at a time (``CAPABILITY`` bits 3:0). Pass p covers lags C*p to C*p+C-1, sums each lag over the 128 words in a 22-bit saturating register, and adds the pass totals into the banks. Lags above 2047 are never written. A saturation sets ``EVENTS`` bit 0 and clamps the pass total, which never happens on legal input.

The bank total of lag k after a run of W windows is the sum of h[k] over the W windows, as a signed 32-bit number. The first window of a run overwrites the banks.

Detection
~~~~~~~~~

Let a[k] be the magnitude of the bank total of lag k.

- The floor sum is S = a[64] + a[65] + ... + a[2047].
- Lag k is a local maximum when a[k] > a[k-1] and a[k] >= a[k+1]. Lag 0 is a local maximum when a[0] >= a[1], and lag 2047 when a[2047] > a[2046].
- A local maximum is kept when 31744 * a[k] > M * S, where M is the raw 8-bit ``FLOOR_MULTIPLE``. This is 1984 * a[k] > (M/16) * S.
- The peak list holds the 16 largest kept maxima, in decreasing magnitude from entry 0 (``PEAK_SELECT`` = 0), ties to the lower lag first. Fewer may be found.
- The strength of a placed group is the largest a[k] over its eight lags in this evaluation, taken before any group moves.

Allocation
~~~~~~~~~~

Each lane has four groups, each with an enable, a start lag, a pending start and a pending count. All are cleared by the core reset. A group clear disables the groups of one lane and clears their pending counts (section Group clear). With margin G (raw 8-bit) and count N (0 acts as 1), a candidate of magnitude m beats a group of strength s when 16 * m > G * s.

For each evaluation of a lane, every group starts untouched, and the peaks are taken in list order. For a peak at lag q with magnitude m, the candidate start is c = q - 3, clamped to 0 to 2040.

#. If an enabled group covers q (start <= q <= start + 7), the peak is skipped.
#. The conflicts X are the enabled groups whose start lies less than 16 lags from c.
#. If X is empty and a group is disabled, the lowest-numbered disabled group is placed at c, enabled, its pending count cleared, and marked touched. Next peak.
#. If X is empty, the target T is the weakest untouched enabled group (lowest strength, ties to the lowest number). With no such group, next peak. The candidate must beat T.
#. If X is not empty and any group in X is touched, next peak. Otherwise T is the weakest group of X (ties to the lowest number), and the candidate must beat every group in X.
#. If the candidate does not beat as required, next peak.
#. T is marked touched. If its pending count is above 0 and its pending start equals c, the count rises by one (up to 15). Otherwise the pending start becomes c and the count 1.
#. When the count is N or more, T moves to start c and its count is cleared. Every other group of X is disabled and its count cleared. It is placed again by step 3 once a peak allows it.

After the last peak, every untouched group's pending count is cleared. Enabled groups therefore always start at least 16 lags apart.

Sequencing
~~~~~~~~~~

While ``run_enable`` is set and ``LANE_ENABLE`` is not zero, runs go round the enabled lanes in increasing order, wrapping from lane 7 to lane 0. After the sequencer stops, the round goes on from the lane after the last run's lane. After a core reset it starts at lane 0. A run captures, correlates and accumulates W windows, then detects, allocates and offers the assignment. The window time, from ``cap_req`` falling to its next rise within a run, is at most 34,000 ``clk_core`` cycles at 8 lag columns, and at most 272,000 / C cycles at 6 or 7. The limit holds for windows in which the rx domain stays out of reset. Otherwise the window takes longer by the time that the core waits for the rx domain.

While ``run_enable`` is set and a lane is enabled, the next run's ``cap_req`` rises within 1,500 ``clk_core`` cycles after an offer. A run offers its assignment within 272,000 / C + 9,000 ``clk_core`` cycles after ``cap_req`` falls for its last window, or after the previous assignment is taken if that is later.

Group clear
~~~~~~~~~~~

When a lane retrains, its groups no longer describe its channel, and the hysteresis would keep them for several evaluations. Release 1.1 lets software restart one lane's allocation from no groups, without a core reset and without touching the other lanes.

- Writing 1 to ``CONTROL`` bit 8+L sets the clear request of lane L. Writing 0 leaves the request as it is. Every write of ``CONTROL`` also writes ``run_enable`` from bit 0, so a clear of lane L while runs go on is written as 0x1 | 1 << (8+L).
- A run starts in the cycle in which the sequencer takes its copies of the configuration registers. In the cycle that a run of lane L starts, lane L's request is copied into the run copy and the request falls. A request therefore binds to the first run of its lane that starts after the write, and every window of that run is captured after the write.
- When the allocator loads lane L at the end of that run, the four groups start disabled with pending count 0, as after a core reset. Their start and pending start are loaded as stored, because no rule reads them while the enable and the count are 0. The evaluation then places groups from this run's peak list by the rules of section Allocation, and the assignment offered at the end of the run carries them. A group that it does not place stays disabled with its old start, which still shows in ``tap_assign`` and the ``GROUP_LAGS`` registers.
- ``STATUS`` bit 18+L reads 1 from the write until the store of the evaluation that applied the clear. That store is the edge at which the group registers change, and the run copy falls at it. The bit is lane L's request, or the run copy while ``STATUS`` bits 4:2 show lane L.

The table gives the outcome wherever a clear meets another event. Phases are those of ``STATUS`` bits 7:5.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write in the cycle that a run of lane L starts
     - The run copy takes the request as it was before the write. The write sets the request again, so it waits for lane L's next run. When a request was already held, both runs start from cleared groups.
   * - write during lane L's own run, in capture, correlate, wait for ``tap_ready``, detect or allocate (phases 1, 2, 5, 3 and 4)
     - The request is held and lane L's next run applies it. The run in progress evaluates with its groups and hysteresis as they were, because its run copy was taken at its start. When that run applies an earlier clear, the new request keeps the ``STATUS`` bit at 1 after its store.
   * - write while an assignment of lane L waits at the port for ``tap_ready``
     - The assignment offered is not changed. The next run of lane L that starts after the write applies the clear. With lane L alone enabled, that run has already started, so the clear is applied one run later.
   * - clear of lane K during a run of lane L
     - The run of lane L is not affected. Lane K's next run applies the clear, in this round of the lanes or the next.
   * - clear of a lane that is not set in ``LANE_ENABLE``
     - The request stays pending, with its ``STATUS`` bit at 1, until the lane is enabled and runs. Writes of ``LANE_ENABLE`` do not drop it.
   * - ``run_enable`` cleared, by the same write or a later one
     - Requests are held. A run in progress ends as usual and applies its run copy. The lane's next run after ``run_enable`` is set again applies the request. A write that sets ``run_enable`` and a request together while the sequencer is idle applies the request in the first run, when that run is of the requested lane.
   * - all eight lanes at once (``CONTROL`` = 0xFF01)
     - ``STATUS`` bits [25:18] read 0xFF. Each lane's clear is applied by its own next run: the lane running at the write waits for its next run, and each bit falls at the store of its lane's cleared evaluation.
   * - read-modify-write of ``CONTROL``
     - Bits [15:8] read 0, so a value read and written back (to change ``run_enable``, say) never requests a clear again, even when a clear pending at the read was applied before the write. Only bits set by the writer request a clear. Pending clears are read in ``STATUS``.
   * - polling ``STATUS`` and the group registers
     - Once a read of ``STATUS`` after the write shows bit 18+L at 0, the cleared evaluation has been stored, and every later read of ``GROUP_LAGS_LO``, ``GROUP_LAGS_HI`` and ``GROUP_STATE`` with ``GROUP_SELECT`` = L shows its groups or those of a later evaluation. While the bit reads 1, those registers show groups from evaluations without the clear. The cleared run's assignment is offered after the bit falls.
   * - core reset during or after the write
     - The core reset drops every request and the run copy, and disables every group. A write that the reset interrupts is dropped, or made and then dropped, with the same result. ``STATUS`` bits [25:18] read 0 after the reset.
   * - ring reset during the write
     - The ring reset does not touch the requests or the run copy. A ``CONTROL`` write that it interrupts is made whole or not at all. Nothing is written if the packet was not complete, or if the core had not seen the bridge request before the ring reset lowered it. Otherwise the core takes the held address and data, which the ring reset does not clear, and makes the write. A write whose packet came back acknowledged was made. When the answer is lost, software reads ``STATUS`` after the node is enumerated again: bit 18+L at 1 shows that the clear was taken when the bit read 0 before the write. Otherwise the bit can show an earlier clear that the current run applies, so software writes the clear again, which at most clears the lane's groups once more. The bit stays at 1 for at least one window time after the write, because a whole run of lane L must start after it.
   * - access in the first cycle after the core reset ends
     - Requests, run copy and ``run_enable`` are 0. A packet whose address byte arrives before the node has seen the core out of reset gets the error bit and requests nothing. The first write that the core takes sets requests like any other. No run starts until ``run_enable`` is set. The lanes have no groups after the reset, so a clear applied by a lane's first run changes only ``STATUS``.
   * - access in the first cycle after the ring reset ends
     - The node has no number and forwards the packet unchanged, so a ``CONTROL`` write has no effect until the node is enumerated again. Requests held before the ring reset remain.
   * - rx reset, or a capture in the first cycle after it ends
     - Requests and the run copy are not touched. The run in progress requests its window again and keeps its run copy.

Bank access
~~~~~~~~~~~

The eight banks are single-port. The accumulator has priority, then the detector. The register bridge reads a bank only when no run is active, so reads and accumulation never meet.

Resets
------

Each domain has its own reset. The pin may be asserted at any time and is used after a two-flop synchronizer, so the domain's logic is cleared from the third edge of its clock after the pin falls. Every regional clock gate of a domain is forced open while that domain is in reset. The minimum reset length is 64 ns (16 ``clk_ring`` cycles, 53 ``clk_rx`` cycles, 72 ``clk_core`` cycles), with every clock running.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Ports while in reset
     - What the other domains do
   * - ``rst_core_n``
     - every register, the sequencer, the allocator state and the tap output, with the group clear requests and the run copy. The bridge's read data holding register is not reset, and changes only when a new access loads it.
     - ``cap_req``, ``cap_lane``, ``tap_valid``, ``tap_lane`` and ``tap_assign`` low. ``tap_ready`` is ignored.
     - rx sees arm fall and returns to idle. The ring answers every read and write with the error bit until it has seen the core out of reset. A ring access already answered keeps its answer.
   * - ``rst_rx_n``
     - the input register, the word counter, the capture state
     - ``cap_data`` and ``cap_valid`` are ignored
     - the core abandons a capture in progress, counts it as failed, waits until rx is out of reset, and requests the window again
   * - ``rst_ring_n``
     - the delay line, the node number, the bridge's ring side
     - ``ring_out_frame`` and ``ring_out_data`` low. Input bytes are dropped.
     - the core finishes a write it has taken and returns its acknowledge level to idle. The ring side's address and write data registers are not reset, so the core never takes cleared data.

A bridge access in flight when the core domain enters reset is dropped. The ring answers it with the error bit if it was not yet answered, and after its reset the core takes no access until it has seen the request low.

After the ring reset ends, ``ring_out_frame`` stays low until ``ring_in_frame`` has been seen low, so the end of a packet that was passing at the reset is not forwarded.

A domain leaves reset at the third rising edge of its clock after its reset pin rises, and its ports take transfers from that edge on. A ring packet whose first byte arrives before then is dropped whole. A ring packet whose first byte arrives at that edge is taken, because the frame low at the edge before counts as seen. A ring packet whose address byte arrives before the node has seen the core out of reset gets the error bit.
