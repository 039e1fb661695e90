# medora-prp

medora-prp is the pulse-response profiler of a 100G PAM4 receiver's adaptation engine. It captures a window of 8,192 symbols (decision and slicer error) from the SerDes DSP, correlates error against delayed decision over 2,048 lags, averages up to 256 windows in eight accumulator banks, finds the noise floor and the 16 largest peaks, and places four groups of eight equalizer taps for each of eight lanes. It is hardened in ASAP7 as one flat level, `medora_prp`, with the core clock at 1.125 GHz, 16 SRAM macros, and a clock trunk with regional gates.

![Routed layout, run r11](runs/r11_signed_off/routed.png)

Release 1.0 and release 1.1 (functional ECO 1, the lane group clear) are **signed off**. Run r17 (commit aaf4218) built both from a clean checkout with an empty build folder in one command, `make signoff`, and sign-off read **SIGNOFF PASS** on both routed databases, with an empty pending list, and every own check passed on both (section Release 1.1). Run r11 (commit fbd80fb) built release 1.0 at the fixed outline from a clean checkout with `make signoff` in one command, and sign-off read **SIGNOFF PASS** on its routed database, with an empty pending list. Sign-off's release bars (`--release`) pass on the same database, and so do the project's own checks. The figures are in `runs/signoff.csv`, written by `signoff run --record`, and the run record is [runs/r11_signed_off/record.rst](runs/r11_signed_off/record.rst).

## Targets

Figures come from run r11 (commit fbd80fb), the routed database timed by sign-off, or from the project's own checks on that database where the row says so. Runs are described in [runs/README.rst](runs/README.rst).

| Target | Specification | Measured on r11 | Status |
|---|---|---|---|
| Setup, both modes, SS with 5% OCV | met | func +16.0 ps, shift +6.21 ns | met |
| Hold, both modes, SS and FF | met | func +9.5 ps at FF, shift +3.7 ps at SS (worst corners) | met |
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
- Specification, interface specification, integration notes, review table and trunk plan (`doc/`), with the final run's figures.
- Reference model and generated cases (`model/`, `tests/cases/`).
- Full-size RTL with unit tests, and the top-level testbench. Sign-off's design, bench, coverage, mutants, gatesim, equiv, rtl, structure and crossings pass.
- Constraints for both modes, the flow from synthesis to GDS and the hand-off views, with the floorplan, power grid, scan, clock, repair and view scripts. `make signoff` rebuilds everything from a clean checkout in one command (runs r06, r09, r11).
- Closure at the fixed outline: the clock scripts build two-level clk_core local trees below the trunk and gates (clock trials c16 to c21), which brought clk_core from 380.1 ps of insertion and 96.2 ps of skew on r09 to 312.9 ps and 72.3 ps, and the routed-database repair puts a repeater on a short net that sizing leaves over the slew limit, which mended the last data pins (r10).
- The project's own checks on r11's database: scan shift simulation, four-state simulation, SLVT share, utilization, clock script, idle ratio, floorplan check and the read-back of the views pass.

Closed for release 1.1: the specification, interface specification and model with the group clear, the RTL, model, cases and bench patches in `eco/patches`, the ECO plan and its review, the ECO stage with its sign-off configuration, and its setup: the timing step sizes 11 start cells in place to a faster threshold voltage, which took the ECO's setup from -55.9 ps (runs r12 to r15) to +12.5 ps. Every check of the ECO's sign-off passes on run r17.

Open: nothing; the pending list is empty. Sign-off's release bars (`--release`) were run on release 1.0's database (r11), not on release 1.1's. Weaknesses that stay, with their causes, are listed in the run records of r11 and r17 (release 1.1: section Release 1.1). Those of r11: shift-mode hold passes by 3.7 ps at SS on a crossing into a synchronizer, and the flow's shift-mode hold repair adds buffers for port arrivals that sign-off does not see.

## Release

