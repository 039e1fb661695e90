Run r17: functional ECO 1 with the timing step (release 1.1), from a clean checkout
===================================================================================

Run r17 built release 1.0 and functional ECO 1 from a clean clone of commit aaf4218 with an empty build folder, in one command, as a new user would: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``. The ECO stage has the timing step of commit e5850ec (``eco/scripts/eco_timing.py``, step 9 of the ECO plan), which gives start cells on the paths that fail after the repair pass a faster threshold voltage in the same footprint, and the pending list is empty. The picture of the ECO's final database of run r17 (``scripts/layout_picture.py``) came out byte for byte equal to run r15's (`eco_routed.png <../r15_release_1_1/eco_routed.png>`_), since the step changes masters only, not shapes, and is not committed again.

What ran
--------

1. A clean clone of aaf4218 with an empty build folder (a link to a new folder under ``/var/cache``) ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``: 3 h 23 min 56 s, 29.5 GB at most in one process (release 1.0's detailed routing and repair). Release 1.0's stages took 1 h 39 min to GDS and views; sign-off of release 1.0, the ECO stage and views, sign-off of the ECO and the own checks of both took 1 h 45 min more. The ECO stage with its views took 1 h 13 min, the first 27 minutes of it beside release 1.0's sign-off. A CI run (``.ci/run`` with an empty HOME, on a clean clone of the same commit) ran beside the first 25 minutes and passed.
2. ``make eco-checks-faults`` on r17's ECO database afterwards, to see every ECO check fail on its bad input, the timing step's footprint comparison among them. It passed in 3 min 14 s (``eco-checks-faults: every ECO check failed on its bad input``): the wire check (1 net outside the list changed, 1 empty box on ``eco_bad_patch``), the floorplan check's chain balance at one flop, the corner step's verification (new: Short M3 ``_000253_`` and ``_000254_``, its extension taken back), and the footprint comparison (``not a twin: NAND2x1_ASAP7_75t_SL, footprint differs from NAND2x1_ASAP7_75t_R``, while ``NAND2x2_ASAP7_75t_SL`` was taken).

Release 1.0's stages were built from nothing at this commit, so the run starts as a new user would. The commits after aaf4218 change only documents and run records (this record, ``runs/signoff.csv`` written by the run, the trials, the README), so ``make signoff`` at any of them rebuilds the same databases.

The timing step
---------------

From the stage's report (``eco_stage.txt`` among the ECO's reports):

::

    timing step on eco_repair_routed.odb
    before: slow setup -55.9 ps, fast hold 8.8 ps, slow hold 34.5 ps; endpoints under the target of 10 ps at slow: 13, 12 of them failing
    step 1, faster threshold voltage in the same footprint: 12 cells swapped (11 start cells, 1 new cells), 194 trials, 0 refused for hold
      _077275_ (start): INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_SL, for u_allocator.work_pending_count_q[12]$_SDFFE_PN0P_/D (-55.9 to -12.3 ps)
      _095067_ (start): XNOR2x2_ASAP7_75t_R to XNOR2x2_ASAP7_75t_SL, for u_csr.group_clear[2]$_SDFF_PN0_/D (-42.4 to -18.1 ps)
      _089157_ (start): AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_SL, for u_csr.group_clear[2]$_SDFF_PN0_/D (-18.1 to -11.0 ps)
      _077271_ (start): AND3x1_ASAP7_75t_R to AND3x1_ASAP7_75t_SL, for u_allocator.work_pending_count_q[12]$_SDFFE_PN0P_/D (-12.3 to -1.3 ps)
      _089124_ (start): AND2x2_ASAP7_75t_R to AND2x2_ASAP7_75t_SL, for u_csr.group_clear[2]$_SDFF_PN0_/D (-11.0 to 0.7 ps)
      eco1_cell_131 (new): AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_SL, for u_csr.bridge_read_data[20]$_DFFE_PP_/D (-7.3 to 26.6 ps)
      _076079_ (start): OA21x2_ASAP7_75t_R to OA21x2_ASAP7_75t_SL, for u_allocator.work_pending_count_q[12]$_SDFFE_PN0P_/D (-1.3 to 5.8 ps)
      _072278_ (start): OR3x1_ASAP7_75t_R to OR3x1_ASAP7_75t_SL, for u_csr.bridge_read_data[22]$_DFFE_PP_/D (-0.8 to 38.8 ps)
      _089135_ (start): AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_SL, for u_csr.group_clear[2]$_SDFF_PN0_/D (0.7 to 2.4 ps)
      _089122_ (start): NAND2x1_ASAP7_75t_R to NAND2x1_ASAP7_75t_SL, for u_csr.group_clear[2]$_SDFF_PN0_/D (2.4 to 9.1 ps)
      _075384_ (start): NAND3x1_ASAP7_75t_R to NAND3x1_ASAP7_75t_SL, for u_allocator.work_pending_count_q[12]$_SDFFE_PN0P_/D (5.8 to 12.5 ps)
      _089145_ (start): OA21x2_ASAP7_75t_R to OA21x2_ASAP7_75t_SL, for u_csr.group_clear[2]$_SDFF_PN0_/D (9.1 to 15.8 ps)
    after: slow setup 12.5 ps, fast hold 8.8 ps, slow hold 34.5 ps; SLVT cells 4859 to 4871 of 70430; endpoints under the target: 0, 0 of them failing
    steps 2 and 3 (a stronger drive, a tap buffer): not needed, no endpoint fails after step 1
    timing step: 38 s
    eco_repair_routed.odb to eco_timed.odb: wire boxes empty or outside the die 0, nets removed 0, nets with other wires outside the list 0, clock nets routed again 0 ()
    eco_timed.odb to 6_final.odb: wire boxes empty or outside the die 0, nets removed 0, nets with other wires outside the list 0, clock nets routed again 0 ()

