Runs r19 to r21: release 1.2 from its patched copy, with the hold ECO
====================================================================

Run r19 built release 1.2 in its own work area (``build/release/flow``) from the patched copy (``make release-source``) at commits 3a9cdd9 to e1d4cf1, which differ only in the hold ECO stage's and the GDS stage's scripts, and ran the full sign-off at e1d4cf1. It failed (below). Runs r20 and r21 repeat the hold ECO and the stages after it on r19's repaired database, in a copy of the work area (``build/release2/flow``), with the gate balance of commit 6b233a5 (r20) and the two-session stage of commit 737af63 (r21). The stages up to the global route ran in the work area. Detailed routing and the routed-database repair were taken from run r18, whose inputs to those stages are the same (below), and the hold ECO stage (``flow/scripts/hold_eco.tcl``), the final stage, the GDS and the views ran in the work area. Figures of the flow's own timing below are the stage logs'; sign-off's are from ``signoff run signoff/medora_prp_release.toml --record`` on the final database.

Why two stages were taken from r18
----------------------------------

This machine needs about 1 h 43 min for the detailed route and 1 h 45 min for the repair with its re-route, so a layout from nothing to sign-off does not fit a session with time left to sign off. r18 laid out the same RTL with the same flow scripts from a clean clone of a519e25, where the changes stood in ``rtl/``. Its stage keys name ``rtl/``, so ``make release-views`` does not find its stamps. What was compared before its two stages were taken:

- the flow's scripts and ``flow/config.mk``: unchanged from 98093ea, at which r18's repair ran, to 3a9cdd9, which adds the hold ECO stage after the repair;
- the copy's RTL against r18's ``rtl/``: equal file for file; the synthesized netlists differ only in the source paths of their attributes, and the synthesis SDCs in the order of two derate lines;
- ``2_floorplan.odb``, ``3_place.odb`` and ``4_cts.odb`` built in the work area this session: byte for byte equal to r18's;
- ``5_1_grt.odb`` built in the work area: the DEF written from it and every net's guides equal r18's, and ``route.guide`` is byte for byte equal; the database files differ in one internal table.

