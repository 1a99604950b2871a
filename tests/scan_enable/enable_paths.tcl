# SE PINS
set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*" *]
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
set se_pins [get_pins -quiet -of_objects [concat $scan_flops $clock_gates] -filter "lib_pin_name == SE"]
if {![llength $se_pins]} {
  error "no SE pin of an SDFH or ICG cell"
}
if {[llength $se_pins] != [llength $scan_flops] + [llength $clock_gates]} {
  error "[llength $se_pins] SE pins on [llength $scan_flops] scan flops and [llength $clock_gates] clock gates"
}
set scan_enable [get_ports -quiet scan_en]
if {$scan_enable eq ""} {
  error "no port scan_en"
}

# PATHS FROM SCAN_EN
# One path per SE pin and path group, the worst of them kept. A path counts only when it has a
# capture clock and a finite slack, so that an unconstrained path is never taken as timed.
set timed [dict create setup {} hold {}]
foreach {check kind} {setup max hold min} {
  set ends [find_timing_paths -from $scan_enable -to $se_pins -path_delay $kind \
              -group_path_count [llength $se_pins] -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_unconstrained] || [get_property $end endpoint_clock] in {"" NULL}} {
      continue
    }
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    set pin [get_full_name [get_property $end endpoint]]
    if {![dict exists $timed $check $pin] || $slack < [dict get $timed $check $pin]} {
      dict set timed $check $pin $slack
    }
  }
  report_checks -from $scan_enable -to $se_pins -path_delay $kind -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/$check.rpt
}

# PINS AND SUMMARY
set listing [open $out/pins.txt w]
foreach pin $se_pins {
  set name [get_full_name $pin]
  set row [list $name [get_property [get_cells -of_objects $pin] ref_name]]
  foreach check {setup hold} {
    lappend row [expr {[dict exists $timed $check $name] ? [format %.1f [dict get $timed $check $name]] : "-"}]
  }
  puts $listing [join $row " "]
}
close $listing

set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "se_pins [llength $se_pins]"
puts $summary "scan_flop_pins [llength $scan_flops]"
puts $summary "clock_gate_pins [llength $clock_gates]"
foreach check {setup hold} {
  set slacks [dict values [dict get $timed $check]]
  puts $summary "timed_$check [llength $slacks]"
  puts $summary "worst_${check}_ps [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]"
}
puts $summary "end"
close $summary

puts [format "scan enable %s: %d SE pins, %d timed for setup, %d for hold" $mode [llength $se_pins] \
        [dict size [dict get $timed setup]] [dict size [dict get $timed hold]]]
