# Release 1.2: release 1.0's RTL with eco/patches and release/patches applied to a copy (release/release.mk), laid
# out anew by the flow in its own work area.
include = "signoff/medora_prp.limits.toml"
design = "release/design.json"

# A flat block of about 74,000 placed cells: tool time-outs are stretched four times.
patience = 4

# Release 1.2's work area, as make's WORK_HOME
[vars]
flow = "build/release/flow"

[files]
synth = "$flow/results/asap7/medora_prp/base/1_2_yosys.v"
odb = "$flow/results/asap7/medora_prp/base/6_final.odb"
gds = "$flow/results/asap7/medora_prp/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/release/src/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/release/src/rtl/models/fakeram7_256x32.sv"]

[power]
workload = "test=workload"
from_ns = "load_from_ns"
to_ns = "load_to_ns"

# Bump sites of the integration notes (section Supply): points on every M9 strap under each 10 um landing.
# Generated from the database by flow/scripts/power_sources.tcl:
#   POWER_ODB=<odb> POWER_SOURCES=<file> openroad -no_splash -exit flow/scripts/power_sources.tcl
sources.VDD = [
  ["M9", 13.702, 11.070], ["M9", 13.702, 12.670], ["M9", 13.702, 14.270], ["M9", 13.702, 15.870], ["M9", 13.702, 17.470], ["M9", 13.702, 19.070],
  ["M9", 19.258, 11.070], ["M9", 19.258, 12.670], ["M9", 19.258, 14.270], ["M9", 19.258, 15.870], ["M9", 19.258, 17.470], ["M9", 19.258, 19.070],
  ["M9", 63.706, 11.070], ["M9", 63.706, 12.670], ["M9", 63.706, 14.270], ["M9", 63.706, 15.870], ["M9", 63.706, 17.470], ["M9", 63.706, 19.070],
  ["M9", 69.262, 11.070], ["M9", 69.262, 12.670], ["M9", 69.262, 14.270], ["M9", 69.262, 15.870], ["M9", 69.262, 17.470], ["M9", 69.262, 19.070],
  ["M9", 113.710, 11.070], ["M9", 113.710, 12.670], ["M9", 113.710, 14.270], ["M9", 113.710, 15.870], ["M9", 113.710, 17.470], ["M9", 113.710, 19.070],
  ["M9", 119.266, 11.070], ["M9", 119.266, 12.670], ["M9", 119.266, 14.270], ["M9", 119.266, 15.870], ["M9", 119.266, 17.470], ["M9", 119.266, 19.070],
  ["M9", 163.714, 11.070], ["M9", 163.714, 12.670], ["M9", 163.714, 14.270], ["M9", 163.714, 15.870], ["M9", 163.714, 17.470], ["M9", 163.714, 19.070],
  ["M9", 169.270, 11.070], ["M9", 169.270, 12.670], ["M9", 169.270, 14.270], ["M9", 169.270, 15.870], ["M9", 169.270, 17.470], ["M9", 169.270, 19.070],
  ["M9", 213.718, 11.070], ["M9", 213.718, 12.670], ["M9", 213.718, 14.270], ["M9", 213.718, 15.870], ["M9", 213.718, 17.470], ["M9", 213.718, 19.070],
  ["M9", 219.274, 11.070], ["M9", 219.274, 12.670], ["M9", 219.274, 14.270], ["M9", 219.274, 15.870], ["M9", 219.274, 17.470], ["M9", 219.274, 19.070],
  ["M9", 13.702, 61.070], ["M9", 13.702, 62.670], ["M9", 13.702, 64.270], ["M9", 13.702, 65.870], ["M9", 13.702, 67.470], ["M9", 13.702, 69.070],
  ["M9", 19.258, 61.070], ["M9", 19.258, 62.670], ["M9", 19.258, 64.270], ["M9", 19.258, 65.870], ["M9", 19.258, 67.470], ["M9", 19.258, 69.070],
  ["M9", 63.706, 61.070], ["M9", 63.706, 62.670], ["M9", 63.706, 64.270], ["M9", 63.706, 65.870], ["M9", 63.706, 67.470], ["M9", 63.706, 69.070],
  ["M9", 69.262, 61.070], ["M9", 69.262, 62.670], ["M9", 69.262, 64.270], ["M9", 69.262, 65.870], ["M9", 69.262, 67.470], ["M9", 69.262, 69.070],
  ["M9", 113.710, 61.070], ["M9", 113.710, 62.670], ["M9", 113.710, 64.270], ["M9", 113.710, 65.870], ["M9", 113.710, 67.470], ["M9", 113.710, 69.070],
  ["M9", 119.266, 61.070], ["M9", 119.266, 62.670], ["M9", 119.266, 64.270], ["M9", 119.266, 65.870], ["M9", 119.266, 67.470], ["M9", 119.266, 69.070],
  ["M9", 163.714, 61.070], ["M9", 163.714, 62.670], ["M9", 163.714, 64.270], ["M9", 163.714, 65.870], ["M9", 163.714, 67.470], ["M9", 163.714, 69.070],
  ["M9", 169.270, 61.070], ["M9", 169.270, 62.670], ["M9", 169.270, 64.270], ["M9", 169.270, 65.870], ["M9", 169.270, 67.470], ["M9", 169.270, 69.070],
  ["M9", 213.718, 61.070], ["M9", 213.718, 62.670], ["M9", 213.718, 64.270], ["M9", 213.718, 65.870], ["M9", 213.718, 67.470], ["M9", 213.718, 69.070],
  ["M9", 219.274, 61.070], ["M9", 219.274, 62.670], ["M9", 219.274, 64.270], ["M9", 219.274, 65.870], ["M9", 219.274, 67.470], ["M9", 219.274, 69.070],
  ["M9", 13.702, 111.070], ["M9", 13.702, 112.670], ["M9", 13.702, 114.270], ["M9", 13.702, 115.870], ["M9", 13.702, 117.470], ["M9", 13.702, 119.070],
  ["M9", 19.258, 111.070], ["M9", 19.258, 112.670], ["M9", 19.258, 114.270], ["M9", 19.258, 115.870], ["M9", 19.258, 117.470], ["M9", 19.258, 119.070],
  ["M9", 63.706, 111.070], ["M9", 63.706, 112.670], ["M9", 63.706, 114.270], ["M9", 63.706, 115.870], ["M9", 63.706, 117.470], ["M9", 63.706, 119.070],
  ["M9", 69.262, 111.070], ["M9", 69.262, 112.670], ["M9", 69.262, 114.270], ["M9", 69.262, 115.870], ["M9", 69.262, 117.470], ["M9", 69.262, 119.070],
  ["M9", 113.710, 111.070], ["M9", 113.710, 112.670], ["M9", 113.710, 114.270], ["M9", 113.710, 115.870], ["M9", 113.710, 117.470], ["M9", 113.710, 119.070],
  ["M9", 119.266, 111.070], ["M9", 119.266, 112.670], ["M9", 119.266, 114.270], ["M9", 119.266, 115.870], ["M9", 119.266, 117.470], ["M9", 119.266, 119.070],
  ["M9", 163.714, 111.070], ["M9", 163.714, 112.670], ["M9", 163.714, 114.270], ["M9", 163.714, 115.870], ["M9", 163.714, 117.470], ["M9", 163.714, 119.070],
  ["M9", 169.270, 111.070], ["M9", 169.270, 112.670], ["M9", 169.270, 114.270], ["M9", 169.270, 115.870], ["M9", 169.270, 117.470], ["M9", 169.270, 119.070],
  ["M9", 213.718, 111.070], ["M9", 213.718, 112.670], ["M9", 213.718, 114.270], ["M9", 213.718, 115.870], ["M9", 213.718, 117.470], ["M9", 213.718, 119.070],
  ["M9", 219.274, 111.070], ["M9", 219.274, 112.670], ["M9", 219.274, 114.270], ["M9", 219.274, 115.870], ["M9", 219.274, 117.470], ["M9", 219.274, 119.070],
]
sources.VSS = [
  ["M9", 38.704, 11.070], ["M9", 38.704, 12.670], ["M9", 38.704, 14.270], ["M9", 38.704, 15.870], ["M9", 38.704, 17.470], ["M9", 38.704, 19.070],
  ["M9", 44.260, 11.070], ["M9", 44.260, 12.670], ["M9", 44.260, 14.270], ["M9", 44.260, 15.870], ["M9", 44.260, 17.470], ["M9", 44.260, 19.070],
  ["M9", 88.708, 11.070], ["M9", 88.708, 12.670], ["M9", 88.708, 14.270], ["M9", 88.708, 15.870], ["M9", 88.708, 17.470], ["M9", 88.708, 19.070],
  ["M9", 94.264, 11.070], ["M9", 94.264, 12.670], ["M9", 94.264, 14.270], ["M9", 94.264, 15.870], ["M9", 94.264, 17.470], ["M9", 94.264, 19.070],
  ["M9", 138.712, 11.070], ["M9", 138.712, 12.670], ["M9", 138.712, 14.270], ["M9", 138.712, 15.870], ["M9", 138.712, 17.470], ["M9", 138.712, 19.070],
  ["M9", 144.268, 11.070], ["M9", 144.268, 12.670], ["M9", 144.268, 14.270], ["M9", 144.268, 15.870], ["M9", 144.268, 17.470], ["M9", 144.268, 19.070],
  ["M9", 188.716, 11.070], ["M9", 188.716, 12.670], ["M9", 188.716, 14.270], ["M9", 188.716, 15.870], ["M9", 188.716, 17.470], ["M9", 188.716, 19.070],
  ["M9", 194.272, 11.070], ["M9", 194.272, 12.670], ["M9", 194.272, 14.270], ["M9", 194.272, 15.870], ["M9", 194.272, 17.470], ["M9", 194.272, 19.070],
  ["M9", 238.720, 11.070], ["M9", 238.720, 12.670], ["M9", 238.720, 14.270], ["M9", 238.720, 15.870], ["M9", 238.720, 17.470], ["M9", 238.720, 19.070],
  ["M9", 244.276, 11.070], ["M9", 244.276, 12.670], ["M9", 244.276, 14.270], ["M9", 244.276, 15.870], ["M9", 244.276, 17.470], ["M9", 244.276, 19.070],
  ["M9", 38.704, 61.070], ["M9", 38.704, 62.670], ["M9", 38.704, 64.270], ["M9", 38.704, 65.870], ["M9", 38.704, 67.470], ["M9", 38.704, 69.070],
  ["M9", 44.260, 61.070], ["M9", 44.260, 62.670], ["M9", 44.260, 64.270], ["M9", 44.260, 65.870], ["M9", 44.260, 67.470], ["M9", 44.260, 69.070],
  ["M9", 88.708, 61.070], ["M9", 88.708, 62.670], ["M9", 88.708, 64.270], ["M9", 88.708, 65.870], ["M9", 88.708, 67.470], ["M9", 88.708, 69.070],
  ["M9", 94.264, 61.070], ["M9", 94.264, 62.670], ["M9", 94.264, 64.270], ["M9", 94.264, 65.870], ["M9", 94.264, 67.470], ["M9", 94.264, 69.070],
  ["M9", 138.712, 61.070], ["M9", 138.712, 62.670], ["M9", 138.712, 64.270], ["M9", 138.712, 65.870], ["M9", 138.712, 67.470], ["M9", 138.712, 69.070],
  ["M9", 144.268, 61.070], ["M9", 144.268, 62.670], ["M9", 144.268, 64.270], ["M9", 144.268, 65.870], ["M9", 144.268, 67.470], ["M9", 144.268, 69.070],
  ["M9", 188.716, 61.070], ["M9", 188.716, 62.670], ["M9", 188.716, 64.270], ["M9", 188.716, 65.870], ["M9", 188.716, 67.470], ["M9", 188.716, 69.070],
  ["M9", 194.272, 61.070], ["M9", 194.272, 62.670], ["M9", 194.272, 64.270], ["M9", 194.272, 65.870], ["M9", 194.272, 67.470], ["M9", 194.272, 69.070],
  ["M9", 238.720, 61.070], ["M9", 238.720, 62.670], ["M9", 238.720, 64.270], ["M9", 238.720, 65.870], ["M9", 238.720, 67.470], ["M9", 238.720, 69.070],
  ["M9", 244.276, 61.070], ["M9", 244.276, 62.670], ["M9", 244.276, 64.270], ["M9", 244.276, 65.870], ["M9", 244.276, 67.470], ["M9", 244.276, 69.070],
  ["M9", 38.704, 111.070], ["M9", 38.704, 112.670], ["M9", 38.704, 114.270], ["M9", 38.704, 115.870], ["M9", 38.704, 117.470], ["M9", 38.704, 119.070],
  ["M9", 44.260, 111.070], ["M9", 44.260, 112.670], ["M9", 44.260, 114.270], ["M9", 44.260, 115.870], ["M9", 44.260, 117.470], ["M9", 44.260, 119.070],
  ["M9", 88.708, 111.070], ["M9", 88.708, 112.670], ["M9", 88.708, 114.270], ["M9", 88.708, 115.870], ["M9", 88.708, 117.470], ["M9", 88.708, 119.070],
  ["M9", 94.264, 111.070], ["M9", 94.264, 112.670], ["M9", 94.264, 114.270], ["M9", 94.264, 115.870], ["M9", 94.264, 117.470], ["M9", 94.264, 119.070],
  ["M9", 138.712, 111.070], ["M9", 138.712, 112.670], ["M9", 138.712, 114.270], ["M9", 138.712, 115.870], ["M9", 138.712, 117.470], ["M9", 138.712, 119.070],
  ["M9", 144.268, 111.070], ["M9", 144.268, 112.670], ["M9", 144.268, 114.270], ["M9", 144.268, 115.870], ["M9", 144.268, 117.470], ["M9", 144.268, 119.070],
  ["M9", 188.716, 111.070], ["M9", 188.716, 112.670], ["M9", 188.716, 114.270], ["M9", 188.716, 115.870], ["M9", 188.716, 117.470], ["M9", 188.716, 119.070],
  ["M9", 194.272, 111.070], ["M9", 194.272, 112.670], ["M9", 194.272, 114.270], ["M9", 194.272, 115.870], ["M9", 194.272, 117.470], ["M9", 194.272, 119.070],
  ["M9", 238.720, 111.070], ["M9", 238.720, 112.670], ["M9", 238.720, 114.270], ["M9", 238.720, 115.870], ["M9", 238.720, 117.470], ["M9", 238.720, 119.070],
  ["M9", 244.276, 111.070], ["M9", 244.276, 112.670], ["M9", 244.276, 114.270], ["M9", 244.276, 115.870], ["M9", 244.276, 117.470], ["M9", 244.276, 119.070],
]

