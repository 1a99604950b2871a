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
# resets, the top's own scan chains and the clocks are on the north edge with core_clk at its middle,
# writeback on the south. Each partition's scan pins are on the die edge beside it: the upper tiles'
# on the north edge beside their inner corners, the lower tiles' on the side edges where the channel
# between the tile rows meets them, and the retire unit's on the east edge where the channel over the
# unit meets it. The unit's scan pins face north, and from the south edge the router took those nets
# round the unit, about twice the length that placement estimates.
proc pin_location {port} {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $port -> direction chain] && $chain >= 9} {
    return [scan_slot [expr {$chain < 41 ? ($chain - 9) / 8 : 4}]]
  }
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
    return {top 0.10 0.36}
  }
  return {top 0.66 0.90}
}
proc scan_slot {partition} {
  global core_height core_margin edge_channel partition_channel
  lassign [partition_size queue_tile] tile_width tile_height
  set die_height [expr {$core_height + 2 * $core_margin}]
  set high [expr {$core_margin + $core_height - $edge_channel - $tile_height}]
  set low  [expr {$high - $partition_channel}]
  switch $partition {
    0 { return {top 0.37 0.45} }
    1 { return [list left [expr {$low / $die_height}] [expr {$high / $die_height}]] }
    2 { return {top 0.55 0.63} }
    3 { return [list right [expr {$low / $die_height}] [expr {$high / $die_height}]] }
    4 {
      lassign [partition_size retire_unit] retire_width retire_height
      set low  [expr {$core_margin + $edge_channel + $retire_height}]
      set high [expr {$low + $partition_channel}]
      return [list right [expr {$low / $die_height}] [expr {$high / $die_height}]]
    }
  }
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
# every 10.8 um of M7 (5% of the tracks). M8 and M9 straps are 2.0 um wide, the widest that the kit's
# rules allow on those layers (M8.W.5, M9.W.5).
set grid_pin_layers {M9}
set grid_stripes {
  {-layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
  {-layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
  {-layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0}
  {-layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.0}
}

# M9 pairs (VDD and VSS, 7.4 um) about 10.8 um apart, with the first and last pair inside the west and
# east edge channels: the M6 straps there meet the mesh only where an M9 strap crosses them.
proc grid_extra_stripes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr {[$core dx] / double($dbu)}]
  set inset 0.5
  set pair  7.4
  set count [expr {int(floor(($width - 2 * $inset - $pair) / 10.8))}]
  set pitch [expr {round(100 * ($width - 2 * $inset - $pair) / $count) / 100.0}]
  return [list [list -layer M9 -width 2.0 -spacing 3.4 -pitch $pitch -offset $inset]]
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
# Synthesis names each flop after its register with the cell's suffix ($_DFF_P_).
set sync_first_stage {\.meta(\$_DFF_P_)?$}

# PLACEMENT
set signal_layers    {M2 M7}
set clock_layers     {M4 M7}
set place_density    0.60
set tap_distance     25

# COMPLETION BUSES
# The completion wires run about 300 um from the cluster ports to the retire unit. Each gets a buffer
# beside its port and a repeater in every channel that it crosses, placed by rule and fixed for global
# placement, then legalized and sized with the other cells.
# The upper tiles' clusters (0-3, 8-11) reach the retire unit's north edge. Their repeaters stand in
# the channels over and under the tile rows, each wire in a lane of its own across the column, and the
# wires between run south on M7, the only layer that the tiles leave free. Clusters 0, 1, 8 and 9 start in the north
# channel, the others in the channel between the rows. The lower tiles' clusters reach the unit's
# side edges down the edge channel, with one repeater beside the pin.
# The repeaters are BUFx12f. In the seventh pass BUFx4f drove the 152 um M7 segments, 56.6 fF each with
# their neighbours at minimum spacing, and the completion paths missed setup.
set bus_repeater BUFx12f_ASAP7_75t_R
proc plan_completion_buses {} {
  global bus_repeater macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $bus_repeater]
  set width [$master getWidth]
  set site_width [expr {round(0.054 * $dbu)}]
  set row [expr {round(0.270 * $dbu)}]
  set halo [expr {round($macro_halo * $dbu)}]
  set retire [[$block findInst u_retire] getBBox]
  set core [$block getCoreArea]

  # Cells already placed (taps and end caps) and the rows, by their lower edge.
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set spans [dict create]
  foreach placement_row [$block getRows] {
    set box [$placement_row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$placement_row getOrient]]
  }

  # LANES
  # The upper tiles' wires cross the tiles on M7, the only layer that the tiles leave free, and on
  # M7 over a tile a wire cannot turn: the tiles block M6 and the top does not route on M8. Each wire
  # therefore gets an M7 track of its own that no power shape crosses over either tile of its column
  # (the M7 straps, and the landings of the via stacks down to the tiles' M6 pins), chosen evenly from
  # the free tracks in the order of the wires' pins on the retire unit, so that neighbours stand two to
  # three tracks apart. The track is kept on the wire's nets (property bus_lane) for their route guides.
  set members [dict create 0 {} 2 {}]
  foreach bterm [$block getBTerms] {
    set port [string map {\\ {}} [$bterm getName]]
    if {![regexp {^cl_cmpl_(data|valid|ready)\[(\d+)\]$} $port -> kind index]} {
      continue
    }
    set cluster [expr {$kind eq "data" ? $index / 72 : $index}]
    if {$cluster % 8 >= 4} {
      continue
    }
    set box [[bus_retire_pin $bterm] getBBox]
    dict lappend members [expr {$cluster < 8 ? 0 : 2}] [list [expr {([$box xMin] + [$box xMax]) / 2}] $port]
  }
  set lanes [dict create]
  dict for {column list} $members {
    set upper_box [[$block findInst u_queue_tile$column] getBBox]
    set lower_box [[$block findInst u_queue_tile[expr {$column + 1}]] getBBox]
    set free [free_m7_tracks [$upper_box xMin] [$upper_box xMax] [$lower_box yMin] [$upper_box yMax]]
    if {[llength $free] < [llength $list]} {
      error "bus plan: [llength $free] free M7 tracks over tile column $column for [llength $list] wires"
    }
    set rank 0
    foreach member [lsort -integer -index 0 $list] {
      set track [expr {int(($rank + 0.5) * [llength $free] / double([llength $list]))}]
      dict set lanes [lindex $member 1] [lindex $free $track]
      incr rank
    }
    puts "bus plan: tile column $column, [llength $list] wires on [llength $free] free M7 tracks"
  }
  set lane_repeaters [dict create]

  set count 0
  foreach bterm [$block getBTerms] {
    set port [string map {\\ {}} [$bterm getName]]
    if {![regexp {^cl_cmpl_(data|valid|ready)\[(\d+)\]$} $port -> kind index]} {
      continue
    }
    set cluster [expr {$kind eq "data" ? $index / 72 : $index}]
    set net [$bterm getNet]
    set pin [bus_retire_pin $bterm]
    set box [$pin getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # SITES
    # The first repeater is the port's own buffer, in the edge channel beside the pin.
    set port_box [$bterm getBBox]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set inset [expr {round((0.5 + ($index % 4) * 1.5) * $dbu)}]
    set port_x [expr {$cluster < 8 ? [$core xMin] + $inset : [$core xMax] - $inset - $width}]
    set sites [list [list $port_x $port_y]]
    set column [expr {$cluster < 8 ? 0 : 2}]
    set upper [[$block findInst u_queue_tile$column] getBBox]
    set lower [[$block findInst u_queue_tile[expr {$column + 1}]] getBBox]
    if {$cluster % 8 < 4} {
      set bands {}
      if {$cluster % 4 < 2} {
        lappend bands [list [$upper yMax] [$core yMax]]
      }
      lappend bands [list [$lower yMax] [$upper yMin]]
      lappend bands [list [$retire yMax] [$lower yMin]]
      foreach band $bands {
        lassign $band low high
        set rows [expr {($high - $low - 2 * $halo) / $row - 1}]
        set y [expr {$low + $halo + $row + (($index * 7 + $cluster) % $rows) * $row}]
        lappend sites [list [expr {[dict get $lanes $port] - $width / 2}] $y [dict get $lanes $port]]
      }
    } else {
      set offset [expr {$halo + (1 + $index % 6) * 2 * $dbu}]
      set x [expr {$cluster < 8 ? [$retire xMin] - $offset - $width : [$retire xMax] + $offset}]
      lappend sites [list $x $pin_y]
    }

    # LEGAL SITES
    # A site moves to the row below it and then sideways, one site at a time, past any cell in its way.
    set legal {}
    foreach candidate $sites {
      lassign $candidate target y lane
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
      set target [expr {[$core xMin] + (($target - [$core xMin]) / $site_width) * $site_width}]
      set clear 0
      for {set step 0} {$step < 800 && !$clear} {incr step} {
        set x [expr {$target + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
        set orient ""
        foreach span [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}] {
          if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
            set orient [lindex $span 2]
          }
        }
        set clear [expr {$orient ne ""}]
        foreach cell [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
          if {$x < [lindex $cell 1] && $x + $width > [lindex $cell 0]} {
            set clear 0
          }
        }
      }
      if {!$clear} {
        error "bus plan: no free site near [expr {$target / double($dbu)}] [expr {$y / double($dbu)}] for $port"
      }
      dict lappend taken $y [list $x [expr {$x + $width}]]
      lappend legal [list $x $y $orient $lane]
    }

    # CHAIN
    # The port keeps its own net, and the retire unit's pin moves to the far end of the chain.
    set output [expr {$kind eq "ready"}]
    if {$output} {
      set legal [lreverse $legal]
    }
    $pin disconnect
    if {$output} {
      set from [odb::dbNet_create $block "bus_${kind}_${index}_0"]
      $pin connect $from
    } else {
      set from $net
    }
    set step 0
    set previous_lane ""
    foreach place $legal {
      lassign $place x y orient lane
      set repeater [odb::dbInst_create $block $master "bus_repeater_${kind}_${index}_$step"]
      # A net between two repeaters of one lane crosses a tile.
      if {$lane ne "" && $previous_lane ne ""} {
        odb::dbIntProperty_create $from bus_lane $lane
      }
      set previous_lane $lane
      $repeater setOrient $orient
      $repeater setLocation $x $y
      $repeater setPlacementStatus FIRM
      [$repeater findITerm A] connect $from
      incr step
      set from [odb::dbNet_create $block "bus_${kind}_${index}_$step"]
      [$repeater findITerm Y] connect $from
      incr count
    }
    if {$output} {
      [$repeater findITerm Y] disconnect
      [$repeater findITerm Y] connect $net
      odb::dbNet_destroy $from
    } else {
      $pin connect $from
    }

    # No repair may split a segment over a tile: a buffer in it can only stand beside the tile columns,
    # and the wire then detours there (the seventh pass). Those chains stay as planned to the end, and
    # only their repeaters are sized. The lower tiles' chains cross no tile and stay free, so that hold
    # cells and buffers can go on them (ninth pass: hold and slew missed there, kept).
    if {$cluster % 8 < 4} {
      $net setDoNotTouch 1
      for {set link 0} {$link <= $step} {incr link} {
        set chain_net [$block findNet "bus_${kind}_${index}_$link"]
        if {$chain_net ne "NULL"} {
          $chain_net setDoNotTouch 1
        }
      }
    }
  }
  puts "bus plan: $count repeaters on the completion wires"
}

# The M7 tracks between x_low and x_high that no power shape on M7 comes near between y_low and
# y_high: a shape takes the tracks within its own extent plus twice the layer's spacing and half a
# wire. A via counts with its M7 box only (a via6_7's M6 box is as wide as the M9 strap above it).
proc free_m7_tracks {x_low x_high y_low y_high} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M7]
  set keep [expr {2 * [$layer getSpacing] + [$layer getWidth] / 2}]
  set taken {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set boxes {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          set via_box [$via getBBox]
          set dx [expr {[$shape xMin] - [$via_box xMin]}]
          set dy [expr {[$shape yMin] - [$via_box yMin]}]
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
              lappend boxes [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                               [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            }
          }
        } elseif {[[$shape getTechLayer] getName] eq "M7"} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$y1 < $y_low || $y0 > $y_high || $x1 + $keep < $x_low || $x0 - $keep > $x_high} {
            continue
          }
          lappend taken [list [expr {$x0 - $keep}] [expr {$x1 + $keep}]]
        }
      }
    }
  }
  set taken [lsort -integer -index 0 $taken]
  set free {}
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x < $x_low + $keep || $x > $x_high - $keep} {
      continue
    }
    set clear 1
    foreach span $taken {
      if {[lindex $span 0] > $x} {
        break
      }
      if {$x < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $x
    }
  }
  return $free
}

