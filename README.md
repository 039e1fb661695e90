# medora-prp

medora-prp is the pulse-response profiler of a 100G PAM4 receiver's adaptation engine. It captures a window of 8,192 symbols (decision and slicer error) from the SerDes DSP, correlates error against delayed decision over 2,048 lags, averages up to 256 windows in eight accumulator banks, finds the noise floor and the 16 largest peaks, and places four groups of eight equalizer taps for each of eight lanes. It is hardened in ASAP7 as one flat level, `medora_prp`, with the core clock at 1.125 GHz, 16 SRAM macros, and a clock trunk with regional gates.

![Routed layout of release 1.0, run r11](runs/r11_signed_off/routed.png)

Release 1.2 is **not signed off yet**: no sign-off has read a release 1.2 database (section Release 1.2). `make signoff` at this commit builds and signs off release 1.0 and release 1.2. The releases signed off are 1.0 (run r11, commit fbd80fb) and 1.1, functional ECO 1 on release 1.0's routed database (run r17, commit aaf4218, rebuilt by `make signoff` at commit 953339a). Each read **SIGNOFF PASS** with an empty pending list, and every own check passed on both; sign-off's release bars (`--release`) pass on release 1.0's database. Their figures are in `runs/signoff.csv`, written by `signoff run --record` on run r17, and their records are [runs/r11_signed_off/record.rst](runs/r11_signed_off/record.rst) and [runs/r17_release_1_1/record.rst](runs/r17_release_1_1/record.rst).

## Release 1.2

