Project checks seen to fail
===========================

Every check that the project writes was run once on a bad input and failed. The bad inputs were temporary copies under ``build/`` and are not kept, except where a row says so.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``flow/scripts/ci_checks.tcl``
     - tap output delays removed from the functional constraints
     - 52 output ports missing set_output_delay
   * - ``flow/scripts/ci_checks.tcl``
     - ``get_ports rst_core`` in place of ``rst_core_n``
     - 'get_ports rst_core' matches nothing, and the unconstrained endpoint it leaves
   * - ``flow/scripts/ci_checks.tcl``
     - capture macro E0 moved onto E1
     - overlaps u_capture_e1.u_macro, overlaps row
   * - ``flow/scripts/ci_checks.tcl``
     - capture macro D1 shifted by 12 nm
     - 210 pins off their tracks
   * - ``flow/scripts/ci_checks.tcl``
     - VDD pin of bank 3 disconnected
     - supply pin .../VDD is on no net
   * - ``scripts/check_floorplan.py``
     - run r08's final database, routed at the outline used before RTL freeze (core 248.02 x 124.20 um)
     - core is 248.022 x 124.200 um, not the fixed 255.8 x 127.98 um; die is 250.200 x 126.360 um, not the fixed 257.96 x 130.14 um
   * - ``scripts/check_floorplan.py``
     - pin order file with ``tap_ready`` on the north edge
     - tap_ready is on the east edge, where the pin order file puts it north
   * - ``scripts/check_floorplan.py``
     - the 8-column placement at 48.8% utilization (run r01)
     - utilization outside its band
   * - ``flow/scripts/scan_reorder.tcl``, its trace of the chains after stitching
     - a copy that connects each chain's first flop to the old last flop's output, on the clock-tree stage's database before the shift-mode repair
     - [ERROR FLW-0931] Scan chain 0 has no flop behind its scan_in port.
   * - ``scripts/scan_shift_sim.py`` and ``scripts/check_floorplan.py``
     - the clock-tree database stitched by that copy
     - chains 0 to 17 do not shift their pattern; chain 0 forks or stops after 0 flops
   * - ``scripts/layout_picture.py``
     - missing file, random bytes, a DEF, a synthesized database without a die
     - exit code 2 with the reason
   * - top-level testbench
     - expected ``ID`` changed to 0x50520002
     - register 0 reads 0x50520001, expected 0x50520002
   * - top-level testbench
     - RTL copies with: forwarding latency 11, ``tap_ready`` registered, R1 valid bits removed, capture gate on the registered valid only, a drain of 10 cycles, the node number kept through a ring reset, the frame-low rule removed, the bridge busy rule removed, rx reset not abandoning the capture, failures not counted, the arm drop removed, the pending count broken
     - each was caught by at least one run (registers, r4, r1, workload, r3, ring_reset, rx_reset)
   * - datapath unit tests
     - R1 valid forced high, the 7-column shift forced to multiples of 8, lags above 2047 written, a correction slot dropped, the first-word load ignored, the gate from one valid source only, extra words accepted, a gap ignored, clamp and overflow faults, a reset removed, the align gate window one edge short
     - each failed its unit bench
   * - capture unit test
     - the capture rule before commit 331e4b1 (re-arming at once after an rx reset)
     - ERROR: arm held high through rx reset: armed 1
   * - control unit tests
     - allocator tie order reversed, a delay line of 10 stages, a late answer accepted, a corrupted allocator vector
     - each failed its unit bench
   * - model tests
     - ten faults in copies of the model (wrap on, conflict at 16, beats with >=, local maximum with >, floor from lag 63, tie order reversed, count not cleared, count not increased, no disable, clamp to 2047), one digit changed in a generated case, an extra case file
     - each failed a test

Own sign-off checks
-------------------

