source $::env(SCRIPTS_DIR)/load.tcl
load_stage 8_cts
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set chain_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set delay_buffer BUFx12f_ASAP7_75t_L
set chain_step [expr {90 * $dbu}]

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc place_at {inst x y} {
  global core
  set x [expr {max([$core xMin], min([$core xMax] - 2000, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A partition's mean flop arrival behind its clock pin, midway between the shortest and longest clock
# tree paths of its slow timing view.
proc view_insertion {master pin} {
  set text [read [open build/$master/views/${master}_ss.lib]]
  set pattern [string map [list @PIN@ $pin] {pin\("@PIN@"\) \{(.*?)\n    \}}]
  if {![regexp $pattern $text -> body]} {
    error "no pin $pin in the slow view of $master"
  }
  foreach kind {min max} {
    set pattern [string map [list @KIND@ $kind] {timing_type : @KIND@_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $body -> value($kind)]} {
      error "no ${kind}_clock_tree_path for $master/$pin"
    }
  }
  return [expr {($value(min) + $value(max)) / 2.0}]
}

proc sta_pin {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# insert_buffer numbers the names that it is given, so a new cell is found as its net's driver.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# In the session's time unit (ps), the later of the two corners.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match *DF* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
      continue
    }
    set total [expr {$total + [arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    error "no register on $clock"
  }
  return [expr {$total / $count}]
}

# PORT BUFFER
# The outside driver saw the whole wire to the tree's root; a buffer at the pin takes that load.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set loads {}
foreach iterm [$port_net getITerms] {
  lappend loads [sta_pin $iterm]
}
set first_load [lindex [$port_net getITerms] 0]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $loads -buffer_name core_clk_port_buffer -net_name core_clk_port
set port_buffer [driver_of [$first_load getNet]]
set port_box [$port getBBox]
place_at $port_buffer [$port_box xMin] [$port_box yMin]
set root_net [[$port_buffer findITerm Y] getNet]
set register_roots [lmap iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set iterm
}]

# PARTITION CHAINS
# Each partition pin is reached from the port buffer by its own chain of buffers at most 90 um apart,
# down the centre column and then across to the pin.
set chains [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "[$inst getName]_[[$iterm getMTerm] getName]_clock"} {
      continue
    }
    lassign [location [$port_buffer findITerm Y]] x0 y0
    lassign [location $iterm] x1 y1
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set count [expr {max(1, int(ceil(double($length) / $chain_step)))}]
    set driver_net $root_net
    for {set index 0} {$index < $count} {incr index} {
      set name "[$inst getName]_clock_chain_$index"
      set buffer [odb::dbInst_create $block $chain_buffer $name]
      set along [expr {($index + 0.5) * $length / $count}]
      if {$along <= abs($y1 - $y0)} {
        set x $x0
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
      } else {
        set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
        set y $y1
      }
      place_at $buffer [expr {round($x)}] [expr {round($y)}]
      [$buffer findITerm A] connect $driver_net
      if {$index == $count - 1} {
        set driver_net $net
      } else {
        set driver_net [odb::dbNet_create $block "${name}_net"]
        $driver_net setSigType CLOCK
      }
      [$buffer findITerm Y] connect $driver_net
      if {$index == 0} {
        set head [$buffer findITerm A]
      }
    }
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    dict set chains $pin_name [list $head [view_insertion [[$inst getMaster] getName] [[$iterm getMTerm] getName]]]
    puts "clock chain to $pin_name: $count buffers over [format %.1f [expr {double($length) / $dbu}]] um"
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# BALANCE
# The top's registers and each partition's flops are brought to the latest mean arrival among the
# partitions whose chains have no delay buffer yet. Taken over all of them, every buffer that overshot
# raised the target, and the others followed until all stood near 710 ps. A buffer goes in only where
# it leaves the arrival nearer the target.
set added 0
set step 17.0
set delayed [dict create]
set target 0.0
for {set round 0} {$round < 40} {incr round} {
  set top [register_mean core_clk]
  set natural {}
  dict for {pin entry} $chains {
    if {![dict exists $delayed $pin]} {
      lappend natural [expr {[arrival [get_pins $pin]] + [lindex $entry 1]}]
    }
  }
  if {[llength $natural]} {
    set target [tcl::mathfunc::max {*}$natural]
  }
  set line [format "clock balance round %d: target %.1f ps, top registers %.1f" $round $target $top]
  dict for {pin entry} $chains {
    append line [format ", %s %.1f" $pin [expr {[arrival [get_pins $pin]] + [lindex $entry 1]}]]
  }
  puts $line
  set moves {}
  if {$target - $top > $step / 2} {
    lappend moves $register_roots
  }
  dict for {pin entry} $chains {
    lassign $entry head insertion
    if {$target - [arrival [get_pins $pin]] - $insertion > $step / 2} {
      lappend moves [list $head]
      dict set delayed $pin 1
    }
  }
  if {![llength $moves]} {
    break
  }
  foreach iterms $moves {
    set pins [lmap iterm $iterms { sta_pin $iterm }]
    set name clock_delay_$added
    insert_buffer -buffer_cell $delay_buffer -load_pins $pins -buffer_name $name -net_name ${name}_net
    set buffer [driver_of [[lindex $iterms 0] getNet]]
    lassign [location [lindex $iterms 0]] x y
    place_at $buffer $x $y
    incr added
  }
  detailed_placement
  estimate_parasitics -placement
}
global_connect

set top [register_mean core_clk]
puts [format "clock balance: %d delay buffers, top registers at %.1f ps" $added $top]
dict for {pin entry} $chains {
  lassign $entry head insertion
  set at [arrival [get_pins $pin]]
  puts [format "clock balance: %s at %.1f ps, its flops near %.1f ps" $pin $at [expr {$at + $insertion}]]
}
check_placement -verbose
write_db $build/8_cts.odb
