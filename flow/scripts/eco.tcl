source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/eco_procs.tcl
if {[llength $synth_blackboxes]} {
  source $::env(SCRIPTS_DIR)/eco_balance.tcl
}
load_stage 10_route

set block [ord::get_db_block]
file mkdir $build/reports
file delete $build/10_eco.odb $build/10_eco_failed.odb

# BEFORE THE REPAIR
extract_routed_parasitics $build/10_route.odb $build/10_eco_before.spef
report_eco_figures before

# The resizer estimates the nets that it changes from placement and keeps the extracted parasitics on
# the rest. Without a source it takes wire load models (EST-0027), which the kit does not have.
est::set_parasitics_src placement

# ROUNDS
# A round repairs against the routed database's own extraction, routes the changed nets and extracts
# again. The nets that a round changes are estimated from placement, and on the retire unit one long
# net read 35 ps better than once routed, so another round follows while a miss is left.
# A level may set eco_rounds in its configuration; with 0 the routed database goes on unchanged.
if {![info exists eco_rounds]} {
  set eco_rounds 3
}
if {$eco_rounds == 0} {
  write_db $build/10_eco_unchecked.odb
}
# A level may set eco_setup_margin, the slack that setup is repaired to beyond zero.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 10
}

# A detailed route that stops on a pin without an access point (DRT-1231) ends the stage, which then
# starts again from the routed database with those nets' wires destroyed as well (route_eco).
set access_nets {}
if {[file exists $build/reports/10_eco_access_nets.txt]} {
  set file [open $build/reports/10_eco_access_nets.txt]
  set access_nets [split [string trim [read $file]] \n]
  close $file
  puts "eco: wires of [llength $access_nets] nets destroyed in every round for pin access"
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  remove_fillers
  set cells [cell_snapshot]
  set nets [net_snapshot]
  global_route -start_incremental

  # CLOCK BALANCE
  # At a level with hardened partitions, the first round starts with the top's registers brought
  # towards the partitions' flops (eco_balance.tcl), so that its hold repair pads against the balanced clock.
  if {$round == 1 && [llength $synth_blackboxes]} {
    balance_against_partitions core_clk
  }

  # ELECTRICAL AND SETUP REPAIR
  # Buffer removal is left out, because the incremental global route stops on a removed buffer's nets
  # (GRT-0703).
  # From the second round on, setup is repaired without new buffers. The rebuffering move builds its
  # trees from the global routes, and after a round's detailed route some of those no longer reach every
  # pin of their net: the top's clean-checkout build stopped there in its second round (RSZ-0074, "found
  # route to 1 pins, expected 4"), after RSZ-0075 warnings on the same kind of net.
  set setup_flags [list -setup -skip_last_gasp -skip_buffer_removal -setup_margin $eco_setup_margin]
  if {$round > 1} {
    lappend setup_flags -skip_buffering
  }
  restrict_threshold_flavours {LVT}
  repair_design -slew_margin 15 -cap_margin 10
  repair_timing {*}$setup_flags
  if {[sta::worst_slack -max -corner ss] < 0} {
    restrict_threshold_flavours {LVT SLVT}
    repair_timing {*}$setup_flags
  }

  # HOLD REPAIR
  # Hold buffers keep the setup margin too. Without it one shared delay cell took the setup of a
  # neighbouring flop to -2.6 ps once routed, and with it the resizer may leave every endpoint to the
  # delay cells below.
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin -max_buffer_percent 20 -skip_buffer_removal

  # Only new and resized cells may move, so the cells that the repair left alone are locked through
  # every legalization, the one inside repair_hold_endpoints too.
  set locked [lock_unchanged_cells $cells]

  # repair_hold_endpoints estimates every net from global routing after each pass, which would replace
  # the extracted parasitics and stops while the incremental route is open (EST-0005). It runs with that
  # estimate left out, and the resizer keeps updating the nets that it changes.
  rename estimate_parasitics flow_estimate_parasitics
  proc estimate_parasitics {args} {}
  repair_hold_endpoints $hold_margin
  rename estimate_parasitics {}
  rename flow_estimate_parasitics estimate_parasitics
  repair_hold_branches $hold_margin
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # INCREMENTAL GLOBAL ROUTE
  set changed [changed_nets $cells $nets]
  foreach name $access_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ni $changed} {
      lappend changed $net
    }
  }
  set destroyed [destroy_wires $changed]
  puts "eco: [dict size [changed_cells $cells]] cells changed, wires destroyed on $destroyed of [llength $changed] nets"
  set list [open $build/reports/10_eco_nets.txt w]
  foreach net $changed {
    puts $list [$net getName]
  }
  close $list
  global_route -end_incremental -congestion_report_file $build/reports/10_eco_congestion.rpt
  if {[llength [info procs level_route_guides]]} {
    level_route_guides
  }

  # DETAILED ROUTING
  # The router rips up every routed net that has a non-default rule (the clock tree's root nets), and on
  # the tile it left 208 spacing violations around them that it could not clear. Nets that keep their
  # wiring lose the rule for this route and get it back after it.
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  route_eco [list -output_drc $build/reports/10_eco_drc.rpt -droute_end_iter 64 -verbose 1]
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  set violations [drt::detailed_route_num_drvs]
  set unrouted [unrouted_nets]
  puts "eco: $violations router violations, [llength $unrouted] unrouted nets"
  if {$violations != 0 || [llength $unrouted] != 0} {
    write_db $build/10_eco_failed.odb
    error "ECO routing left $violations violations and [llength $unrouted] unrouted nets ([lrange $unrouted 0 9])"
  }

  fill_and_extract $round
  if {[eco_clean]} {
    break
  }
}

# AFTER THE REPAIR
# The database goes to its own name only once the figures after the repair are read, so that a stage
# stopped on the way leaves no 10_eco.odb behind.
report_eco_figures after
if {[llength $synth_blackboxes]} {
  report_balance_after core_clk
}
file rename -force $build/10_eco_unchecked.odb $build/10_eco.odb