Release 1.0's RTL, bench and `design.json` are locked, so release 1.2 is a patched copy, as release 1.1 was. `make release-source` copies release 1.0's RTL, bench, model and cases to `build/release/src` and applies `eco/patches` (the lane group clear of release 1.1) and `release/patches` (release 1.2's own) in that order. `release/release.mk` lays the copy out anew with the flow's own stages in `build/release/flow` (`make release-views`), `release/design.json` describes the copy, and `signoff/medora_prp_release.toml` signs it off under the same locked limits. Release 1.2 has three changes of its own:

- The result registers (`FLOOR_SUM_LO`, `FLOOR_SUM_HI`, `PEAK_COUNT`, `PEAK_LAG` and `PEAK_MAG`) read a copy of the detector's results in `prp_csr`, loaded in the cycle in which the assignment is offered and `RUN_COUNT` counts (738 flip-flops). Every read returns one evaluation, and equal reads of `RUN_COUNT` before and after a set of reads at the packet spacing mean that the set holds one evaluation (interface specification, section Registers).
- `STATUS` shows phase 5 only while an assignment waits for `tap_ready`.
- The routed-database repair (`flow/scripts/route_repair.tcl`) repairs hold in both modes to 13 ps, after the setup and slew repair, where it repaired functional hold only, to 10 ps and before the slew repair. Shift mode is repaired under the tree stage's probe clock (`flow/scripts/clock_shift.tcl`).

The bench runs `result_reads` and `status_phase` check the first two, and each fails on the RTL without its mend. Sign-off's faults check plants each mend undone (`tests/faults`) and requires the bench to fail. Both were first written with the changes in `rtl/` and `tb/` (commits d7a7e1d to 98093ea), where sign-off's design, bench, coverage, mutants (2 of 2) and faults (2 of 2) passed on the same RTL and bench. Sign-off's lock check failed there, on 9 of the 32 locked files, so the changes moved into `release/patches` (commit 0d84b6e); the copy's RTL equals that RTL file for file. In the patched copy, the release configuration's lock, design and bench were run again and pass (18 of 18 bench items), and so do release 1.2's model tests, its placement with the CI and floorplan checks, and its early check on the placed database (`make release-early`, 5 passed); coverage, mutants and faults were not run again there.

The block is laid out anew, so the placement, clock tree, scan order and every view differ from release 1.0's, while ports, pin order, outline, floorplan and macro sites are the same. Run r18 laid out the same RTL from `rtl/`, from a clean clone of a519e25 with an empty build folder, with the flow of this commit apart from the order of the hold repair (below). Its stage keys name `rtl/`, so `make release-views` does not take its database and builds release 1.2 again. What r18 measured:

| Stage | Figure on run r18 |
|---|---|
| Synthesis | 69,205 cells (release 1.0: 65,667) |
| Placement | 46% utilization (floorplan report) |
| Scan chains | 16 core chains of 489 or 490 flops, rx chain 530, ring chain 324 (8,686 flops) |
| Clock tree stage | setup +30.4 ps at SS, hold +10.0 ps; 6,155 shift-mode hold buffers |
| Global route | overflow 0, setup +30.0 ps, hold +10.1 ps (estimated parasitics) |
| Detailed route | 0 violations after 1 h 43 min (21,185 after the first pass); on extracted parasitics, setup +5.2 ps at SS, hold +1.9 ps at FF before repair |

The routed-database repair of r18 first ran with hold repaired ahead of the slew repair. The shift-mode repair took the probe's worst hold from -29.1 to +13.0 ps with 15 buffers, but the slew repair after it took fast-corner hold from 13.0 to 5.7 ps on estimated parasitics, so that repair was stopped before its re-route, and the repair was started again with hold repaired last (commit 98093ea). The second repair took fast-corner hold to 13.0 ps and the probe's shift-mode hold to 13.0 ps on estimated parasitics, with no pin over the slew limit. Its re-route of every signal net (1 h 36 min, 0 violations) then took them to 4.6 ps in func at FF and 8.1 and 4.6 ps in shift at SS and FF, and setup from 50.7 to 2.5 ps, on the repair's own timing with fresh parasitics. The flow therefore still misses the stated 10 ps of hold on this database, by 5.4 ps, and the re-route of every net is what loses it (8.4 ps here, 0.5 ps on r11). No sign-off ran on it. The run record is [runs/r18_release_1_2/record.rst](runs/r18_release_1_2/record.rst).

Open for release 1.2: its layout from the patched copy to GDS and views, sign-off in full and the own checks (`make signoff`); the figures of the targets, of the integration notes and of this README from that run; and the hold margin that the integration notes state (10 ps in both modes), which release 1.0 and release 1.1 miss in shift mode (below) and r18's flow timing misses in both modes (4.6 ps after the re-route).

## Targets

Release 1.2 has no signed-off figures yet. The figures below are release 1.0's, from run r11 (commit fbd80fb), the routed database timed by sign-off, or from the project's own checks on that database where the row says so. Release 1.1's are in section Earlier releases. Runs are described in [runs/README.rst](runs/README.rst).

| Target | Specification | Measured on r11 | Status |
|---|---|---|---|
| Setup, both modes, SS with 5% OCV | met | func +16.0 ps, shift +6.21 ns | met |
| Hold, both modes, SS and FF | met | func +9.5 ps at FF, shift +3.7 ps at SS (worst corners) | met |
| Hold margin stated in the integration notes | 10 ps in both modes | func +9.5 ps at FF, shift +3.7 ps at SS | missed by 0.5 and 6.3 ps |
| Clock insertion, clk_core and clk_rx | at most 350 ps | 312.9 ps and 191.1 ps (clock script, SS, derated) | met |
| Clock skew, clk_core and clk_rx | at most 80 ps | 72.3 ps and 52.1 ps (clock script) | met |
| Regional gate output spread | at most 25 ps | 23.9 ps (clock script) | met |
| Clock pin slew | at most 60 ps | 30.1 ps at TT (sign-off), 33.8 ps at SS (clock script) | met |
| Data slew, capacitance and fanout | Liberty limits | no pin over at any corner, worst 273.8 ps at SS against 320 ps | met |
| Idle standard-cell power over full load, TT | at most 18% | 14.19% (own check) | met |
| SLVT share of cells | at most 32% | 6.81% (own check) | met |
| Outline and utilization | about 2:1, 46% | die 257.96 x 130.14 um (fixed), 45.7% (sign-off and floorplan check), 45.04% (own check) | met |
| Signal layers | M1 to M7 | no signal above M7 (sign-off routing) | met |
| Static IR drop at SS | at most 3% per rail | VDD 2.43%, VSS 2.31% at the bump sites | met |
| Window time x lag columns | at most 272,000 | 45,164 x 6 = 270,984 (bench) | met |
| Size | about 50,000 placed cells (first estimate) | 65,667 cells after synthesis, 70,243 placed | over, nothing cut or padded |

The lag column count was set to 6 at the first synthesis, because 6 comes nearest the planned 50,000 placed cells (63,937 at 6, 68,089 at 7, 67,595 at 8; run r02). Utilization fell from 46.4% on r09 to 45.7% as the scan order and the two-level clock trees removed hold buffers, and the outline stays as fixed.

## Status

Closed:
- Specification, interface specification, integration notes, review table and trunk plan (`doc/`). The interface specification states release 1.2's register behaviour, the bounds a testbench needs to tell a hang from a slow answer, and the rules that it left open before.
- Reference model and generated cases (`model/`, `tests/cases/`) of release 1.0, and the group clear's in `eco/patches`.
- Full-size RTL with unit tests, and the top-level testbench, for release 1.0, and the patches of releases 1.1 and 1.2 with their bench tests.
- Constraints for both modes, the flow from synthesis to GDS and the hand-off views. `make signoff` rebuilds everything from a clean checkout in one command (runs r06, r09, r11, and for release 1.0 and 1.1 r17).
- Releases 1.0 and 1.1, signed off on runs r11 and r17.

Open:
- Release 1.2's layout, sign-off and own checks (section Release 1.2). signoff/pending is empty, because no sign-off has run on a release 1.2 database.
- The hold margin of the integration notes on the signed-off databases: release 1.0 has +9.5 ps in func at FF and +3.7 ps in shift at SS, release 1.1 +8.8 and +3.6 ps, against the 10 ps stated. The routed-database repair of those releases loaded the functional constraints only, and the only shift-mode repair ran at the tree stage on placement parasitics. Release 1.2's flow repairs both modes on the routed database.
- Sign-off's release bars (`--release`) were run on release 1.0's database (r11), not on release 1.1's.
- Weaknesses that stay are listed in the run records of r11, r17 and r18. Among them: the flow's shift-mode hold repair adds buffers for port arrivals that sign-off does not see, and `status_phase` checks phase 5 in the cycle after a transfer, not at the end of a correlation with `tap_ready` held high, where a read can land on only some core-cycle offsets.

## Earlier releases

Release 1.0 is the hand-off of run r11. Its commit of record is fbd80fb, and `make signoff` from a clean checkout of it rebuilds it (1 h 55 min on 8 threads on r11, 29.6 GB at most; the build machine of this session is about three times slower). Sign-off and its release bars both read SIGNOFF PASS on its database. At this commit `make signoff` builds release 1.0's RTL with release 1.2's flow, whose routed-database repair differs, so that database is not r11's.

Release 1.1 adds the lane group clear as functional ECO 1 on release 1.0's routed database. `eco/` holds the patches, the stage's scripts, `eco/eco.mk` and the ECO's sign-off configuration (`eco/medora_prp_eco1.toml`), as they ran, and the ECO plan is `doc/eco1.rst`. Release 1.2 applies the patches, and the rest is not part of the build at this commit: the stage runs at commit 953339a, where `make signoff` builds release 1.0, then the ECO, and signs off both (run r17 from a clean clone of aaf4218, 3 h 24 min, 29.5 GB; the commits after it up to 953339a change only documents and run records). On r17 release 1.1 read SIGNOFF PASS with 29 checks passed: setup +12.5 ps at SS after the ECO's timing step sized 11 start cells in place, hold +8.8 ps in func at FF and +3.6 ps in shift at SS, 252 cells added, none moved, idle ratio 14.24%, SLVT share 6.92%, utilization 45.10%. Its trials are in [runs/eco1_trials/record.rst](runs/eco1_trials/record.rst).

## Tools

The project needs the machine's `signoff` command (its sign-off), Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), GNU make, `patch` and Python 3. Only SIGNOFF PASS counts as signed off: from `signoff run signoff/medora_prp.toml` for release 1.0 and from `signoff run signoff/medora_prp_release.toml` for release 1.2.

## Building and testing

The test command is:

    make ci

It runs the model's tests, the unit tests, `signoff run --only lock,design,bench,coverage,mutants` on release 1.0, the patched model's tests and `signoff run signoff/medora_prp_release.toml --only lock,design,bench` on release 1.2's copy, release 1.2's flow through detailed placement with its CI and floorplan checks, and `signoff run --early` on that placed database. Release 1.2's coverage, mutants and faults run in `make signoff` with the rest of its sign-off. `.ci/run` installs what is missing and calls it.

Stages can be run on their own: `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make route`, `make route-repair`, `make final`, `make gds`, `make views`, `make report-stage`, `make picture`. Each stage reruns when the content of its inputs changes. Builds go to `build/`. `route-repair` is the scripted timing repair on the routed database: it extracts the routed design, repairs setup and slew at both corners, then hold at both corners in both modes, legalizes what changed and routes the signal nets again. These targets build release 1.0; `make release-source`, `make release-flow-place` and `make release-views` build release 1.2 from its patched copy with the same stages.

`make signoff` rebuilds release 1.0 from a clean checkout to GDS and the views, then runs `signoff run signoff/medora_prp.toml` in full and the project's own checks (`make own-checks`) side by side, while it builds release 1.2 (`make release-views`); it then runs `signoff run signoff/medora_prp_release.toml` and the own checks on release 1.2's database. `make signoff SIGNOFF_ARGS=--record` also writes sign-off's figures to `runs/signoff.csv`. From a clean checkout it took 1 h 55 min on 8 threads on run r11 (release 1.0), and runs outside CI. On the machine of run r18, about three times slower, the stages from synthesis to the end of detailed routing took 2 h 42 min. Detailed routing and the repair need about 29.5 GB of memory (28.7 GB in r18's detailed routing).

