set level    $::env(LEVEL)
set database $::env(ODB)
set out      $::env(OUT)/$level
set platform $::env(PLATFORM_DIR)
set ::env(LIB_DIR) [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/lib"}]
source flow/scripts/libraries.tcl
source flow/$level/config.tcl

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach lib [library_files SS $vt] {
    read_liberty $lib
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
# The partitions' views only give pin loads to the estimate, so a top is written without them too.
foreach block $synth_blackboxes {
  if {[file exists build/$block/views/${block}_ss.lib]} {
    read_liberty build/$block/views/${block}_ss.lib
  }
}

# DATABASE
read_db $database

# NETLIST
# In a sign-off run's layout (LEVEL/layout/final.v, LEVEL/parasitics/CORNER.spef).
file mkdir $out/layout $out/parasitics
write_verilog $out/layout/final.v

# PARASITICS
# The estimate does not depend on the corner, so one file is written and copied for each corner.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.4e-01
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement -spef_file $out/parasitics/ss.spef
foreach corner {ff tt} {
  file copy -force $out/parasitics/ss.spef $out/parasitics/$corner.spef
}
