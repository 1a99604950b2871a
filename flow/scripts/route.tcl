source $::env(SCRIPTS_DIR)/load.tcl
load_stage 9_global_route

# DETAILED ROUTING
detailed_route -output_drc $build/reports/10_route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $build/10_route_unfilled.odb

# FILL
# Filler cells close every row after routing, so that the wells and implants are continuous. Each
# threshold flavour needs fillers of its own implant.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
                  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build/10_route.odb
