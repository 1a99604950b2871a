include = "signoff/retire_unit.limits.toml"
design = "designs/retire_unit.json"

[files]
synth = "build/retire_unit/1_synth.v"
odb = "build/retire_unit/final.odb"
gds = "build/retire_unit/final.gds"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

# Used only by the top-level bench, which simulates the whole design around this partition.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/retire_unit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/retire_unit.shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["cmpl_*"]
modes = ["shift"]
input_ns = [0.03, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cmpl_*"]
modes = ["func"]
# The completion inputs take a 30 ps minimum delay: the top's port buffer and repeaters stand ahead of them.
input_ns = [0.03, 0.86]
output_ns = [0.0, 0.86]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# POWER
[power]
workload = "test=workload,seed=1"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
