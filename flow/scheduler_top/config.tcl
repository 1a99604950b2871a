# SYNTHESIS
set clock_period_ps      1111
set synth_macros         {}
set synth_blackboxes     {queue_tile retire_unit}
set clock_gate_min_flops 4
set clock_gate_exclude   {}
set synth_keep_registers {tile_rst_n retire_rst_n top_rst_n}
set synth_keep_modules   {}

# FLOORPLAN
# The die is twice as tall as wide. Its height stacks the two tile rows and the retire unit with their
# channels; the width that follows leaves the centre column, between the tile columns, to the top's
# own logic. The edge channels hold the port buffers. Between partitions, 8 um left rows too short for
# an M6 strap, which the grid could not reach (PDN-0179).
set edge_channel      10.0
set partition_channel 10.0
set core_margin       1.08
set macro_halo        2.0

proc partition_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc core_size {} {
  global edge_channel partition_channel
  lassign [partition_size queue_tile] tile_width tile_height
  lassign [partition_size retire_unit] retire_width retire_height
  set height [expr {2 * $edge_channel + 2 * $tile_height + 2 * $partition_channel + $retire_height}]
  set width  [expr {$height / 2.0}]
  if {$width < $retire_width + 2 * $edge_channel} {
    error "retire unit wider than the die"
  }
  return [list $width $height]
}

# Tiles 0 and 1 in the west column in R0, tiles 2 and 3 in the east column as mirror images (MY) of the
# same abstract, so that every tile's dispatch pins face its own die edge. The retire unit spans the
# south under both columns.
proc macro_location {name width height} {
  global core_width core_height edge_channel partition_channel
  set north_y [expr {$core_height - $edge_channel - $height}]
  set south_y [expr {$north_y - $partition_channel - $height}]
  set west_x  $edge_channel
  set east_x  [expr {$core_width - $edge_channel - $width}]
  switch -regexp -matchvar match $name {
    {^u_queue_tile0$} { return [list $west_x $north_y R0] }
    {^u_queue_tile1$} { return [list $west_x $south_y R0] }
    {^u_queue_tile2$} { return [list $east_x $north_y MY] }
    {^u_queue_tile3$} { return [list $east_x $south_y MY] }
    {^u_retire$}      { return [list [expr {($core_width - $width) / 2.0}] $edge_channel R0] }
  }
  error "no location rule for macro $name"
}

# Pins: cluster c's dispatch and completion pins share one slot of its edge, beside the tile row that
# serves it (clusters 0-7 west, 8-15 east, clusters 0 and 8 at the north end). Ingress, registers,
# resets, scan and the clocks are on the north edge with core_clk at its middle, writeback on the south.
proc pin_location {port} {
  if {[regexp {^cl_disp_desc\[(\d+)\]$} $port -> bit]} {
    return [cluster_slot [expr {$bit / 128}]]
  }
  if {[regexp {^cl_cmpl_data\[(\d+)\]$} $port -> bit]} {
    return [cluster_slot [expr {$bit / 72}]]
  }
  if {[regexp {^cl_\w+\[(\d+)\]$} $port -> cluster]} {
    return [cluster_slot $cluster]
  }
  if {[string match wb_* $port]} {
    return {bottom 0.20 0.80}
  }
  if {$port eq "core_clk"} {
    return {top 0.49 0.51}
  }
  if {[regexp {^(ing_|core_rst_n)} $port]} {
    return {top 0.10 0.48}
  }
  return {top 0.52 0.90}
}
proc cluster_slot {cluster} {
  global core_height core_margin edge_channel partition_channel
  lassign [partition_size queue_tile] tile_width tile_height
  set die_height [expr {$core_height + 2 * $core_margin}]
  set tile  [expr {($cluster % 8) / 4}]
  set queue [expr {$cluster % 4}]
  set top_y [expr {$core_margin + $core_height - $edge_channel - $tile * ($tile_height + $partition_channel)}]
  set high  [expr {$top_y - $queue * $tile_height / 4.0}]
  set low   [expr {$high - $tile_height / 4.0}]
  set edge  [expr {$cluster < 8 ? "left" : "right"}]
  return [list $edge [expr {$low / $die_height}] [expr {$high / $die_height}]]
}
set pin_layers {M4 M5}

