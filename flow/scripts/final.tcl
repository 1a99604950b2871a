source $::env(SCRIPTS_DIR)/load.tcl
load_stage 10_eco

# HAND-OFF FILES
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
write_sdc -no_timestamp $build/final.sdc

# EXTRACTION
# The kit has one set of extraction rules, so every corner reads the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/final.spef
}