The cells sized (``eco_timing_cells.tsv``), each with the endpoint that it was swapped for and that endpoint's slack on the ECO's own timing at SS before the step and after it:

.. list-table::
   :header-rows: 1

   * - Cell
     - Old master
     - New master
     - Endpoint
     - Before (ps)
     - After (ps)
   * - ``_077275_``
     - INVx1_ASAP7_75t_R
     - INVx1_ASAP7_75t_SL
     - ``u_allocator.work_pending_count_q[12]$_SDFFE_PN0P_/D``
     - -55.9
     - 12.5
   * - ``_095067_``
     - XNOR2x2_ASAP7_75t_R
     - XNOR2x2_ASAP7_75t_SL
     - ``u_csr.group_clear[2]$_SDFF_PN0_/D``
     - -42.4
     - 15.8
   * - ``_089157_``
     - AO21x1_ASAP7_75t_R
     - AO21x1_ASAP7_75t_SL
     - ``u_csr.group_clear[2]$_SDFF_PN0_/D``
     - -42.4
     - 15.8
   * - ``_077271_``
     - AND3x1_ASAP7_75t_R
     - AND3x1_ASAP7_75t_SL
     - ``u_allocator.work_pending_count_q[12]$_SDFFE_PN0P_/D``
     - -55.9
     - 12.5
   * - ``_089124_``
     - AND2x2_ASAP7_75t_R
     - AND2x2_ASAP7_75t_SL
     - ``u_csr.group_clear[2]$_SDFF_PN0_/D``
     - -42.4
     - 15.8
   * - ``eco1_cell_131`` (new)
     - AO21x1_ASAP7_75t_R
     - AO21x1_ASAP7_75t_SL
     - ``u_csr.bridge_read_data[20]$_DFFE_PP_/D``
     - -7.3
     - 26.6
   * - ``_076079_``
     - OA21x2_ASAP7_75t_R
     - OA21x2_ASAP7_75t_SL
     - ``u_allocator.work_pending_count_q[12]$_SDFFE_PN0P_/D``
     - -55.9
     - 12.5
   * - ``_072278_``
     - OR3x1_ASAP7_75t_R
     - OR3x1_ASAP7_75t_SL
     - ``u_csr.bridge_read_data[22]$_DFFE_PP_/D``
     - -0.8
     - 38.8
   * - ``_089135_``
     - AO21x1_ASAP7_75t_R
     - AO21x1_ASAP7_75t_SL
     - ``u_csr.group_clear[2]$_SDFF_PN0_/D``
     - -42.4
     - 15.8
   * - ``_089122_``
     - NAND2x1_ASAP7_75t_R
     - NAND2x1_ASAP7_75t_SL
     - ``u_csr.group_clear[2]$_SDFF_PN0_/D``
     - -42.4
     - 15.8
   * - ``_075384_``
     - NAND3x1_ASAP7_75t_R
     - NAND3x1_ASAP7_75t_SL
     - ``u_allocator.work_pending_count_q[12]$_SDFFE_PN0P_/D``
     - -55.9
     - 12.5
   * - ``_089145_``
     - OA21x2_ASAP7_75t_R
     - OA21x2_ASAP7_75t_SL
     - ``u_csr.group_clear[2]$_SDFF_PN0_/D``
     - -42.4
     - 15.8

