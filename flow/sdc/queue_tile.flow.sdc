# The flow reads the functional constraints with the scan enable free, so that shift paths are timed and get hold repair.
set ::scan_en_free 1
source [file join [file dirname [info script]] queue_tile.func.sdc]

# The scan enable changes only in scan shift, whose mode times it against core_clk at 10 ns with a 3.5 ns
# input budget. Here, at the functional period, its maximum input delay is 1.111 - 10 + 3.5 ns, which
# leaves its tree the 6.5 ns to the capturing edge that the shift mode leaves, so setup is timed as
# sign-off times it. Its minimum input delay stays 0, as in the shift mode, so the flow repairs hold on it.
set_input_delay {*}$outside -max [expr {1111 - 10000 + 3500}] [get_ports scan_en]
