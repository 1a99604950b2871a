set level $::env(LEVEL)
set database $::env(ODB)
set floorplan_database [file join [file dirname $database] 2_floorplan.odb]
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set floorplan_database $::env(FLOORPLAN_ODB)
}
source flow/$level/config.tcl

# TARGETS
set partition [expr {$level ne "scheduler_top"}]
set utilization_target    0.54
set utilization_tolerance 0.02
set top_routing_layer     [expr {$partition ? "M6" : "M7"}]
set top_supply_layer      [expr {$partition ? "M6" : "M9"}]
# A partition's core_rst_n is already synchronous, so only the top's reset pins start synchronizers.
set resets                [expr {$partition ? {} : {core_rst_n mgmt_rst_n}}]
# Chains on the level's own flops: 8 in a partition; at the top 8 on core_clk and chain 8 on mgmt_clk.
set own_chains            [expr {$partition ? 8 : 9}]
set all_chains            [expr {$partition ? 8 : 49}]

# Misses are counted by kind, and the first few of each kind are printed.
set misses [dict create]
proc miss {kind message} {
  global misses
  dict incr misses $kind
  if {[dict get $misses $kind] <= 5} {
    puts "MISS $message"
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Standard cells that carry logic, as opposed to taps, fill and end caps.
proc is_logic {master} {
  return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}]
}

proc is_scan_flop {master} {
  return [string match SDF* [$master getName]]
}

proc is_flop {master} {
  set name [$master getName]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]}]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

# UTILIZATION
# As the floorplan sizes the core: cells and macros over the core area, with each DFFHQN counted at the
# size of the SDFH that replaces it.
proc utilization {block} {
  set db [$block getDataBase]
  set scan_growth [expr {double([[$db findMaster SDFHx1_ASAP7_75t_R] getWidth]) /
                         [[$db findMaster DFFHQNx1_ASAP7_75t_R] getWidth]}]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[string match DFFHQN* [$master getName]]} {
      set area [expr {$area * $scan_growth}]
    }
    if {[$master isBlock] || [is_logic $master]} {
      set used [expr {$used + $area}]
    }
  }
  return [expr {$used / ([$core dx] * double([$core dy]))}]
}

if {!$partition} {
  puts "utilization: the top is sized by its partitions, not by a utilization"
} elseif {abs($utilization - $utilization_target) > 1e-6} {
  miss utilization "config sets utilization $utilization, not the starting $utilization_target"
} elseif {![file exists $floorplan_database]} {
  miss utilization "no floorplan database $floorplan_database for the utilization"
} else {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $floorplan_database
  set start [utilization [[$floorplan getChip] getBlock]]
  puts [format "utilization at the floorplan: %.3f (target %.2f +- %.2f)" $start $utilization_target $utilization_tolerance]
  if {abs($start - $utilization_target) > $utilization_tolerance} {
    miss utilization [format "utilization at the floorplan is %.3f" $start]
  }
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
puts [format "placed utilization: %.3f" [utilization $block]]

# MACROS
# Place and orientation as the floorplan's macro_location gives them, and a halo that no cell enters.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  miss macro "no macro found"
}
# The floorplan moves a macro by up to eight sites and eight rows to put its pins on the tracks.
set place_tolerance_x 0.7
set place_tolerance_y 2.4
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  # The database escapes the brackets of generate blocks, and the floorplan's rules name them plainly.
  if {[catch {macro_location [string map {\\ ""} $name] [microns [$master getWidth]] [microns [$master getHeight]]} wanted]} {
    miss macro "macro $name: $wanted"
    continue
  }
  lassign $wanted x y orient
  set box [$inst getBBox]
  set dx [expr {[microns [$box xMin]] - [microns [$core xMin]] - $x}]
  set dy [expr {[microns [$box yMin]] - [microns [$core yMin]] - $y}]
  if {abs($dx) > $place_tolerance_x || abs($dy) > $place_tolerance_y} {
    miss macro [format "macro %s is %.2f um, %.2f um from its place" $name $dx $dy]
  }
  if {[$inst getOrient] ne $orient} {
    miss macro "macro $name is in [$inst getOrient], not $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    miss macro "macro $name is [$inst getPlacementStatus], not fixed"
  }
}

