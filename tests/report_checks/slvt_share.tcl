source [file join [file dirname [info script]] levels.tcl]

set limit_pct 28.0
set misses 0

proc judge {level slvt cells} {
  global limit_pct misses
  if {$cells == 0} {
    puts "FAIL: $level has no standard cells"
    exit 1
  }
  set share [expr {100.0 * $slvt / $cells}]
  set verdict [expr {$share <= $limit_pct ? "pass" : "FAIL"}]
  puts [format "%s slvt_share_pct %.2f (%d of %d standard cells, at most %g) %s" \
          $level $share $slvt $cells $limit_pct $verdict]
  if {$verdict ne "pass"} {
    incr misses
  }
}

# BY LEVEL
set cells [dict create]
set slvt [dict create]
foreach level [concat $partitions $top] {
  set block [read_level $level]
  dict set cells $level 0
  dict set slvt $level 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_class $master] ne "logic"} continue
    dict incr cells $level
    if {[string match *_SL [$master getName]]} {
      dict incr slvt $level
    }
  }
  judge $level [dict get $slvt $level] [dict get $cells $level]
}

# WHOLE DESIGN
# Each partition counts once for every placement in the top.
set total_cells [dict get $cells $top]
set total_slvt [dict get $slvt $top]
dict for {partition count} [placements $block] {
  set total_cells [expr {$total_cells + $count * [dict get $cells $partition]}]
  set total_slvt [expr {$total_slvt + $count * [dict get $slvt $partition]}]
}
judge design $total_slvt $total_cells

if {$misses} {
  puts "slvt_share: FAIL"
  exit 1
}
puts "slvt_share: PASS"
