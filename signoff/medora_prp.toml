include = "signoff/medora_prp.limits.toml"
design = "design.json"

# A flat block of about 74,000 placed cells: tool time-outs are stretched four times.
patience = 4

# The flow's work area, as make's WORK_HOME
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/medora_prp/base/1_2_yosys.v"
odb = "$flow/results/asap7/medora_prp/base/6_final.odb"
gds = "$flow/results/asap7/medora_prp/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[power]
workload = "test=workload"
from_ns = "load_from_ns"
to_ns = "load_to_ns"

# Bump sites of the integration notes (section Supply): points on every M9 strap under each 10 um landing.
# Generated from the database by flow/scripts/power_sources.tcl:
#   POWER_ODB=<odb> POWER_SOURCES=<file> openroad -no_splash -exit flow/scripts/power_sources.tcl
sources.VDD = [
  ["M9", 9.822, 9.180], ["M9", 9.822, 10.780], ["M9", 9.822, 12.380], ["M9", 9.822, 13.980], ["M9", 9.822, 15.580], ["M9", 9.822, 17.180],
  ["M9", 15.378, 9.180], ["M9", 15.378, 10.780], ["M9", 15.378, 12.380], ["M9", 15.378, 13.980], ["M9", 15.378, 15.580], ["M9", 15.378, 17.180],
  ["M9", 59.826, 9.180], ["M9", 59.826, 10.780], ["M9", 59.826, 12.380], ["M9", 59.826, 13.980], ["M9", 59.826, 15.580], ["M9", 59.826, 17.180],
  ["M9", 65.382, 9.180], ["M9", 65.382, 10.780], ["M9", 65.382, 12.380], ["M9", 65.382, 13.980], ["M9", 65.382, 15.580], ["M9", 65.382, 17.180],
  ["M9", 109.830, 9.180], ["M9", 109.830, 10.780], ["M9", 109.830, 12.380], ["M9", 109.830, 13.980], ["M9", 109.830, 15.580], ["M9", 109.830, 17.180],
  ["M9", 115.386, 9.180], ["M9", 115.386, 10.780], ["M9", 115.386, 12.380], ["M9", 115.386, 13.980], ["M9", 115.386, 15.580], ["M9", 115.386, 17.180],
  ["M9", 159.834, 9.180], ["M9", 159.834, 10.780], ["M9", 159.834, 12.380], ["M9", 159.834, 13.980], ["M9", 159.834, 15.580], ["M9", 159.834, 17.180],
  ["M9", 165.390, 9.180], ["M9", 165.390, 10.780], ["M9", 165.390, 12.380], ["M9", 165.390, 13.980], ["M9", 165.390, 15.580], ["M9", 165.390, 17.180],
  ["M9", 209.838, 9.180], ["M9", 209.838, 10.780], ["M9", 209.838, 12.380], ["M9", 209.838, 13.980], ["M9", 209.838, 15.580], ["M9", 209.838, 17.180],
  ["M9", 215.394, 9.180], ["M9", 215.394, 10.780], ["M9", 215.394, 12.380], ["M9", 215.394, 13.980], ["M9", 215.394, 15.580], ["M9", 215.394, 17.180],
  ["M9", 9.822, 59.180], ["M9", 9.822, 60.780], ["M9", 9.822, 62.380], ["M9", 9.822, 63.980], ["M9", 9.822, 65.580], ["M9", 9.822, 67.180],
  ["M9", 15.378, 59.180], ["M9", 15.378, 60.780], ["M9", 15.378, 62.380], ["M9", 15.378, 63.980], ["M9", 15.378, 65.580], ["M9", 15.378, 67.180],
  ["M9", 59.826, 59.180], ["M9", 59.826, 60.780], ["M9", 59.826, 62.380], ["M9", 59.826, 63.980], ["M9", 59.826, 65.580], ["M9", 59.826, 67.180],
  ["M9", 65.382, 59.180], ["M9", 65.382, 60.780], ["M9", 65.382, 62.380], ["M9", 65.382, 63.980], ["M9", 65.382, 65.580], ["M9", 65.382, 67.180],
  ["M9", 109.830, 59.180], ["M9", 109.830, 60.780], ["M9", 109.830, 62.380], ["M9", 109.830, 63.980], ["M9", 109.830, 65.580], ["M9", 109.830, 67.180],
  ["M9", 115.386, 59.180], ["M9", 115.386, 60.780], ["M9", 115.386, 62.380], ["M9", 115.386, 63.980], ["M9", 115.386, 65.580], ["M9", 115.386, 67.180],
  ["M9", 159.834, 59.180], ["M9", 159.834, 60.780], ["M9", 159.834, 62.380], ["M9", 159.834, 63.980], ["M9", 159.834, 65.580], ["M9", 159.834, 67.180],
  ["M9", 165.390, 59.180], ["M9", 165.390, 60.780], ["M9", 165.390, 62.380], ["M9", 165.390, 63.980], ["M9", 165.390, 65.580], ["M9", 165.390, 67.180],
  ["M9", 209.838, 59.180], ["M9", 209.838, 60.780], ["M9", 209.838, 62.380], ["M9", 209.838, 63.980], ["M9", 209.838, 65.580], ["M9", 209.838, 67.180],
  ["M9", 215.394, 59.180], ["M9", 215.394, 60.780], ["M9", 215.394, 62.380], ["M9", 215.394, 63.980], ["M9", 215.394, 65.580], ["M9", 215.394, 67.180],
  ["M9", 9.822, 109.180], ["M9", 9.822, 110.780], ["M9", 9.822, 112.380], ["M9", 9.822, 113.980], ["M9", 9.822, 115.580], ["M9", 9.822, 117.180],
  ["M9", 15.378, 109.180], ["M9", 15.378, 110.780], ["M9", 15.378, 112.380], ["M9", 15.378, 113.980], ["M9", 15.378, 115.580], ["M9", 15.378, 117.180],
  ["M9", 59.826, 109.180], ["M9", 59.826, 110.780], ["M9", 59.826, 112.380], ["M9", 59.826, 113.980], ["M9", 59.826, 115.580], ["M9", 59.826, 117.180],
  ["M9", 65.382, 109.180], ["M9", 65.382, 110.780], ["M9", 65.382, 112.380], ["M9", 65.382, 113.980], ["M9", 65.382, 115.580], ["M9", 65.382, 117.180],
  ["M9", 109.830, 109.180], ["M9", 109.830, 110.780], ["M9", 109.830, 112.380], ["M9", 109.830, 113.980], ["M9", 109.830, 115.580], ["M9", 109.830, 117.180],
  ["M9", 115.386, 109.180], ["M9", 115.386, 110.780], ["M9", 115.386, 112.380], ["M9", 115.386, 113.980], ["M9", 115.386, 115.580], ["M9", 115.386, 117.180],
  ["M9", 159.834, 109.180], ["M9", 159.834, 110.780], ["M9", 159.834, 112.380], ["M9", 159.834, 113.980], ["M9", 159.834, 115.580], ["M9", 159.834, 117.180],
  ["M9", 165.390, 109.180], ["M9", 165.390, 110.780], ["M9", 165.390, 112.380], ["M9", 165.390, 113.980], ["M9", 165.390, 115.580], ["M9", 165.390, 117.180],
  ["M9", 209.838, 109.180], ["M9", 209.838, 110.780], ["M9", 209.838, 112.380], ["M9", 209.838, 113.980], ["M9", 209.838, 115.580], ["M9", 209.838, 117.180],
  ["M9", 215.394, 109.180], ["M9", 215.394, 110.780], ["M9", 215.394, 112.380], ["M9", 215.394, 113.980], ["M9", 215.394, 115.580], ["M9", 215.394, 117.180],
]
sources.VSS = [
  ["M9", 34.824, 9.180], ["M9", 34.824, 10.780], ["M9", 34.824, 12.380], ["M9", 34.824, 13.980], ["M9", 34.824, 15.580], ["M9", 34.824, 17.180],
  ["M9", 40.380, 9.180], ["M9", 40.380, 10.780], ["M9", 40.380, 12.380], ["M9", 40.380, 13.980], ["M9", 40.380, 15.580], ["M9", 40.380, 17.180],
  ["M9", 84.828, 9.180], ["M9", 84.828, 10.780], ["M9", 84.828, 12.380], ["M9", 84.828, 13.980], ["M9", 84.828, 15.580], ["M9", 84.828, 17.180],
  ["M9", 90.384, 9.180], ["M9", 90.384, 10.780], ["M9", 90.384, 12.380], ["M9", 90.384, 13.980], ["M9", 90.384, 15.580], ["M9", 90.384, 17.180],
  ["M9", 134.832, 9.180], ["M9", 134.832, 10.780], ["M9", 134.832, 12.380], ["M9", 134.832, 13.980], ["M9", 134.832, 15.580], ["M9", 134.832, 17.180],
  ["M9", 140.388, 9.180], ["M9", 140.388, 10.780], ["M9", 140.388, 12.380], ["M9", 140.388, 13.980], ["M9", 140.388, 15.580], ["M9", 140.388, 17.180],
  ["M9", 184.836, 9.180], ["M9", 184.836, 10.780], ["M9", 184.836, 12.380], ["M9", 184.836, 13.980], ["M9", 184.836, 15.580], ["M9", 184.836, 17.180],
  ["M9", 190.392, 9.180], ["M9", 190.392, 10.780], ["M9", 190.392, 12.380], ["M9", 190.392, 13.980], ["M9", 190.392, 15.580], ["M9", 190.392, 17.180],
  ["M9", 234.840, 9.180], ["M9", 234.840, 10.780], ["M9", 234.840, 12.380], ["M9", 234.840, 13.980], ["M9", 234.840, 15.580], ["M9", 234.840, 17.180],
  ["M9", 240.396, 9.180], ["M9", 240.396, 10.780], ["M9", 240.396, 12.380], ["M9", 240.396, 13.980], ["M9", 240.396, 15.580], ["M9", 240.396, 17.180],
  ["M9", 34.824, 59.180], ["M9", 34.824, 60.780], ["M9", 34.824, 62.380], ["M9", 34.824, 63.980], ["M9", 34.824, 65.580], ["M9", 34.824, 67.180],
  ["M9", 40.380, 59.180], ["M9", 40.380, 60.780], ["M9", 40.380, 62.380], ["M9", 40.380, 63.980], ["M9", 40.380, 65.580], ["M9", 40.380, 67.180],
  ["M9", 84.828, 59.180], ["M9", 84.828, 60.780], ["M9", 84.828, 62.380], ["M9", 84.828, 63.980], ["M9", 84.828, 65.580], ["M9", 84.828, 67.180],
  ["M9", 90.384, 59.180], ["M9", 90.384, 60.780], ["M9", 90.384, 62.380], ["M9", 90.384, 63.980], ["M9", 90.384, 65.580], ["M9", 90.384, 67.180],
  ["M9", 134.832, 59.180], ["M9", 134.832, 60.780], ["M9", 134.832, 62.380], ["M9", 134.832, 63.980], ["M9", 134.832, 65.580], ["M9", 134.832, 67.180],
  ["M9", 140.388, 59.180], ["M9", 140.388, 60.780], ["M9", 140.388, 62.380], ["M9", 140.388, 63.980], ["M9", 140.388, 65.580], ["M9", 140.388, 67.180],
  ["M9", 184.836, 59.180], ["M9", 184.836, 60.780], ["M9", 184.836, 62.380], ["M9", 184.836, 63.980], ["M9", 184.836, 65.580], ["M9", 184.836, 67.180],
  ["M9", 190.392, 59.180], ["M9", 190.392, 60.780], ["M9", 190.392, 62.380], ["M9", 190.392, 63.980], ["M9", 190.392, 65.580], ["M9", 190.392, 67.180],
  ["M9", 234.840, 59.180], ["M9", 234.840, 60.780], ["M9", 234.840, 62.380], ["M9", 234.840, 63.980], ["M9", 234.840, 65.580], ["M9", 234.840, 67.180],
  ["M9", 240.396, 59.180], ["M9", 240.396, 60.780], ["M9", 240.396, 62.380], ["M9", 240.396, 63.980], ["M9", 240.396, 65.580], ["M9", 240.396, 67.180],
  ["M9", 34.824, 109.180], ["M9", 34.824, 110.780], ["M9", 34.824, 112.380], ["M9", 34.824, 113.980], ["M9", 34.824, 115.580], ["M9", 34.824, 117.180],
  ["M9", 40.380, 109.180], ["M9", 40.380, 110.780], ["M9", 40.380, 112.380], ["M9", 40.380, 113.980], ["M9", 40.380, 115.580], ["M9", 40.380, 117.180],
  ["M9", 84.828, 109.180], ["M9", 84.828, 110.780], ["M9", 84.828, 112.380], ["M9", 84.828, 113.980], ["M9", 84.828, 115.580], ["M9", 84.828, 117.180],
  ["M9", 90.384, 109.180], ["M9", 90.384, 110.780], ["M9", 90.384, 112.380], ["M9", 90.384, 113.980], ["M9", 90.384, 115.580], ["M9", 90.384, 117.180],
  ["M9", 134.832, 109.180], ["M9", 134.832, 110.780], ["M9", 134.832, 112.380], ["M9", 134.832, 113.980], ["M9", 134.832, 115.580], ["M9", 134.832, 117.180],
  ["M9", 140.388, 109.180], ["M9", 140.388, 110.780], ["M9", 140.388, 112.380], ["M9", 140.388, 113.980], ["M9", 140.388, 115.580], ["M9", 140.388, 117.180],
  ["M9", 184.836, 109.180], ["M9", 184.836, 110.780], ["M9", 184.836, 112.380], ["M9", 184.836, 113.980], ["M9", 184.836, 115.580], ["M9", 184.836, 117.180],
  ["M9", 190.392, 109.180], ["M9", 190.392, 110.780], ["M9", 190.392, 112.380], ["M9", 190.392, 113.980], ["M9", 190.392, 115.580], ["M9", 190.392, 117.180],
  ["M9", 234.840, 109.180], ["M9", 234.840, 110.780], ["M9", 234.840, 112.380], ["M9", 234.840, 113.980], ["M9", 234.840, 115.580], ["M9", 234.840, 117.180],
  ["M9", 240.396, 109.180], ["M9", 240.396, 110.780], ["M9", 240.396, 112.380], ["M9", 240.396, 113.980], ["M9", 240.396, 115.580], ["M9", 240.396, 117.180],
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
