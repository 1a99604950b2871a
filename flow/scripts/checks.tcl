source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
foreach line [split $sdc_messages \n] {
  if {[regexp {not found} $line]} {
    lappend failures "sdc: $line"
  }
}
set_parasitics
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set setup_messages [utl::redirectStringEnd]
puts -nonewline $setup_messages
foreach line [split $setup_messages \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There * unconstrained endpoints." $line]} {
    continue
  }
  lappend failures "timing: $line"
}

# MACROS
# Every macro is fixed, inside the core, on the site grid, clear of the others, and turned only as its
# LEF allows.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name: status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend failures "macro $name: off the site grid"
  }
  set master [$inst getMaster]
  set orient [$inst getOrient]
  if {($orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90]) ||
      ($orient in {MY R180} && ![$master getSymmetryY]) ||
      ($orient in {MX R180} && ![$master getSymmetryX])} {
    lappend failures "macro $name: orientation $orient not allowed by its LEF"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro [[lindex $macros $i] getName]: overlaps [[lindex $macros $j] getName]"
    }
  }
}

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
foreach net {VDD VSS} {
  # Cells are not yet legalized onto the rails, so only the grid itself and the fixed cells are checked.
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

# VERDICT
# At most ten lines of each kind.
set shown [dict create]
foreach failure $failures {
  set kind [lindex [split $failure :] 0]
  dict incr shown $kind
  if {[dict get $shown $kind] <= 10} {
    puts "FAIL $failure"
  }
}
if {[llength $failures] > 0} {
  puts "flow checks: [llength $failures] failures on $stage"
  exit 1
}
puts "flow checks: passed on $stage"
