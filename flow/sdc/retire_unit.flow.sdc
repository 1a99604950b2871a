# The flow reads the functional constraints with the scan enable free, so that shift paths are timed and get hold repair.
set ::scan_en_free 1
source [file join [file dirname [info script]] retire_unit.func.sdc]

# The scan enable changes only while the clocks are stopped between shift and capture, so it is not timed
# against core_clk here. The shift mode times it at 10 ns with its 3 ns budget. Without this the flow buffers
# the whole scan enable tree for a 1.111 ns setup that never occurs.
set_false_path -from [get_ports scan_en]
