source $::env(SCRIPTS_DIR)/load.tcl
load_stage 8_cts
restrict_threshold_flavours {LVT SLVT}

# ROUTING RESOURCES
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build/reports/9_congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/9_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -setup_margin 10
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
repair_hold_endpoints $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/9_congestion_repair_timing.rpt
check_placement -verbose
global_connect

write_db $build/9_global_route.odb
