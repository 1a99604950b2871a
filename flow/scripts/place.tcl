source $::env(SCRIPTS_DIR)/load.tcl
load_stage 6_scan_stitch
restrict_threshold_flavours {LVT}

# LEGALIZE
# Cells that a level placed by rule were fixed for global placement only.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Slew and load are repaired 15 and 10% inside the kit's limits: on estimated wires the routed tile
# still came out 15 ps over the 0.32 ns slew limit at ten port buffers.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design -slew_margin 15 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, so setup is repaired against SS and the FF corner is kept in view. Setup is
# repaired to 20 ps beyond zero, because routed wires took 30 ps from the retire unit's completion
# paths, which met at placement with 0.1 ps to spare. SLVT is freed only if LVT falls short of that.
repair_timing -setup -skip_last_gasp -setup_margin 20
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 20} {
  restrict_threshold_flavours {LVT SLVT}
  repair_timing -setup -setup_margin 20
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/7_place.odb
