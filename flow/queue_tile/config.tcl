# SYNTHESIS
set clock_period_ps      1111
set synth_macros         {fakeregfile_128x64}
set synth_blackboxes     {}
set clock_gate_min_flops 4
set clock_gate_exclude   {}
set synth_keep_registers {}
set synth_keep_modules   {}

# FLOORPLAN
# The core is 140 um tall, so that two tiles, the retire unit and their channels stack in the top's
# 380 um. Its width follows from the netlist's area at the starting utilization.
set utilization  0.54
set core_height  140.0
set core_margin  1.08
set macro_halo   2.0
# Sideways the halo is half the gap between the SRAM columns, so that the gap keeps no rows. The east
# column's pins face into it, and with cells there the router found no way out of the gap.
set macro_halo_x 3.0

# Queue q's pair (low word west, high word east) sits in row q counted from the north, in the east
# half of the core, beside the logic of cluster q's dispatch port. Both columns face west, towards the
# queue logic, and the gap between them gives the east column's pins their channel.
set sram_column_gap 6.0
set sram_east_gap   3.0
proc macro_location {name width height} {
  global core_width core_height sram_column_gap sram_east_gap
  if {![regexp {g_queue\[(\d)\]\.u_queue\.u_sram_(low|high)} $name -> queue word]} {
    error "no location rule for macro $name"
  }
  set row_pitch [expr {$core_height / 4.0}]
  set x [expr {$core_width - $sram_east_gap - $width}]
  if {$word eq "low"} {
    set x [expr {$x - $sram_column_gap - $width}]
  }
  set y [expr {$core_height - ($queue + 1) * $row_pitch + ($row_pitch - $height) / 2.0}]
  return [list $x $y R0]
}

# Pins: cluster q's dispatch port on the west edge in row q, everything from or to the top on the east
# edge facing the centre column. Ranges are fractions of the edge, from south to north.
proc pin_location {port} {
  if {[regexp {^disp_desc\[(\d+)\]$} $port -> bit]} {
    return [queue_row_edge [expr {$bit / 128}]]
  }
  if {[regexp {^disp_(valid|ready)\[(\d)\]$} $port -> kind queue]} {
    return [queue_row_edge $queue]
  }
  if {$port eq "core_clk"} {
    return {right 0.48 0.52}
  }
  if {[regexp {^(core_rst_n|scan_)} $port]} {
    return {right 0.53 0.60}
  }
  if {[regexp {^(enq_|wake)} $port]} {
    return {right 0.60 1.00}
  }
  if {[regexp {^steal_(req|resp)_} $port]} {
    return {right 0.34 0.47}
  }
  return {right 0.00 0.34}
}
proc queue_row_edge {queue} {
  return [list left [expr {(3 - $queue) / 4.0}] [expr {(4 - $queue) / 4.0}]]
}
set pin_layers {M4 M5}

# POWER GRID
# Rails on M1 and M2, straps on M5 and M6, and the supply pins on the M6 straps for the top to land on.
# The SRAMs' own M4 straps run east-west, so the M5 straps over them take their vias.
set grid_pin_layers {M6}
set grid_stripes {
  {-layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
  {-layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
}

# Sign-off's IR analysis feeds each SRAM at its centre, and with the regular straps up to 2.3 um away the
# east column dropped 0.83% (VDD) and 0.58% (VSS) against the 0.5% limit. Each SRAM column gets an
# extra M5 pair over its centre line.
proc grid_extra_stripes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set centres {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend centres [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / double($dbu)}]
  }
  set straps {}
  foreach centre [lsort -unique -real $centres] {
    lappend straps [list -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
                      -offset [format %.3f [expr {$centre - 0.156}]] -number_of_straps 1]
  }
  return $straps
}
set grid_connects {
  {-layers {M1 M2}}
  {-layers {M2 M5}}
  {-layers {M5 M6}}
}
set macro_grids {
  sram {orient {R0 R180 MX MY} connects {{-layers {M4 M5}}}}
}

# SCAN
# Chains by clock, each with its scan_in and scan_out bits.
set scan_chains      {core_clk {0 1 2 3 4 5 6 7}}
# Synthesis names each flop after its register with the cell's suffix ($_DFF_P_).
set sync_first_stage {\.meta(\$_DFF_P_)?$}

