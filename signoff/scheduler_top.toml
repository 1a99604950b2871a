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

[[macro]]
name = "retire_unit"
lef = "build/retire_unit/views/retire_unit.lef"
gds = "build/retire_unit/views/retire_unit.gds"
lib = { slow = "build/retire_unit/views/retire_unit_ss.lib", typical = "build/retire_unit/views/retire_unit_tt.lib", fast = "build/retire_unit/views/retire_unit_ff.lib" }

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
modes = ["func", "shift"]
reason = "both reset pins may change at any time, and each reaches only its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
# The request reaches the synchronizer through an AND with the management side's synchronized reset.
from = ["u_mgmt_regs.xfer_req"]
gated_by = ["mgmt_rst_sync_n"]
reason = "register transfer request from the management side, held low while the management side is in reset, sampled by a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_sync_n"]
reason = "the management side's synchronized reset reaches the core domain only through the AND that holds the transfer request low, into the request's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["hold_mask", "hold_threshold", "hold_clear"]
reason = "transfer holding register, stable from the request to the acknowledge; the core copy loads it only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.xfer_ack", "config_needed"]
reason = "transfer acknowledge and the core's request for a transfer, each sampled by a two-flop synchronizer on mgmt_clk"

[[crossing]]
scheme = "synchroniser"
from = ["core_drained", "core_error"]
reason = "drained and error flags, each bit sampled by its own two-flop synchronizer on mgmt_clk; a read returns each flag's latest value"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ing_desc[120]", "ing_desc[121]", "ing_desc[122]", "ing_desc[123]", "ing_desc[124]", "ing_desc[125]", "ing_desc[126]", "ing_desc[127]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the prefetcher's sequence field ing_desc[127:120] is ignored and the top writes its own sequence there; no register has bits 31:16, so reg_wdata[31:16] is not used"

[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "no register has bits 31:16, and reads return them as 0"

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
