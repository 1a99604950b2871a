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
# The unit spans the south of the top under both tile columns; its width follows from the netlist's
# area at the starting utilization. At a 50 um core the unit was 157.6 um wide and left 16 um channels
# beside it. At 48 um it was 162.8 um wide and left 12.3 um; at 47 um the die, whose width follows
# from its height, leaves about 10.7 um.
set utilization  0.54
set core_height  47.0
set core_margin  1.08
set macro_halo   2.0

# The four banks lie in one row across the middle of the core, bank b in the b-th quarter from the
# west, upright with their pins facing west. The banks' pins are small M4 squares 0.096 um apart along
# one edge: turned (R270) they faced north in a row, each reached only by a via whose M4 landing broke
# the end-of-line and spacing rules against its neighbours, and detailed routing stalled at 3,904 M4
# violations. Upright, each pin takes a horizontal M4 wire on its own track. The worst vertical cut
# runs through a bank and its halos, which leaves 15.25 of the 47.25 um core to M2 and M4 and the
# whole height to M6:
#   M2  15.25 / 0.036 = 423 tracks, M4  15.25 / 0.048 = 317, M6  47.25 / 0.064 = 738 less 105 under
#   straps = 633, total 1,373 horizontal tracks at the worst cut, against about 1,200 completion and
#   read-data wires across the middle, which spread over the whole height beside the banks.
proc macro_location {name width height} {
  global core_width core_height
  if {![regexp {g_bank\[(\d)\]\.u_bank\.u_sram} $name -> bank]} {
    error "no location rule for macro $name"
  }
  set x [expr {($bank + 0.5) * $core_width / 4.0 - $width / 2.0}]
  set y [expr {($core_height - $height) / 2.0}]
  return [list $x $y R0]
}

# Pins: completions of clusters 0-3 on the north edge under the lower west tile and those of clusters
# 4-7 on the west edge, clusters 8-15 mirrored in the east, one slot per cluster. Issue, credits,
# errors, clock and scan sit at the middle of the north edge, writeback along the south edge.
# With every completion on the north edge, the top's completion wires of one column (592) all had to
# turn east in the 10 um gap above the unit, and the router took them far around it (57.8 fF and
# 229 ps on a repeater's last wire, 117 um from the pin). Now only the wires of the upper tile's
# clusters turn, in the gap between the tiles, and run south over the lower tile on M7. Those of the
# lower tile's clusters stay in the edge channel and enter from the side.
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
  set queue [expr {$cluster % 4}]
  set north [expr {($cluster % 8) < 4}]
  if {$north} {
    set width 0.08
    set low [expr {0.01 + $queue * $width}]
    if {$cluster >= 8} {
      set low [expr {1.0 - $low - $width}]
    }
    return [list top $low [expr {$low + $width}]]
  }
  set width 0.24
  set high [expr {0.98 - $queue * $width}]
  set edge [expr {$cluster < 8 ? "left" : "right"}]
  return [list $edge [expr {$high - $width}] $high]
}
set pin_layers {M4 M5}

# POWER GRID
# Rails on M1 and M2, straps on M5 and M6, and the supply pins on the M6 straps for the top to land on.
set grid_pin_layers {M6}
# The M5 pairs stand 2.7 um apart, half the tile's pitch. At 5.4 um, with an extra pair over each
# bank's centre line (where sign-off's IR analysis feeds the bank's current), the unit still dropped
# 0.55% (VDD) and 0.58% (VSS) against the 0.5% limit: at the banks' centres, and beside each bank's
# halo, where the rails were fed from one side only, up to 4 um from the last pair, and the banks'
# clock buffers sit. At 2.7 um a pair lies within 1.35 um of every bank's centre, so the extra pairs,
# which would now overlap the regular ones, are gone.
set grid_stripes {
  {-layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
  {-layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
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
set clock_gate_cells  {u_clock_gate.* ICGx4_ASAP7_75t_L * ICGx2_ASAP7_75t_L}
set sram_clock_levels 2

# ROUTING
# Global routing keeps a quarter of each layer's tracks for the detailed router, but less on M4 and
# M6. With the banks upright, the horizontal layers overflowed over and beside the two inner banks
# (61 gcells on M2, M4 and M6) while M5 was 15% used; M6 carries no cell pins and M4 only the banks'.
set route_adjustment 0.25
set route_layer_adjustments {M4 0.15 M6 0.10}