# PLACEMENT
set signal_layers    {M2 M6}
set clock_layers     {M4 M6}
set place_density    0.60
set tap_distance     25

# CLOCK TREE
# Hold is repaired with a margin for flat timing across the hierarchy, which reads a few ps worse.
set hold_margin 10
# The partition's tree has its own budget of 300 ps from the clock pin (doc/plan.rst). The root gate is
# ICGx4 and the register-enable gates ICGx2, and each SRAM buffer is driven from two levels above its
# nearest leaf, so that the SRAM clock pins no longer arrive after the flops.
set clock_gate_cells  {u_root_gate.* ICGx4_ASAP7_75t_L * ICGx2_ASAP7_75t_L}
set sram_clock_levels 2

# ROUTING
# Global routing keeps a quarter of each layer's tracks for the detailed router.
set route_adjustment 0.25
set route_layer_adjustments {}

# SRAM CLOCK ROUTES
# Each SRAM's clock buffer drives only its two clock pins, so the router took that net for a signal net
# and sent it round the SRAM column on M2 and M3: in the eighth and ninth passes the east column's
# wires reached 50 um and 62 ps at FF, and those clock pins arrived up to 33 ps after the latest flop.
# The route guides of these nets are replaced by a straight path: up at the buffer, west to east on M6
# over the SRAM column (whose obstructions end at M4), and down to the pins on M4 in the gap.
proc guide_sram_clocks {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set gx [$grid getGridX]
  set gy [$grid getGridY]
  set step_x [expr {[lindex $gx 1] - [lindex $gx 0]}]
  set step_y [expr {[lindex $gy 1] - [lindex $gy 0]}]
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6} {
    lappend layers [$tech findLayer $name]
  }
  set count 0
  foreach net [$block getNets] {
    if {![string match sram_clknet_* [$net getName]]} {
      continue
    }
    set ends {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set column [expr {[lindex $gx 0] + (($x - [lindex $gx 0]) / $step_x) * $step_x}]
      set row [expr {[lindex $gy 0] + (($y - [lindex $gy 0]) / $step_y) * $step_y}]
      # The buffer's pin is on M1 and the SRAMs' on M4.
      set first [expr {[$iterm isOutputSignal] ? 0 : 3}]
      lappend ends [list $column $row $first [$iterm isOutputSignal]]
    }
    set driver [lsearch -inline -index 3 $ends 1]
    set sinks [lsearch -all -inline -index 3 $ends 0]
    if {$driver eq "" || [llength $sinks] == 0} {
      error "sram clock guides: [$net getName] has no driver or no SRAM pin"
    }
    $net clearGuides
    foreach end $ends {
      lassign $end column row first
      set box [odb::Rect]
      $box init [expr {$column - $step_x}] [expr {$row - $step_y}] [expr {$column + 2 * $step_x}] [expr {$row + 2 * $step_y}]
      for {set i $first} {$i < [llength $layers]} {incr i} {
        set via [lindex $layers [expr {min($i + 1, [llength $layers] - 1)}]]
        set guide [odb::dbGuide_create $net [lindex $layers $i] $via $box 0]
        if {$i == $first} {
          $guide setIsConnectedToTerm 1
        }
      }
    }
    lassign $driver driver_column driver_row
    set m5 [lindex $layers 4]
    set m6 [lindex $layers 5]
    foreach sink $sinks {
      lassign $sink column row
      # M5 north or south at the buffer's column to the pins' row, then M6 to the pins' column.
      set rise [odb::Rect]
      $rise init $driver_column [expr {min($row, $driver_row)}] [expr {$driver_column + $step_x}] \
        [expr {max($row, $driver_row) + $step_y}]
      odb::dbGuide_create $net $m5 $m6 $rise 0
      set run [odb::Rect]
      $run init [expr {min($column, $driver_column)}] $row [expr {max($column, $driver_column) + $step_x}] \
        [expr {$row + $step_y}]
      odb::dbGuide_create $net $m6 $m5 $run 0
    }
    incr count
  }
  puts "sram clock guides: $count nets"
}
proc level_route_guides {} {
  guide_sram_clocks
}
