# Generated copy of flow/sdc/queue_tile.shift.sdc at 71a4ada~1, made bad by its line: set_case_analysis 1 [get_ports scan_en]
# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]

# CASE ANALYSIS
# Scan shift holds the scan enable high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] .. .. .. flow sdc queue_tile.common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ALL PORTS
set ports_in [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3500 $ports_in
set_input_delay {*}$outside -min 0 $ports_in
set_output_delay {*}$outside -max 3500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
