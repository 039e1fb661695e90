medora-prp integration notes
============================

``medora_prp`` is one hard block, placed once for every octal SerDes macro, 64 times on the chip. Its die is 257.96 x 130.14 um (core 255.80 x 127.98 um in a 1.08 um margin), with the long edge south against the SerDes, and the outline is fixed at RTL freeze. The views that the chip takes, and the make target and run that build them, are listed in the README (section Hand-off views). The port protocols are in the interface specification (medora-prp interface), and the clocking and floorplan in the specification.

Figures below name the run that measured them. Figures of the layout come from run r11, release 1.0's run of record at the fixed outline (commit fbd80fb, built from a clean checkout and signed off), unless they name run r22. Release 1.2 is laid out anew with the same pin order, outline, floorplan and macro sites, and its placement, clock tree, scan order and views differ (section Releases 1.1 and 1.2). Its run of record is r22 (commit 1f851a2, signed off), and section Releases 1.1 and 1.2 gives the figures of r22 that the chip will need.

Pin order
---------

The pins are placed by the floorplan script from the pin order file of the flow (``flow/pin_order.cfg``). A group is anchored either to a macro, when it spreads over 0.8 of the distance from that macro's centre to the nearest other anchor on the edge, or to a fraction of the edge, when it is packed at a 0.48 um pitch around that point, or to a range of fractions, when it is spread evenly over it. The script finds each anchoring macro by query, so the positions follow the floorplan.

Every pin is 0.024 x 0.6 um, on M5 on the north and south edges and on M4 on the east and west edges. Positions are pin centres in microns from the south-west corner of the die, as placed on run r11. The final database and the LEF view of that run give the same positions.

South edge (M5), west to east. The 512 data pins lie under the capture macro that stores them, in ascending bit order, so each input register bit lies between its pin and its macro.

.. list-table::
   :header-rows: 1

   * - Anchor in the pin order file
     - Pins
     - x as placed on run r11
     - Pitch (um)
   * - capture macro E0
     - ``cap_data[128]`` to ``[191]``
     - 14.7 to 31.0
     - 0.24 to 0.29 (16.3 um over 64 pins)
   * - capture macro E1
     - ``cap_data[192]`` to ``[255]``
     - 35.1 to 51.4
     - as above
   * - capture macro D0
     - ``cap_data[0]`` to ``[63]``
     - 78.7 to 95.0
     - as above
   * - capture macro E2
     - ``cap_data[256]`` to ``[319]``
     - 99.0 to 115.3
     - as above
   * - 0.500 of the edge
     - ``cap_req``, ``cap_lane[0]`` to ``[2]``, ``cap_valid``, ``clk_rx``, ``rst_rx_n``
     - 127.5 to 130.4 (``clk_rx`` at 129.9)
     - 0.48
   * - capture macro E3
     - ``cap_data[320]`` to ``[383]``
     - 142.6 to 158.9
     - 0.24 to 0.29
   * - capture macro D1
     - ``cap_data[64]`` to ``[127]``
     - 163.0 to 179.3
     - as above
   * - capture macro E4
     - ``cap_data[384]`` to ``[447]``
     - 206.6 to 222.9
     - as above
   * - capture macro E5
     - ``cap_data[448]`` to ``[511]``
     - 227.0 to 243.2
     - as above

The other edges:

.. list-table::
   :header-rows: 1

   * - Edge and layer
     - Anchor
     - Pins, in order
     - Position as placed on run r11
     - Pitch (um)
   * - north, M5
     - 0.012
     - ``clk_core``, ``rst_core_n``
     - x 2.84 and 3.32
     - 0.48
   * - north, M5
     - 0.160
     - ``ring_in_frame``, ``ring_in_data[0]`` to ``[7]``, ``clk_ring``, ``rst_ring_n``, ``ring_out_data[0]`` to ``[7]``, ``ring_out_frame``, west to east
     - x 36.7 to 45.9 (``clk_ring`` at 41.1)
     - 0.48
   * - east, M4
     - 0.780
     - ``tap_ready``, ``tap_valid``, ``tap_lane[0]`` to ``[2]``, ``tap_assign[0]`` to ``[47]``, south to north
     - y 89.1 to 114.0
     - 0.48
   * - west, M4
     - 0.04 to 0.46
     - ``scan_in[16]``, ``scan_out[16]``, then ``scan_in[0]``, ``scan_out[0]`` and so on to ``scan_out[7]``, south to north
     - y 5.2 to 59.9
     - 3.22
   * - west, M4
     - 0.500
     - ``scan_mode``, ``scan_en``, ``clk_scan``, south to north
     - y 64.6 to 65.5
     - 0.48
   * - west, M4
     - 0.54 to 0.96
     - ``scan_in[8]``, ``scan_out[8]`` and so on to ``scan_out[15]``, then ``scan_in[17]``, ``scan_out[17]``, south to north
     - y 70.3 to 125.0
     - 3.22

