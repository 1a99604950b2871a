# The flow reads the functional constraints with the scan enable free, so that shift paths are timed and get hold repair.
set ::scan_en_free 1
source [file join [file dirname [info script]] queue_tile.func.sdc]

# The scan enable changes only while the clocks are stopped between shift and capture. Its hold is left out
# so that the flow does not pad its whole fanout to the clock insertion delay.
set_false_path -hold -from [get_ports scan_en]
