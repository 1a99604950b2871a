source $::env(SCRIPTS_DIR)/load.tcl
load_stage 4_scan_swap
restrict_threshold_flavours {}

# PLANNED REPEATERS
# A level may place repeaters on its long buses by rule, which the placer then works around.
if {[llength [info procs plan_completion_buses]]} {
  plan_completion_buses
}

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Timing-driven placement adds buffers, whose supply pins join the grid here.
global_connect
write_db $build/5_global_place.odb
