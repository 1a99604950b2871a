# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

# SCAN ENABLE
# The scan enable is left free: it rises for shift and falls before capture, so this mode times its tree,
# setup and hold, with the input budget of every port. The flops' scan and functional inputs are both
# timed at the shift period.

source [file join [file dirname [info script]] scheduler_top.common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set management [at_mean_arrival mgmt_clk]

# CORE CLOCK PORTS
set core_in [get_ports {ing_valid ing_desc* cl_disp_ready* cl_cmpl_valid* cl_cmpl_data* wb_ready scan_en}]
set core_out [get_ports {ing_ready cl_disp_valid* cl_disp_desc* cl_cmpl_ready* wb_valid* wb_data* wb_seq*}]
for {set chain 0} {$chain < 49} {incr chain} {
  if {$chain == 8} continue
  lappend core_in {*}[get_ports "scan_in\[$chain\]"]
  lappend core_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

# MANAGEMENT CLOCK PORTS
set management_in [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[8]}]
set management_out [get_ports {reg_ack reg_rdata* scan_out[8]}]
set_input_delay {*}$management -max 3000 $management_in
set_input_delay {*}$management -min 0 $management_in
set_output_delay {*}$management -max 3000 $management_out
set_output_delay {*}$management -min 0 $management_out

# SCAN ENABLE
# The management chain's flops take the scan enable too, so it is timed against mgmt_clk with the same
# budget as well, setup and hold. Its paths into either domain are bounded at one shift period from the
# port, which leaves the tree the same 7 ns against the other clock, whose phase is free; that bound
# overrides the one-period bound of the crossings, which the budget alone would exceed.
set_input_delay {*}$management -add_delay -max 3000 [get_ports scan_en]
set_input_delay {*}$management -add_delay -min 0 [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks mgmt_clk]
