# PARTITION CLOCK INSERTION
# The mean clock arrival of a partition's registers behind its clock pin, at SS, from the partition's
# routed netlist and parasitics in its views folder, for each clock slew at the pin in CLOCK_SLEWS (ps).
# The registers and their mean are those of the port budgets' measure (/opt/signoff/sdc.tcl), which a
# flat analysis takes over the whole die. One line is printed for each slew:
#   insertion SLEW REGISTERS MEAN
# The ECO stage of a level with hardened partitions runs it in a session of its own (sta) for each
# partition, to balance its own registers against the partitions' flops.
set level    $::env(PARTITION)
set platform $::env(PLATFORM_DIR)
source $::env(SCRIPTS_DIR)/libraries.tcl

foreach vt {RVT LVT SLVT} {
  foreach lib [library_files SS $vt] {
    read_liberty $lib
  }
}
set file [open flow/$level/config.tcl]
set config [read $file]
close $file
if {![regexp -line {^set synth_macros\s+\{([^\}]*)\}} $config -> macros]} {
  error "no synth_macros in flow/$level/config.tcl"
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach name [list build/$level/views/$level.v build/$level/views/$level.spef build/$level/views/sdc/$level.func.sdc] {
  if {![file exists $name]} {
    error "no $name"
  }
}
read_verilog build/$level/views/$level.v
link_design $level
read_spef build/$level/views/$level.spef
set ::clock_tree_built 1
read_sdc build/$level/views/sdc/$level.func.sdc
set_propagated_clock [all_clocks]

set clock_port [get_ports core_clk]
if {$clock_port eq ""} {
  error "$level has no core_clk port"
}
foreach slew $::env(CLOCK_SLEWS) {
  set_input_transition $slew $clock_port
  lassign [::clock_arrival::measure core_clk] name pins means
  if {[dict size $means] != 1} {
    error "$level: no single mean arrival for core_clk ([dict keys $means])"
  }
  set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
  puts [format "insertion %.1f %d %.2f" $slew [dict size $pins] $mean]
}
