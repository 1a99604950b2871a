# SYNTHESIS
set clock_period_ps      1111
set synth_macros         {fakeregfile_64x64}
set synth_blackboxes     {}
set clock_gate_min_flops 4
# Completion-buffer entries load the cluster ports' data while free. Behind gates of their own they
# would be clocked about 50 ps after the port's reference register, and each of the 1,152 data inputs
# would need hold buffers. They keep enable multiplexers, and the root gate still stops them when idle.
set clock_gate_exclude   {*.u_buffer.entry*}
set synth_keep_registers {}
# The completion buffer's bank select takes the port's late valid and bank bits, which must stay at
# its last gates to meet the completion ports' budget.
set synth_keep_modules   {retire_bank_select}

# FLOORPLAN
# The unit spans the south of the top under both tile columns, 50 um tall; its width follows from the
# netlist's area at the starting utilization.
set utilization  0.54
set core_height  50.0
set core_margin  1.08
set macro_halo   2.0

# The four banks lie in one row across the middle of the core, bank b in the b-th quarter from the
# west, upright with their pins facing west. The banks' pins are small M4 squares 0.096 um apart along
# one edge: turned (R270) they faced north in a row, each reached only by a via whose M4 landing broke
# the end-of-line and spacing rules against its neighbours, and detailed routing stalled at 3,904 M4
# violations. Upright, each pin takes a horizontal M4 wire on its own track. The worst vertical cut
# runs through a bank and its halos, which leaves 18 of the 50 um to M2 and M4 and the whole height
# to M6:
#   M2  18 / 0.036 = 500 tracks, M4  18 / 0.048 = 375, M6  50 / 0.064 = 781 less 111 under straps = 670
#   total 1,545 horizontal tracks at the worst cut, against about 1,200 completion and read-data wires
#   across the middle, which spread over the whole height beside the banks.
proc macro_location {name width height} {
  global core_width core_height
  if {![regexp {g_bank\[(\d)\]\.u_bank\.u_sram} $name -> bank]} {
    error "no location rule for macro $name"
  }
  set x [expr {($bank + 0.5) * $core_width / 4.0 - $width / 2.0}]
  set y [expr {($core_height - $height) / 2.0}]
  return [list $x $y R0]
}

# Pins: completions of clusters 0-7 on the west part of the north edge and 8-15 on the east part, one
# slot per cluster, clusters 0 and 8 outermost; issue, credits, errors, clock and scan at the middle of
# the north edge; writeback along the south edge.
proc pin_location {port} {
  if {[regexp {^cmpl_data\[(\d+)\]$} $port -> bit]} {
    return [cluster_slot [expr {$bit / 72}]]
  }
  if {[regexp {^cmpl_(valid|ready)\[(\d+)\]$} $port -> kind cluster]} {
    return [cluster_slot $cluster]
  }
  if {[string match wb_* $port]} {
    return {bottom 0.02 0.98}
  }
  if {$port eq "core_clk"} {
    return {top 0.49 0.51}
  }
  return {top 0.44 0.56}
}
proc cluster_slot {cluster} {
  set width [expr {0.42 / 8}]
  if {$cluster < 8} {
    set low [expr {$cluster * $width}]
  } else {
    set low [expr {1.0 - ($cluster - 7) * $width}]
  }
  return [list top $low [expr {$low + $width}]]
}
set pin_layers {M4 M5}

# POWER GRID
# Rails on M1 and M2, straps on M5 and M6, and the supply pins on the M6 straps for the top to land on.
set grid_pin_layers {M6}
set grid_stripes {
  {-layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
  {-layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
}

# Sign-off's IR analysis feeds each bank's current at its centre, which lay between the regular straps:
# the unit dropped 1.23% (VDD) and 1.07% (VSS) at bank 2 against the 0.5% limit. Each bank gets an extra
# M5 pair over its centre line, as the tile's SRAM columns do.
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
set sync_first_stage {\.meta\$}

# PLACEMENT
set signal_layers    {M2 M6}
set clock_layers     {M4 M6}
set place_density    0.60
set tap_distance     25

# CLOCK TREE
# Hold is repaired with a margin for flat timing across the hierarchy, which reads a few ps worse.
set hold_margin 10

# ROUTING
# Global routing keeps a quarter of each layer's tracks for the detailed router, but less on M4 and
# M6. With the banks upright, the horizontal layers overflowed over and beside the two inner banks
# (61 gcells on M2, M4 and M6) while M5 was 15% used; M6 carries no cell pins and M4 only the banks'.
set route_adjustment 0.25
set route_layer_adjustments {M4 0.15 M6 0.10}
