# CLOCKS
create_clock -name core_clk -period 1111 [get_ports core_clk]

# CASE ANALYSIS
if {![info exists ::scan_en_free]} {
  # Functional operation holds the scan enable low. The flow SDC leaves it free so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] queue_tile.common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# TOP FLOPS TO TILE
set from_top [get_ports {core_rst_n wake enq_* steal_req_* steal_in_*}]
set_input_delay {*}$outside -max 250 $from_top
set_input_delay {*}$outside -min 0 $from_top

# TILE TO TOP FLOPS
set to_top [get_ports {steal_resp_* stat_*}]
set_output_delay {*}$outside -max 200 $to_top
set_output_delay {*}$outside -min 0 $to_top

# CLUSTER DISPATCH PORTS
set_input_delay {*}$outside -max 680 [get_ports disp_ready*]
set_input_delay {*}$outside -min 0 [get_ports disp_ready*]
set_output_delay {*}$outside -max 680 [get_ports {disp_valid* disp_desc*}]
set_output_delay {*}$outside -min 0 [get_ports {disp_valid* disp_desc*}]

# SCAN
set_input_delay {*}$outside -max 250 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
