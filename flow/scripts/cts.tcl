source $::env(SCRIPTS_DIR)/load.tcl
load_stage 7_place
restrict_threshold_flavours {LVT}

set block [ord::get_db_block]

# CLOCK GATES
# Synthesis maps every clock gate to ICGx1. A level may give stronger gates by instance pattern
# (clock_gate_cells, pattern and master pairs, the first match applies). In the tile ICGx1 took 61 ps at
# the root and about 40 ps at each register-enable gate.
if {[info exists clock_gate_cells]} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    foreach {pattern master} $clock_gate_cells {
      if {[string match $pattern [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        break
      }
    }
  }
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the flops.
# Their clock pins are taken off before the tree is built and hung on the nearest leaf of the register
# tree that serves the same clock net afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeregfile* [$master getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {![string match *clk [[$pin getMTerm] getName]]} {
      continue
    }
    set net [$pin getNet]
    set peers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend peers $iterm
      }
    }
    lappend sram_clocks [list $pin $net $peers]
  }
}
foreach entry $sram_clocks {
  [lindex $entry 0] disconnect
}

# TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# Each SRAM gets a buffer of its own beside the nearest leaf buffer of its clock net, driven from the
# same parent net, because its two clock pins would load a shared leaf with 50 fF and clock that
# leaf's flops late. A leaf-sized buffer clocked the SRAMs 30 to 45 ps after the flops, so the SRAM
# buffer is a BUFx16f instead. A level may take the buffer's input further up the tree
# (sram_clock_levels, 1 for the leaf's parent).
if {![info exists sram_clock_levels]} {
  set sram_clock_levels 1
}
set sram_buffers [dict create]
set sram_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach entry $sram_clocks {
  lassign $entry pin net peers
  set inst [$pin getInst]
  if {[dict exists $sram_buffers $inst]} {
    $pin connect [dict get $sram_buffers $inst]
    continue
  }
  lassign [pin_location $pin] px py
  set best ""
  set best_distance ""
  foreach peer $peers {
    foreach driver [[$peer getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [pin_location $driver] dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  if {$best eq "" || [[$best getInst] findITerm A] eq "NULL"} {
    $pin connect $net
    dict set sram_buffers $inst $net
    puts "sram clock [$inst getName] on [$net getName]"
    continue
  }
  set leaf_buffer [$best getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  for {set level 1} {$level < $sram_clock_levels} {incr level} {
    set driver ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      break
    }
    set parent [[$driver findITerm A] getNet]
  }
  set index [dict size $sram_buffers]
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clkbuf_$index]
  set buffer_net [odb::dbNet_create $block sram_clknet_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $buffer_net
  lassign [$leaf_buffer getLocation] lx ly
  $buffer setLocation $lx $ly
  $buffer setPlacementStatus PLACED
  $pin connect $buffer_net
  dict set sram_buffers $inst $buffer_net
  puts "sram clock [$inst getName] on [$buffer getName], beside [$leaf_buffer getName] from [$parent getName]"
}
detailed_placement
global_connect

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# TIMING REPAIR
# Setup against SS, then hold against FF with a margin for the flat timing across the hierarchy,
# which reads a few ps worse than the block alone. The small delay cells serve hold.
repair_timing -setup -skip_last_gasp
if {[sta::worst_slack_cmd max] < 0} {
  restrict_threshold_flavours {LVT SLVT}
  repair_timing -setup -skip_last_gasp
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect

write_db $build/8_cts.odb
