# EXTRACTION
# Extraction orders every routed net anew and drops the router's patches from the database in memory,
# so it runs in a session of its own on the written database and the ECO keeps the routing intact.
proc extract_routed_parasitics {odb spef} {
  set base [file rootname $spef]
  set script [open ${base}_extract.tcl w]
  puts $script [list read_db $odb]
  puts $script {define_process_corner -ext_model_index 0 X}
  puts $script [list extract_parasitics -ext_model_file $::platform/rcx_patterns.rules]
  puts $script [list write_spef $spef]
  close $script
  file delete $spef
  exec [info nameofexecutable] -no_init -threads $::env(FLOW_THREADS) -exit ${base}_extract.tcl >& ${base}_extract.log
  # write_spef reports a file that it cannot open only as a note.
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction of $odb wrote no parasitics, see ${base}_extract.log"
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# FIGURES
proc report_eco_figures {label} {
  global build
  set reports $build/reports
  set figures [list \
    [format "setup_wns_ss_ps      %.1f" [sta::worst_slack -max -corner ss]] \
    [format "setup_tns_ss_ps      %.1f" [sta::total_negative_slack -max -corner ss]] \
    [format "setup_endpoints_miss %d" [sta::endpoint_violation_count max]] \
    [format "hold_wns_ff_ps       %.1f" [sta::worst_slack -min -corner ff]] \
    [format "hold_tns_ff_ps       %.1f" [sta::total_negative_slack -min -corner ff]] \
    [format "hold_endpoints_miss  %d" [sta::endpoint_violation_count min]] \
    [format "slew_violations      %d" [sta::max_slew_violation_count]] \
    [format "cap_violations       %d" [sta::max_capacitance_violation_count]]]
  set summary [open $reports/10_eco_${label}.txt w]
  puts $summary [join $figures \n]
  close $summary
  puts "ECO figures $label:\n[join $figures \n]"

  foreach {corner kind} {ss max ff min} {
    report_checks -path_delay $kind -corner $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $reports/10_eco_${label}_${kind}_$corner.txt
  }
  report_check_types -max_slew -max_capacitance -violators > $reports/10_eco_${label}_electrical.txt
}

# CHANGE TRACKING
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Cells that are new, moved, turned or resized since the snapshot. A swap to a master of the same outline
# and pins, such as another threshold flavour, keeps the cell's place and wiring and is not a change.
proc changed_cells {cells} {
  set db [ord::get_db]
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      dict set changed $name 1
      continue
    }
    lassign [dict get $cells $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict set changed $name 1
    } elseif {$master ne [[$inst getMaster] getName] && [master_pins [$db findMaster $master]] ne [master_pins [$inst getMaster]]} {
      dict set changed $name 1
    }
  }
  return $changed
}

proc master_pins {master} {
  set name [$master getName]
  if {![info exists ::master_pin_cache($name)]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set ::master_pin_cache($name) [lsort $shapes]
  }
  return $::master_pin_cache($name)
}

proc lock_unchanged_cells {cells} {
  set changed [changed_cells $cells]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Signal nets that are new, gained or lost a pin, or reach a changed cell.
proc changed_nets {cells nets} {
  set changed_insts [changed_cells $cells]
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      lappend changed $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        lappend changed $net
        break
      }
    }
  }
  return $changed
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# HOLD ON A BRANCH
# An endpoint that repair_hold_endpoints leaves has too little setup slack at its data pin. The delay cell
# then goes in front of the nearest input pin up its hold path whose setup slack can carry it, so that
# only the loads behind that pin are delayed. Delays and the SS factor are those of repair_hold_endpoints.
proc repair_hold_branches {margin} {
  set delay_cells {HB1xp67_ASAP7_75t_R 10 HB2xp67_ASAP7_75t_R 18 HB3xp67_ASAP7_75t_R 26 HB4xp67_ASAP7_75t_R 34}
  set inserted 0
  set skipped [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    # Paths are read out as pin names first, because an inserted cell invalidates them.
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $margin] {
      set pins {}
      foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
          continue
        }
        # A net kept as planned (the top's completion chains) takes no cell, and insert_buffer stops on it.
        set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
          continue
        }
        lappend pins [get_full_name $pin]
      }
      lappend ends [get_full_name [get_property $path endpoint]] [lreverse $pins]
    }

    set count 0
    foreach {name pins} $ends {
      set slack [get_property [get_pins $name] slack_min]
      if {[dict exists $skipped $name] || $slack >= $margin} {
        continue
      }
      set missing [expr {$margin - $slack}]
      set best ""
      set best_delay 0
      foreach pin_name $pins {
        set budget [expr {([get_property [get_pins $pin_name] slack_max] - 10.0) / 2.2}]
        foreach {candidate delay} $delay_cells {
          if {$delay > $budget} {
            break
          }
          if {$delay > $best_delay} {
            set best [list $pin_name $candidate]
            set best_delay $delay
          }
          if {$delay >= $missing} {
            break
          }
        }
        if {$best_delay >= $missing} {
          break
        }
      }
      if {$best eq ""} {
        dict set skipped $name 1
        continue
      }
      lassign $best pin_name cell
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
        -buffer_name hold_branch_$inserted -net_name hold_branch_net_$inserted
      puts "hold: $cell in front of $pin_name for $name ([format %.1f $slack] ps)"
      incr inserted
      incr count
    }
    if {$count == 0} {
      break
    }
  }
  puts "hold: $inserted delay cells on branches, [dict size $skipped] endpoints left"
}

# DETAILED ROUTING
# The router can stop with DRT-1231 on a pin without an access point, on nets that the ECO did not touch,
# after it has already rerouted part of the design. The stage then lists those nets and ends with code
# 3, and make runs it again from the routed database, destroying their wires as well.
proc route_eco {arguments} {
  global build
  set block [ord::get_db_block]
  if {![catch {tee -variable log [list detailed_route {*}$arguments]} message]} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set names {}
  foreach line [split $log \n] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    foreach word [split $line " "] {
      foreach name [list $word [string trim $word {()[]{},.:;'"}] [string trim $word {(){},.:;'"}]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set iterm [$block findITerm $name]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
        if {$net ne "NULL" && [$net getName] ni $names} {
          lappend names [$net getName]
        }
      }
    }
  }
  set listed {}
  if {[file exists $build/reports/10_eco_access_nets.txt]} {
    set file [open $build/reports/10_eco_access_nets.txt]
    set listed [split [string trim [read $file]] \n]
    close $file
  }
  set new {}
  foreach name $names {
    if {$name ni $listed} {
      lappend new $name
    }
  }
  if {[llength $new] == 0} {
    error "detailed routing stopped with DRT-1231 on no net that a new attempt could free"
  }
  set file [open $build/reports/10_eco_access_nets.txt a]
  puts $file [join $new \n]
  close $file
  puts "route: DRT-1231 on [join $new {, }]; the stage starts again from the routed database"
  exit 3
}

# FILL AND EXTRACTION
proc fill_and_extract {round} {
  global build
  filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
                    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
  global_connect
  check_placement -verbose

  write_db $build/10_eco_unchecked.odb
  extract_routed_parasitics $build/10_eco_unchecked.odb $build/10_eco.spef
  report_eco_figures round$round
}

proc eco_clean {} {
  return [expr {[sta::worst_slack -max -corner ss] >= 0 && [sta::worst_slack -min -corner ff] >= 0
                && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
}

proc unrouted_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return $unrouted
}