``make own-checks-faults`` builds each bad input from the placed database and requires the check to fail. It passed twice.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/scan_shift_sim.py``
     - ``scan_in[0]`` and ``scan_in[1]`` swapped in a netlist copy
     - scan_out[0] shows scan_in[1] inverted after 443 cycles
   * - ``scripts/four_state_sim.py``
     - ``rst_core_n`` tied high in a netlist copy
     - 20 outputs unknown
   * - ``scripts/slvt_share.py``
     - 40% of cells swapped to SLVT (``tests/checks/bad_database.py``)
     - 40.00% over 32%
   * - ``scripts/utilization.py``
     - core made 40% wider (same script)
     - 32.63%, outside 40 to 52%
   * - ``scripts/clock_report.tcl``
     - placed database with no tree; a stock tree (``tests/checks/clock_tree_trial.tcl``)
     - cannot judge (exit 2); insertion 874.6 ps, skew 211.9 ps, spread 206.5 ps
   * - ``scripts/idle_ratio.py``
     - idle and workload activity exchanged
     - 1396.67%

Hand-off view read-back
-----------------------

``make views-readback-faults`` makes each damaged view from the views that ``make views`` wrote, and requires ``scripts/check_views.tcl`` to fail on it with the message of that damage. It passed three times, the last time with all five damaged views, on the views of run r08's database (run record Hand-off views on run r08's database), where ``make views-readback`` passes at every corner and mode.

.. list-table::
   :header-rows: 1

   * - Damaged view
     - What it printed
   * - abstract with ``tap_ready`` moved from the east edge on M4 to the south edge on M5
     - tap_ready is on M5 in the abstract, on M4 placed; tap_ready is on the south edge in the abstract, east placed; tap_ready lies 149.6 um from its place in the abstract (exit 1)
   * - SS Liberty without the pin ``cap_valid``
     - cap_valid is missing from the Liberty cell; cap_valid has no timing arc (exit 1)
   * - SS Liberty with the hold arcs of ``tap_ready`` turned into setup arcs
     - tap_ready/clk_core/hold_rising/rise_constraint is missing from the Liberty view (exit 1)
   * - SS Liberty read as the FF view, as a view from a session with both corners loaded would be
     - 2240 of 2240 functional arcs apart, worst 209.80 ps (clk_core max_clock_tree_path 382.31 ps in the view, 280.80 ps at FF) (exit 1)
   * - SS Liberty cut after 100,000 bytes
     - cannot read 'timing_type :' (exit 2)

