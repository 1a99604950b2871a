source $::env(SCRIPTS_DIR)/load.tcl
load_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach stripe $grid_stripes {
  add_pdn_stripe -grid core {*}$stripe
}
# Straps that depend on where the blocks lie, from the level's own rule.
if {[llength [info procs grid_extra_stripes]]} {
  foreach stripe [grid_extra_stripes] {
    add_pdn_stripe -grid core {*}$stripe
  }
}
foreach connect $grid_connects {
  add_pdn_connect -grid core {*}$connect
}

# MACRO GRIDS
# One grid for each group of macros that needs its own connections, found by master and orientation.
dict for {name rule} $macro_grids {
  set cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getMaster] getName
  }]]
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells \
    -orient [dict get $rule orient] -halo [lrepeat 4 $macro_halo]
  foreach connect [dict get $rule connects] {
    add_pdn_connect -grid $name {*}$connect
  }
}

pdngen
write_db $build/3_pdn.odb
