include = "signoff/medora_prp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/medora_prp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/medora_prp/base/6_final.odb"
gds = "build/flow/results/asap7/medora_prp/base/6_final.gds"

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
