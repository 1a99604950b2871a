include = ["signoff/scheduler_top.limits.toml", "signoff/scheduler_top.bumps.toml"]
design = "designs/scheduler_top.json"
patience = 3

[files]
synth = "build/scheduler_top/1_synth.v"
odb = "build/scheduler_top/final.odb"
gds = "build/scheduler_top/final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "queue_tile"
lef = "build/queue_tile/views/queue_tile.lef"
gds = "build/queue_tile/views/queue_tile.gds"
lib = { slow = "build/queue_tile/views/queue_tile_ss.lib", typical = "build/queue_tile/views/queue_tile_tt.lib", fast = "build/queue_tile/views/queue_tile_ff.lib" }
netlist = "build/queue_tile/views/queue_tile.v"

[[macro]]
name = "retire_unit"
lef = "build/retire_unit/views/retire_unit.lef"
gds = "build/retire_unit/views/retire_unit.gds"
lib = { slow = "build/retire_unit/views/retire_unit_ss.lib", typical = "build/retire_unit/views/retire_unit_tt.lib", fast = "build/retire_unit/views/retire_unit_ff.lib" }
netlist = "build/retire_unit/views/retire_unit.v"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/scheduler_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/scheduler_top.shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "both reset pins may change at any time, and each reaches only its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops take their scan inputs, so the reset pins reach no flop that shifts"

[[crossing]]
scheme = "synchroniser"
from = ["xfer_req"]
reason = "register transfer request from the management side, sampled by a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "qualified"
from = ["hold_mask", "hold_threshold", "hold_clear"]
reason = "transfer holding register, stable from the request to the acknowledge; the core copy loads it only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["xfer_ack", "config_needed"]
reason = "transfer acknowledge and the core's request for a transfer, each sampled by a two-flop synchronizer on mgmt_clk"

[[crossing]]
scheme = "synchroniser"
from = ["core_drained", "core_error"]
reason = "drained and error flags, each bit sampled by its own two-flop synchronizer on mgmt_clk; a read returns each flag's latest value"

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
