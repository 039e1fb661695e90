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

``flow/scripts/scan_reorder.tcl`` now runs in the clock-tree stage after the tree, its balancing and the shift clock chains, just before the shift-mode repair. It traces the chains as stitched and walks each domain's clock tree down from its root mux. A leaf buffer's flops follow one another, nearest first. Branches follow from the latest clock to the earliest, so that a link between two branches gains from the skew, and the leaf buffers of one parent, whose clocks lie within a few picoseconds, follow nearest first. Each domain's list is cut back into its chains at their stitched lengths, so domains and balance are kept, and a chain that would end on a synchronizer's first stage or on a flop taking an asynchronous input ends on its last other flop, as in the stitching. The scan output gates move beside the new last flops, the scan chain list is written again, and every chain is traced once more from its port to its own gate.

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

Checks and what was not run
---------------------------

On the clock-tree database after the change, the scan shift simulation passes on all 18 chains, the four-state simulation passes, and the floorplan check passes with 16 core chains of 443 flops, one rx chain of 530 and one ring chain of 324. A first version of the script connected each chain's first flop to the old last flop's output. The scan shift simulation ("chains 0 to 17 do not shift their pattern") and the floorplan check ("chain 0 forks or stops after 0 flops") both failed on it.

Detailed routing, the routed-database repair, the clock report and sign-off were not run on the new order, so sign-off's shift-mode timing and the slew on the longer scan wires are not yet known.