The worst path before the step, on the ECO's own timing at SS (``eco_timing_paths.txt.before``), from the launching register's output (fanout, capacitance in fF, slew, delay and arrival in ps):

::

         7    9.9  104.0  111.0  392.8 v u_allocator.candidate_q[7]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
         2    4.6   38.4   82.3  475.1 v _076051_/Y (XOR2x2_ASAP7_75t_R)
         1    3.3   36.4   51.0  526.0 v _076055_/Y (OR4x1_ASAP7_75t_SL)
         1    5.8   54.9   59.7  585.8 v _076056_/Y (OR4x1_ASAP7_75t_SL)
         3    2.8   31.3   48.5  634.3 v _076064_/Y (OR3x1_ASAP7_75t_SL)
         1    0.6   13.6   42.2  676.5 v _076079_/Y (OA21x2_ASAP7_75t_R)
         1    0.6   13.6   26.2  702.8 v _076080_/Y (OR3x1_ASAP7_75t_SL)
         1    1.0   12.4   17.7  720.5 v _076083_/Y (AND3x1_ASAP7_75t_SL)
         3    2.9   22.4   30.8  751.3 v _076084_/Y (MAJx2_ASAP7_75t_SL)
         2    2.7   44.5   30.5  781.9 ^ _076085_/Y (INVx1_ASAP7_75t_R)
         1    0.5   30.6   22.9  804.7 v _077101_/Y (OAI22x1_ASAP7_75t_R)
         2    1.1   18.2   33.3  838.1 v _077102_/Y (AO221x1_ASAP7_75t_SL)
         4    4.0   23.8   27.6  865.7 v _077103_/Y (AND2x2_ASAP7_75t_SL)
         1    0.7   13.9   30.6  896.3 v _077271_/Y (AND3x1_ASAP7_75t_R)
         6   15.5   71.6   42.3  938.6 v _077274_/Y (OA21x2_ASAP7_75t_SL)
         3   10.9  173.8  108.7 1047.3 ^ _077275_/Y (INVx1_ASAP7_75t_R)
         1    7.3  149.4  101.7 1149.0 v eco1_cell_66/Y (AOI211x1_ASAP7_75t_SL)
                   150.0    5.5 1154.5 v u_allocator.work_pending_count_q[12]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                                 -55.9   slack (VIOLATED)

and after it (``eco_timing_paths.txt.after``), now from ``candidate_q[6]``:

::

         3    3.5   55.3   78.9  360.0 ^ u_allocator.candidate_q[6]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
        15   20.0  132.5   75.0  435.0 ^ place8424/Y (BUFx2_ASAP7_75t_L)
         2    1.3   20.3   76.7  511.7 v _075666_/Y (XOR2x2_ASAP7_75t_R)
         1    0.8   17.7   34.6  546.4 v _075669_/Y (OR4x1_ASAP7_75t_SL)
         6   11.7  101.9   62.0  608.3 v _075670_/Y (OR3x1_ASAP7_75t_SL)
         1    0.6   16.4   71.2  679.6 v _075686_/Y (OA21x2_ASAP7_75t_R)
         1    0.6   17.6   47.1  726.7 v _075687_/Y (OR3x1_ASAP7_75t_R)
         1    1.2   17.2   29.8  756.5 v _075690_/Y (AND3x1_ASAP7_75t_R)
         4    3.4   24.4   35.2  791.7 v _075693_/Y (MAJx2_ASAP7_75t_SL)
         2    1.1   18.2   32.6  824.3 v _077102_/Y (AO221x1_ASAP7_75t_SL)
         4    4.0   24.0   27.7  852.0 v _077103_/Y (AND2x2_ASAP7_75t_SL)
         1    0.7   12.8   19.7  871.7 v _077271_/Y (AND3x1_ASAP7_75t_SL)
         6   15.6   71.8   42.2  913.9 v _077274_/Y (OA21x2_ASAP7_75t_SL)
         3   10.9  128.0   75.4  989.3 ^ _077275_/Y (INVx1_ASAP7_75t_SL)
         1    7.3  140.1   92.0 1081.2 v eco1_cell_66/Y (AOI211x1_ASAP7_75t_SL)
                   140.8    5.5 1086.7 v u_allocator.work_pending_count_q[12]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                                  12.5   slack (MET)

