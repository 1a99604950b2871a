set mode $::env(MODE)
set min_slack [expr {[info exists ::env(MIN_SLACK_PS)] ? double($::env(MIN_SLACK_PS)) : 0.0}]
source [file join [file dirname [info script]] flat_design.tcl]

# CHECK_SETUP
# Unconstrained endpoints, unclocked registers and loops are misses. An endpoint that check_setup lists
# but that has a constrained setup path is one whose hold the constraints drop on purpose (the reset
# synchronizers), and is only counted. Other warnings, such as the reset pins without an input delay,
# are recorded.
set setup_check [report_to $out/check_setup.rpt { check_setup -verbose }]
set kind ""
set unconstrained 0
set hold_dropped 0
set setup_notes {}
foreach line [split $setup_check \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count text]} {
    set kind $text
    if {[regexp {unclocked|loop} $text]} {
      miss "check_setup: $count $text"
    } elseif {![regexp {unconstrained endpoint} $text]} {
      lappend setup_notes "$count $text"
    }
  } elseif {[regexp {^Warning: (.*)$} $line -> text]} {
    set kind ""
    miss "check_setup: $text"
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    if {![regexp {unconstrained endpoint} $kind]} {
      continue
    }
    set pin [sta::find_pin $name]
    set ends [expr {$pin eq "NULL" ? {} : [find_timing_paths -path_delay max -to $pin]}]
    if {[llength $ends] && ![[lindex $ends 0] is_unconstrained]} {
      incr hold_dropped
    } else {
      incr unconstrained
      if {$unconstrained <= 10} {
        miss "unconstrained endpoint $name"
      }
    }
  } elseif {[string trim $line] ne ""} {
    error "check_setup: unparsed line '$line'"
  }
}
if {$unconstrained > 10} {
  miss "[expr {$unconstrained - 10}] more unconstrained endpoints (check_setup.rpt)"
}

# SLACK
set figures [dict create]
foreach {check kind} {setup max hold min} {
  set worst [worst_slack -$kind]
  set total [total_negative_slack -$kind]
  set failing [sta::endpoint_violation_count $kind]
  dict set figures $check [list $worst $total $failing]
  if {$worst < $min_slack} {
    miss [format "%s slack %.1f ps at %s in %s, under %.1f ps (%d endpoints failing)" \
            $check $worst $corner $mode $min_slack $failing]
  }
  report_checks -path_delay $kind -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $out/$check.rpt
}

# PATHS ACROSS PARTITION BOUNDARIES
# The worst setup and hold path through the pins of each partition instance, which the partitions'
# own runs and the top's run on the partitions' views never time as one path.
set crossings [dict create]
close [open $out/crossings.rpt w]
dict for {instance module} $partitions {
  foreach {check kind} {setup max hold min} {
    set through [get_pins $instance/*]
    set ends [find_timing_paths -path_delay $kind -through $through -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      miss "no timed $check path through the pins of $instance"
      dict set crossings $instance $check ""
      continue
    }
    # One path comes for each path group, so the worst of them is taken.
    set end [lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0 1]
    dict set crossings $instance $check [list [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    set channel [open $out/crossings.rpt a]
    puts $channel "\n$instance, worst $check path through its pins"
    close $channel
    report_to $out/crossings.rpt { sta::report_path_ends $ends } append
  }
}

# SUMMARY
set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
foreach check {setup hold} {
  lassign [dict get $figures $check] worst total failing
  puts $summary [format "%s_wns_ps %.1f" $check $worst]
  puts $summary [format "%s_tns_ps %.1f" $check $total]
  puts $summary "${check}_failing_endpoints $failing"
}
puts $summary "unannotated_drivers $unannotated"
puts $summary "partly_annotated_drivers $partial"
puts $summary "unconstrained_endpoints $unconstrained"
puts $summary "hold_dropped_endpoints $hold_dropped"
foreach note $setup_notes {
  puts $summary "check_setup_note $note"
}
dict for {instance checks} $crossings {
  dict for {check path} $checks {
    if {[llength $path]} {
      lassign $path slack from to
      puts $summary [format "crossing %s %s %.1f %s -> %s" $instance $check $slack $from $to]
    } else {
      puts $summary "crossing $instance $check none"
    }
  }
}
puts $summary "misses [llength $misses]"
foreach text $misses {
  puts $summary "miss $text"
}
puts $summary "verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]"
close $summary

puts "flat timing $mode $corner: [expr {[llength $misses] ? "FAIL, [llength $misses] misses" : "PASS"}]"
exit [expr {[llength $misses] ? 1 : 0}]
