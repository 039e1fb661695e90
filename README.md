# medora-prp

medora-prp is the pulse-response profiler of a 100G PAM4 receiver's adaptation engine. It captures a window of 8,192 symbols (decision and slicer error) from the SerDes DSP, correlates error against delayed decision over 2,048 lags, averages up to 256 windows in eight accumulator banks, finds the noise floor and the 16 largest peaks, and places four groups of eight equalizer taps for each of eight lanes. It is hardened in ASAP7 as one flat level, `medora_prp`, with the core clock at 1.125 GHz, 16 SRAM macros, and a clock trunk with regional gates.

![Placed layout, run r03](runs/r03_place_c6/placed.png)

The design is **not signed off**. The flow reaches detailed placement; the clock tree, routing, GDS and the full sign-off run are still to come.

## Targets

Figures come from run r04 (commit 331e4b1) unless the row says otherwise. Runs are described in [runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, both modes, SS with 5% OCV | met | functional mode +44.3 ps after placement (ideal clocks); shift mode not yet timed with slack | r04 |
| Hold, both modes, SS and FF | met | FF -12.4 ps before hold repair | r04 |
| Clock insertion, clk_core and clk_rx | at most 350 ps | no clock tree yet | |
| Clock skew, clk_core and clk_rx | at most 80 ps | no clock tree yet | |
| Regional gate output spread | at most 25 ps | no clock tree yet | |
| Idle standard-cell power over full load, TT | at most 18% | not measured | |
| SLVT share of cells | at most 32% | 6.1% after placement | r04 |
| Outline and utilization | about 2:1, 46% | core 248.0 x 124.2 um, 46.3% after placement | r04 |
| Signal layers | M1 to M7 | MAX_ROUTING_LAYER = M7; not routed yet | |
| Static IR drop at SS | at most 3% per rail | not run | |
| Window time x lag columns | at most 272,000 | 45,164 x 6 = 270,984 | bench `workload`, commit 9b17dae |
| Size | about 50,000 placed cells | 63,585 standard cells at 6 lag columns | r02, r04 |

The lag column count was set to 6 at the first synthesis, because 6 comes nearest the planned 50,000 placed cells (63,937 at 6, 68,089 at 7, 67,595 at 8; run r02).

## Status

Closed:
- Specification, interface specification, integration notes and review table (`doc/`).
- Reference model and generated cases (`model/`, `tests/cases/`).
- Full-size RTL with unit tests, and the top-level testbench. `signoff run --only lock,design,bench` passes, and so do coverage and mutants.
- Constraints for both modes and the flow through detailed placement, with its floorplan, power grid and scan scripts. `signoff run --early` on the placed database gives SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passing (r04, and CI on a clean checkout).

Open:
- Clock trunk and trees, routing, GDS, hand-off views, and the full sign-off run in both modes.
- The project's own sign-off scripts (scan shift simulation, four-state simulation, clock script, idle ratio, SLVT share, utilization).
- The outline is re-derived from the first routed pass.

## Tools

The project needs the machine's `signoff` command (its sign-off), Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), GNU make and Python 3. Only SIGNOFF PASS from `signoff run signoff/medora_prp.toml` counts as signed off.

## Building and testing

The test command is:

    make ci

It runs the model's tests, the unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement with its CI and floorplan checks, and `signoff run --early` on the placed database. `.ci/run` installs what is missing and calls it.

Stages can be run on their own: `make synth`, `make floorplan`, `make global-place`, `make place`, `make report-stage`, `make picture`. Each stage reruns when the content of its inputs changes. Builds go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, review table |
| `rtl/` | RTL, one module per file; `rtl/models/` holds the behavioural macro models |
| `tb/` | top-level testbench |
| `model/` | reference model and case generator |
| `tests/` | generated cases and unit tests |
| `sdc/` | constraints for the functional and shift modes |
| `flow/` | flow configuration, pin order and hook scripts |
| `scripts/` | floorplan check and layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
