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

# Feed points of the integration notes (section Supply): nominal points at x 25.1, 75.1, 125.1, 175.1 and 225.1
# and y 13.2, 63.2 and 113.2, each on the centre line of the net's nearest M7 strap.
sources.VDD = [
  ["M7", 30.52, 13.2], ["M7", 68.92, 13.2], ["M7", 120.12, 13.2], ["M7", 171.32, 13.2], ["M7", 222.52, 13.2],
  ["M7", 30.52, 63.2], ["M7", 68.92, 63.2], ["M7", 120.12, 63.2], ["M7", 171.32, 63.2], ["M7", 222.52, 63.2],
  ["M7", 30.52, 113.2], ["M7", 68.92, 113.2], ["M7", 120.12, 113.2], ["M7", 171.32, 113.2], ["M7", 222.52, 113.2],
]
sources.VSS = [
  ["M7", 29.88, 13.2], ["M7", 81.08, 13.2], ["M7", 119.48, 13.2], ["M7", 170.68, 13.2], ["M7", 221.88, 13.2],
  ["M7", 29.88, 63.2], ["M7", 81.08, 63.2], ["M7", 119.48, 63.2], ["M7", 170.68, 63.2], ["M7", 221.88, 63.2],
  ["M7", 29.88, 113.2], ["M7", 81.08, 113.2], ["M7", 119.48, 113.2], ["M7", 170.68, 113.2], ["M7", 221.88, 113.2],
]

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