# ROUTE GUIDES OF THE LANES
# The global router takes no track over a partition on any layer, and it sent the wires that cross
# the tiles round through the edge channels and the centre column (eighth pass). Each net that crosses
# a tile (property bus_lane) gets guides of its own instead, which the detailed router follows: at
# each end the pin's gcells and the channel between the pin and the lane on M1 to M7, and between
# them the lane's gcell column on M7. The global router's parasitics for these nets remain those of
# its own detour, so the timing that the routing stage reports on them is pessimistic.
proc guide_completion_lanes {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set gx [$grid getGridX]
  set gy [$grid getGridY]
  set step_x [expr {[lindex $gx 1] - [lindex $gx 0]}]
  set step_y [expr {[lindex $gy 1] - [lindex $gy 0]}]
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    lappend layers [$tech findLayer $name]
  }
  set m7 [lindex $layers end]
  set count 0
  foreach net [$block getNets] {
    set property [odb::dbIntProperty_find $net bus_lane]
    if {$property eq "NULL"} {
      continue
    }
    set lane [$property getValue]
    set lane_low [expr {[lindex $gx 0] + (($lane - [lindex $gx 0]) / $step_x) * $step_x}]
    set rows {}
    $net clearGuides
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set column [expr {[lindex $gx 0] + (($x - [lindex $gx 0]) / $step_x) * $step_x}]
      set row [expr {[lindex $gy 0] + (($y - [lindex $gy 0]) / $step_y) * $step_y}]
      lappend rows $row
      set end [odb::Rect]
      $end init [expr {min($column, $lane_low) - $step_x}] [expr {$row - $step_y}] \
        [expr {max($column, $lane_low) + 2 * $step_x}] [expr {$row + 2 * $step_y}]
      for {set i 0} {$i < [llength $layers]} {incr i} {
        set layer [lindex $layers $i]
        set via [lindex $layers [expr {min($i + 1, [llength $layers] - 1)}]]
        set guide [odb::dbGuide_create $net $layer $via $end 0]
        if {$i == 0} {
          $guide setIsConnectedToTerm 1
        }
      }
    }
    set trunk [odb::Rect]
    $trunk init $lane_low [tcl::mathfunc::min {*}$rows] [expr {$lane_low + $step_x}] \
      [expr {[tcl::mathfunc::max {*}$rows] + $step_y}]
    odb::dbGuide_create $net $m7 $m7 $trunk 0
    incr count
  }
  puts "bus plan: route guides on $count lane nets"
  block_lane_neighbours
}

