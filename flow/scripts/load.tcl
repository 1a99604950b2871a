# The thread count is pinned for each level, so that a run repeats exactly.
set_thread_count $::env(FLOW_THREADS)

set level     $::env(LEVEL)
set build     $::env(BUILD_DIR)
set scripts   $::env(SCRIPTS_DIR)
set platform  $::env(PLATFORM_DIR)
source $scripts/libraries.tcl
source flow/$level/config.tcl

source $platform/liberty_suppressions.tcl

# CORNERS
# SS sets setup and FF hold. A views session loads only the corner that it writes.
set corners {ss SS ff FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER) [string toupper $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corners]
dict for {corner kit_corner} $corners {
  foreach vt {RVT LVT SLVT} {
    foreach lib [library_files $kit_corner $vt] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro $synth_macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  foreach block $synth_blackboxes {
    read_liberty -corner $corner build/$block/views/${block}_$corner.lib
  }
}

# PHYSICAL LIBRARIES
proc read_physical_libraries {} {
  global platform synth_macros synth_blackboxes
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $synth_macros {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $synth_blackboxes {
    read_lef build/$block/views/$block.lef
  }
}

# From the clock tree on, port budgets count from the tree's mean arrival, so the constraints are read
# with the tree marked as built.
proc load_stage {stage} {
  global build
  read_db $build/$stage.odb
  if {![regexp {^(\d+)_} $stage -> number] || $number >= 8} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FILE)
  set_parasitics
}

# PARASITIC ESTIMATES
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops the grid analysis, so they take the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.4e-01
  set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.4e-01
  # Clock nets run on M5 rather than the kit's default estimate.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# Flavour limits: RVT maps the design, LVT serves repair, and SLVT is freed only when LVT is not enough.
proc restrict_threshold_flavours {allowed} {
  foreach vt {L SL} {
    set cells [get_lib_cells *_ASAP7_75t_$vt]
    if {"${vt}VT" in $allowed} {
      unset_dont_use $cells
    } else {
      set_dont_use $cells
    }
  }
  set_dont_use [get_lib_cells $::dont_use_cells]
}

# HOLD BY DELAY CELLS
# repair_timing leaves hold misses on paths from the input ports, whose budgets count from the mean
# clock arrival, and inserts nothing there (RSZ-0064). Each such endpoint gets a delay cell in front of
# its data pin, sized to the missing delay as far as its setup slack can spare.
proc repair_hold_endpoints {margin} {
  set delay_cells {HB1xp67_ASAP7_75t_R 10 HB2xp67_ASAP7_75t_R 18 HB3xp67_ASAP7_75t_R 26 HB4xp67_ASAP7_75t_R 34}
  set inserted 0
  set skipped {}
  # insert_buffer legalizes each new cell and needs the placer's grid.
  detailed_placement
  for {set pass 0} {$pass < 4} {incr pass} {
    # The path ends are read out first, because an inserted cell invalidates them.
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $margin] {
      lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set count 0
    foreach {name slack} $ends {
      if {[dict exists $skipped $name]} {
        continue
      }
      # A net kept as planned (the top's completion chains) takes no cell, and insert_buffer stops on it.
      set iterm [[ord::get_db_block] findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
        dict set skipped $name 1
        continue
      }
      set pin [get_pins $name]
      set missing [expr {$margin - $slack}]
      set setup [get_property $pin slack_max]
      # A delay cell is about 2.2 times slower at SS than at FF, and 10 ps of setup slack stay.
      set budget [expr {($setup - 10.0) / 2.2}]
      set cell ""
      foreach {candidate delay} $delay_cells {
        if {$delay > $budget} {
          break
        }
        set cell $candidate
        if {$delay >= $missing} {
          break
        }
      }
      if {$cell eq ""} {
        dict set skipped $name 1
        continue
      }
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_delay_$inserted -net_name hold_delay_net_$inserted
      incr inserted
      incr count
    }
    if {$count == 0} {
      break
    }
    estimate_parasitics -global_routing
  }
  puts "hold: $inserted delay cells inserted, [dict size $skipped] endpoints left for lack of setup slack"
}
