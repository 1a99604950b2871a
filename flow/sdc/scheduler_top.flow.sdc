# The flow reads the functional constraints with the scan enable free, so that shift paths are timed and get hold repair.
set ::scan_en_free 1
source [file join [file dirname [info script]] scheduler_top.func.sdc]

# The scan enable changes only in scan shift, whose mode times it against core_clk at 10 ns with a 3 ns
# input budget. Here, at the functional period, its maximum input delay is 1.111 - 10 + 3 ns, which
# leaves its tree the 7 ns to the capturing edge that the shift mode leaves, so setup is timed as
# sign-off times it. Its minimum input delay stays 0, as in the shift mode, so the flow repairs hold on it.
set_input_delay {*}$core -max [expr {1111 - 10000 + 3000}] [get_ports scan_en]
# The management chain's flops take the same port and time it against mgmt_clk in the same way. Neither
# clock times it at the other's flops, since each domain's flops see the one port against their own clock.
set_input_delay {*}$management -add_delay -max [expr {5000 - 10000 + 3000}] [get_ports scan_en]
set_input_delay {*}$management -add_delay -min 0 [get_ports scan_en]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks mgmt_clk]
set_false_path -from [get_clocks mgmt_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
