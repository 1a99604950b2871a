source [file join [file dirname [info script]] levels.tcl]

set utilization_target_pct    54.0
set utilization_tolerance_pct 2.0
set channel_limit_um          12.0
# A gap whose strip holds this share of the top's own cell area is the top's logic column, not a channel.
set logic_column_share        0.10
set misses 0

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# UTILIZATION
# Standard cells (logic and taps) and macros over the core; fill and decap are left out. The floorplan
# holds plain flops that the scan swap replaces, so there each DFFHQN also counts at the size of its
# SDFH, as the floorplan sizes the core. The plain count is printed beside it.
proc utilization {block {scan_growth 1.0}} {
  set used 0.0
  set grown 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_class $master] ni {logic tap macro}} continue
    set area [master_area $block $master]
    set used [expr {$used + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      set area [expr {$area * $scan_growth}]
    }
    set grown [expr {$grown + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  if {$core_area <= 0} {
    puts "FAIL: [$block getName] has no core area"
    exit 1
  }
  return [list [expr {100.0 * $used / $core_area}] [expr {100.0 * $grown / $core_area}]]
}

if {![info exists ::env(FLOORPLANS)]} {
  puts "FAIL: FLOORPLANS must name each partition's floorplan database as NAME=DATABASE"
  exit 1
}
set floorplans [dict create]
foreach pair $::env(FLOORPLANS) {
  if {![regexp {^([^=]+)=(.+)$} $pair -> name path]} {
    puts "FAIL: cannot read the floorplan $pair, which is not NAME=DATABASE"
    exit 1
  }
  dict set floorplans $name $path
}

foreach partition $partitions {
  if {![dict exists $floorplans $partition]} {
    puts "FAIL: FLOORPLANS names no floorplan database of $partition"
    exit 1
  }
  set block [read_level $partition [dict get $floorplans $partition]]
  set db [[$block getChip] getDb]
  set scan [$db findMaster SDFHx1_ASAP7_75t_R]
  set plain [$db findMaster DFFHQNx1_ASAP7_75t_R]
  if {$scan eq "NULL" || $plain eq "NULL"} {
    puts "FAIL: $partition: the floorplan database lacks SDFHx1 or DFFHQNx1, which size the scan swap"
    exit 1
  }
  lassign [utilization $block [expr {double([$scan getWidth]) / [$plain getWidth]}]] plain_pct start_pct
  set verdict [expr {abs($start_pct - $utilization_target_pct) <= $utilization_tolerance_pct ? "pass" : "FAIL"}]
  puts [format "%s utilization_floorplan_pct %.2f (plain flops %.2f; %g +- %g) %s" \
          $partition $start_pct $plain_pct $utilization_target_pct $utilization_tolerance_pct $verdict]
  if {$verdict ne "pass"} {
    incr misses
  }

  lassign [utilization [read_level $partition]] end_pct
  puts [format "%s utilization_end_pct %.2f" $partition $end_pct]
}

# CHANNELS
# Each side of each partition is cut where the facing neighbour changes. A piece faces the nearest
# partition beyond it, or the core edge, and the strip between them is a channel unless the top's own
# logic fills it.
set block [read_level $top]
set core [$block getCoreArea]
set die [$block getDieArea]
set boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    puts "FAIL: the partition [$inst getName] is not placed"
    exit 1
  }
  set box [$inst getBBox]
  dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[dict size $boxes] == 0} {
  puts "FAIL: the top places no partition"
  exit 1
}

set cells {}
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[cell_class $master] ne "logic"} continue
  if {![$inst isPlaced]} {
    puts "FAIL: the top's cell [$inst getName] is not placed, so its channels cannot be told from its logic"
    exit 1
  }
  set box [$inst getBBox]
  set area [master_area $block $master]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $area]
  set top_area [expr {$top_area + $area}]
}
if {$top_area <= 0} {
  puts "FAIL: the top has no standard cells"
  exit 1
}

proc cell_share {x0 y0 x1 y1} {
  global cells top_area
  set area 0.0
  foreach cell $cells {
    lassign $cell x y size
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area [expr {$area + $size}]
    }
  }
  return [expr {$area / $top_area}]
}

