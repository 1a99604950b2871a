yosys -import
package require json

set level      $::env(LEVEL)
set build      $::env(BUILD_DIR)
set scripts    [file dirname [info script]]
source $scripts/libraries.tcl
source flow/$level/config.tcl

# LIBRARIES
# Mapping uses the slow RVT corner only. LVT and SLVT are left to repair.
set mapping_libs [library_files SS RVT]
foreach lib $mapping_libs {
  read_liberty -lib $lib
}

# SOURCES
# Every kit macro that the sources name is a Liberty black box, also where only a hardened block
# instantiates it.
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
foreach macro [dict get $design macros] {
  set macro_lib $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  if {[file exists $macro_lib]} {
    read_liberty -lib $macro_lib
  }
}
set top    [dict get $design top]
set files  {}
foreach pattern [dict get $design files] {
  foreach file [lsort [glob $pattern]] {
    # The macro models are for simulation; synthesis sees the macros as Liberty black boxes.
    if {![string match rtl/models/* $file]} {
      lappend files $file
    }
  }
}
set include_args {}
foreach dir [dict get $design inc] {
  lappend include_args -I $dir
}
set blackbox_args {}
foreach block $synth_blackboxes {
  lappend blackbox_args --blackboxed-module $block
}
# The frontend flattens as it elaborates, unless a module is to be kept apart.
set hierarchy_args {}
if {[llength $synth_keep_modules]} {
  set hierarchy_args --keep-hierarchy
}
read_slang --threads 1 {*}$hierarchy_args --top $top {*}$include_args {*}$blackbox_args {*}$files
hierarchy -check -top $top
chformal -remove

# The frontend hands a black box's loop variables on as instance parameters, which the netlist
# readers reject, and a hardened block has none.
foreach block $synth_blackboxes {
  set dump_file $build/objects/$block.cells
  file mkdir [file dirname $dump_file]
  tee -q -o $dump_file dump t:$block
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read [open $dump_file]]] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$block
  }
}

# Registers that the plan wants duplicated, such as one reset distribution flop near each partition,
# would be merged as equal registers, so their flops are kept.
foreach register $synth_keep_registers {
  splitcells w:$register %ci1 t:* %i
  setattr -set keep 1 w:$register %ci1 t:* %i
}

# Modules that the level keeps apart are mapped on their own and flattened after mapping, so that
# their structure survives logic optimization.
foreach module $synth_keep_modules {
  setattr -mod -set keep_hierarchy 1 $module\$*
}

# GENERIC SYNTHESIS
synth -top $top -flatten -run :fine
opt -purge
synth -top $top -flatten -run fine:check -noabc

# CLOCK GATES
# The test enable is tied low here and moved to scan_en in the scan stage.
# Flops that the level keeps ungated get their enables back as multiplexers first.
foreach pattern $clock_gate_exclude {
  dffunmap -ce-only w:$pattern %ci1
}
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# FLOP MAPPING
# Every flop becomes DFFHQN, which the scan stage swaps for SDFH. The map keeps the register's name
# on the flop (_TECHMAP_REPLACE_), which equivalence matches on, so it is applied after rename -wire.
splitnets
yosys rename -wire {t:$_*DFF*}
dfflegalize -cell {$_DFF_P_} 01
set flop_map $build/objects/flop_map.v
file mkdir [file dirname $flop_map]
set map_file [open $flop_map w]
puts $map_file {module \$_DFF_P_ (input D, input C, output Q);
  wire QN;
  DFFHQNx1_ASAP7_75t_R _TECHMAP_REPLACE_ (.CLK(C), .D(D), .QN(QN));
  \$_NOT_ inverter (.A(QN), .Y(Q));
endmodule}
close $map_file
techmap -map $flop_map
opt

# LOGIC MAPPING
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set abc_lib_args {}
foreach lib $mapping_libs {
  lappend abc_lib_args -liberty $lib
}
abc {*}$abc_lib_args {*}$dont_use_args -D $clock_period_ps
opt_clean -purge
if {[llength $synth_keep_modules]} {
  setattr -mod -unset keep_hierarchy *
  flatten
  opt_clean -purge
}

# TIES AND CLEAN-UP
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
# Bus ports stay whole, so that benches, the power run and the top bind the netlists by bus.
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert -noinit

# OUTPUTS
set stat_args {}
foreach lib $mapping_libs {
  lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
