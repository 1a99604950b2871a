# One corner per session: with both loaded, the fast view would take the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(VIEW_CORNER)
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $build/views/sdc/[file tail $::env(SDC_FILE)]
set_parasitics
read_spef $build/final.spef

# The abstract declares X and Y symmetry, because the top places mirrored copies (MY) of a tile.
if {$corner eq "ss"} {
  set lef_file $build/views/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set lef [read [open $lef_file]]
  set out [open $lef_file w]
  # Bus bits are written with escaped brackets, which the top would read as scalar pins that no
  # Liberty bus matches, so the escapes are removed.
  set lef [string map {"\\[" "[" "\\]" "]"} $lef]
  puts -nonewline $out [regsub {\n  CLASS BLOCK ;\n} $lef "\n  CLASS BLOCK ;\n  SYMMETRY X Y ;\n"]
  close $out
}
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib

# From a netlist with split bus ports, the model writes each bus bit as a pin of its own, with escaped
# brackets. Those bits are grouped into bus groups here, because the top's netlist connects whole buses.
# A model that already has its bus groups is left as written.
set view_file $build/views/${level}_$corner.lib
set text [read [open $view_file]]
if {![regexp {\n *bus\(} $text]} {
  set lines [split [string map {"\\[" "[" "\\]" "]"} $text] \n]
  set buses [dict create]
  set bit_text [dict create]
  set body {}
  set bit_pin ""
  foreach line $lines {
    if {$bit_pin eq "" && [regexp {^    pin\("(\w+)\[(\d+)\]"\) \{$} $line -> base index]} {
      set bit_pin $base
      if {![dict exists $buses $base]} {
        lappend body "@bus $base"
      }
      dict lappend buses $base $index
      dict lappend bit_text $base $line
      continue
    }
    if {$bit_pin ne ""} {
      dict lappend bit_text $bit_pin $line
      if {$line eq "    \}"} {
        set bit_pin ""
      }
      continue
    }
    lappend body $line
  }
  set out [open $view_file w]
  foreach line $body {
    if {[regexp {^@bus (\w+)$} $line -> base]} {
      puts $out "    bus($base) \{"
      puts $out "      bus_type : ${base}_bus;"
      puts $out [join [dict get $bit_text $base] \n]
      puts $out "    \}"
      continue
    }
    puts $out $line
    if {[regexp {^library \(} $line]} {
      dict for {base indices} $buses {
        set width [expr {[tcl::mathfunc::max {*}$indices] + 1}]
        puts $out "  type (${base}_bus) \{ base_type : array; data_type : bit; bit_width : $width; bit_from : [expr {$width - 1}]; bit_to : 0; downto : true; \}"
      }
    }
  }
  close $out
}