`eco/` holds functional ECO 1, which built release 1.1 on release 1.0's routed database. Its patches are also release 1.2's first four. Its stage scripts, `eco/eco.mk` and its sign-off configuration `eco/medora_prp_eco1.toml` are not part of the build or CI, since release 1.2 is laid out anew. They run at commit 953339a, where `make signoff` builds and signs off release 1.0 and release 1.1 (run r17).

## Hand-off views

`make views` writes the hand-off views into `build/views/` from the final routed database, and `make signoff` builds them with everything else. None is committed. Each corner's timing views come from sessions with that corner alone, one for each mode, and the Liberty figures are the block's own timing at the corner with its 5% derate, as the integration notes describe (section Port timing and loads). The views below are those of release 1.0, from run r11. Release 1.2's views are written by the same targets into `build/release/views`.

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
| `tests/` | generated cases and unit tests |
| `sdc/` | constraints for the functional and shift modes |
| `flow/` | flow configuration, pin order and hook scripts |
| `scripts/` | the project's own checks (scan shift, four-state, clock, idle ratio, SLVT share, utilization), the floorplan check and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `eco/` | functional ECO 1 (release 1.1): its patches, which release 1.2 applies too, and its stage, kept as it ran at commit 953339a and not part of the build |
| `release/` | release 1.2: its own patches, its `design.json` and `release.mk`, which makes the patched copy and lays it out |
| `runs/` | run table and run records |
