source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(ODB)

# PARASITICS
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(ESTIMATE_RC)]} {
  source $::env(ESTIMATE_RC)
  estimate_parasitics -placement
} else {
  puts "FAIL: neither SPEF nor ESTIMATE_RC is given"
  exit 1
}

# CLOCKS AND PORTS
# Only the clocks and the ports' drivers and loads are taken from the constraints.
if {![info exists ::env(PORTS_SDC)]} {
  puts "FAIL: PORTS_SDC is not given"
  exit 1
}
read_sdc $::env(PORTS_SDC)
set clock_lines [lsearch -all -inline [split [read [open $::env(PORTS_SDC)]] \n] create_clock*]
proc create_clocks {} {
  foreach line $::clock_lines {
    eval $line
  }
}
# Clocks exist only while a VCD is read (see below).
delete_clock [all_clocks]

proc annotated {pin} {
  return [expr {[lindex [get_property $pin activity] 2] in {vcd constant}}]
}

set cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
set inputs [get_pins -of_objects $cells -filter "direction==input"]

# POWER BY WINDOW AND COPY
# Each run is {window copy vcd scope report}.
foreach run $::env(RUNS) {
  lassign $run window copy vcd scope report
  # The VCD reader needs the clocks. They are removed once it has read, because the timer would
  # otherwise count every net that a clock reaches through the macros' combinational arcs as a clock
  # net at the full rate.
  create_clocks
  read_vcd -scope $scope $vcd
  delete_clock [all_clocks]

  # Standard-cell inputs left without simulated activity would take the timer's defaults.
  set missed {}
  foreach pin $inputs {
    if {![annotated $pin]} {
      lappend missed [get_full_name $pin]
    }
  }

  report_power -format json -digits 6 > $report
  puts [format "ANNOTATED %s %s %d %d %s" $window $copy [expr {[llength $inputs] - [llength $missed]}] \
          [llength $inputs] [lrange $missed 0 4]]
}
