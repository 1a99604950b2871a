# CLOCK BALANCE AGAINST THE PARTITIONS
# The top's port budgets count from its own registers' mean clock arrival, and a flat analysis of the
# die counts from the mean of every register in it, the partitions' flops too. Where the top's
# registers come out earlier once routed than the partitions' flops, each level's hold repair pads the
# inputs that a port reaches against the earlier arrival, and the pads take setup that the flat
# analysis does not have. Before the first round, the top's register branch therefore gets delay
# buffers at its root, up to the partitions' mean and never past it, so that the round repairs against
# the balanced clock. The clock tree stage balances on placement estimates; this step reads the routed
# parasitics of the top and the partitions' own routed netlists. The delay cells that the global
# routing stage put at input ports against the unbalanced clock are then brought down to what hold
# still needs.

# The top's registers' mean arrival at one corner, as the port budgets measure it (blocks left out).
proc top_register_mean {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "no mean arrival of $clock at $corner"
  }
  return [list [sta::time_sta_ui [dict get $means $corner]] [dict size $pins]]
}

# The arrival at a pin at one corner, midway between early and late, as the port budgets take it.
proc pin_arrival {pin clock corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock $corner]} {
    error "no $clock arrival at [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [dict get $found $clock $corner]]
}

# {slew {registers mean}} of a partition master, from flop_insertion.tcl in a session of its own.
proc partition_flop_means {master slews} {
  global build
  set log $build/logs/10_eco_insertion_$master.log
  set command [list env PARTITION=$master CLOCK_SLEWS=$slews \
                 sta -no_init -no_splash -exit -threads 1 $::env(SCRIPTS_DIR)/flop_insertion.tcl]
  if {[catch {exec {*}$command > $log 2>@1} message]} {
    error "flop insertion of $master failed ($message), see $log"
  }
  set file [open $log]
  set text [read $file]
  close $file
  set found [dict create]
  foreach line [split $text \n] {
    if {[regexp {^insertion (\S+) (\d+) (\S+)$} $line -> slew count mean]} {
      dict set found $slew [list $count $mean]
    }
  }
  foreach slew $slews {
    if {![dict exists $found [format %.1f $slew]]} {
      error "flop insertion of $master gave nothing for slew $slew ps, see $log"
    }
  }
  return $found
}

# Whether a clock load leads to a partition's chain: the chain's own buffers, or a clock_delay buffer
# that the clock tree stage put in front of a chain.
proc leads_to_chain {iterm} {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[string match *_clock_chain_* $name]} {
    return 1
  }
  if {![string match clock_delay_* $name]} {
    return 0
  }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {![$load isOutputSignal] && [leads_to_chain $load]} {
      return 1
    }
  }
  return 0
}

# The root of the top's register branch: from the clock port's buffer down the clock_delay buffers that
# the clock tree stage put at the branch's root, leaving the partitions' chains aside. Returns the last
# driver, the loads that it drives on the branch, and the drivers on the way.
proc register_branch_root {clock} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no $clock port on a net"
  }
  # The clock tree stage put one buffer at the port (its name numbered by insert_buffer).
  set buffer ""
  foreach iterm [[$port getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend buffer [$iterm getInst]
    }
  }
  if {[llength $buffer] != 1 || ![string match ${clock}_port_buffer* [$buffer getName]]} {
    error "the $clock port drives no single port buffer"
  }
  set drivers [list $buffer]
  while {1} {
    set loads {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal] && ![leads_to_chain $iterm]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      error "[$buffer getName] drives no load of the register branch"
    }
    set next [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match clock_delay_* [$next getName]]} {
      return [list $buffer $loads $drivers]
    }
    set buffer $next
    lappend drivers $buffer
  }
}

# The routed delay of one step of the branch: a clock_delay buffer that drives only the next one,
# from input to input, at SS.
proc branch_buffer_delay {drivers clock} {
  set steps {}
  foreach driver [lrange $drivers 1 end-1] {
    set net [[$driver findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} {
      continue
    }
    set from [sta_pin [$driver findITerm A]]
    set to [sta_pin [lindex $loads 0]]
    lappend steps [expr {[pin_arrival $to $clock ss] - [pin_arrival $from $clock ss]}]
  }
  if {![llength $steps]} {
    error "no clock_delay buffer of the register branch drives another"
  }
  return [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
}

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins $name]
  if {$pin eq ""} {
    error "no timing pin for $name"
  }
  return $pin
}