The supply pins are the block's vertical M9 straps (section Supply). The abstract obstructs M1 to M9 over the whole block, so the chip routes nothing over it.

Clocks and resets
-----------------

Each functional clock enters through a root mux beside its pin (``u_core_clock_mux``, ``u_rx_clock_mux``, ``u_ring_clock_mux``, each an AO22 cell). ``scan_mode`` selects ``clk_scan`` at all three muxes. clk_core then runs on a trunk on M6 and M7 to a distribution point at the core centre and on to four H taps. The structure, the gate sites and their arrivals are in the clock trunk plan (medora-prp clock trunk plan).

.. list-table::
   :header-rows: 1

   * - Pin
     - Entry
     - First cells inside
   * - ``clk_core``
     - north edge, west end
     - root mux, two trunk repeaters, the distribution buffer at the centre
   * - ``clk_rx``
     - south edge, centre
     - root mux, the distribution buffer of the three g_capture gates, and the rx free-branch root
   * - ``clk_ring``
     - north edge, above the ring node
     - root mux, g_ring and the ring free-branch root
   * - ``clk_scan``
     - west edge, middle
     - one BUFx12 at the pin, then one branch to each root mux
   * - ``rst_core_n``, ``rst_rx_n``, ``rst_ring_n``
     - beside their clock pins
     - the first flop of the domain's reset synchronizer

Port budgets count from the mean clock arrival at the block's registers, not from the clock pin. The Liberty views give each clock's insertion from its pin as the earliest and the latest arrival at its sinks (``min_clock_tree_path`` and ``max_clock_tree_path``), so that the chip's clock balancing can align the block's registers with their neighbours'. The figures below are those of the SS Liberty view of run r11, with the 5% derate. Skew is that of the clock script on run r11's final database (late against early, with common-path credit only).

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, earliest to latest, rising edge (ps)
     - Skew (ps)
     - Run
   * - clk_core
     - 219.2 to 308.4
     - 72.3
     - r11
   * - clk_rx
     - 129.3 to 186.6
     - 52.1
     - r11
   * - clk_ring
     - 118.0 to 148.2
     - not limited
     - r11
   * - clk_scan, shift mode
     - 245.3 to 339.8
     - not limited
     - r11

The specification limits the insertion of clk_core and clk_rx to 350 ps and their skew to 80 ps. On run r11's final database the clock script reads 312.9 ps of insertion and 72.3 ps of skew on clk_core, and 191.1 ps and 52.1 ps on clk_rx. The clk_core gate outputs spread over 23.9 ps, within the specification's 25 ps, and no clock pin sees more than 33.8 ps of slew against its 60 ps, so the script passes. The views take the clock pins with an ideal edge, without the BUFx4 driving cell of the constraints, so their latest arrival lies 4.5 ps below the clock script's (308.4 against 312.9 ps on clk_core). The clock trunk plan gives the structure and its budget.

The chip must give ``clk_scan`` a 100 MHz clock during scan shift, and hold it low in functional mode, because the functional constraints take it as constant 0. In shift mode the three functional clock pins are ignored, and the constraints take them as constant 0. The clk_scan branches to the rx and ring muxes carry BUFx4 chains that hold their clock back until each domain's mean sink arrival matches the core's. The insertion of clk_scan is the ``clk_scan`` entry of the Liberty views and of the table above.

Each reset is asserted asynchronously at the pin and synchronized inside by two flops, so it may be asserted at any time and in any order with the others. A domain's logic is cleared from the third edge of its clock after the pin falls. Release is synchronous: the domain leaves reset at the third rising edge of its clock after the pin rises, and its ports take transfers from that edge on. The minimum reset length is 64 ns with every clock running (16 clk_ring, 53 clk_rx and 72 clk_core cycles). At power-up the chip holds all three resets until every clock runs, and then for 64 ns more. The reset pins carry no timing relation to any clock. The block bounds the wire from each pin to its synchronizer by one period of the domain.

Port timing and loads
---------------------