# POWER GRID
# The top's own rails and M5/M6 straps, and an M8/M9 mesh over the whole die. The mesh lands on the
# partitions' M6 pins only through via stacks where an M9 strap crosses them. Sparse M7 straps join the
# top's own M6 straps to M8; pdngen cannot keep them out of the tile areas, where they take 0.54 um of
# every 10.8 um of M7 (5% of the tracks). M9 straps are twice as wide over the inner half of each tile,
# where the SRAMs draw most of the current.
set grid_pin_layers {M9}
set grid_stripes {
  {-layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
  {-layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
  {-layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0}
  {-layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0}
}

# M9 pairs (VDD and VSS, 7 um) about 10.8 um apart, with the first and last pair inside the west and
# east edge channels: the M6 straps there meet the mesh only where an M9 strap crosses them.
proc grid_extra_stripes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr {[$core dx] / double($dbu)}]
  set inset 0.5
  set pair  7.0
  set count [expr {int(floor(($width - 2 * $inset - $pair) / 10.8))}]
  set pitch [expr {round(100 * ($width - 2 * $inset - $pair) / $count) / 100.0}]
  set straps [list [list -layer M9 -width 1.6 -spacing 3.8 -pitch $pitch -offset $inset]]

  # Twice the width over the inner half of each tile, around the same centres.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "queue_tile"} {
      continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$inst getOrient] eq "R0"} {
      lassign [list $middle [$box xMax]] from to
    } else {
      lassign [list [$box xMin] $middle] from to
    }
    set from [expr {($from - [$core xMin]) / double($dbu)}]
    set to   [expr {($to - [$core xMin]) / double($dbu)}]
    set first [expr {int(ceil(($from - $inset) / $pitch))}]
    set last  [expr {int(floor(($to - $inset - $pair) / $pitch))}]
    if {$last >= $first} {
      lappend straps [list -layer M9 -width 3.2 -spacing 2.2 -pitch $pitch \
                        -offset [expr {$inset - 0.8 + $first * $pitch}] -number_of_straps [expr {$last - $first + 1}]]
    }
  }
  return [lsort -unique $straps]
}
set grid_connects {
  {-layers {M1 M2}}
  {-layers {M2 M5}}
  {-layers {M5 M6}}
  {-layers {M6 M7} -cut_pitch {0.078 0.078}}
  {-layers {M7 M8} -cut_pitch {0.114 0.114}}
  {-layers {M8 M9} -cut_pitch {0.114 0.114}}
}
# The via stacks from the M9 straps down to the partitions' M6 pins take at most four cuts across a
# strap. With the full width of the strap (12 to 14 cuts), their M7 landings were 0.83 to 1.54 um wide
# on that vertical layer, against the deck's 0.64 um (M7.W.2); four cuts give 0.63 um.
set macro_grids {
  partitions {orient {R0 MY} connects {{-layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 4}}}
}

# SCAN
# The top's own chains: eight on core_clk and one on mgmt_clk. The partitions' chains are their own.
set scan_chains      {core_clk {0 1 2 3 4 5 6 7} mgmt_clk {8}}
set sync_first_stage {\.meta\$}

# PLACEMENT
set signal_layers    {M2 M7}
set clock_layers     {M4 M7}
set place_density    0.60
set tap_distance     25

# CLOCK TREE
# Hold is repaired with a margin for flat timing across the hierarchy, which reads a few ps worse.
set hold_margin 10

# ROUTING
# Global routing keeps a tenth of each layer's tracks for the detailed router. The completion wires
# and their repeaters fill the 11 um edge channels, and with a quarter kept back the top overflowed in
# 3,943 gcells beside them; with a tenth it routed without overflow on the same clock-stage database.
set route_adjustment 0.10
# The completion wires run about 300 um from the edge-channel port buffers to the retire unit. Without
# resistance-aware layer assignment the router put them on M3 in the channels (M3 32.7% used, M7 7.3%),
# and timing on the global route read -354 ps before repair; with it, -66 ps on the same clock-stage
# database, with no overflow.
set route_flags {-resistance_aware}
# Repairs after the global route place their cells legally before those are routed: a repeater put
# across a tile's edge, with its pin in the tile's obstruction, stopped the router (GRT-0183).
set route_repair_after_legalizing 1
# The repairs' new nets are routed incrementally without that flag, and the completion wires among them
# went on M2 and M3 around the channels: the stage read +3.2 ps on its estimates and -347 ps on its own
# report. One more whole route of the repaired design with the flag read -74 ps, so the stage routes
# the whole design again, repairs what that route shows, and routes it once more before the hold repair.
set route_fresh_rounds 1
set route_layer_adjustments {}

# ECO
# The routed top misses setup at the completion inputs and the scan outputs, hold where the retire
# unit's clock chain reads later once extracted, and slew on the completion wires' last repeater nets.
# An ECO trial with incremental routing repaired all of them on its estimates, but the detailed route of
# its 450 changed nets in the full edge channels did not converge, so each round routes the whole design.
set eco_rounds 2
set eco_route  whole