# Supply straps reach M9, where the bumps land. Signals stay on M1 to M7 (the locked top_layer).
[routing]
top_supply_layer = "M9"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/medora_prp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/medora_prp_shift.sdc"]

# Shift mode has no specified port budgets. The scan and functional ports get 30% of the clk_scan period each way.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# CROSSINGS
# Levels of the capture and bridge handshakes, each into a two-flop prp_sync (specification, section Clocks,
# resets and modes)
[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.arm", "u_capture.armed", "u_capture.done", "u_capture.fail", "u_capture.rx_ready",
        "u_ring_node.bridge_request", "u_csr.bridge_acknowledge", "u_csr.core_ready"]
reason = "four-phase handshake levels, each held until the other side answers"

# Reset pins, asserted asynchronously and synchronized in their own domain
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.sync_stage1_q"]
reason = "core reset pin into prp_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_rx_n"]
to = ["u_rx_reset_sync.sync_stage1_q"]
reason = "rx reset pin into prp_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.sync_stage1_q"]
reason = "ring reset pin into prp_reset_sync"

# Bridge words held stable under the request and acknowledge levels
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.bridge_write", "u_ring_node.bridge_address", "u_ring_node.bridge_write_data"]
to = ["u_csr.access_write_q", "u_csr.access_address_q", "u_csr.access_data_q"]
reason = "held by the ring side while the request is high, and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.bridge_read_data", "u_csr.bridge_read_error"]
to = ["u_ring_node.response_data_q", "u_ring_node.response_error_q"]
reason = "held by the core while the acknowledge is high, and taken by the ring side only after the synchronized acknowledge"


# HOLD MARGIN
# The block keeps 10 ps of hold beyond zero in both modes at every corner, because hold inside a block can read 4
# to 6 ps worse in flat timing (medora-prp integration notes, section Not checked at block level). hold_slack_ns is
# the worst hold slack of the slack check over both modes and all three corners.
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# FAULTS
# Each undoes one of release 1.2's mends in the copy, and the bench must fail on it.
[[fault]]
patch = "tests/faults/result_registers_during_detection.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/phase_five_without_assignment.patch"
fails = "bench"