Inputs are driven by BUFx4 (RVT) and outputs load 10 fF, or 20 fF on the ring. Minimum delays are 0 ps on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``cap_data``, ``cap_valid``
     - clk_rx
     - input 542 ps
   * - ``cap_req``, ``cap_lane``
     - clk_core
     - output 356 ps
   * - ``tap_assign``, ``tap_lane``, ``tap_valid``
     - clk_core
     - output 356 ps
   * - ``tap_ready``
     - clk_core
     - input 356 ps
   * - ``ring_in_data``, ``ring_in_frame``
     - clk_ring
     - input 2.0 ns
   * - ``ring_out_data``, ``ring_out_frame``
     - clk_ring
     - output 2.0 ns
   * - ``scan_in`` and every functional input, shift mode
     - clk_scan
     - input 3.0 ns
   * - ``scan_out`` and every functional output, shift mode
     - clk_scan
     - output 3.0 ns
   * - ``scan_mode``
     - static
     -

Every port has its own register beside the pin, clocked within 30 ps of its clock's mean arrival. Two inputs are also used before a register (next section).

The Liberty views are written for this block's own timing at each corner, with its 5% derate. A setup or hold arc counts from the clock's edge at the block's clock pin, with the capture clock's insertion, and leaves the clock uncertainty to the chip. A clock-to-output arc counts from the same edge, with the launch clock's insertion. The chip must therefore not derate the ``medora_prp`` cell again (``set_timing_derate`` of 1.0 on its library cell). The arcs of clk_scan come from the shift-mode timing with ``scan_en`` left free, and the other arcs from the functional timing. ``scan_mode`` has no arc, because it is static in both modes. Each output's clock-to-output table is its latest arrival. The earliest arrival is lower by the derate and the spread of the tree (70 ps lower for ``tap_valid`` at SS on run r11's database, 71 ps on the falling edge), so chip-level hold at the receivers of the block's outputs needs that much margin beyond the view. The block meets its own 0 ps minimum output delay, counted from the mean clock arrival.

Inputs used before a register
-----------------------------

Two inputs are used before a register, because their protocols need it. Neither budget has margin for chip wire beyond its stated delay, counted from the mean clock arrival.

- ``tap_ready`` has no pin register. It feeds the next state of the tap output registers directly, so that a transfer happens exactly at an edge with both ``tap_valid`` and ``tap_ready`` high. It must come from a register on clk_core of the lane adaptation controller, with no combinational path from ``tap_valid`` or ``tap_assign``, and arrive within 356 ps of the mean clock arrival. Of the 888.8 ps period, the budget and 27 ps of uncertainty leave about 500 ps for the path from the pin to the tap output registers, setup included.
- ``cap_valid`` also opens g_capture, which sees the clock before its local tree, so its setup arc below (303.3 ps at SS on run r11) carries the path from the pin to the gate's enable. It must come from a register on clk_rx of the DSP and arrive within 542 ps of the mean clock arrival.

Against the clock at the pin, the SS Liberty view of run r11 gives these arcs (rise and fall of the data).

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Setup (ps)
     - Hold (ps)
   * - ``tap_ready``
     - clk_core
     - 0.8, 21.6
     - 96.0, 63.0
   * - ``cap_valid``
     - clk_rx
     - 291.6, 303.3
     - -22.7, -9.3

The hold arc of ``tap_ready`` is positive because the clock reaches the tap output registers later than the data from the pin does. A controller register clocked near the block's mean clk_core arrival meets it with its own clock-to-output.

DSP
---

The DSP must:

- drive ``cap_data`` and ``cap_valid`` from registers on clk_rx, within the input budget,
- synchronize ``cap_req`` into clk_rx, and sample ``cap_lane`` once the synchronized ``cap_req`` is high (it is stable while ``cap_req`` is high),
- after each rise of ``cap_req``, send one burst of 128 words for lane ``cap_lane`` on consecutive clk_rx cycles, with ``cap_valid`` high on exactly those cycles (the delay to the first word is free),
- keep ``cap_valid`` low outside the burst until the next rise of ``cap_req``,
- end a burst within 16 clk_rx cycles (19.3 ns) of a fall of ``cap_req`` at the block's pin.

``cap_req`` stays low for at least 64 clk_core cycles (56.9 ns) after every fall. A burst with a gap is discarded and requested again, and ``CAPTURE_FAILS`` counts it.

Lane adaptation controller
--------------------------

``tap_ready`` must meet the timing of the previous section. The controller takes ``tap_assign`` and ``tap_lane`` at the edge with both ``tap_valid`` and ``tap_ready`` high.

Ring
----

``ring_in_*`` come from the previous node's output registers and ``ring_out_*`` go to the next node's input registers, each within 2.0 ns. Ring hops span distant blocks, so the chip buffers each hop to keep the block's output load at 20 fF and the hop inside its budget. Every node adds 12 clk_ring cycles to the ring latency. Packets to one node need their address bytes at least 16 cycles apart (interface specification, section Read and write).

Scan
----

The design is full scan, with 18 chains, each inside one clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Ports
     - Flops each, run r11
   * - 0 to 15
     - clk_core
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 443
   * - 16
     - clk_rx
     - ``scan_in[16]``, ``scan_out[16]``
     - 530
   * - 17
     - clk_ring
     - ``scan_in[17]``, ``scan_out[17]``
     - 324

The lengths are those of the scan chain list that run r11 wrote with its clock tree (7,942 flops in all), the same as on run r09. A load of the longest chain takes 530 shifts (5.3 us at 100 MHz). The chains are stitched by placement and ordered again once the clock tree is built, by clock region, leaf buffer and position, so no list is kept here. The order is that of the netlist view: chain i starts at ``scan_in[i]``, each scan flop's SI pin is driven from the QN pin of the flop before it, and the last flop drives ``scan_out[i]`` through the scan output gate and the port buffer. The flow also writes the order it stitched, chain by chain from ``scan_in`` to ``scan_out``, as ``scan_chains.txt`` among the reports of the build. The scan flops have only an inverting output, so a chain passes its data inverted or not. On run r11 chains 0 to 15 invert and chains 16 and 17 do not, as its scan shift simulation shows. The test program takes the parity from the netlist in the same way as the order.

Shift mode:

- ``scan_mode`` is high for the whole test and low in functional mode. It selects clk_scan at the root of all three clocks, so every flop shifts on clk_scan.
- ``scan_en`` high opens every clock gate through its test enable and selects the scan input of every flop. The macros take no write while ``scan_en`` is high. They are in no chain, and the block has no memory self-test. They are tested through captures and ``BANK_DATA`` reads.
- ``clk_scan`` runs at 100 MHz. The three functional clocks may be held low, as they are in the project's scan shift simulation, which shifts every chain with ``scan_mode`` and ``scan_en`` high and the reset pins high.
- In functional mode ``scan_mode``, ``scan_en`` and ``scan_in`` are held low, and ``scan_out`` then stays low.
- Every scan pin, ``clk_scan`` included, has a BUFx4 (RVT) at the pin, so the tester sees one buffer input or output at each.

Releases 1.1 and 1.2
--------------------

Release 1.1 added the lane group clear by functional ECO 1 on release 1.0's routed database (ECO plan, medora-prp functional ECO 1). Ports, pins, pin order, outline, placement of every cell of release 1.0 and the clock tree stayed as they were, and its views came from the ECO's database. Its nine new flops joined chain 11 after ``u_csr.run_enable``, which then held 452 flops and passed its data uninverted.

Release 1.2 is release 1.0's RTL with the group clear and its own mends applied as patches, laid out anew from synthesis with release 1.0's pin order, outline, floorplan and macro sites. The chip takes every view of release 1.2 anew, because placement, the clock tree and its insertion, the scan order and the port timing all change.

Registers. ``CONTROL`` bits [15:8] are ``group_clear``, write-only and read 0, and ``STATUS`` bits [25:18] show each lane's clear as pending (interface specification, section Group clear). No register index is added, so the block keeps its 24 registers. Software written for release 1.0 that writes 1 to ``CONTROL`` bits [15:8], which release 1.0 ignored, now requests clears, so drivers must write those bits as 0 unless they mean a clear. Since release 1.2 the result registers change when the assignment is offered, together with ``RUN_COUNT``, and ``STATUS`` shows phase 5 only while an assignment is pending (interface specification, section Registers).

Scan. Release 1.2 adds 738 flops for the copy of the results and the nine of the group clear. On run r22 its tree stage stitched 16 core chains of 489 or 490 flops (even chains 489, odd 490), the rx chain at 530 and the ring chain at 324, 8,686 flops in all, so the longest chain is still chain 16 (530). By r22's scan shift simulation the even core chains pass their data inverted and the odd core chains, the rx chain and the ring chain pass it uninverted. The order and parity come from the netlist view of r22's database, as for release 1.0.

Timing. On run r22, by sign-off: setup +14.2 ps in functional mode at SS and +6.205 ns in shift mode; hold +13.0 ps at FF in both modes (+37.1 ps in functional and +24.8 ps in shift mode at SS). The clock arrives at the registers of clk_core between 230.7 and 328.0 ps at SS (derated) and at those of clk_rx between 143.7 and 210.1 ps (the project's clock check), against 312.9 and 191.1 ps at most on r11, so the chip's balance of the block's clock pins changes with release 1.2. Release 1.2's port arcs at each corner are those of its Liberty views, built from r22's database; the tables of port timing above give release 1.0's, from r11.

Supply
------

The block has one supply, VDD and VSS, at 0.63 V at SS (0.70 V at TT, 0.77 V at FF). Its grid runs up to M9, and its supply pins are its vertical M9 straps, 1.6 um wide, with VDD and VSS in turn every 2.778 um. M8 and M9 carry only the block's supply, so the chip routes nothing over the block on those layers. The chip's bumps land on the M9 straps.

The block's IR analysis feeds the grid at these bump sites:

- Bump rows stand 50 um apart, as many as fit at least 10 um inside the die, and are centred on it.
- Along a row the sites stand 25 um apart, as many as fit at least 10 um inside the die, centred on it, VDD and VSS in turn from the west. Each rail therefore has its bumps on a 50 um square grid, and the VSS grid lies 25 um east of the VDD grid.
- Each bump reaches every M9 strap of its net whose centre line lies within 5 um of the site, over 10 um of that strap (a 10 um square landing).
- On the fixed die (257.96 x 130.14 um) the rows are at y = 15.07, 65.07 and 115.07, the VDD sites at x = 16.48, 66.48, 116.48, 166.48 and 216.48, and the VSS sites at x = 41.48, 91.48, 141.48, 191.48 and 241.48, 15 bumps for each rail.

The chip must place every instance with these sites on its bump array and connect each bump as stated. An instance mirrored about the y axis has its VDD and VSS sites exchanged, so the chip's bump assignment must follow.

The static drop limit of the specification, 3% of 0.63 V (18.9 mV) per rail at SS, is the block's whole share, counted from the bumps. The drops of the levels add, so the chip may add between a bump and the block's M9 strap at most what the block leaves of that share.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop at SS
     - Left for the chip
     - Run
   * - VDD
     - 2.43% (15.3 mV)
     - 0.57% (3.6 mV)
     - r11
   * - VSS
     - 2.31% (14.6 mV)
     - 0.69% (4.3 mV)
     - r11

The drop in the bumps and the package is outside this share and belongs to the chip's own budget. Sign-off adds the specification's macro powers (1.2 mW for each 256x32 bank and 2.0 mW for each two-clock macro) to the macros' own Liberty power, so the block's figure is pessimistic. On the workload, run r11 draws 105.4 mW at SS by sign-off's power check, about 167 mA per rail or 11 mA per bump, and 76.7 mW of that is macro power, the two counted together.

Not checked at block level
--------------------------

These fall to the chip:

- The DSP's own synchronizer of ``cap_req`` into clk_rx, and every other synchronizer outside the block. The block's crossing check covers only its own synchronizers.
- Flat timing of the block with its neighbours. Hold inside a block can read 4 to 6 ps worse in flat timing, so the block keeps 10 ps of hold in both modes. Release 1.2 (run r22) has +13.0 ps at FF in both modes on sign-off's timing, after the hold ECO on the routed database. Releases 1.0 (run r11: +9.5 ps in functional mode at FF, +3.7 ps in shift mode at SS, on the crossing from ``u_csr.core_ready`` into ``u_bridge_acknowledge_sync``) and 1.1 (run r17: +8.8 and +3.6 ps) did not keep it, so flat timing of that path can read below zero in their instances. The chip's clock skew to the block's clock pins, and the balancing of clk_scan across instances, also fall to the chip.
- The wire, buffering and timing of each ring hop between distant blocks, and of the tap port to the lane adaptation controller.
- Antenna rules on nets that cross the block's edge. The abstract carries no antenna figures, so the chip's router cannot see the block's side of a pin.
- The drop in the bumps and the package, and the bump assignment of mirrored instances.
- Resets: each asserted for at least 64 ns with every clock running.
- Scan: the chip's test access to the 18 chains of every instance, and the test program, including chain parity.