# LANE SPACING
# A lane's guide is a whole gcell column, inside which the detailed router packed the wires onto
# neighbouring tracks. In the release build at d7bf4d4 the kept chain into cmpl_data[713] had a wire
# on each side along both 153 um segments over the tiles, and each segment carried 40 fF: about 18.5 fF
# of coupling to each neighbour and 3.5 fF to ground. The lanes were chosen two to three tracks apart
# (296 wires on 690 and 670 free tracks), so a routing blockage on M7 over each tile on every free track
# that is not a lane leaves the wires on their own tracks with a free track beside each. The kit's
# extraction rules give an M7 wire 7.8 fF of coupling over 153 um to a neighbour two tracks away,
# against 18.8 fF at the next track. A blockage is one track wide, so that two never merge into a wide
# shape, whose spacing rule would take the lane beside it. Nothing else crosses the tiles on M7, and
# the blockages stay in the database.
proc block_lane_neighbours {} {
  set block [ord::get_db_block]
  if {[odb::dbIntProperty_find $block lane_blockages] ne "NULL"} {
    return
  }
  set layer [[[ord::get_db] getTech] findLayer M7]
  set half [expr {[$layer getWidth] / 2}]
  set lanes [dict create]
  foreach net [$block getNets] {
    set property [odb::dbIntProperty_find $net bus_lane]
    if {$property ne "NULL"} {
      dict set lanes [$property getValue] 1
    }
  }
  set count 0
  foreach column {0 2} {
    set upper_box [[$block findInst u_queue_tile$column] getBBox]
    set lower_box [[$block findInst u_queue_tile[expr {$column + 1}]] getBBox]
    set free [free_m7_tracks [$upper_box xMin] [$upper_box xMax] [$lower_box yMin] [$upper_box yMax]]
    foreach x $free {
      if {[dict exists $lanes $x]} {
        continue
      }
      foreach box [list $upper_box $lower_box] {
        odb::dbObstruction_create $block $layer [expr {$x - $half}] [$box yMin] [expr {$x + $half}] [$box yMax]
        incr count
      }
    }
  }
  odb::dbIntProperty_create $block lane_blockages $count
  puts "bus plan: $count M7 blockages beside the lanes over the tiles"
}

proc level_route_guides {} {
  guide_completion_lanes
}

# The retire unit's pin on a completion port's net.
proc bus_retire_pin {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getName] eq "u_retire"} {
      return $iterm
    }
  }
  error "bus plan: [$bterm getName] does not reach the retire unit"
}

# CLOCK TREE
# Hold is repaired with a margin for flat timing across the hierarchy, which reads a few ps worse.
set hold_margin 10

# ROUTING
# Global routing keeps a tenth of each layer's tracks for the detailed router. The completion wires
# and their repeaters fill the 11 um edge channels, and with a quarter kept back the top overflowed in
# 3,943 gcells beside them; with a tenth it routed without overflow on the same clock-stage database.
set route_adjustment 0.10
# The completion chains stay as the bus plan made them.
set route_kept_nets {^(bus_|cl_cmpl_)}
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
# Each round repairs against the routed database's own extraction and routes only the nets that it
# changed. Setup is repaired 25 ps beyond zero: the changed nets are estimated from placement, and in
# the sixth pass's trial, whose rounds repaired to 10 ps, a round gained 7 of the 66 ps it set out to.
set eco_rounds 2
set eco_setup_margin 25
