source $::env(SCRIPTS_DIR)/load.tcl

read_physical_libraries
read_verilog $build/1_synth.v
link_design $level
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site_width  0.054
set row_height  0.270

# CORE SIZE
# Cell area is counted with every DFFHQN already at the size of the SDFH that replaces it.
set scan_growth [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth] /
                       double([[[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] getWidth])}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $area * $scan_growth}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# A level built around hardened blocks sizes its core from them instead.
if {[llength [info procs core_size]]} {
  lassign [core_size] core_width core_height
} else {
  set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
}
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
        $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_parasitics

# Pins of a macro lie on its own track grid, which matches the core's only at some offsets. The macro is
# moved by whole sites and rows until a pin on a horizontal layer sits on an M4 track and a pin on a
# vertical layer (or the same pin) on an M5 track, or failing both, on the M4 track. Off the grid, the
# router reached no pin that faced a narrow channel (DRT-0255).
proc align_pins_to_tracks {inst} {
  global dbu site_width row_height
  set horizontal ""
  set vertical ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M4" && $horizontal eq ""} {
          set horizontal $iterm
        } elseif {$layer eq "M5" && $vertical eq ""} {
          set vertical $iterm
        }
      }
    }
  }
  if {$horizontal eq "" && $vertical eq ""} {
    error "macro [$inst getName] has no M4 or M5 pin to align"
  }
  if {$vertical eq ""} {
    set vertical $horizontal
  }
  if {$horizontal eq ""} {
    set horizontal $vertical
  }
  lassign [$inst getLocation] x0 y0
  set site [expr {round($site_width * $dbu)}]
  set row  [expr {round($row_height * $dbu)}]
  set best ""
  for {set step_x -8} {$step_x <= 8} {incr step_x} {
    for {set step_y -8} {$step_y <= 8} {incr step_y} {
      $inst setLocation [expr {$x0 + $step_x * $site}] [expr {$y0 + $step_y * $row}]
      set box_y [$horizontal getBBox]
      set box_x [$vertical getBBox]
      set centre_y [expr {([$box_y yMin] + [$box_y yMax]) / 2}]
      set centre_x [expr {([$box_x xMin] + [$box_x xMax]) / 2}]
      set fit [expr {2 * (($centre_y - 12) % 48 == 0) + (($centre_x - 12) % 48 == 0)}]
      set cost [expr {abs($step_x) * $site + abs($step_y) * $row}]
      if {$best eq "" || $fit > [lindex $best 0] || ($fit == [lindex $best 0] && $cost < [lindex $best 1])} {
        set best [list $fit $cost $step_x $step_y]
      }
    }
  }
  lassign $best fit cost step_x step_y
  if {$fit < 3} {
    puts "macro [$inst getName]: pins on the [lindex {{no} {M5} {M4} {}} $fit] tracks only"
  }
  $inst setLocation [expr {$x0 + $step_x * $site}] [expr {$y0 + $step_y * $row}]
}

# MACROS
# Each level's rule gives a macro's lower left corner within the core, which is then snapped to the
# placement grid, so that rows and straps line up beside it.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  lassign [macro_location [string map {\\ {}} [$inst getName]] $width $height] x y orient
  if {$orient in {R90 R270 MXR90 MYR90}} {
    lassign [list $height $width] width height
  }
  set x [expr {$core_margin + round($x / $site_width) * $site_width}]
  set y [expr {$core_margin + round($y / $row_height) * $row_height}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  align_pins_to_tracks $inst
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "macro %s at %.3f %.3f %s" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
}

# TAPS
# Rows are cut around each macro and its halo, which a level may widen sideways.
if {![info exists macro_halo_x]} {
  set macro_halo_x $macro_halo
}
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo

# PINS
# Pins are grouped by edge and range, each range a fraction of its edge from south to north or from
# west to east.
set regions [dict create]
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict lappend regions [pin_location $name] $name
}
dict for {region names} $regions {
  lassign $region edge low high
  if {$edge in {left right}} {
    set length $die_height
  } else {
    set length $die_width
  }
  set from [expr {$low * $length}]
  set to   [expr {$high * $length}]
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to
}
lassign $pin_layers horizontal_layer vertical_layer
place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer

report_design_area
write_db $build/2_floorplan.odb