# A side as {along_low along_high edge_position direction}: direction +1 looks up or right.
proc sides {box} {
  lassign $box x0 y0 x1 y1
  return [list west [list $y0 $y1 $x0 -1] east [list $y0 $y1 $x1 1] \
               south [list $x0 $x1 $y0 -1] north [list $x0 $x1 $y1 1]]
}

set seen [dict create]
dict for {name box} $boxes {
  dict for {side geometry} [sides $box] {
    lassign $geometry low high edge direction
    set vertical [expr {$side in {west east}}]

    # Neighbours beyond this side that overlap it along its length.
    set facing {}
    set cuts [list $low $high]
    dict for {other other_box} $boxes {
      if {$other eq $name} continue
      lassign $other_box ox0 oy0 ox1 oy1
      lassign [expr {$vertical ? [list $oy0 $oy1 $ox0 $ox1] : [list $ox0 $ox1 $oy0 $oy1]}] olow ohigh onear ofar
      if {$ohigh <= $low || $olow >= $high} continue
      set near [expr {$direction > 0 ? $onear : $ofar}]
      if {($near - $edge) * $direction < 0} continue
      lappend facing [list $other $olow $ohigh $near]
      foreach cut [list $olow $ohigh] {
        if {$cut > $low && $cut < $high} {
          lappend cuts $cut
        }
      }
    }
    set core_edge [expr {$vertical ? ($direction > 0 ? [$core xMax] : [$core xMin]) : ($direction > 0 ? [$core yMax] : [$core yMin])}]
    set die_edge [expr {$vertical ? ($direction > 0 ? [$die xMax] : [$die xMin]) : ($direction > 0 ? [$die yMax] : [$die yMin])}]

    # Pieces facing the same neighbour at the same distance are joined.
    set cuts [lsort -integer -unique $cuts]
    set pieces {}
    foreach from [lrange $cuts 0 end-1] to [lrange $cuts 1 end] {
      set neighbour "core edge"
      set far $core_edge
      foreach entry $facing {
        lassign $entry other olow ohigh near
        if {$olow <= $from && $ohigh >= $to && abs($near - $edge) < abs($far - $edge)} {
          set neighbour $other
          set far $near
        }
      }
      lassign [lindex $pieces end] last_from last_to last_neighbour last_far
      if {[llength $pieces] && $last_neighbour eq $neighbour && $last_far == $far && $last_to == $from} {
        lset pieces end 1 $to
      } else {
        lappend pieces [list $from $to $neighbour $far]
      }
    }

    foreach piece $pieces {
      lassign $piece from to neighbour far
      set near_coordinate [expr {min($edge, $far)}]
      set far_coordinate [expr {max($edge, $far)}]
      if {$vertical} {
        set strip [list $near_coordinate $from $far_coordinate $to]
      } else {
        set strip [list $from $near_coordinate $to $far_coordinate]
      }
      set key [list [lsort [list $name $neighbour]] $strip]
      if {[dict exists $seen $key]} continue
      dict set seen $key 1

      set gap [microns $block [expr {abs($far - $edge)}]]
      set length [microns $block [expr {$to - $from}]]
      set place [format "%s %s, %.1f to %.1f um, to %s" $name $side [microns $block $from] [microns $block $to] $neighbour]
      # A strip shorter than it is wide is the corner or the end of a channel that runs the other way.
      if {$length < $gap} {
        puts [format "open area %.2f um deep and %.2f um long (%s), not a channel" $gap $length $place]
        continue
      }
      set share [cell_share {*}$strip]
      if {$share >= $logic_column_share} {
        puts [format "top logic %.2f um wide (%s; %.0f%% of the top's cell area), not a channel" $gap $place [expr {100 * $share}]]
        continue
      }
      set extra ""
      if {$neighbour eq "core edge"} {
        set extra [format ", %.2f um to the die edge" [microns $block [expr {abs($die_edge - $edge)}]]]
      }
      set verdict [expr {$gap <= $channel_limit_um ? "pass" : "FAIL"}]
      puts [format "channel_um %.2f (%s%s; %.1f%% of the top's cell area; at most %g) %s" \
              $gap $place $extra [expr {100 * $share}] $channel_limit_um $verdict]
      if {$verdict ne "pass"} {
        incr misses
      }
    }
  }
}

if {$misses} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
