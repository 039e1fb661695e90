medora-prp integration notes
============================

``medora_prp`` is one hard block, placed once for every octal SerDes macro, 64 times on the chip. Its core outline is about 248 x 124 um (die 250.2 x 126.36 um), with the long edge south against the SerDes, and it is fixed at RTL freeze. The hand-off holds the GDS, the LEF and Liberty abstracts (SS, TT and FF), the netlist, the SPEF, the constraints for the ``func`` and ``shift`` modes, this pin order and the trunk plan with its gate sites and measured arrivals. The port protocols are in the interface specification (medora-prp interface), and the clocking and floorplan in the specification.

Pin order
---------

Pins lie on M5 on the north and south edges and on M4 on the east and west edges. Positions are in microns from the south-west corner of the die (250.2 x 126.36 um, the core plus a 1.08 um margin) and follow the floorplan. The pin script finds each anchoring macro by query and centres the group on it.

South edge, DSP, west to east. The 512 data pins are grouped under the capture macro that stores them, in ascending bit order, so each input register bit lies between its pin and its macro. A group spreads over 0.8 of the distance to the nearest other macro (about 16.3 um, at a pitch of about 0.26 um).

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - x
   * - under E0
     - ``cap_data[191:128]``
     - 13.8 to 30.0
   * - under E1
     - ``cap_data[255:192]``
     - 34.1 to 50.4
   * - under D0
     - ``cap_data[63:0]``
     - 75.8 to 92.1
   * - under E2
     - ``cap_data[319:256]``
     - 96.1 to 112.4
   * - centre, at a 0.48 um pitch
     - ``cap_req``, ``cap_lane[0]``, ``cap_lane[1]``, ``cap_lane[2]``, ``cap_valid``, ``clk_rx``, ``rst_rx_n``
     - 123.7 to 126.5 (``clk_rx`` at 126.1)
   * - under E3
     - ``cap_data[383:320]``
     - 137.8 to 154.1
   * - under D1
     - ``cap_data[127:64]``
     - 158.1 to 174.4
   * - under E4
     - ``cap_data[447:384]``
     - 199.8 to 216.1
   * - under E5
     - ``cap_data[511:448]``
     - 220.2 to 236.4

The other edges, at a 0.48 um pitch except for the scan data pins:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Position
   * - north, west end
     - ``clk_core``, ``rst_core_n``
     - x 2.8 and 3.2
   * - north, above the ring node
     - ``ring_in_frame``, ``ring_in_data[0]`` to ``[7]``, ``clk_ring``, ``rst_ring_n``, ``ring_out_data[0]`` to ``[7]``, ``ring_out_frame``, west to east
     - x 35.5 to 44.6 (``clk_ring`` at 39.8)
   * - east, beside the allocator
     - ``tap_ready``, ``tap_valid``, ``tap_lane[0]`` to ``[2]``, ``tap_assign[0]`` to ``[47]``, south to north
     - y 86.1 to 111.0
   * - west, middle
     - ``scan_mode``, ``scan_en``, ``clk_scan``, south to north
     - y 62.7 to 63.7
   * - west, south half
     - ``scan_in[0]``, ``scan_out[0]`` and so on to ``scan_out[8]``, south to north
     - y 5.1 to 58.1, evenly spread
   * - west, north half
     - ``scan_in[9]``, ``scan_out[9]`` and so on to ``scan_out[17]``, south to north
     - y 68.2 to 121.3, evenly spread

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Entry
     - First cell inside
   * - ``clk_core``
     - north edge, west end
     - root mux, then the trunk on M6 and M7 to the distribution point at the centre
   * - ``clk_rx``
     - south edge, centre
     - root mux, then g_capture and the south band tree
   * - ``clk_ring``
     - north edge, above the ring node
     - root mux, then g_ring and the ring node's tree
   * - ``clk_scan``
     - west edge
     - the three root muxes
   * - ``rst_core_n``, ``rst_rx_n``, ``rst_ring_n``
     - beside their clock pins
     - the first flop of the domain's reset synchronizer

Port budgets count from the mean clock arrival at the block's registers, not from the clock pin. The Liberty abstract carries each clock's insertion delay (clk_core about 310 ps, clk_rx about 210 ps, estimates), so the chip's clock balancing can align the block's registers with their neighbours'.

Each reset is asynchronous at the pin and synchronized inside by two flops, so it may be asserted at any time and in any order with the others. A domain's logic is cleared from the third edge of its clock, and it leaves reset at the third edge after the pin rises. The reset pins are asynchronous to every clock. The minimum length is 64 ns with every clock running. At power-up the chip holds all three resets until every clock runs, and then for 64 ns more.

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
   * - ``scan_en``, ``scan_in``
     - clk_scan
     - input 5.0 ns, shift mode
   * - ``scan_out``
     - clk_scan
     - output 5.0 ns, shift mode
   * - ``scan_mode``
     - static
     -

