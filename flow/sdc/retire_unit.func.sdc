# CLOCKS
create_clock -name core_clk -period 1111 [get_ports core_clk]

# CASE ANALYSIS
if {![info exists ::scan_en_free]} {
  # Functional operation holds the scan enable low. The flow SDC leaves it free so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] retire_unit.common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# TOP FLOPS TO RETIRE UNIT
set from_top [get_ports {core_rst_n iss_valid}]
set_input_delay {*}$outside -max 250 $from_top
set_input_delay {*}$outside -min 0 $from_top

# RETIRE UNIT TO TOP FLOPS
set to_top [get_ports {ret_count* drop_error}]
set_output_delay {*}$outside -max 200 $to_top
set_output_delay {*}$outside -min 0 $to_top

# CLUSTER COMPLETION PORTS
# The completion data reach the unit through the top's port buffer and two repeaters, at least 30 ps at
# FF, which the top's hold repair keeps. With 0 ps here the 2,304 entry flops that take the port data
# each needed a delay cell that the setup budget cannot spare.
set_input_delay {*}$outside -max 860 [get_ports {cmpl_valid* cmpl_data*}]
set_input_delay {*}$outside -min 30 [get_ports {cmpl_valid* cmpl_data*}]
set_output_delay {*}$outside -max 860 [get_ports cmpl_ready*]
set_output_delay {*}$outside -min 0 [get_ports cmpl_ready*]

# WRITEBACK PORT
set_input_delay {*}$outside -max 520 [get_ports wb_ready]
set_input_delay {*}$outside -min 0 [get_ports wb_ready]
set_output_delay {*}$outside -max 520 [get_ports {wb_valid* wb_data* wb_seq*}]
set_output_delay {*}$outside -min 0 [get_ports {wb_valid* wb_data* wb_seq*}]

# SCAN
set_input_delay {*}$outside -max 250 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
