Shift-mode hold buffers and the scan chain order
================================================

On run r08 the shift-mode hold repair of the clock-tree stage added 7,955 hold buffers, about one for every scan flop and 11% of the placed cells, while the functional repair after it added 8. We traced every hold buffer of r08's clock-tree database to the pins that it delays, and took r08's placed database through the clock-tree stage again, stopped just before the shift-mode repair, to read the slack before repair in the same probe session. That session gives the same figures as r08's log (mean early arrival 254.3 ps, worst slack -177.6 ps, 2,377 endpoints), and the repair repeated on it inserts the same 7,955 buffers.

.. code-block:: text

   Shift mode mean early arrival 254.3 ps
   worst slack min -177.6
   [INFO RSZ-0046] Found 2377 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7955 hold buffers.

.. list-table:: Run r08, shift-mode hold before repair (probe session, both corners) and the 7,963 hold buffers of its clock-tree database (both repairs) on each kind of path
   :header-rows: 1

   * - Paths
     - Endpoints below 10 ps
     - Worst slack (ps)
     - Hold buffers
   * - ``cap_data`` to the capture input register (D)
     - 512
     - -177.6
     - 4,273
   * - macro write data, address and enables
     - 902
     - -32.4
     - 2,176
   * - scan chain links, QN to SI
     - 876
     - -42.6
     - 1,116
   * - ``scan_in`` to the first flop of a chain
     - 18
     - -158.5
     - 118
   * - ``ring_in_*``, ``cap_valid`` and ``tap_ready`` to D
     - 11
     - -139.8
     - 57
   * - flop to D (crossings, gated regions)
     - 58
     - -42.0
     - 49
   * - ahead of other logic
     -
     -
     - 173

Chain links
-----------

The chains are stitched by location after global placement, before the clock tree exists, so neighbours in a strip often sit under different leaf buffers or different regions (a gate or a free-branch root). Then the common clock path ends at the distribution buffer or an H tap, and the 5% derate applies to all of the rest. Of the 876 links below the margin, 704 joined two regions and 172 two leaves of one region. No link between two flops of one leaf was below the margin. The worst link, from a g_detect copy to the north-east free branch:

.. code-block:: text

   Startpoint: u_detector.group_strength[58]$_SDFFE_PP0P_
   Endpoint: u_csr.selected_floor_q[7]$_DFFE_PP_
   Corner: fast
   241.9 ^ u_detector.group_strength[58]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   270.4 v u_csr.selected_floor_q[7]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
   316.6 ^ u_csr.selected_floor_q[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   -17.7   clock reconvergence pessimism
   -42.6   slack (VIOLATED)

``flow/scripts/scan_reorder.tcl`` runs in the clock-tree stage after the tree, its balancing and the shift clock chains, just before the shift-mode repair. It traces the chains as stitched and walks each domain's clock tree down from its root mux. A leaf buffer's flops follow one another, nearest first. In its first version, branches followed from the latest clock to the earliest, so that a link between two branches gained from the skew, and the leaf buffers of one parent, whose clocks lie within a few picoseconds, followed nearest first. Each domain's list is cut back into its chains at their stitched lengths, so domains and balance are kept, and a chain that would end on a synchronizer's first stage or on a flop taking an asynchronous input ends on its last other flop, as in the stitching. The scan output gates move beside the new last flops, the scan chain list is written again, and every chain is traced once more from its port to its own gate.

.. code-block:: text

   [INFO FLW-0934] Scan chain 0: core, 443 flops, links within a leaf 415 (was 245), within a region 25 (was 85), across regions 2 (was 112).
   [INFO FLW-0934] Scan chain 16: rx, 530 flops, links within a leaf 480 (was 230), within a region 46 (was 291), across regions 3 (was 8).
   [INFO FLW-0934] Scan chain 17: ring, 324 flops, links within a leaf 307 (was 105), within a region 15 (was 184), across regions 1 (was 34).

Before and after
----------------

Both columns start from the same placed database at the fixed outline (stage key cc296c568ce33726, the content of commit d837ce8, 63,400 cells, 9,000 um2, 42.94%). The clock-tree stage ran with 4 threads, at commit d837ce8 before and 2fccb93 after. Hold buffers are sorted by the pins that they delay, and utilization is ``scripts/utilization.py`` (cells and macros over the core, without taps).

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - Before
     - After
   * - shift-mode endpoints below 10 ps, worst slack
     - 2,342, -186.4 ps
     - 1,462, -186.4 ps
   * - shift-mode hold buffers
     - 8,166
     - 7,062
   * - functional hold buffers
     - 8
     - 7
   * - on chain links
     - 1,131
     - 21
   * - from ``scan_in`` to the first flop
     - 105
     - 46
   * - from ``cap_data`` to the capture input register
     - 4,528
     - 4,528
   * - on macro pins
     - 2,130
     - 2,192
   * - other
     - 280
     - 282
   * - chain links within a leaf, within a region, across regions
     - 4,241, 2,163, 1,520
     - 7,361, 526, 37
   * - scan wire, flop to flop and port to first flop (Manhattan)
     - 18,885 um and 697 um
     - 22,929 um and 2,920 um
   * - standard cells, cell area
     - 72,627, 9,881 um2
     - 71,523, 9,800 um2
   * - utilization
     - 45.63%
     - 45.38%

The order saves 1,104 buffers. The macro pin count moves by a few dozen from run to run with the repair's order. Ordering the sibling leaves strictly by arrival (commit d70009d) gave 14 buffers on chain links and 7,017 in the shift-mode repair, but 26,256 um of scan wire. The longest link is now 214 um and 34 links exceed 50 um, against 81 um and 12 before.

Global route
------------

We took the new order through global route with 4 threads. The database before the change is that of the same placed and clock-tree stages (global-route stage key 12e8e1d593f9714a, built with 8 threads).

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - Before
     - After
   * - overflow, usage
     - 0, 21.87%
     - 0, 22.22%
   * - wirelength
     - 679,048 um
     - 687,482 um
   * - buffers for slew and long wires, setup buffers
     - 199 in 106 nets, 126
     - 229 in 123 nets, 159
   * - hold buffers, endpoints below 10 ps
     - 278, 261
     - 47, 32
   * - setup WNS after repair (30 ps margin)
     - +18.1 ps
     - -15.7 ps (2 endpoints)
   * - standard cells, cell area, utilization
     - 73,234, 9,958 um2, 45.86%
     - 71,960, 9,872 um2, 45.60%

The 8,434 um of extra wire matches the longer scan wiring measured at the clock-tree stage (Manhattan): 4,044 um more between flops and 4,491 um more between the ports and the chain ends, which now lie anywhere in their domain rather than at the west edge. The setup miss lies in the detector (``u_detector.insert_above_q[0]``). Its cells sit where they did before, but the global router gives the 42 um net from ``place6723`` to ``_119105_`` 30.9 fF against 8.6 fF, which adds 120 ps at ``_119105_``. Scan nets longer than 20 um that reach into the area around it (x 105 to 150, y 100 to 117 um) span 3,012 um after the change against 1,686 um before, but we did not prove that they caused the detour.

Short tour by position
----------------------

The first order traded wire for hold: it put leaves in order of arrival, so the chains jumped across their domain, and a chain's ends lay anywhere in it. The second version keeps the grouping by region and leaf but orders both by position. For each domain the script builds one open tour from the first chain's ``scan_in`` pin:

- Regions (a gate or a free-branch root) are visited once each. The gap between two regions is that between their nearest leaf centroids, and the region order is a nearest-neighbour tour on these gaps followed by 2-opt.
- Within a region the leaves, and within a leaf the flops, follow a nearest-neighbour tour with 2-opt, from the last flop placed towards the entry leaf of the next region (or the next leaf).
- A link over 40 um costs five times its excess length in the tour, so that the tour takes a longer path before it takes a long link.
- The tour is cut into the stitched chain lengths. Each piece goes to the chain of its domain whose ``scan_in`` and ``scan_out`` pins lie nearest its two ends (greedy, cheapest pair first). The rules of the first version stay: domains, equal lengths, no chain ending on a synchronizer's first stage or an asynchronous-input flop, the re-trace and the scan chain list.

.. code-block:: text

   [INFO FLW-0934] Scan chain 0: core, 443 flops, links within a leaf 406 (was 245), within a region 33 (was 85), across regions 3 (was 112), longest link 22.2 um.
   [INFO FLW-0934] Scan chain 16: rx, 530 flops, links within a leaf 480 (was 230), within a region 46 (was 291), across regions 3 (was 8), longest link 106.8 um.
   [INFO FLW-0937] Scan wire between flops 18344 um, between ports and chain ends 5036 um, longest link 106.8 um, 4 links over 50 um.

All three columns start from the same placed database (stage key cc296c568ce33726). The clock-tree stage ran with 4 threads at commits d837ce8 (before), 2fccb93 (first order) and 17d27fa (tour), and global route with 8, 4 and 3 threads. The stage keys are 587aec16b1ed3a88, 45902ca2ba8e2e53 and 572655f0dd24c3e7 for the clock tree, and 12e8e1d593f9714a, b30fc55ab6804a0e and 9e6e5ed592ec8d68 for global route. Hold buffers are sorted by the pins that they delay, and scan wire is Manhattan between cell origins and port pins.

.. list-table:: Clock-tree stage
   :header-rows: 1

   * -
     - Before
     - First order
     - Tour
   * - shift-mode endpoints below 10 ps
     - 2,342
     - 1,462
     - 1,495
   * - shift-mode hold buffers, functional after
     - 8,166, 8
     - 7,062, 7
     - 7,110, 6
   * - on chain links
     - 1,131
     - 21
     - 46
   * - from ``scan_in`` to the first flop
     - 105
     - 46
     - 55
   * - on ``cap_data``, on macro pins, other
     - 4,528, 2,130, 280
     - 4,528, 2,192, 282
     - 4,528, 2,206, 281
   * - chain links within a leaf, within a region, across regions
     - 4,241, 2,163, 1,520
     - 7,361, 526, 37
     - 7,362, 525, 37
   * - scan wire between flops
     - 18,885 um
     - 22,929 um
     - 18,344 um
   * - longest link, links over 50 um
     - 81.2 um, 12
     - 213.9 um, 34
     - 106.8 um, 4
   * - ``scan_in`` to first flop, last flop to ``scan_out``
     - 697 um, 766 um
     - 2,920 um, 3,021 um
     - 2,341 um, 2,705 um
   * - standard cells, utilization
     - 72,627, 45.63%
     - 71,523, 45.38%
     - 71,570, 45.39%

.. list-table:: Global-route stage
   :header-rows: 1

   * -
     - Before
     - First order
     - Tour
   * - overflow, usage
     - 0, 21.87%
     - 0, 22.22%
     - 0, 22.13%
   * - wirelength (first route)
     - 679,048 um
     - 687,482 um
     - 685,497 um
   * - buffers for slew and long wires, setup buffers
     - 199 in 106 nets, 126
     - 229 in 123 nets, 159
     - 232 in 122 nets, 110
   * - hold buffers, endpoints below 10 ps
     - 278, 261
     - 47, 32
     - 79, 51
   * - setup WNS at the end of the repair (30 ps margin)
     - +18.1 ps
     - -15.7 ps
     - +30.0 ps
   * - setup WNS of the written database
     - -6.1 ps
     - -15.7 ps
     - +14.8 ps
   * - standard cells, cell area, utilization
     - 73,234, 9,958 um2, 45.86%
     - 71,960, 9,872 um2, 45.60%
     - 71,992, 9,871 um2, 45.60%

The tour keeps the region and leaf counts of the first order, and the scan wire between flops is now 541 um below the stitched order. The chain links need 25 hold buffers more than in the first order, because the tour no longer runs each link from a later clock to an earlier one. The ports still cost about 3,600 um over the stitched order, because a piece of one tour through the whole domain cannot start and end at the west edge as a strip did. The longest link is the rx chain's step from the g_capture region to the rx free branch, from the input register row to the control flops beside the macros (``u_capture.write_word[385]`` at (208, 7) to ``u_capture.write_row[3]`` at (138, 44)). The g_capture part of the tour ends 70 um east of the flop it links to, because only the region's last leaf is steered towards the next region, so the choice of a region's exit is still open to improvement. At global route the wirelength is 1,985 um below the first order and 6,449 um above the stitched order, while the Manhattan scan wiring is 5,480 um below the first and 3,042 um above the stitched, so the router's total follows the scan wiring only to within a few thousand microns.

The written databases were timed again in one session each (flow SDC, global-route parasitics), because the stage's incremental route after the repair moves the figures. There the stitched order misses by 6.1 ps at ``u_aligner.g_element[38].select_triple_q`` and the tour meets setup with 14.8 ps to spare (``u_correlator.g_slice[3].u_slice.partial_rows[49]``).

The detector path
-----------------

We compared the path to ``u_detector.insert_above_q[0]`` in the three global-route databases, with the routing guides of each net on it and the guides of every signal net in the window around it (x 105 to 150, y 100 to 117 um).

.. list-table::
   :header-rows: 1

   * -
     - Before
     - First order
     - Tour
   * - slack to ``insert_above_q[0]``
     - +103.3 ps
     - -15.7 ps
     - +35.7 ps
   * - scan nets with guides in the window, their guides
     - 205, 3,091
     - 215, 3,259
     - 210, 3,201
   * - other guides in the window
     - 13,760
     - 13,565
     - 13,690

In the first order the path runs through ``place6723`` to ``_119105_``, a net of 42.8 um between its pins whose guides span 229.7 um, 44 of them on M2. It loads ``place6723`` with 30.9 fF and adds 157.4 ps at ``_119105_``. The same cells are present in the other two databases, but their repairs buffered the detector's compare logic differently, so no net of the same name exists there and the path to the endpoint takes another route through the logic (``_119106_`` to ``_119112_`` before, ``_119052_`` to ``_119077_`` with the tour). Against the stitched order, the scan guides in the window rise by 5.4% with the first order and by 3.6% with the tour, and the other nets' guides fall by 1.4% and 0.5%. The tour carries nearly as much scan wiring there as the first order and meets timing with 35.7 ps to spare, so the miss follows the repair's buffering of the compare logic and the router's detour on one net rather than the amount of scan wiring near it. The scan wiring may still have steered that one detour, which we did not test by routing the first order without its scan nets. The stitched order has a miss of its own of the same kind (-6.1 ps in the aligner on its written database), and the tour has none.

Port paths
----------

The shift-mode repair still adds 4,528 buffers between ``cap_data`` and the capture input register, about 9 for each bit. The probe session gives every port one minimum delay, the mean early arrival at the registers. With both corners loaded that is the fast corner's mean (254.3 ps on r08), and the slow corner takes the same number, while the capture register sees its clock at 441.9 ps there.

.. code-block:: text

   Startpoint: cap_data[122] (input port clocked by clk_scan_probe)
   Corner: slow
   254.3  254.3 v input external delay
    21.0  277.0 v input556/Y (BUFx2_ASAP7_75t_L)
          441.9 ^ u_capture.write_word[122]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          454.6   data required time
         -177.6   slack (VIOLATED)

The shift constraints count each port from its own corner's mean (the reference pin of ``at_mean_arrival``), so sign-off never sees this miss. We repeated the repair on the stage's database just before the shift-mode repair (fixed outline, order of commit d70009d) with other port delays in the probe session. The functional repair then follows as in the stage.

.. list-table::
   :header-rows: 1

   * - Probe session
     - Shift-mode buffers
     - Functional buffers after
     - On ``cap_data``
   * - fast corner's mean at both corners, as the stage
     - 7,017
     - 0
     - 4,528
   * - each corner's own mean, as the shift constraints
     - 5,068
     - 0
     - 2,653
   * - scan ports only
     - 2,390
     - 1,824
     -
   * - no shift-mode repair
     -
     - 4,081
     - 1,803

Functional mode alone needs 4,081 hold buffers, 2,152 of them on macro pins and 1,803 on ``cap_data``, because the capture input register sees clk_rx after the mean arrival that its input delay counts from. Taking each corner's own mean in the probe session would save about 1,950 buffers, and the functional repair adds none back. The ``cap_data`` paths still need about 850 buffers more in shift mode than in functional mode (worst slack -89.4 ps against -38.5 ps), because in shift mode their delay counts from the mean over the registers of all three domains, which the capture register trails by more than it trails the clk_rx mean. Those checks are on D pins that ``scan_en`` deselects, but the kit's scan flop also has a hold check on D without a condition, and a clocked port keeps its hold check in sign-off, so we leave the shift constraints as they are.

Each corner's own mean with the tour
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We repeated the probe-session trial with the tour. Each session reads the same database just before the shift-mode repair, orders the chains with the script of commit 17d27fa, repairs shift-mode hold with 1 thread and writes the result, and a second session reads it with the functional constraints and repairs functional hold. None of these changes is in ``flow/scripts/clock_finish.tcl``.

.. list-table::
   :header-rows: 1

   * - Probe session
     - Shift-mode buffers
     - On ``cap_data``
     - Functional buffers after
   * - fast corner's mean at both corners, as the stage
     - 7,111
     - 4,528
     - 0
   * - each corner's own mean (reference pin of ``at_mean_arrival``)
     - 5,164
     - 2,653
     - 0
   * - generated clock at the reference pin
     - 7,915
     -
     - 0
   * - the shift constraints as written
     - 47
     -
     - 4,137

The reference pin saves 1,947 buffers, as it did with the first order, but it cannot go into the stage as it stands. An input delay with a reference pin can be neither replaced nor removed in the session that set it, and the stage removes its probe delays before it reads the functional constraints, which set the same ports on their own clocks:

.. code-block:: text

   Error: trial.tcl, 64 scan_in[17] already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

A generated clock at the reference register (``u_aligner.g_symbol[3].error_q[2]``) avoids the reference pin, but its latency is the fast corner's at both corners (245.4 ps at the slow corner against 442.3 ps at the capture register), and it adds 75 output port endpoints, so it does worse than the stage. Reading the shift constraints themselves needs 47 buffers in shift mode, because ``scan_en`` at 1 leaves the ``cap_data`` paths to the D pins and the macro write pins unconstrained there (OpenSTA reports the path from ``cap_data[122]`` to ``u_capture.write_word[122]`` as unconstrained). The functional repair then takes 4,137, close to the 4,081 that functional mode needed alone with the first order, so shift mode and functional mode together need about 4,200 hold buffers against 7,116 in the stage. Both ways that use the mean at each corner need the shift-mode repair in a session of its own, which ends without removing its delays.

Checks and what was not run
---------------------------

On the clock-tree database of the first order, the scan shift simulation passes on all 18 chains, the four-state simulation passes, and the floorplan check passes with 16 core chains of 443 flops, one rx chain of 530 and one ring chain of 324. A first version of the script connected each chain's first flop to the old last flop's output. The scan shift simulation ("chains 0 to 17 do not shift their pattern") and the floorplan check ("chain 0 forks or stops after 0 flops") both failed on it.

On the clock-tree database of the tour (commit 17d27fa), the scan shift simulation passes on all 18 chains, the four-state simulation passes, and the floorplan check passes with 16 core chains of 443 flops, one rx chain of 530 and one ring chain of 324 (utilization 46.0% in its own count).

.. code-block:: text

   chain 16 rx     530 flops: scan_out[16] shows scan_in[16] after 530 cycles, 200 cycles compared
   SCAN SHIFT PASS
   FOUR STATE PASS
   FLOORPLAN CHECK PASSED

Detailed routing, the routed-database repair, the clock report and sign-off were not run on either order, so sign-off's shift-mode timing and the slew on the scan wires are not yet known. The tour's setup margin at global route (+14.8 ps on the written database) is one run, and the stitched order's own -6.1 ps shows that this margin moves by about 20 ps with the repair's buffering.