Every port has its own register beside the pin, clocked within 30 ps of its clock's mean arrival. Two inputs are also used before a register, because their protocols need it. ``cap_valid`` opens g_capture, which sees the clock before its local tree, so about 440 ps remain inside for the path from the pin to the gate's enable. ``tap_ready`` has no pin register and feeds the next state of the tap output registers directly (below). Neither budget has margin for chip wire beyond its stated delay.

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

``tap_ready`` must come from a register on clk_core, with no combinational path from ``tap_valid`` or ``tap_assign``, and arrive within 356 ps of the mean clock arrival. Inside it is used without a pin register, so that a transfer happens exactly at an edge with both ``tap_valid`` and ``tap_ready`` high. Of the 888.8 ps period, the 356 ps budget and 27 ps of uncertainty leave about 500 ps for the path from the pin to the tap output registers, setup included. The controller takes ``tap_assign`` and ``tap_lane`` at that edge.

Ring
----

``ring_in_*`` come from the previous node's output registers and ``ring_out_*`` go to the next node's input registers, each within 2.0 ns. Ring hops span distant blocks, so the chip buffers each hop to keep the block's output load at 20 fF and the hop inside its budget. Every node adds 12 clk_ring cycles to the ring latency. Packets to one node need their address bytes at least 16 cycles apart (interface specification, section Read and write).

Scan
----

- ``scan_mode`` is static. It is high for the whole test and low in functional mode, and selects clk_scan at the root of all three clocks.
- ``scan_en`` high opens every clock gate and selects the scan input of every flop.
- There are 18 chains: ``scan_in[15:0]`` and ``scan_out[15:0]`` for 16 chains on clk_core, index 16 for the clk_rx chain and index 17 for the clk_ring chain. Each chain lies inside one clock domain.
- The flops of a domain are put in chains by clock region, leaf buffer and position once the clock tree is built, so the order of every chain, and which flops each core chain holds, comes from the final netlist. The flow writes it with every build as its scan chain list, each chain from ``scan_in`` to ``scan_out``. A flop shifts through its inverted output (QN), so a chain of odd length gives ``scan_in`` inverted at ``scan_out``.
- The macros take no write while ``scan_en`` is high. They are in no chain, and the block has no memory self-test. They are tested through captures and ``BANK_DATA`` reads.
- In functional mode ``scan_mode``, ``scan_en`` and ``scan_in`` are held low.
- Every scan pin, ``clk_scan`` included, has a BUFx4 (RVT) at the pin, so the tester sees one buffer input or output at each.

Supply
------

The block has one supply, VDD and VSS, at 0.63 V at SS (0.70 V at TT, 0.77 V at FF). Its grid runs up to M9, and its supply pins are its vertical M9 straps, 1.6 um wide, with VDD and VSS in turn every 2.778 um. M8 and M9 carry only the block's supply, so the chip routes nothing over the block on those layers. The chip's bumps land on the M9 straps, and no chip grid lies between a bump and the block.

The block's IR analysis assumes these bumps:

- Bump rows stand 50 um apart, centred on the block, with as many rows as lie at least 10 um inside the outline.
- Along a row the sites stand 25 um apart, centred on the block and at least 10 um inside the outline, VDD and VSS in turn from the west. Each rail therefore has its bumps on a 50 um square grid, and the VSS grid lies 25 um east of the VDD grid.
- Each bump connects to every M9 strap of its net whose centre line lies within 5 um of the site, over 10 um of that strap (a 10 um square landing). Every site lies midway between two straps of its net, 2.78 um away on either side.
- For the present die (250.2 x 126.36 um) the rows are at y = 13.2, 63.2 and 113.2, the VDD sites at x = 12.6, 62.6, 112.6, 162.6 and 212.6, and the VSS sites at x = 37.6, 87.6, 137.6, 187.6 and 237.6. That makes 15 bumps for each rail.

The chip must place every instance with these sites on its bump array and connect each bump as stated. An instance mirrored about the y axis has its VDD and VSS sites exchanged, so the chip's bump assignment must follow. The block's static drop budget, 3% of 0.63 V (18.9 mV) per rail, counts from the bumps and covers the whole drop on the die for this block. The drop in the bumps and the package is the chip's. At SS on the workload the block draws 104.7 mW, about 166 mA per rail or 11 mA per bump. The macros alone take 76.7 mW of that (the kit's macro power and the specification's macro powers together).
