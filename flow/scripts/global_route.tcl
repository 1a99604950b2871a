source $::env(SCRIPTS_DIR)/load.tcl
load_stage 8_cts
restrict_threshold_flavours {LVT SLVT}

# Nets that a level kept from the repairs on placement estimates are free once they are routed, except
# those that match its route_kept_nets.
if {![info exists route_kept_nets]} {
  set route_kept_nets {^$}
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && ![regexp $route_kept_nets [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# HOLD BY DELAY CELLS
# repair_timing leaves hold misses on paths from the input ports, whose budgets count from the mean
# clock arrival, and inserts nothing there (RSZ-0064). Each such path gets a delay cell at the input
# pin along it that has the most setup slack, which is often before the path joins a long one, sized
# to the missing delay as far as that slack can spare.
proc repair_hold_branches {margin} {
  set delay_cells {HB1xp67_ASAP7_75t_R 10 HB2xp67_ASAP7_75t_R 18 HB3xp67_ASAP7_75t_R 26 HB4xp67_ASAP7_75t_R 34}
  set inserted 0
  set skipped {}
  # insert_buffer legalizes each new cell and needs the placer's grid.
  detailed_placement
  for {set pass 0} {$pass < 6} {incr pass} {
    # The paths are read out first, because an inserted cell invalidates them.
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $margin] {
      set end [get_full_name [get_property $path endpoint]]
      if {[dict exists $skipped $end]} {
        continue
      }
      set loads {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "input" && ![get_property $pin is_register_clock]} {
          lappend loads [get_full_name $pin]
        }
      }
      lappend misses $end [get_property $path slack] $loads
    }
    set count 0
    set touched {}
    foreach {end slack loads} $misses {
      set best ""
      set best_setup ""
      foreach name $loads {
        set setup [get_property [get_pins $name] slack_max]
        if {$best eq "" || $setup > $best_setup} {
          set best $name
          set best_setup $setup
        }
      }
      # One cell a net in each pass, since a cell moves the pins of the net that it splits.
      if {$best eq "" || [dict exists $touched [get_full_name [get_nets -of_objects [get_pins $best]]]]} {
        continue
      }
      set missing [expr {$margin - $slack}]
      # A delay cell is about 2.2 times slower at SS than at FF, and 10 ps of setup slack stay.
      set budget [expr {($best_setup - 10.0) / 2.2}]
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
        dict set skipped $end 1
        continue
      }
      dict set touched [get_full_name [get_nets -of_objects [get_pins $best]]] 1
      insert_buffer -buffer_cell $cell -load_pins [list [get_pins $best]] -buffer_name hold_delay_$inserted \
        -net_name hold_delay_net_$inserted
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

# ROUTING RESOURCES
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A level may add router flags for the first global route in its configuration (route_flags), such as
# -resistance_aware, which puts the timing-critical nets on the less resistive upper layers. The repairs
# after it route their changed nets incrementally without that flag.
if {![info exists route_flags]} {
  set route_flags {}
}
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build/reports/9_congestion.rpt -verbose {*}$route_flags
grt::set_resistance_aware 0

# REPAIR ON ROUTED PARASITICS
# By default the resizer routes each net that it makes as it goes. A level may set
# route_repair_after_legalizing: the repairs then keep the global route's parasitics on the nets that
# they leave alone and estimate the ones that they change from placement, and those are routed only
# once the new cells are legal. On the top a repeater that repair_design had put across a tile's edge,
# with its pin inside the tile's obstruction, stopped the router (GRT-0183, heap underflow).
if {![info exists route_repair_after_legalizing]} {
  set route_repair_after_legalizing 0
}
if {$route_repair_after_legalizing} {
  estimate_parasitics -global_routing
  est::set_parasitics_src placement
  global_route -start_incremental
  repair_design -slew_margin 15 -cap_margin 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/9_congestion_repair_design.rpt

  estimate_parasitics -global_routing
  est::set_parasitics_src placement
  global_route -start_incremental
  # Buffer removal joins two routed nets into one, whose kept segments then no longer connect
  # (GRT-0267 on the top), so it is left out here, as in the ECO stage.
  repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin 10
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -skip_buffer_removal
  # The hold procedure estimates every net from global routing after each pass, which stops while the
  # incremental route is open (EST-0005); the resizer keeps updating the nets that it changes.
  rename estimate_parasitics flow_estimate_parasitics
  proc estimate_parasitics {args} {}
  repair_hold_branches $hold_margin
  rename estimate_parasitics {}
  rename flow_estimate_parasitics estimate_parasitics
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/9_congestion_repair_timing.rpt

  # FRESH ROUTES
  # The nets that the repairs changed were routed incrementally without the level's flags. On the top
  # those completion wires went on M2 and M3 and far around the channels (400 um of wire between
  # pins 234 um apart), which the placement estimates did not show. A level may set route_fresh_rounds:
  # the whole design is then routed again with its flags, and what that route misses is repaired once
  # more, for each round. Slew and hold are repaired last, after one more whole route.
  if {![info exists route_fresh_rounds]} {
    set route_fresh_rounds 0
  }
  for {set round 1} {$round <= $route_fresh_rounds} {incr round} {
    global_route -congestion_iterations 30 -congestion_report_file $build/reports/9_congestion_fresh_$round.rpt \
      {*}$route_flags
    grt::set_resistance_aware 0
    estimate_parasitics -global_routing
    puts "fresh route $round:"
    report_worst_slack -max
    report_tns
    est::set_parasitics_src placement
    global_route -start_incremental
    repair_design -slew_margin 15 -cap_margin 10
    repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin 10
    detailed_placement
    global_route -end_incremental
  }
  if {$route_fresh_rounds > 0} {
    global_route -congestion_iterations 30 -congestion_report_file $build/reports/9_congestion_fresh_final.rpt \
      {*}$route_flags
    grt::set_resistance_aware 0
    estimate_parasitics -global_routing
    puts "fresh route final:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    est::set_parasitics_src placement
    global_route -start_incremental
    repair_design -slew_margin 15 -cap_margin 10
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -skip_buffer_removal
    rename estimate_parasitics flow_estimate_parasitics
    proc estimate_parasitics {args} {}
    repair_hold_branches $hold_margin
    rename estimate_parasitics {}
    rename flow_estimate_parasitics estimate_parasitics
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/9_congestion_fresh_hold.rpt
  }
} else {
  estimate_parasitics -global_routing
  repair_design -slew_margin 15 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/9_congestion_repair_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -skip_last_gasp -setup_margin 10
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  repair_hold_branches $hold_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/9_congestion_repair_timing.rpt
}
# A level may replace the guides of some nets with its own (level_route_guides in its config).
if {[llength [info procs level_route_guides]]} {
  level_route_guides
}
check_placement -verbose
global_connect

write_db $build/9_global_route.odb
