# medora-prp

medora-prp is the pulse-response profiler of a 100G PAM4 receiver's adaptation engine. It captures a window of 8,192 symbols (decision and slicer error) from the SerDes DSP, correlates error against delayed decision over 2,048 lags, averages up to 256 windows in eight accumulator banks, finds the noise floor and the 16 largest peaks, and places four groups of eight equalizer taps for each of eight lanes. It is hardened in ASAP7 as one flat level, `medora_prp`, with the core clock at 1.125 GHz, 16 SRAM macros, and a clock trunk with regional gates.

![Routed layout of release 1.2, run r22 (final database, signed off)](runs/r22_release_1_2/routed.png)

Release 1.2 is **signed off** on run r22 (commit 1f851a2, laid out from synthesis in release 1.2's work area): `signoff run signoff/medora_prp_release.toml` read SIGNOFF PASS with 29 checks passed, and the project's own checks pass 8 of 8 on its final database, among them the idle ratio at 15.05% against the specification's 18% and the clk_core gate output spread at 21.5 ps against 25 ps. Its record is [runs/r22_release_1_2/record.rst](runs/r22_release_1_2/record.rst); earlier layouts of release 1.2 (r19 to r21), which missed the idle ratio and did not pass a full sign-off, are recorded in [runs/r19_release_1_2/record.rst](runs/r19_release_1_2/record.rst). Releases 1.0 (run r11, commit fbd80fb) and 1.1 (run r17, commit aaf4218, rebuilt at commit 953339a) are signed off too (section Earlier releases). `runs/signoff.csv` holds the recorded figures of r17 (releases 1.0 and 1.1) and of r22 (rows `medora_prp_release`).

## Release 1.2

Release 1.0's RTL, bench and `design.json` are locked, so release 1.2 is a patched copy, as release 1.1 was. `make release-source` copies release 1.0's RTL, bench, model and cases to `build/release/src` and applies `eco/patches` (the lane group clear of release 1.1) and `release/patches` (release 1.2's own) in that order. `release/release.mk` lays the copy out anew with the flow's own stages in `build/release/flow` (`make release-views`), `release/design.json` describes the copy, and `signoff/medora_prp_release.toml` signs it off under the same locked limits. Release 1.2 has three changes of its own:

- The result registers (`FLOOR_SUM_LO`, `FLOOR_SUM_HI`, `PEAK_COUNT`, `PEAK_LAG` and `PEAK_MAG`) read a copy of the detector's results in `prp_csr`, loaded in the cycle in which the assignment is offered and `RUN_COUNT` counts (738 flip-flops). The copy is clocked through g_alloc, whose enable flop is high from the allocation's open cycles to the cycle after the offer and throughout the core reset, so its clock stops in idle. Every read returns one evaluation, and equal reads of `RUN_COUNT` before and after a set of reads at the packet spacing mean that the set holds one evaluation (interface specification, section Registers).
- `STATUS` shows phase 5 only while an assignment waits for `tap_ready`.
- Hold in both modes keeps 10 ps beyond zero, as the integration notes state. The routed-database repair (`flow/scripts/route_repair.tcl`) repairs hold in both modes to 13 ps after the setup and slew repair, and shift mode under the tree stage's probe clock (`flow/scripts/clock_shift.tcl`). Its re-route of every signal net takes hold back down (to 7.8 ps at FF on r22), so the hold ECO after it (`flow/scripts/hold_eco.tcl`) times the re-routed database on extracted parasitics, first swaps the earliest regional clock gates of clk_core to a slower flavour until their outputs lie within 22 ps, and then swaps cells on the paths under 13 ps to a slower flavour of the same footprint. A second session (`flow/scripts/hold_eco_apply.tcl`) sets the chosen masters on the repaired database with no extraction. No cell moves and no wire changes. On r22 it set 25 masters: 2 regional gates, 5 buffers and 18 scan flops, LVT or SLVT to a slower flavour.

The bench runs `result_reads` and `status_phase` check the first two, and each fails on the RTL without its mend. Sign-off's faults check plants each mend undone (`tests/faults`) and requires the bench to fail. A goal in `signoff/medora_prp_release.toml` requires the worst hold slack over both modes and all corners (`hold_slack_ns`) to be at least 10 ps: in runs of sign-off's size, bench, slack and goals groups it failed on r22's database before the hold ECO (7.8 ps) and passed on its final database (13.0 ps). The goal was added after r22's full sign-off, so that run did not include it. The project's idle-ratio check is the test of the copy's clock: it read 20.59% with the copy on the free branch of clk_core (run r19) and 15.05% behind g_alloc (r22).

The block is laid out anew, so the placement, clock tree, scan order and every view differ from release 1.0's, while ports, pin order, outline, floorplan and macro sites are the same. Run r22 built every stage from synthesis in `build/release/flow` at 8 threads (`NUM_CORES=8`), at commit 1f851a2; the commits after it change only documents, run records and `runs/signoff.csv`. What it measured:

| Stage | Figure (run r22) |
|---|---|
| Synthesis | 69,205 cells (release 1.0: 65,667); sign-off counts 69,189 |
| Placement | 46% utilization (placement log) |
| Scan chains | 16 core chains of 489 or 490 flops, rx chain 530, ring chain 324 (8,686 flops) |
| Clock tree stage | setup +30.4 ps at SS; 6,500 shift-mode hold buffers |
| Global route | overflow 0, setup +30.0 ps, hold +10.1 ps (estimated parasitics) |
| Detailed route | 0 violations after 1 h 41 min, 28.9 GB; setup +17.4 ps at SS, hold +4.7 ps at FF before repair (extracted) |
| Routed-database repair | 1 h 43 min; after its re-route setup +14.2 ps at SS, hold +7.8 ps at FF (the flow's timing) |
| Hold ECO | 3 gate swaps (gate output spread 21.5 ps) and 23 hold swaps; hold +13.0 ps at FF in func and on the shift probe; setup +14.22 ps (the flow's timing) |
| Final and GDS | 73,990 cells; the GDS stage found no path end to align |
| Views | `make release-views`, 54 min, one session for each corner and mode |
| Sign-off | SIGNOFF PASS, 29 checks passed, in 2 h 13 min with nothing else on the machine: setup +14.2 ps at SS in func and +6.205 ns in shift; hold +13.0 ps at FF in both modes (+37.1 ps and +24.8 ps at SS); routing 6 of 6, drc 3 of 3, lvs 7 of 7, equiv 6 of 6, gatesim 24 of 24, bench 18 of 18, coverage, mutants (the four survivors of `runs/mutants.rst`) and faults 2 of 2 |
| Own checks | 8 of 8 pass: idle ratio 15.05%, clock (clk_core skew 78.7 ps, gate output spread 21.5 ps), scan shift, four-state, SLVT share 5.19%, utilization 46.89%, floorplan, views read-back |

Open for release 1.2:
- `make signoff` from a clean checkout, which builds releases 1.0 and 1.2 from nothing (about nine hours on this machine), was not run at this commit; r22 ran its stages with `make release-views`, then the sign-off and own checks named above.
- Sign-off's release bars (`--release`) were not run on release 1.2.

## Targets

Release 1.2's column is its signed-off run r22 (commit 1f851a2; sign-off and own checks on its final database); release 1.0's column is its signed-off run r11 (commit fbd80fb). Release 1.1's figures are in section Earlier releases. Runs are described in [runs/README.rst](runs/README.rst).

| Target | Specification | Release 1.2, run r22 | Status | Release 1.0, run r11 |
|---|---|---|---|---|
| Setup, both modes, SS with 5% OCV | met | func +14.2 ps at SS, shift +6.205 ns (sign-off) | met | func +16.0 ps, shift +6.21 ns |
| Hold, both modes, SS and FF | met | func +13.0 ps at FF (+37.1 ps at SS), shift +13.0 ps at FF (+24.8 ps at SS) (sign-off) | met | func +9.5 ps at FF, shift +3.7 ps at SS |
| Hold margin stated in the integration notes | 10 ps in both modes | as above | met | missed by 0.5 and 6.3 ps |
| Clock insertion, clk_core and clk_rx | at most 350 ps | 328.0 ps and 210.1 ps (clock script, SS, derated) | met | 312.9 ps and 191.1 ps |
| Clock skew, clk_core and clk_rx | at most 80 ps | 78.7 ps and 54.4 ps (clock script) | met, 1.3 ps to spare on clk_core | 72.3 ps and 52.1 ps |
| Regional gate output spread | at most 25 ps | 21.5 ps (clock script) | met | 23.9 ps |
| Clock pin slew | at most 60 ps | 28.6 ps at TT (sign-off) | met | 30.1 ps at TT, 33.8 ps at SS |
| Data slew, capacitance and fanout | Liberty limits | no pin over at any corner, worst slew 312.2 ps at FF against 320 ps (sign-off) | met | no pin over, worst 273.8 ps at SS |
| Idle standard-cell power over full load, TT | at most 18% | 15.05% (own check: workload 33.72 mW, idle 5.08 mW of standard cells) | met | 14.19% |
| SLVT share of cells | at most 32% | 5.19% (own check) | met | 6.81% |
| Outline and utilization | about 2:1, 46% | die 257.96 x 130.14 um (fixed), 47.5% (sign-off and floorplan check), 46.89% (own check) | met | 45.7%, 45.04% (own check) |
| Signal layers | M1 to M7 | no signal above M7 (sign-off routing) | met | met |
| Static IR drop at SS | at most 3% per rail | VDD 2.58%, VSS 2.48% at the bump sites (sign-off) | met | VDD 2.43%, VSS 2.31% |
| Window time x lag columns | at most 272,000 | 45,164 x 6 = 270,984 (bench) | met | the same |
| Size | about 50,000 placed cells (first estimate) | 69,189 cells after synthesis and 74,502 placed (sign-off), 73,990 in the final database by the flow's count | over, nothing cut or padded | 65,667 and 70,243 |

The lag column count was set to 6 at the first synthesis, because 6 comes nearest the planned 50,000 placed cells (63,937 at 6, 68,089 at 7, 67,595 at 8; run r02). Utilization fell from 46.4% on r09 to 45.7% as the scan order and the two-level clock trees removed hold buffers, and the outline stays as fixed.

## Status

Closed:
- Specification, interface specification, integration notes, review table and trunk plan (`doc/`). The interface specification states release 1.2's register behaviour, the bounds a testbench needs to tell a hang from a slow answer, and the rules that it left open before.
- Reference model and generated cases (`model/`, `tests/cases/`) of release 1.0, and the group clear's in `eco/patches`.
- Full-size RTL with unit tests, and the top-level testbench, for release 1.0, and the patches of releases 1.1 and 1.2 with their bench tests.
- Constraints for both modes, the flow from synthesis to GDS and the hand-off views. `make signoff` rebuilt everything from a clean checkout in one command on runs r06, r09, r11 and, for releases 1.0 and 1.1, r17; it was not run at this commit.
- Releases 1.0, 1.1 and 1.2, signed off on runs r11, r17 and r22, with the own checks passing on each.
- The hold margin of the integration notes on release 1.2: +13.0 ps at FF in both modes on r22 by sign-off.

Open:
- `make signoff` from a clean checkout at this commit was not run (section Release 1.2), and sign-off's release bars (`--release`) were run on release 1.0's database (r11) only.
- clk_core's skew on r22, 78.7 ps against 80 ps, leaves 1.3 ps.
- The hold margin goal of `signoff/medora_prp_release.toml` was added after r22's full sign-off and has been judged on r22 only in a run of the size, bench, slack and goals groups (pass, 13.0 ps); a full sign-off with it was not run.
- Weaknesses that stay are listed in the run records of r11, r17, r18, r19 and r22. Among them: the flow's shift-mode probe gives both corners the fast corner's mean early arrival, so its shift-mode hold repair adds buffers for port arrivals that sign-off does not see; `status_phase` checks phase 5 in the cycle after a transfer, not at the end of a correlation with `tap_ready` held high, where a read can land on only some core-cycle offsets; the hold ECO swaps scan flops that start hold paths to a slower flavour, which slows their clock-to-output for every path they start (setup is checked, 20 ps kept on each swapped cell); sign-off's rtl check rests 6 of 28,260 compare points on 20,000 random cycles instead of a proof (r22). signoff/pending is empty.

## Earlier releases

Release 1.0 is the hand-off of run r11. Its commit of record is fbd80fb, and `make signoff` from a clean checkout of it rebuilds it (1 h 55 min on 8 threads on r11, 29.6 GB at most; the build machine of this session is about three times slower). Sign-off and its release bars both read SIGNOFF PASS on its database; its figures are in the Targets table. At this commit `make signoff` builds release 1.0's RTL with release 1.2's flow, whose routed-database repair, hold ECO and GDS stage differ, so that database is not r11's.

Release 1.1 adds the lane group clear as functional ECO 1 on release 1.0's routed database. `eco/` holds the patches, the stage's scripts, `eco/eco.mk` and the ECO's sign-off configuration (`eco/medora_prp_eco1.toml`), as they ran, and the ECO plan is `doc/eco1.rst`. Release 1.2 applies the patches, and the rest is not part of the build at this commit: the stage runs at commit 953339a, where `make signoff` builds release 1.0, then the ECO, and signs off both (run r17 from a clean clone of aaf4218, 3 h 24 min, 29.5 GB; the commits after it up to 953339a change only documents and run records). On r17 release 1.1 read SIGNOFF PASS with 29 checks passed: setup +12.5 ps at SS after the ECO's timing step sized 11 start cells in place, hold +8.8 ps in func at FF and +3.6 ps in shift at SS, 252 cells added, none moved, idle ratio 14.24%, SLVT share 6.92%, utilization 45.10%. Its trials are in [runs/eco1_trials/record.rst](runs/eco1_trials/record.rst).

## Tools

The project needs the machine's `signoff` command (its sign-off), Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), GNU make, `patch` and Python 3. Only SIGNOFF PASS counts as signed off: from `signoff run signoff/medora_prp.toml` for release 1.0 and from `signoff run signoff/medora_prp_release.toml` for release 1.2.

## Building and testing

The test command is:

    make ci

It runs the model's tests, the unit tests, `signoff run --only lock,design,bench,coverage,mutants` on release 1.0, the patched model's tests and `signoff run signoff/medora_prp_release.toml --only lock,design,bench` on release 1.2's copy, release 1.2's flow through detailed placement with its CI and floorplan checks, and `signoff run --early` on that placed database. Release 1.2's coverage, mutants and faults run in `make signoff` with the rest of its sign-off. `.ci/run` installs what is missing and calls it.

Stages can be run on their own: `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make route`, `make route-repair`, `make hold-eco`, `make final`, `make gds`, `make views`, `make report-stage`, `make picture`. Each stage reruns when the content of its inputs changes. Builds go to `build/`. `route-repair` is the scripted timing repair on the routed database: it extracts the routed design, repairs setup and slew at both corners, then hold at both corners in both modes, legalizes what changed and routes the signal nets again. `hold-eco` then times the re-routed database on extracted parasitics, balances the core clock's regional gate outputs to within 22 ps and brings hold in both modes back to 13 ps, all by swapping cells to another flavour of the same footprint, so that no cell moves and no wire changes (`flow/scripts/hold_eco.tcl`); a second session with no extraction sets the swaps on the database (`flow/scripts/hold_eco_apply.tcl`). `gds` first aligns any short wire end of the final DEF that the GDS stream would read differently from the database (`flow/scripts/def_path_ends.py`; it found none on r22). These targets build release 1.0; `make release-source`, `make release-flow-place` and `make release-views` build release 1.2 from its patched copy with the same stages.

`make signoff` rebuilds release 1.0 from a clean checkout to GDS and the views, then runs `signoff run signoff/medora_prp.toml` in full and the project's own checks (`make own-checks`) side by side, while it builds release 1.2 (`make release-views`); it then runs `signoff run signoff/medora_prp_release.toml` and the own checks on release 1.2's database. `make signoff SIGNOFF_ARGS=--record` also writes sign-off's figures to `runs/signoff.csv`. From a clean checkout it took 1 h 55 min on 8 threads on run r11 (release 1.0), and runs outside CI. On the machine of run r18, about three times slower, the stages from synthesis to the end of detailed routing took 2 h 42 min. Detailed routing and the repair need about 29.5 GB of memory (28.7 GB in r18's detailed routing).

`eco/` holds functional ECO 1, which built release 1.1 on release 1.0's routed database. Its patches are also release 1.2's first four. Its stage scripts, `eco/eco.mk` and its sign-off configuration `eco/medora_prp_eco1.toml` are not part of the build or CI, since release 1.2 is laid out anew. They run at commit 953339a, where `make signoff` builds and signs off release 1.0 and release 1.1 (run r17).

## Hand-off views

`make views` writes the hand-off views into `build/views/` from the final routed database, and `make signoff` builds them with everything else. None is committed. Each corner's timing views come from sessions with that corner alone, one for each mode, and the Liberty figures are the block's own timing at the corner with its 5% derate, as the integration notes describe (section Port timing and loads). The views below are those of release 1.0, from run r11. Release 1.2's views are written by `make release-views` into `build/release/views` in the same way; on r22 they were written from the signed-off database and read back by the own checks (VIEWS PASS at SS, TT and FF in both modes, 0 errors).

| View | Files in `build/views/` | Built by | Run |
|---|---|---|---|
| Layout | `medora_prp.gds` | `make gds`, copied by `make views` | r11 |
| Abstract: pins on their edges and layers, M1 to M9 obstructed over the whole block | `medora_prp.lef` | `make views` | r11 |
| Timing model at SS, TT and FF: arcs of every port but `scan_mode`, functional and shift mode, clock insertion | `medora_prp_SS.lib`, `medora_prp_TT.lib`, `medora_prp_FF.lib` | `make views` | r11 |
| Netlist without physical-only cells | `medora_prp.v` | `make views` | r11 |
| Parasitics at SS, TT and FF (the kit has one set of extraction rules, so the three carry the same RC) | `medora_prp_SS.spef`, `medora_prp_TT.spef`, `medora_prp_FF.spef` | `make views` | r11 |
| Constraints of the functional and shift modes, as read on the final layout | `medora_prp_func.sdc`, `medora_prp_shift.sdc` | `make views` | r11 |
| Pin order, clock and reset entry, scan, supply and what falls to the chip | `doc/integration.rst`, `flow/pin_order.cfg` | committed | figures name their run |
| Trunk plan with gate sites and measured arrivals | `doc/trunk_plan.rst` | committed | figures name their run |

`make views-readback`, one of the project's own checks, loads the abstract and each Liberty view into OpenROAD beside the kit and reads them back against the final database at each corner and mode: every signal port on its edge, layer and place in the abstract and in the Liberty cell in its direction, M1 to M9 obstructed, an arc for every port but `scan_mode` and for every path that the block's own timing has at a port, and every arc within 3 ps of that timing with the corner's SPEF.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, review table, clock trunk plan |
| `rtl/` | RTL, one module per file; `rtl/models/` holds the behavioural macro models |
| `tb/` | top-level testbench |
| `model/` | reference model and case generator |
| `tests/` | generated cases, unit tests, the tests of the GDS stage's path-end alignment (`tests/flow`) and the faults of release 1.2's mends (`tests/faults`) |
| `sdc/` | constraints for the functional and shift modes |
| `flow/` | flow configuration, pin order and hook scripts |
| `scripts/` | the project's own checks (scan shift, four-state, clock, idle ratio, SLVT share, utilization), the floorplan check and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `eco/` | functional ECO 1 (release 1.1): its patches, which release 1.2 applies too, and its stage, kept as it ran at commit 953339a and not part of the build |
| `release/` | release 1.2: its own patches, its `design.json` and `release.mk`, which makes the patched copy and lays it out |
| `runs/` | run table and run records |
