# CLOCKS
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]

# CASE ANALYSIS
if {![info exists ::scan_en_free]} {
  # Functional operation holds the scan enable low. The flow SDC leaves it free so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] scheduler_top.common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set management [at_mean_arrival mgmt_clk]

# INGRESS
set_input_delay {*}$core -max 450 [get_ports {ing_valid ing_desc*}]
set_input_delay {*}$core -min 0 [get_ports {ing_valid ing_desc*}]
set_output_delay {*}$core -max 450 [get_ports ing_ready]
set_output_delay {*}$core -min 0 [get_ports ing_ready]

# CLUSTER PORTS
set cluster_in [get_ports {cl_disp_ready* cl_cmpl_valid* cl_cmpl_data*}]
set cluster_out [get_ports {cl_disp_valid* cl_disp_desc* cl_cmpl_ready*}]
set_input_delay {*}$core -max 600 $cluster_in
set_input_delay {*}$core -min 0 $cluster_in
set_output_delay {*}$core -max 600 $cluster_out
set_output_delay {*}$core -min 0 $cluster_out

# WRITEBACK PORT
set_input_delay {*}$core -max 450 [get_ports wb_ready]
set_input_delay {*}$core -min 0 [get_ports wb_ready]
set_output_delay {*}$core -max 450 [get_ports {wb_valid* wb_data* wb_seq*}]
set_output_delay {*}$core -min 0 [get_ports {wb_valid* wb_data* wb_seq*}]

# REGISTER PORT
set_input_delay {*}$management -max 2500 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$management -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$management -max 2500 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$management -min 0 [get_ports {reg_ack reg_rdata*}]

# SCAN
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 49} {incr chain} {
  if {$chain == 8} continue
  lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 450 [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$core -min 0 [concat [get_ports scan_en] $core_scan_in]
set_output_delay {*}$core -max 450 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
# Chain 8 is the management chain.
set_input_delay {*}$management -max 450 [get_ports {scan_in[8]}]
set_input_delay {*}$management -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$management -max 450 [get_ports {scan_out[8]}]
set_output_delay {*}$management -min 0 [get_ports {scan_out[8]}]