Release 1.0 is the hand-off of run r11, and it is signed off: sign-off and its release bars both read SIGNOFF PASS on its database. Its commit of record is fbd80fb, from which r11 was built. The commits after it, up to this release, change only documents and run records (the run's record, its figures in `runs/signoff.csv` and this README), so the flow at any of them builds the same database. To rebuild it, run `make signoff` from a clean checkout (1 h 55 min on 8 threads with sign-off and the own checks, and 29.6 GB of memory at most in one process). The views are then in `build/views/` (section Hand-off views).

## Release 1.1: lane group clear (functional ECO 1)

Release 1.1 adds the lane group clear: `CONTROL` bits [15:8] request a clear of a lane's groups, bound to that lane's next run, and `STATUS` bits [25:18] show each clear as pending until the store that applies it (specification and interface specification, sections Group clear). It is made as an ECO on release 1.0's routed database: the RTL, bench, model and cases changes are patches in `eco/patches`, applied by `make eco-source` to a copy under `build/eco1/src`, and `eco/design.json` describes the patched copy. Nothing under `rtl/`, `tb/` or `sdc/` changes, so release 1.0 rebuilds exactly. The ECO plan is `doc/eco1.rst`, its review E4 to E10 is in `doc/design_review.rst`, and the changed register map and scan chain are in the integration notes (section Release 1.1).

`make eco-stage` synthesizes the patched RTL with release 1.0's settings, patches release 1.0's final database (cones copied from the ECO netlist by functional matching, or one gate on an old cone where that mends a register), sweeps dead gates, places the new cells with every start cell locked, stitches the nine new scan flops after the `CONTROL` flop in chain 11, hangs them on its free-branch leaf, routes only the changed nets around the held wires of release 1.0, repairs only the new cells, gives start cells on the paths that still fail a faster threshold voltage in the same footprint, draws new line ends past the held ones that they face where the router's own check finds corner spacing, fills, and checks that no other wire changed. `make eco-views` writes release 1.1's views into `build/eco1/views`. Sign-off of the ECO is `signoff run signoff/medora_prp_eco1.toml`, with the same locked limits, a [frozen] table against release 1.0's final database and the ECO's goals (at most 400 cells added, no start cell moved, at most 11 start cells resized). The trials that built the stage are in [runs/eco1_trials/record.rst](runs/eco1_trials/record.rst).

Release 1.1 is **signed off**. Its run of record is r17 (record: [runs/r17_release_1_1/record.rst](runs/r17_release_1_1/record.rst)): a clean clone of aaf4218 with an empty build folder ran `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in 3 h 24 min, 29.5 GB at most in one process. Verdicts on r17: release 1.0 **SIGNOFF PASS** (28 passed) with run r11's figures, and release 1.1 **SIGNOFF PASS** (29 passed), and every own check passes on both databases. The figures are in `runs/signoff.csv`, written by that run. Sign-off's release bars (`--release`) were not run on release 1.1's database.

Setup, the item that stayed open on runs r12 to r15 (-55.9 ps at SS on 12 endpoints), is closed by the timing step (`eco/scripts/eco_timing.py`, step 9 of the ECO plan). The four attempts before it (trials e08, e09 and e11, run r12) kept every start cell don't-touch, and what failed lay on start cells: the old INVx1 `_077275_` that loads the new last gate of `work_pending_count_q[12]` at 174 ps of slew, and the start lane's adder and decode before the request fall into `group_clear`. The step reads the failing paths at SS from the ECO's own timing on freshly extracted parasitics (which read -55.9 ps, as sign-off did) and gives cells on them a faster threshold voltage in the same footprint, one swap at a time for the worst endpoint, with the fast corner's hold guarded. Eleven start cells (`_077275_` and ten others, all from RVT to SLVT) and one new cell were swapped; the kit's R, L and SL views of a cell share outline and pins, so no wire changed and no cell moved, as the stage's wire check and sign-off's frozen check confirm. Setup is +12.5 ps on r17. A stronger drive or a tap buffer, the next means in the plan's order, were not needed. An RTL change for the request fall (taking the start lane from a register) was not made, because sizing closed that path (+15.8 ps); the specification, interface specification and integration notes stay as they were, since no port or register changed.

Routing and DRC, open on runs r12 to r14, pass since r15. The routing sessions hold every other net as special wires, and the router keeps no corner-to-corner spacing against special shapes, which left 354 corner markers in sign-off's routing check and 135 hits of the deck's corner rules on run r13. The corner step (`eco/scripts/eco_corner.py`) runs the router's own check over the ECO's metal in 20 um tiles, where every net is regular, and draws each ECO line end that faces a held one diagonally past it, so that the two run side by side; each round is checked again in a session of its own, and an extension beside a new marker is taken back, except for end-of-line keep-out markers of the router's check, a rule that the check reads on about 300 of release 1.0's own line ends where sign-off finds nothing. The attempts before it are in the trials e11 to e15 ([runs/eco1_trials/record.rst](runs/eco1_trials/record.rst)).

What passes on r17's ECO database: lock, design, bench, coverage, mutants (93.3%, control 90%), gatesim, equiv, rtl, structure, crossings, frozen, goals (252 cells added, 65 removed, none moved, 11 resized), placement, size, macros, grid, routing, DRC, LVS, parasitics, corners, clocks, electrical, slack, power, IR, sdc, constrained and exceptions. Its own checks pass: scan shift through all 18 chains (chain 11 at 452 flops), four-state, clock script (clk_core 312.2 ps insertion), idle ratio 14.24%, SLVT share 6.92%, utilization 45.10%, floorplan check with chains within nine flops, and the views' read-back.

Targets of the ECO's database on run r17, from sign-off and the own checks on it:

| Target | Specification or goal | Measured on r17's ECO database | Status |
|---|---|---|---|
| Setup, both modes, SS with 5% OCV | met | func +12.5 ps (r15: -55.9 ps on 12 endpoints), shift +6.21 ns | met |
| Hold, both modes, SS and FF | met | func +8.8 ps at FF, shift +3.6 ps at SS (as on r15) | met |
| Clock insertion, skew, gate spread, pin slew | 350 ps, 80 ps, 25 ps, 60 ps | clk_core 312.2 ps, 71.7 ps, 23.1 ps (clock script), pin slew 30.1 ps at TT (sign-off) | met |
| Data slew, capacitance and fanout | Liberty limits | no pin over at any corner | met |
| Idle power over full load, TT | at most 18% | 14.24% (own check; r15: 14.24%) | met |
| SLVT share | at most 32% | 6.92% (4,871 of 70,430 cells) (own check; r15: 6.90%) | met |
| Utilization | about 46% | 45.10% (own check) | met |
| Routing and DRC | clean | routing check and deck pass | met |
| LVS | clean | passes | met |
| Static IR drop at SS | at most 3% per rail | 2.43% (sign-off's worst rail) | met |
| Power at TT | reported | 105.4 mW, leakage 2.990 mW (r15: 2.989 mW) | reported |
| Cells added (ECO goal) | at most 400 | 252 (246 by the patch, 6 by the repair), 65 removed | met |
| Start cells moved (ECO goal) | 0 | 0 | met |
| Start cells resized (ECO goal) | at most 11, the timing step's plan | 11 | met |
| Ports, pins, pin order, outline, placement, clock tree | unchanged | frozen check passes, with the nine new flops and the swept gates excepted | met |
| Bench, coverage, mutants, gatesim, equiv, rtl | pass | pass (mutants 93.3%, control 90%) | met |

What stays, and is listed in the run record of r17: the ECO's setup margin is 12.5 ps, where release 1.0's is 16.0 ps; the timing step reads func mode only, so shift-mode hold is left to sign-off (+3.6 ps at SS, as before the step); the router's own check still reads six corner markers on ECO nets where both nets' metal already runs side by side, and about 50 end-of-line keep-out markers on ECO nets, which sign-off's routing check and deck do not find; sign-off's DRC runs on 73 of the die's 364 windows, as it draws them.

Runs r12 to r15 built the ECO before these fixes (records: [runs/r12_release_1_1/record.rst](runs/r12_release_1_1/record.rst), [runs/r13_release_1_1/record.rst](runs/r13_release_1_1/record.rst), [runs/r14_release_1_1/record.rst](runs/r14_release_1_1/record.rst), [runs/r15_release_1_1/record.rst](runs/r15_release_1_1/record.rst)); the trials e01 to e17 that built the stage are in [runs/eco1_trials/record.rst](runs/eco1_trials/record.rst).

Release 1.0 is rebuilt by `make signoff` at any commit, and its figures stay those of r11. A clean `make signoff` of both releases took 3 h 24 min on run r17 (release 1.0's stages 1 h 39 min, sign-off, the ECO and the own checks 1 h 45 min) and 29.5 GB at most; it took 2 h 55 min on run r13, r11 took 1 h 55 min for release 1.0 alone, and another machine took 3 h 37 min for it.

## Tools

The project needs the machine's `signoff` command (its sign-off), Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), GNU make and Python 3. Only SIGNOFF PASS from `signoff run signoff/medora_prp.toml` counts as signed off.

## Building and testing

The test command is:

    make ci

It runs the model's tests, the unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the patched model's tests and `signoff run signoff/medora_prp_eco1.toml --only lock,design,bench` on the ECO's patched copy, the flow through detailed placement with its CI and floorplan checks, and `signoff run --early` on the placed database. The ECO's coverage and mutants took 26 minutes on their own, past CI's 20, so they run in `make signoff` with the rest of the ECO's sign-off. `.ci/run` installs what is missing and calls it.

Stages can be run on their own: `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make route`, `make route-repair`, `make final`, `make gds`, `make views`, `make report-stage`, `make picture`. Each stage reruns when the content of its inputs changes. Builds go to `build/`. `route-repair` is the scripted timing repair on the routed database: it extracts the routed design, repairs slew, setup and hold at both corners, legalizes what changed and routes the signal nets again.

`make signoff` rebuilds everything from a clean checkout to GDS and the views, then runs `signoff run signoff/medora_prp.toml` in full and the project's own checks (`make own-checks`) side by side, while it builds the ECO (`make eco-views`); it then runs `signoff run signoff/medora_prp_eco1.toml` and the own checks on the ECO's database. `make signoff SIGNOFF_ARGS=--record` also writes sign-off's figures to `runs/signoff.csv`. From a clean checkout it took 3 h 24 min on 8 threads on run r17 (release 1.0's stages 1 h 39 min, the rest 1 h 45 min), and runs outside CI. Detailed routing and the repair need about 29.5 GB of memory.

## Hand-off views

`make views` writes the hand-off views into `build/views/` from the final routed database, and `make signoff` builds them with everything else. None is committed. Each corner's timing views come from sessions with that corner alone, one for each mode, and the Liberty figures are the block's own timing at the corner with its 5% derate, as the integration notes describe (section Port timing and loads). The views below come from run r11.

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
| `runs/` | run table and run records |
