# medora-prp

medora-prp is the pulse-response profiler of a 100G PAM4 receiver's adaptation engine. It captures a window of 8,192 symbols (decision and slicer error) from the SerDes DSP, correlates error against delayed decision over 2,048 lags, averages up to 256 windows in eight accumulator banks, finds the noise floor and the 16 largest peaks, and places four groups of eight equalizer taps for each of eight lanes. It is hardened in ASAP7 as one flat level, `medora_prp`, with the core clock at 1.125 GHz, 16 SRAM macros, and a clock trunk with regional gates.

![Routed layout, run r05](runs/r05_route/routed.png)

The design is **not signed off**. The first routed pass (run r05) reaches GDS and a full `signoff run`, which reads SIGNOFF OPEN: every failing check is listed in `signoff/pending`.

## Targets

Figures come from run r05 (RTL of commit 331e4b1, flow of commit 4ed2e5b), the routed database timed by sign-off, unless the row says otherwise. Runs are described in [runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup, both modes, SS with 5% OCV | met | func -48.7 ps (81 endpoints); shift +6.05 ns | open |
| Hold, both modes, SS and FF | met | func -22.2 ps at FF, -3.6 ps at TT; shift -261 ps at SS | open |
| Clock insertion, clk_core and clk_rx | at most 350 ps | 606.4 ps and 351.3 ps (clock script, SS, derated) | open |
| Clock skew, clk_core and clk_rx | at most 80 ps | 179.8 ps and 86.3 ps (clock script) | open |
| Regional gate output spread | at most 25 ps | 123.6 ps (clock script) | open |
| Idle standard-cell power over full load, TT | at most 18% | 12.30% | met |
| SLVT share of cells | at most 32% | 5.60% | met |
| Outline and utilization | about 2:1, 46% | core 248.0 x 124.2 um at 49.5%; 255.8 x 128.0 um proposed for 46% | open |
| Signal layers | M1 to M7 | no signal above M7 (sign-off routing) | met |
| Static IR drop at SS | at most 3% per rail | VDD 7.84%, VSS 7.13% at the feed points | open |
| Window time x lag columns | at most 272,000 | 45,164 x 6 = 270,984 | met |
| Size | about 50,000 placed cells | 63,585 standard cells after placement, 74,158 placed after the clock tree and repair | over |

The lag column count was set to 6 at the first synthesis, because 6 comes nearest the planned 50,000 placed cells (63,937 at 6, 68,089 at 7, 67,595 at 8; run r02).

## Status

Closed:
- Specification, interface specification, integration notes, review table and trunk plan (`doc/`).
- Reference model and generated cases (`model/`, `tests/cases/`).
- Full-size RTL with unit tests, and the top-level testbench. Sign-off's design, bench, coverage (99.8% of lines, 99.5% of branches), mutants (28 of 30, 17 of 20), gatesim, equiv, rtl, structure and crossings pass.
- Constraints for both modes, the flow from synthesis to GDS and the hand-off views, with the floorplan, power grid, scan, clock and view scripts. Sign-off's placement, macros, grid, routing, drc, lvs, sdc, constrained and exceptions pass on the routed database.
- The project's own checks: scan shift simulation, four-state simulation, SLVT share, utilization and idle ratio pass on the routed database.

Open (rows of `signoff/pending`):
- Setup and hold after routing, and hold in shift mode; data slew; buffers on the test inputs.
- The clock trunk of the specification. The tree built so far misses insertion, skew, spread and clock slew.
- IR drop, and the outline at RTL freeze.
- `runs/signoff.csv`, which is recorded once the block passes.

## Tools

The project needs the machine's `signoff` command (its sign-off), Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), GNU make and Python 3. Only SIGNOFF PASS from `signoff run signoff/medora_prp.toml` counts as signed off.

## Building and testing

The test command is:

    make ci

It runs the model's tests, the unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement with its CI and floorplan checks, and `signoff run --early` on the placed database. `.ci/run` installs what is missing and calls it.

Stages can be run on their own: `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make route`, `make final`, `make gds`, `make views`, `make report-stage`, `make picture`. Each stage reruns when the content of its inputs changes. Builds go to `build/`.

`make signoff` rebuilds everything from a clean checkout to GDS and the views, then runs `signoff run signoff/medora_prp.toml` in full and the project's own checks (`make own-checks`). It takes about an hour and a half on 8 threads and runs outside CI.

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
