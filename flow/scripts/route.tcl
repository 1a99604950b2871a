source $::env(SCRIPTS_DIR)/load.tcl
load_stage 9_global_route

# DETAILED ROUTING
detailed_route -output_drc $build/reports/10_route_drc.rpt -droute_end_iter 64 -verbose 1

# FILL
# Filler cells close every row after routing, so that the wells and implants are continuous.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
global_connect
check_placement -verbose

write_db $build/10_route.odb