``_077275_``, the INVx1 that loads the new gate ``eco1_cell_66``, now drives it at 128 ps of slew instead of 174 ps, and its delay falls from 108.7 to 75.4 ps, that of ``eco1_cell_66`` from 101.7 to 92.0 ps. On the request fall into ``group_clear``, the start lane's adder (``_095067_``, an XNOR2x2) and five gates of the decode before it became SLVT cells. ``eco1_cell_131`` is a new cell of the patch, which the step may swap too; sign-off counts it among the cells added, not the resized.

Sign-off
--------

The last lines of the run:

::

    SIGNOFF PASS medora_prp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS medora_prp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.0 reads SIGNOFF PASS with run r11's figures, and its own checks pass (clk_core 312.9 ps of insertion). Release 1.1 reads SIGNOFF PASS with every check passing: lock, design, bench, coverage, mutants (93.3%, control 90%), gatesim, equiv, rtl, structure, crossings, frozen, goals, placement, size, macros, grid, routing, DRC, LVS, parasitics, corners, clocks, electrical, slack, power, IR, sdc, constrained and exceptions. Its setup is +12.5 ps at SS in func (``candidate_q[6]`` to ``work_pending_count_q[12]``, then ``next_lane_q[1]`` to ``group_clear[2]`` at +15.8 ps and release 1.0's own ``read_base_q[1]`` to ``g_element[60].select_single_q`` at +16.0 ps), the ECO's own timing to 0.1 ps. The goals read 252 cells added (at most 400), none moved (0) and 11 resized (at most 11), and 65 removed. ``runs/signoff.csv`` changed in two rows of ``medora_prp_eco1``: setup from -0.055881 to +0.012471 ns and power from 105.425 to 105.426 mW.

Own checks of the ECO (``build/eco1/own_checks.log``), all passing: scan shift through 18 chains and 7,951 flops (chain 11 at 452), four-state, SLVT share 6.92%, utilization 45.10%, clock script (clk_core 312.2 ps insertion, clk_rx 191.1 ps), idle ratio 14.24%, floorplan check with the core chains at 443 to 452 flops, and the views' read-back at every corner and mode.

What faster cells cost
----------------------

From sign-off on the ECO's database of run r15 (before the step) and of run r17 (after it), and the own checks on both:

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r17
     - Bar
   * - hold, func at FF
     - +8.8 ps
     - +8.8 ps
     - met
   * - hold, shift at SS
     - +3.6 ps
     - +3.6 ps
     - met
   * - SLVT share (own check)
     - 6.90% (4,859 cells)
     - 6.92% (4,871 cells)
     - at most 32%
   * - idle ratio at TT (own check)
     - 14.24%
     - 14.24%
     - at most 18%
   * - leakage at TT
     - 2.9891 mW
     - 2.9900 mW
     - reported
   * - power at TT
     - 105.425 mW
     - 105.426 mW
     - reported

The twelve SLVT cells add 0.9 uW of leakage at TT. No swap was refused for hold: the fast corner's worst hold slack never fell below +8.8 ps, its value before the step.

What is left
------------

- Setup margin: +12.5 ps on the ECO's database, against +16.0 ps on release 1.0's. The step aims at +10 ps on the ECO's own timing, which read the same as sign-off here (to 0.1 ps before and after), but that agreement was only shown on this database.
- The step reads func mode at the slow and fast corners only. Shift-mode hold is left to sign-off, which reads +3.6 ps at SS as before the step.
- A stronger drive at the same origin and a tap buffer, the plan's next means, are not built, because the swaps closed every endpoint. Any endpoint that the swaps could not close would be named in the stage's report and left failing to sign-off.
- The greedy choice looks at one endpoint's worst path at a time; it found a solution of 11 start cells here, not necessarily the fewest.
- Trial e17 ran the stage with the step's scripts before a change that only reordered its report lines; r17 ran the committed scripts and repeated e17's figures.
- Run r16, the first clean run of the step, was stopped during release 1.0's sign-off, because its commit still listed the slack row.
- As on run r15: the router's own check reads six corner markers on ECO nets where both nets' metal already runs side by side, and about 50 end-of-line keep-out markers on ECO nets, which sign-off's routing check and deck do not find; sign-off's DRC runs on 73 of the die's 364 windows, as it draws them.