Checks of functional ECO 1 and release 1.2
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``eco/scripts/eco_netlist.py``, the check of every register against the ECO netlist after the patch
     - the patch with functional matching on one set of patterns, before a second set confirmed each match
     - 2 registers differ from the ECO netlist after the patch: work_pending_count_q[13] and [14]
   * - ``eco/scripts/eco_route.py``, the wire check of the ECO stage
     - a copy of trial e10's final database with the wire of one held net taken off (``make eco-checks-faults``)
     - eco_repaired.odb to eco_bad_wire.odb: 1 nets outside the list changed their wires: ['_000000_']
   * - ``eco/scripts/eco_route.py``, the wire check's search for empty or misplaced wire boxes
     - the same copy made from run r13's ECO database, with a new net ``eco_bad_patch`` whose one patch (RECT) has no size and lies at the origin, as the splice made them before 017ee1e (``make eco-checks-faults``); trial e10's spliced database, read by the same search, had 6,325 such boxes
     - eco_bad_wire.odb: 1 wire boxes empty or outside the die, on nets ['eco_bad_patch']
   * - ``scripts/check_floorplan.py``, chain balance
     - trial e10's ECO database at release 1.0's bar of one flop (``make eco-checks-faults``)
     - chains of domain core are not balanced within 1: [443, ..., 452, ...]
   * - ``eco/scripts/eco_corner.py``, the corner step's verification in a session of its own
     - a copy of run r14's cornered database in which the ECO net ``_000253_`` gets an extension of a later round laid over the held wire of ``_023016_`` on M3 (``eco/scripts/bad_corner.py``, ``make eco-checks-faults``); again on run r15's, after 31c708f stopped end-of-line keep-out markers from taking extensions back
     - r14: 2 markers not on the round's start, 1 extensions beside them taken back (_000253_); new: Min Area M3 _000253_, Short M3 _000253_ and _023016_ at 192.3480 71.3470. r15: 1 markers not on the round's start (and 3 end-of-line keep-out, not judged), 1 extensions beside them taken back (_000253_); new: Short M3 _000253_ and _023016_ at 192.3480 71.0460
   * - ``eco/scripts/eco_timing.py``, the timing step's footprint comparison of a cell and its threshold-voltage twin
     - a copy of the kit's SL cell views in which pin A's first rectangle of ``NAND2x1_ASAP7_75t_SL`` is moved right by 36 nm (``eco/scripts/bad_footprint.py``, ``make eco-checks-faults``), read beside the kit's R views; the kit's own ``NAND2x2_ASAP7_75t_SL`` in the same copy is the control, and must still be taken. Run by hand on trial e17's build folder with the commands of that make target, then by ``make eco-checks-faults`` on run r17's ECO database
     - twins of NAND2x2_ASAP7_75t_R: ['NAND2x2_ASAP7_75t_SL']; twins of NAND2x1_ASAP7_75t_R: []; not a twin: NAND2x1_ASAP7_75t_SL, footprint differs from NAND2x1_ASAP7_75t_R (exit 1)
   * - bench run ``result_reads`` (release 1.2's bench patch)
     - release 1.2's RTL without its result copy: ``prp_csr.sv`` of commit d7a7e1d, where the result registers read the detector's working results, in a scratch copy built with sign-off's bench command line
     - result reads run 1: RUN_COUNT reads 1 before and after, but FLOOR_SUM_LO between them, 4128 core cycles ahead of the offer, is 0x0000f0af where evaluation 1 has 0x00350027 (and 76 more BENCH FAIL lines of the run)
   * - bench run ``status_phase`` (release 1.2's bench patch)
     - release 1.2's RTL with ``prp_sequencer.sv`` of commit d7a7e1d, where the detection wait shows phase 5 with no assignment pending
     - status phase run 1: STATUS 0x000201b5 with the transfer 8 core cycles after its address byte shows phase 5 and no assignment pending, expected phase 3
   * - sign-off's faults check with ``tests/faults``
     - the two patches, each undoing one mend, run by ``signoff run --only faults`` at commit 884f852, where the mends stood in ``rtl/``, and again on the patched copy under ``build/release/src`` at commit 3a9cdd9 (``signoff run signoff/medora_prp_release.toml --only coverage,mutants,faults``)
     - PASS faults 2 of 2 items passed (each patch failed the bench), both times
   * - ``flow/scripts/hold_eco.tcl``, the twin comparison of a cell and a slower flavour
     - built in: every run of the stage compares BUFx2 with BUFx3 (another width and other pin shapes), which must differ, and BUFx2's RVT and LVT flavours, which must not; the stage stops if either answer is wrong. Seen on every run of the stage at b190731 (run r19), which went on past it; the stop itself was not provoked
     - nothing on a correct answer; the message of a wrong one is ``the twin comparison does not tell BUFx2 from BUFx3, or BUFx2 from its LVT twin``
   * - ``tests/flow/test_def_path_ends.py`` (``make test-unit``)
     - a copy of ``flow/scripts/def_path_ends.py`` without the condition that the point before a short last step has no extension of its own, run with the tests in a scratch folder
     - FAIL: test_left_alone, the statement ``( 152760 * 0 ) ( 152757 * 0 )`` lost its last point (FAILED (failures=1))
   * - ``flow/scripts/hold_eco_apply.tcl``, the checks of each listed swap
     - run r21's repaired database with a swap list of one line each, in a scratch work area: a name the database does not hold (brackets written without the list's escapes), and ``place8273 BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L``
     - ``Hold ECO apply: no instance u_capture.write_word[0]$_DFF_P_``; ``Hold ECO apply: BUFx3_ASAP7_75t_L is not a twin of BUFx2_ASAP7_75t_L`` (each stopped the stage)
   * - sign-off goal ``hold_slack_ns`` at least 0.010 (``signoff/medora_prp_release.toml``, the hold margin of the integration notes)
     - run r22's routed-database repair output before the hold ECO (``5_route_repaired.odb``) taken as the final database, by ``signoff run signoff/medora_prp_release.toml -D flow=<scratch area> --only size,bench,slack,goals`` at commit 252016d with the goal added; r22's final database in a run of the same groups beside it
     - ``fail hold_slack_ns: 0.007802 (at least 0.01)`` on the database before the hold ECO; ``0.013016 (at least 0.01)``, pass, on r22's final database. In both runs the goals check also read ERROR for ``die_area_um2``, a figure of a group that was not run
