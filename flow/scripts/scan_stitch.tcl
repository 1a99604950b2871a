source $::env(SCRIPTS_DIR)/load.tcl
load_stage 5_global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock port of a flop, traced back through clock gates and buffers.
proc clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [$inst findITerm A]
    }
  }
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# FLOPS BY CLOCK
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_source [$inst findITerm CLK]] $inst
  }
}

# Net of a port (bus bits are escaped in the database), created when synthesis left the port unconnected.
# A bus bit's port is named with plain brackets.
proc find_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [find_port $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# CHAINS
# A clock's flops are cut into strips across the longer side of the core, one strip per chain, and
# each chain runs through its strip from the nearest flop to the nearest. A synchronizer's first stage
# is never the last flop of a chain, so that no scan output comes straight from a crossing.
set core [$block getCoreArea]
set across_x [expr {[$core dx] >= [$core dy]}]
foreach {clock bits} $scan_chains {
  set members [dict get $flops $clock]
  if {$across_x} {
    set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members]
  } else {
    set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $members]
  }
  set count [llength $bits]
  set total [llength $members]
  for {set chain 0} {$chain < $count} {incr chain} {
    set bit [lindex $bits $chain]
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $members $first $last]

    set order {}
    set current [lindex $strip 0]
    set strip [lrange $strip 1 end]
    lappend order $current
    while {[llength $strip] > 0} {
      lassign [$current getLocation] cx cy
      set best_index 0
      set best_distance ""
      set index 0
      foreach inst $strip {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set best_index $index
        }
        incr index
      }
      set current [lindex $strip $best_index]
      set strip [lreplace $strip $best_index $best_index]
      lappend order $current
    }
    for {set turn 0} {$turn < [llength $order] && [regexp $sync_first_stage [[lindex $order end] getName]]} {incr turn} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    set previous [port_net "scan_in\[$bit\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # The RTL ties the scan output low; the tie cell goes once the port is driven by the chain.
    set out_port [find_port "scan_out\[$bit\]"]
    set tie_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    puts "scan chain $bit: $clock, [llength $order] flops"
  }
}

write_db $build/6_scan_stitch.odb