# The keep-out is an instance halo, or rows cut back from the macro by the halo.
set margin [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                 [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  lappend keepouts $keepout
  set halo [$inst getHalo]
  if {$halo ne "NULL" && min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) >= $margin} {
    continue
  }
  lassign $keepout name x0 y0 x1 y1
  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span xMin] < $x1 && [$span xMax] > $x0 && [$span yMin] < $y1 && [$span yMax] > $y0} {
      miss macro "macro $name has neither a halo of $macro_halo um nor rows cut back from it"
      break
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      miss keepout "[$inst getName] ([$master getName]) lies in the keep-out of $name"
    }
  }
}

# PINS
# Each pin on the edge and in the span that pin_location gives, on one of pin_layers.
set die_width [expr {double([$die dx])}]
set die_height [expr {double([$die dy])}]
set edge_tolerance [expr {2.0 * $dbu}]
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  set name [string map {\\ ""} [$bterm getName]]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  if {![llength $boxes]} {
    miss pin "pin $name is not placed"
    continue
  }
  if {[catch {pin_location $name} wanted]} {
    miss pin "pin $name: $wanted"
    continue
  }
  lassign $wanted side low high
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $pin_layers} {
      miss pin "pin $name is on $layer, not on $pin_layers"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    switch $side {
      left   { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along $y; set length $die_height }
      right  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along $y; set length $die_height }
      bottom { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along $x; set length $die_width }
      top    { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along $x; set length $die_width }
      default { miss pin "pin $name has an unknown side $side"; continue }
    }
    if {!$on_edge} {
      miss pin "pin $name is not on the $side edge"
    } elseif {$along < $low * $length - $edge_tolerance || $along > $high * $length + $edge_tolerance} {
      miss pin [format "pin %s lies at %.3f of the %s edge, outside %.2f to %.2f" $name [expr {$along / $length}] $side $low $high]
    }
  }
}
puts "pins checked: $pins"

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set highest [[$tech findLayer $top_routing_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
if {$max_level != $highest} {
  miss routing "the block's highest routing layer is level $max_level, not $top_routing_layer"
}
foreach layer $pin_layers {
  if {[[$tech findLayer $layer] getRoutingLevel] > $highest} {
    miss routing "pin layer $layer is above $top_routing_layer"
  }
}
set supply_highest [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $supply_highest} {
          miss routing "supply net [$net getName] has straps on [[$shape getTechLayer] getName]"
          break
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $highest} {
      miss routing "net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# SCAN CHAINS
# The net's scan sinks, through repeaters: scan inputs of flops, scan inputs of partitions and scan outputs.
proc scan_sinks {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 20} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend found [list block $iterm]
    } elseif {[is_repeater $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[scan_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# A port by its plain name, whether or not the database escapes its brackets.
proc find_port {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set port [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $port
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The cell and pin that drive a net, through repeaters; empty for a port.
proc driver_through_repeaters {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# The clock port behind a flop, through the tree's buffers and the clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      if {[$driver findITerm $input] ne "NULL"} {
        set next [[$driver findITerm $input] getNet]
      }
    }
    set net $next
  }
  return ""
}

# A synchronizer's first stage takes a reset pin or a flop of another clock, through repeaters alone.
proc first_stage {inst} {
  global resets
  set data [$inst findITerm D]
  if {$data eq "NULL"} {
    return 0
  }
  set source [driver_through_repeaters [$data getNet]]
  lassign $source kind what
  if {$kind eq "port"} {
    return [expr {$what in $resets}]
  }
  if {$kind eq "cell" && [is_flop [$what getMaster]]} {
    return [expr {[clock_root $what] ne [clock_root $inst]}]
  }
  return 0
}

# The stitch keeps a flop off the end of a chain only when the level's sync_first_stage matches its name
# in the database, so every first stage found by its input must match it too.
if {![info exists sync_first_stage]} {
  miss sync "flow/$level/config.tcl sets no sync_first_stage"
  set sync_first_stage {(?!)}
} elseif {[catch {regexp -- $sync_first_stage ""} error]} {
  miss sync "sync_first_stage {$sync_first_stage} is not a regular expression: $error"
  set sync_first_stage {(?!)}
}
set found_stages 0
set named_stages 0

set on_chain [dict create]
set own 0
for {set chain 0} {$chain < $all_chains} {incr chain} {
  set input [find_port $block "scan_in\[$chain\]"]
  if {$input eq "NULL"} {
    miss chain "no port scan_in\[$chain\]"
    continue
  }
  set flops {}
  set net [$input getNet]
  set ended ""
  while {$ended eq ""} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set ended [expr {[llength $sinks] ? "forks into [llength $sinks]" : "is cut"}]
      break
    }
    lassign [lindex $sinks 0] kind what
    switch $kind {
      port {
        set ended [string map {\\ ""} [$what getName]]
      }
      block {
        set pin [string map {scan_in scan_out} [[$what getMTerm] getName]]
        set net [[[$what getInst] findITerm $pin] getNet]
      }
      flop {
        if {[dict exists $on_chain [$what getName]]} {
          set ended "loops at [$what getName]"
          break
        }
        dict set on_chain [$what getName] $chain
        lappend flops $what
        set net [output_net $what]
      }
    }
  }
  if {$ended ne "scan_out\[$chain\]"} {
    miss chain "chain $chain $ended after [llength $flops] flops"
  }
  if {[llength $flops]} {
    incr own
  }

  set roots {}
  foreach flop $flops {
    lappend roots [clock_root $flop]
  }
  if {[llength [lsort -unique $roots]] > 1} {
    miss chain "chain $chain mixes the clocks [lsort -unique $roots]"
  }

  # A first stage must be followed on its chain by the flop that it feeds.
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    set found [first_stage $flop]
    set named [regexp -- $sync_first_stage [$flop getName]]
    incr found_stages $found
    incr named_stages $named
    if {$found && !$named} {
      miss sync "synchronizer first stage [$flop getName] on chain $chain does not match sync_first_stage {$sync_first_stage}"
    }
    if {!$found && !$named} continue
    set next [lindex $flops [expr {$index + 1}]]
    if {$next eq ""} {
      miss chain "chain $chain ends on the synchronizer first stage [$flop getName]"
      continue
    }
    lassign [driver_through_repeaters [[$next findITerm D] getNet]] kind driver
    if {$kind ne "cell" || $driver ne $flop} {
      miss chain "chain $chain leaves the synchronizer first stage [$flop getName] for [$next getName]"
    }
  }
  puts "chain $chain: [llength $flops] flops"
}
if {$own != $own_chains} {
  miss chain "$own chains run through the level's own flops, not $own_chains"
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} continue
  if {![is_scan_flop $master]} {
    miss plain "flop [$inst getName] ([$master getName]) is not a scan flop"
    continue
  }
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]]} {
    miss unchained "scan flop [$inst getName] is on no chain"
  }
}
puts "scan flops: $scan_flops, on chains: [dict size $on_chain]"
puts "synchronizer first stages on chains: $found_stages found by their input, $named_stages matching sync_first_stage {$sync_first_stage}"

set total 0
dict for {kind count} $misses {
  if {$count > 5} {
    puts "MISS [expr {$count - 5}] more of kind $kind"
  }
  incr total $count
}
if {$total} {
  puts "FLOORPLAN CHECK FAIL: $total misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
