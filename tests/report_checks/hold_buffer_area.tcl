source [file join [file dirname [info script]] levels.tcl]

set limit_pct 10.0
set misses 0

# repair_timing -hold names its buffers hold<N>, and the flow frees the HB delay cells for it alone.
proc is_hold_buffer {inst} {
  set leaf [lindex [split [$inst getName] /] end]
  return [expr {[regexp {^hold\d+$} $leaf] || [regexp {^HB\d+x\w+_ASAP7_75t_\w+$} [[$inst getMaster] getName]]}]
}

proc judge {level hold area} {
  global limit_pct misses
  if {$area <= 0} {
    puts "FAIL: $level has no standard cells"
    exit 1
  }
  set share [expr {100.0 * $hold / $area}]
  set verdict [expr {$share < $limit_pct ? "pass" : "FAIL"}]
  puts [format "%s hold_buffer_area_pct %.2f (%.1f of %.1f um2 of standard cells, under %g) %s" \
          $level $share $hold $area $limit_pct $verdict]
  if {$verdict ne "pass"} {
    incr misses
  }
}

# BY LEVEL
set cell_area [dict create]
set hold_area [dict create]
foreach level [concat $partitions $top] {
  set block [read_level $level]
  set area 0.0
  set hold 0.0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_class $master] ne "logic"} continue
    set size [master_area $block $master]
    set area [expr {$area + $size}]
    if {[is_hold_buffer $inst]} {
      set hold [expr {$hold + $size}]
      incr buffers
    }
  }
  dict set cell_area $level $area
  dict set hold_area $level $hold
  puts "$level hold_buffers $buffers"
  judge $level $hold $area
}

# WHOLE DESIGN
set total_area [dict get $cell_area $top]
set total_hold [dict get $hold_area $top]
dict for {partition count} [placements $block] {
  set total_area [expr {$total_area + $count * [dict get $cell_area $partition]}]
  set total_hold [expr {$total_hold + $count * [dict get $hold_area $partition]}]
}
judge design $total_hold $total_area

if {$misses} {
  puts "hold_buffer_area: FAIL"
  exit 1
}
puts "hold_buffer_area: PASS"
