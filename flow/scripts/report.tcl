source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
load_stage $stage
if {[file exists $build/$stage.spef]} {
  foreach corner {ss ff} {
    read_spef -corner $corner $build/$stage.spef
  }
} elseif {$stage eq "9_global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set reports $build/reports
set block [ord::get_db_block]

# TIMING
foreach {corner kind} {ss max ff min} {
  report_checks -path_delay $kind -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_${kind}_$corner.txt
}
check_setup -verbose > $reports/${stage}_check_setup.txt
if {[info exists ::clock_tree_built]} {
  report_clock_skew > $reports/${stage}_clock_skew.txt
  report_clock_min_period > $reports/${stage}_clock_period.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

# CELLS
# Taps, end caps and fillers are counted apart from the logic.
set logic 0
set taps 0
set fillers 0
set macros 0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
  } elseif {[string match TAPCELL* $name]} {
    incr taps
  } elseif {[string match FILLER* $name]} {
    incr fillers
  } else {
    incr logic
    regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt
    dict incr flavours $vt
  }
}

set summary [open $reports/${stage}_summary.txt w]
puts $summary "level            $level"
puts $summary "stage            $stage"
puts $summary [format "setup_wns_ss_ps  %.1f" [sta::worst_slack -max -corner ss]]
puts $summary [format "setup_tns_ss_ps  %.1f" [sta::total_negative_slack -max -corner ss]]
puts $summary [format "setup_wns_ff_ps  %.1f" [sta::worst_slack -max -corner ff]]
puts $summary [format "hold_wns_ff_ps   %.1f" [sta::worst_slack -min -corner ff]]
puts $summary [format "hold_tns_ff_ps   %.1f" [sta::total_negative_slack -min -corner ff]]
puts $summary [format "hold_wns_ss_ps   %.1f" [sta::worst_slack -min -corner ss]]
puts $summary "cells            $logic"
puts $summary "taps             $taps"
puts $summary "fillers          $fillers"
puts $summary "macros           $macros"
dict for {vt count} $flavours {
  puts $summary [format "cells_%-10s %d (%.1f%%)" ${vt}VT $count [expr {100.0 * $count / $logic}]]
}
puts $summary [format "utilization_pct  %.1f" [expr {100.0 * [rsz::utilization]}]]
close $summary
puts [read [open $reports/${stage}_summary.txt]]
report_design_area
