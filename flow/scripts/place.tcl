source $::env(SCRIPTS_DIR)/load.tcl
load_stage 6_scan_stitch
restrict_threshold_flavours {LVT}

# LEGALIZE
detailed_placement
estimate_parasitics -placement

# ELECTRICAL REPAIR
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, so setup is repaired against SS and the FF corner is kept in view. SLVT is
# freed only if LVT leaves setup negative.
repair_timing -setup -skip_last_gasp
if {[sta::worst_slack_cmd max] < 0} {
  restrict_threshold_flavours {LVT SLVT}
  repair_timing -setup
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/7_place.odb