# The partitions' flops' mean arrival at SS, each instance's clock pin arrival and slew plus its
# master's insertion at that slew, weighted by register count.
proc partition_flop_estimate {clock} {
  set block [ord::get_db_block]
  set instances {}
  set slews [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $clock]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "partition [$inst getName] has no $clock pin on a net"
    }
    set pin [sta_pin $iterm]
    set slew [format %.1f [get_property $pin slew_max_rise]]
    set arrival [pin_arrival $pin $clock ss]
    lappend instances [list [$inst getName] [[$inst getMaster] getName] $arrival $slew]
    dict lappend slews [[$inst getMaster] getName] $slew
  }
  if {![llength $instances]} {
    error "no partition instance"
  }
  set insertion [dict create]
  dict for {master list} $slews {
    dict set insertion $master [partition_flop_means $master [lsort -unique $list]]
  }
  set rows {}
  set total 0.0
  set registers 0
  foreach entry $instances {
    lassign $entry name master arrival slew
    lassign [dict get $insertion $master $slew] count mean
    set flops [expr {$arrival + $mean}]
    lappend rows [list $name $master $arrival $slew $mean $count $flops]
    set total [expr {$total + $flops * $count}]
    incr registers $count
  }
  return [list [expr {$total / $registers}] $registers $rows]
}

proc balance_against_partitions {clock} {
  global build
  lassign [top_register_mean $clock ss] top top_count
  lassign [partition_flop_estimate $clock] target registers rows
  lassign [register_branch_root $clock] root loads drivers
  set step [branch_buffer_delay $drivers $clock]
  set gap [expr {$target - $top}]
  set count [expr {$gap > 0 ? int(floor($gap / $step)) : 0}]

  set lines [list "Clock balance against the partitions, $clock at SS, before the first ECO round (ps)" ""]
  lappend lines [format "%-16s %-12s %9s %7s %9s %9s %9s" instance master pin_arr slew insertion registers flops]
  foreach row $rows {
    lappend lines [format "%-16s %-12s %9.1f %7.1f %9.1f %9d %9.1f" {*}$row]
  }
  lappend lines "" [format "partitions' registers: %d, mean %.1f" $registers $target]
  lappend lines [format "top's registers: %d, mean %.1f" $top_count $top]
  lappend lines [format "register branch root: %s, %d loads; routed step of one delay buffer %.1f" \
                   [$root getName] [llength $loads] $step]
  lappend lines [format "gap %.1f: %d delay buffers" $gap $count]

  set pins [lmap iterm $loads { sta_pin $iterm }]
  lassign [[$root findITerm Y] getAvgXY] found x y
  if {!$found} {
    set box [$root getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  for {set index 0} {$index < $count} {incr index} {
    set name eco_clock_delay_$index
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -buffer_name $name -net_name ${name}_net
    set buffer [[[lindex $loads 0] getNet] getITerms]
    foreach iterm $buffer {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend lines "inserted [$inst getName] driving the branch's [llength $loads] loads"
      }
    }
  }
  if {$count} {
    lassign [top_register_mean $clock ss] after
    lappend lines [format "top's registers after, placement estimate of the new nets: mean %.1f" $after]
  }
  lappend lines "" "Delay cells at input ports, hold at FF and setup at SS through each (ps)"
  lappend lines {*}[resize_port_delay_cells $::hold_margin]
  set file [open $build/reports/10_eco_clock_balance.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# PORT DELAY CELLS
# The global routing stage puts delay cells between input ports and their first buffers where hold fell
# short against the earlier, unbalanced clock; on the fourteenth pass they sat at the upper tiles'
# dispatch-ready ports. Once the clock is balanced, each whose path has under 100 ps of setup slack
# comes down to the smallest delay cell that keeps the hold margin through it, so that the setup that
# it took comes back; cells on paths with more setup to spare stay as routed. The round's hold repair
# then pads whatever is still short.
proc resize_port_delay_cells {margin} {
  set sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set lines {}
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index <= 0} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
      continue
    }
    set port [[lindex [$net getBTerms] 0] getName]
    if {[[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
      continue
    }
    set name [$inst getName]
    set pin [get_pins $name/Y]
    set hold_before [get_property $pin slack_min]
    set setup_before [get_property $pin slack_max]
    if {$setup_before >= 100.0} {
      incr kept
      continue
    }
    set chosen $master
    foreach candidate [lrange $sizes 0 [expr {$index - 1}]] {
      replace_cell [get_cells $name] [lindex [get_lib_cells $candidate] 0]
      if {[get_property $pin slack_min] >= $margin} {
        set chosen $candidate
        break
      }
    }
    if {$chosen eq $master} {
      replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0]
    }
    lappend lines [format "%-20s %-8s %-20s %-20s hold %6.1f -> %6.1f, setup %6.1f -> %6.1f" $port $name                      $master $chosen $hold_before [get_property $pin slack_min] $setup_before [get_property $pin slack_max]]
  }
  lappend lines "$kept delay cells at input ports with 100 ps or more of setup slack left as routed"
  return $lines
}

# After the last round: the routed top's registers against the partitions' flops, as above.
proc report_balance_after {clock} {
  global build
  lassign [top_register_mean $clock ss] top top_count
  lassign [partition_flop_estimate $clock] target registers rows
  set lines [list "" "After the ECO rounds, routed (ps)"]
  foreach row $rows {
    lappend lines [format "%-16s %-12s %9.1f %7.1f %9.1f %9d %9.1f" {*}$row]
  }
  lappend lines [format "partitions' registers: mean %.1f; top's registers: mean %.1f; gap %.1f" \
                   $target $top [expr {$target - $top}]]
  set file [open $build/reports/10_eco_clock_balance.txt a]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
