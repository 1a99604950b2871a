# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]

# SCAN ENABLE
# The scan enable is left free: it rises for shift and falls before capture, so this mode times its tree,
# setup and hold, with the input budget of every port. The flops' scan and functional inputs are both
# timed at the shift period.

source [file join [file dirname [info script]] retire_unit.common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ALL PORTS
set ports_in [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3500 $ports_in
set_input_delay {*}$outside -min 0 $ports_in
set_output_delay {*}$outside -max 3500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# COMPLETION PORTS
# The top's port buffers and repeaters drive the completion inputs in shift as in functional operation,
# so they keep the 30 ps minimum of their functional budget.
set_input_delay {*}$outside -min 30 [get_ports {cmpl_valid* cmpl_data*}]