So the detailed route and the repair would read the same design and guides, with the same scripts and 8 threads. Their databases (``5_2_route.odb``, ``5_3_fillcell.odb``, ``5_route_unrepaired.odb``, and r18's repaired ``5_route.odb`` as ``5_route_repaired.odb``), their logs and reports were copied in, their two stamps were made by hand with the work area's keys, and ``build/release/flow/SEEDED.txt`` says so. ``make signoff`` from a clean checkout builds both stages again; that was not run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Where it ran
     - Figures
   * - synthesis to placement
     - work area, 20:36 to 20:54
     - 69,205 cells after synthesis; 46% utilization
   * - clock tree
     - work area, to 21:10
     - as r18: setup +30.4 ps at SS, hold +10.0 ps; 16 core chains of 489 or 490 flops, rx 530, ring 324
   * - global route
     - work area, to 21:28
     - as r18: overflow 0
   * - detailed route
     - r18
     - 0 violations; before repair setup +5.2 ps at SS, hold +1.9 ps at FF (extracted)
   * - routed-database repair
     - r18 (98093ea)
     - 310 cells added, 890 changed or moved; after its re-route of every signal net setup +2.5 ps at SS, hold +4.6 ps at FF in func, shift probe +8.1 ps at SS and +4.6 ps at FF
   * - hold ECO
     - work area (b190731), 7 min, 2.2 GB
     - 23 cells swapped to a slower flavour; see below
   * - final, GDS, views
     - work area
     - hold ECO to 22:35, final stage to 22:42, GDS again at 23:34 with the path-end alignment (below), views to 23:36; 73,575 cells in the final database (layout picture)

The hold ECO
------------

The repair's re-route of every signal net took fast-corner hold from 13.0 ps (estimated) to 4.6 ps in both modes. An incremental route of 23 hold buffers was tried first on a copy of the repaired database: the router's first pass passed 27 GB at a fifth of the die and was stopped, as the router holds the state of every tile that a net to route crosses and the buffers lay all over the die (``runs/repair_changed_nets/record.rst`` found the same). The stage instead swaps cells on the paths under 13 ps to a slower flavour in the same footprint. In the kit's LEF the three flavours of each of the 212 cells differ only in their implant layers, and the stage compares outline, pins and routing-layer obstructions in the database before it takes a flavour. No cell moves and no wire changes, so the database stays routed as it was.

From the stage's log (``5_5_hold_eco.log``):

.. code-block:: text

   before hold ECO, slow: setup 2.5 ps, hold 35.3 ps
   before hold ECO, fast: setup 323.4 ps, hold 4.6 ps
   before hold ECO, shift mode probe, slow: hold 8.1 ps
   before hold ECO, shift mode probe, fast: hold 4.6 ps
   Hold ECO func: u_capture.write_word[0]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, endpoint u_capture_d0.u_macro/wdata_in[0] 4.6 -> 13.9 ps
   ...
   Hold ECO func round: 23 endpoints below 13 ps, 23 swaps tried, 23 kept
   Hold ECO shift: no swap for endpoint u_allocator.g_product[2].g_segment[2].carry_in$_SDFFE_PP0P_/SI at 8.1 ps, path cells hold11733 (BUFx2_ASAP7_75t_R), test_port_buffer10644 (BUFx4_ASAP7_75t_R), hold11732 (BUFx2_ASAP7_75t_R), hold15756 (BUFx2_ASAP7_75t_R)
   Hold ECO shift: no swap for endpoint u_capture_status_sync.data_out[3]$_DFF_P_/SI at 12.2 ps, path cells u_capture_status_sync.sync_stage1_q[1]$_DFF_P_ (SDFHx1_ASAP7_75t_L), ...
   Hold ECO: 23 cells swapped, 0 shift swaps undone
   after hold ECO, slow: setup 2.5 ps, hold 35.3 ps
   after hold ECO, fast: setup 323.4 ps, hold 12.2 ps
   after hold ECO, shift mode probe, slow: hold 8.1 ps
   after hold ECO, shift mode probe, fast: hold 12.2 ps
   Hold ECO: 404 s, peak memory 2.2 GB

The 23 swaps are 20 scan flops (``SDFHx1``, LVT to RVT), each the start of a path into a macro's write data or enable, a scan input or a detector register, and 3 placement buffers (``BUFx2``, LVT to RVT) on capture write data. Functional setup at SS stayed at +2.5 ps: a swap is kept only where the cell keeps 20 ps of setup slack. Two endpoints stay under 13 ps:

- ``u_capture_status_sync.data_out[3]`` at 12.2 ps (scan input from the synchronizer's first stage). The registers of a synchronizer keep their flavour, since a slower flavour resolves metastability more slowly; the first try of the stage (3a9cdd9) swapped that first stage, and r19's stage was run again at b190731 without it (and with the twin comparison).
- the scan input of ``u_allocator.g_product[2].g_segment[2].carry_in`` at 8.1 ps at SS on the shift probe, from ``scan_in`` through the port's test buffer and three hold buffers, all RVT already. The probe times shift-mode ports from the mean early clock arrival of the fast corner, at both corners (a weakness known since r11); sign-off's shift mode, with its own port budgets, reads +20.1 ps at SS and +12.2 ps at FF in shift mode as its worst, on other paths.

The GDS
-------

The first full sign-off of this database failed its check of the GDS against the database (``lvs``, item ``gds/wires``): 6 wires, vias or pins on M2 missing from the GDS, each 6 nm long. At each a wire of the database ended with a last (or first) step of 3 nm with an extension of 0, in line with a longer step, as in ``( 46740 * ) ( 46737 * 0 )``. They came with the router's patches that the hold ECO lost (below): r21's database, written with its patches, has none. The database gives the longer step its default extension of 9 nm (half the M2 width), so its metal reaches 6 nm past the short step's end, while the GDS stream reads the DEF path as one wire ending at the short step's end with no extension. r11 and r17 had no such ends. The GDS stage now aligns any such end in the final DEF before streaming (``flow/scripts/def_path_ends.py``, commit e1d4cf1): the short step's outer point is dropped, so that the path ends where the database puts the metal. A first version also dropped a short last step whose inner point has an extension of its own (``( 152760 * 0 ) ( 152757 * 0 )``), where the database and the stream agree; sign-off's check then named that place and a start of the same kind (``( 128817 125775 0 ) ( 128820 * )``), which the script did not yet take, and both were mended. With the 6 ends aligned, ``signoff run --only lvs`` passed 7 of 7, and the GDS stage's unit tests (``tests/flow``) hold the forms found here. The views' copy of the GDS is the aligned one.

Sign-off of r19
---------------

``signoff run signoff/medora_prp_release.toml --record -j 10`` at e1d4cf1, from 23:39 (the first full run, started at 22:48 before the GDS mend, was stopped once its ``lvs`` check had failed):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 53 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    6 of 6 items passed, 64 s
   PASS  design       14 of 14 items passed, 174 s
   PASS  grid         7 of 7 items passed, 246 s
   PASS  lvs          7 of 7 items passed, 357 s
   PASS  parasitics   3 of 3 items passed, 410 s
   PASS  electrical   13 of 13 items passed, 411 s
   PASS  slack        36 of 36 items passed, 413 s
   PASS  corners      11 of 11 items passed, 413 s
   PASS  crossings    8 of 8 items passed, 426 s
   PASS  macros       11 of 11 items passed, 1499 s
   PASS  bench        18 of 18 items passed, 2597 s
   PASS  constrained  19 of 19 items passed, 2775 s
   PASS  clocks       16 of 16 items passed, 2775 s
   PASS  exceptions   3 of 3 items passed, 2775 s
   PASS  sdc          23 of 23 items passed, 2776 s
   PASS  coverage     3 of 3 items passed, 2852 s
   PASS  power        5 of 5 items passed, 3303 s
   FAIL  drc          3 of 7 items passed, 3456 s
   FAIL  routing      5 of 19 items passed, 3576 s
   PASS  equiv        6 of 6 items passed, 3641 s
   PASS  ir           2 of 2 items passed, 3672 s
   PASS  mutants      2 of 2 items passed, 3935 s
   PASS  rtl          7 of 7 items passed, 3972 s
   PASS  gatesim      24 of 24 items passed, 5225 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 2839 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL medora_prp_release (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, record

The run's figures went to ``runs/signoff.csv``; that change was not committed, since the file holds the figures of signed-off runs (r17). Its figures: 69,189 cells after synthesis (sign-off's count), cell area 10,259 um2, wire length 548,490 um, power 107.47 mW, setup slack 2.541 ps, hold slack 12.226 ps, window throughput 270,980.

The two failures are the hold ECO's. Sign-off's layout help says that extract_parasitics drops the router's patches from the database in memory, and the stage wrote ``5_route.odb`` from the session in which it had extracted. The patches carry the minimum-area fills and via end caps, so the routed database and its GDS lost them everywhere: 21,342 Min_Area markers on M2 alone, corner spacing on M2 to M7, 18,277 V1 enclosures. The routed-database repair writes its database before it extracts again, and r11 and r17 passed both checks. The stage now runs in two sessions (commit 737af63): the first times and chooses the swaps and writes the list of changed masters, the second sets them on a fresh copy of ``5_route_repaired.odb`` with no extraction.

Own checks of r19
-----------------

``make release-own-checks`` on r19's final database and views: scan shift, four-state, SLVT share (5.29%), utilization (46.78%), floorplan and views read-back pass; two fail.

.. code-block:: text

   clk_core: 29 regional gates, output spread 29.9 ps (g_corr1.u_icg/GCLK to g_alloc.u_icg/GCLK)
   CLOCK FAIL: clk_core gate output spread 29.9 ps is over 25 ps
   idle ratio 20.59% (limit 18%), TT, extracted parasitics .../6_final.spef
   IDLE RATIO FAIL: 20.59% is over 18%

The gate outputs range from 213.7 to 243.6 ps at SS; two gates (``g_corr_root.u_icg_1`` and ``g_alloc.u_icg``) lie 9 ps behind the rest. Release 1.0 had 23.9 ps. The idle ratio: workload 35.58 mW of standard cells (clock 8.89 mW), idle 7.33 mW (clock 3.46 mW). The result copy's 738 flip-flops in ``prp_csr`` load only at the offer, but their clock runs on the free branch of clk_core in idle, and the latest clock arrival of clk_core is at one of them (``u_csr.result_magnitude_q[52]``, 324.0 ps). Release 1.0 had 14.19%. A clock gate on the copy would mend it; that is an RTL change and a new layout, not started.

r20: the gate balance
---------------------

A trial on r19's final database first swapped the 8 earliest gates (``ICGx5``, SLVT to LVT) by hand: the clock check then read a spread of 23.6 ps and skew of 70.7 ps, and the flow's timing setup +2.5 ps (unchanged), hold +10.3 ps at FF in func. The hold ECO stage now does this before its hold rounds (commit 6b233a5). On r19's repaired database:

.. code-block:: text

   Clock gates: 29 clk_core gate outputs, spread 29.9 ps at SS
   Clock gates: g_corr1.u_icg ICGx5_ASAP7_75t_SL -> ICGx5_ASAP7_75t_L, spread 29.9 -> 29.8 ps
   ...
   Clock gates: 15 swaps, spread 20.4 ps at SS (target 22.0 ps)
   Hold ECO func round: 29 endpoints below 13 ps, 27 swaps tried, 27 kept
   after hold ECO, fast: setup 323.4 ps, hold 12.2 ps
   after hold ECO, shift mode probe, slow: hold 8.3 ps
   Hold ECO: functional setup at SS 2.54 ps before, 2.53 ps after

The first try of that stage stopped on its own setup guard, which then allowed no loss at all (2.54 to 2.53 ps); it now allows 0.1 ps for the rounding of arrival sums. On r20's final database the clock check passed: spread 20.4 ps, skew 70.6 ps for clk_core, insertion 323.9 ps. r20 wrote its database from the extracting session too, so it has r19's routing fault and was not judged further.

r21: the two-session hold ECO
-----------------------------

r21 ran the hold ECO of commit 737af63 on r19's repaired database, in ``build/release2/flow``: the same choices as r20 (15 gate swaps, 27 hold swaps, 38 masters changed in all, since some gates took two steps), listed in ``5_hold_eco_swaps.txt`` and set on a fresh copy of the database by ``hold_eco_apply.tcl`` (``Hold ECO apply: 38 masters set``), then the final stage and the GDS. The GDS stage's alignment found no path end to align on r21 (``no path end to align``): the short path ends of r19 came with its lost patches, and the alignment stays in the stage, where on r21 it changed nothing.

``signoff run signoff/medora_prp_release.toml -D flow=build/release2/flow --only routing,drc,lvs,slack,clocks,electrical,parasitics,corners,placement,structure -j 10``:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 64 s
   PASS  structure    6 of 6 items passed, 84 s
   PASS  electrical   13 of 13 items passed, 293 s
   PASS  parasitics   3 of 3 items passed, 298 s
   PASS  slack        36 of 36 items passed, 300 s
   PASS  corners      11 of 11 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 353 s
   PASS  routing      6 of 6 items passed, 1019 s
   PASS  drc          3 of 3 items passed, 1077 s
   PASS  clocks       16 of 16 items passed, 1104 s
   figures: ... period_ns=0.8888 setup_slack_ns=0.002534 hold_slack_ns=0.012226
   SIGNOFF PARTIAL medora_prp_release (not signed off): 10 passed

Slack by mode (sign-off): setup +2.53 ps at SS in func (``u_aligner.read_base_q[1]`` to ``u_aligner.g_element[23].select_triple_q``) and +6.20 ns in shift; hold +12.2 ps at FF in func and in shift (``u_capture_status_sync.sync_stage1_q[1]`` to ``data_out[3]``, the scan input that the stage leaves alone) and +20.0 ps at SS in shift (``u_csr.core_ready`` into ``u_bridge_acknowledge_sync``). Clock pin slew 43.4 ps at TT; data slew worst 302.9 ps at FF against 320 ps.

Own checks on r21's final database, run one by one with the work area's paths (no views were written for r21, so the views read-back was not run): clock-report passes (clk_core gate output spread 20.4 ps, skew 70.6 ps, insertion 323.9 ps; clk_rx as on r19), SLVT share 5.27%, utilization 46.78% and the floorplan check pass; the idle ratio fails as on r19 (20.58% against 18%). The scan shift and four-state simulations were stopped unfinished at the end of the session and have no result on r21 (both passed on r19, whose netlist differs from r21's only in masters).

r21: full sign-off
------------------

In the next session r21's database (copied to a work area of its own) got its GDS again with the GDS stage of commit 5d2f78a (``no path end to align``) and its views (``make release-views``, 1 h 16 min at 4 threads), and ``signoff run signoff/medora_prp_release.toml -D flow=<r21's work area> -j 6 --record`` ran from a worktree at commit 5d2f78a, whose patched copy is r21's. It ran beside the detailed route of run r22 (8 threads) and two other sign-off runs, so the machine was loaded past its 15 cores for most of it:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  size         2 of 2 items passed, 75 s
   PASS  placement    4 of 4 items passed, 76 s
   PASS  structure    6 of 6 items passed, 80 s
   PASS  grid         7 of 7 items passed, 121 s
   PASS  design       14 of 14 items passed, 155 s
   PASS  crossings    8 of 8 items passed, 187 s
   PASS  lvs          7 of 7 items passed, 1803 s
   PASS  electrical   13 of 13 items passed, 1946 s
   PASS  parasitics   3 of 3 items passed, 1952 s
   PASS  slack        36 of 36 items passed, 1955 s
   PASS  corners      11 of 11 items passed, 1955 s
   PASS  constrained  19 of 19 items passed, 4545 s
   PASS  clocks       16 of 16 items passed, 4546 s
   PASS  exceptions   3 of 3 items passed, 4546 s
   PASS  sdc          23 of 23 items passed, 4546 s
   PASS  macros       11 of 11 items passed, 5693 s
   PASS  coverage     3 of 3 items passed, 5775 s
   PASS  power        5 of 5 items passed, 5907 s
   PASS  bench        18 of 18 items passed, 5998 s
   PASS  ir           2 of 2 items passed, 6628 s
   PASS  routing      6 of 6 items passed, 8525 s
   PASS  drc          3 of 3 items passed, 8670 s
   PASS  gatesim      24 of 24 items passed, 8731 s
   ERROR equiv        5 of 6 items passed, 8759 s
           error registers: 6 of 8775 registers' next states are undecided: u_accumulator.g_bank[0].g_total_select.column_q[0], u_aligner.address_base_q[0], u_aligner.read_base_q[0], u_aligner.word_pass_base[0], u_correlator.closing_base_q[0] and 1 more
   PASS  mutants      2 of 2 items passed, 9102 s
   PASS  rtl          7 of 7 items passed, 9123 s

The run was stopped while only its faults check was left, once the ERROR had decided its verdict, to give the memory to r22's detailed route. So r21 is not signed off: 28 checks passed, equiv ended undecided, faults was not run on r21's copy (it passed 2 of 2 on r19's, which has the same patches). ``signoff run ... --only equiv -j 2`` on the same database, with only r22's detailed route beside it, passed 6 of 6 in 79 s. In the loaded run and in r19's, ABC's conflict-limited steps left a rest of about 17.5 kB for a later step of the check to decide (the run's ``equiv/abc.rest.aig``); in r19's full run and in the run of equiv alone that step decided it, in the loaded run it did not. The ERROR is therefore read as the load's, not the netlist's; which limit of the later step ran out was not found in the check's logs. A full sign-off therefore runs with nothing else on the machine. The run's --record output in the worktree was not committed.

What was not run
----------------

- A full sign-off of r21's database that ends, and its own checks after the views (scan shift, four-state and views read-back).
- ``make signoff`` from a clean checkout of this commit, which would build release 1.0 and release 1.2 from nothing (about 9 hours on this machine). Release 1.0 at this commit is built with release 1.2's flow, hold ECO included, and was not built this session.
- The detailed route and the repair of release 1.2 in its own work area (taken from r18, above).
