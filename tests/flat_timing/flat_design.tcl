set here     [file dirname [info script]]
set input    $::env(FLAT_INPUT)
set corner   [string toupper $::env(CORNER)]
set out      $::env(OUT)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
if {![info exists ::env(LIB_DIR)]} {
  set ::env(LIB_DIR) build/lib
}
file mkdir $out

set partitions {
  u_queue_tile0 queue_tile
  u_queue_tile1 queue_tile
  u_queue_tile2 queue_tile
  u_queue_tile3 queue_tile
  u_retire      retire_unit
}
set srams {fakeregfile_128x64 fakeregfile_64x64}

# Reports are caught through a file, because with_output_to_variable runs its body where the caller's
# variables are not seen, and then reports nothing.
proc report_to {file script {how write}} {
  if {$how eq "append"} {
    sta::redirect_file_append_begin $file
  } else {
    sta::redirect_file_begin $file
  }
  set failed [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  if {$failed} {
    error $message
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}

# A sign-off run keeps LEVEL/layout/final.v and LEVEL/parasitics/CORNER.spef. The flow keeps
# LEVEL/final.v and LEVEL/final_corner.spef, or one LEVEL/final.spef for all corners.
proc level_file {level kind} {
  global input corner
  set lower [string tolower $corner]
  if {$kind eq "netlist"} {
    set candidates [list $input/$level/layout/final.v $input/$level/final.v]
  } else {
    set candidates [list $input/$level/parasitics/$corner.spef $input/$level/parasitics/$lower.spef \
                      $input/$level/final_$lower.spef $input/$level/final.spef]
  }
  foreach file $candidates {
    if {[file exists $file]} {
      return $file
    }
  }
  error "no $kind for $level at $corner: none of [join $candidates {, }]"
}

# PARTITION CONNECTIONS
# A partition's own netlist declares every bus bit as a scalar port with an escaped name, and its
# parasitics name them so, while the top connects whole buses. The top's netlist is copied with each
# bus connection of a partition split into one connection per bit, most significant bit first as in
# Verilog, so that both netlists and all parasitics are read as written.
proc port_widths {netlist} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set widths [dict create]
  foreach {line base index} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+\\(\w+)\[(\d+)\]\s*;} $text] {
    if {![dict exists $widths $base] || $index + 1 > [dict get $widths $base]} {
      dict set widths $base [expr {$index + 1}]
    }
  }
  return $widths
}

proc split_bus_connections {source target module_widths} {
  global partitions
  set channel [open $source]
  set text [read $channel]
  close $channel

  set result ""
  set position 0
  set instances 0
  while {[regexp -indices -start $position {\n\s*(queue_tile|retire_unit)\s+(\S+)\s*\(} $text match module_range name_range]} {
    set module [string range $text {*}$module_range]
    set name [string range $text {*}$name_range]
    set block_end [string first ");\n" $text [lindex $match 1]]
    if {$block_end < 0} {
      error "$source: instance $name of $module has no end"
    }
    append result [string range $text $position [lindex $match 1]]
    set block [string range $text [expr {[lindex $match 1] + 1}] [expr {$block_end - 1}]]
    set widths [dict get $module_widths $module]

    set connections {}
    set pattern {\.(\\\S+\s+|\w+)\s*\(((?:[^()]|\([^()]*\))*)\)}
    if {[string trim [regsub -all $pattern $block ""] " \n\t,"] ne ""} {
      error "$source: unparsed connections of $name"
    }
    foreach {whole port value} [regexp -all -inline $pattern $block] {
      set value [string trim $value]
      if {![dict exists $widths $port]} {
        lappend connections $whole
        continue
      }
      set width [dict get $widths $port]
      if {![regexp {^\{(.*)\}$} $value -> list]} {
        set list $value
      }
      set bits [regexp -all -inline {\\\S+\s|[^\s,]+} "$list "]
      if {![llength $bits]} {
        continue
      }
      if {[llength $bits] != $width} {
        error "$source: $name.$port has $width bits, but [llength $bits] connections"
      }
      set index $width
      foreach bit $bits {
        incr index -1
        lappend connections ".\\$port\[$index\] ([string trim $bit] )"
      }
    }
    append result "\n    [join $connections ",\n    "]"
    set position $block_end
    incr instances
  }
  append result [string range $text $position end]
  set channel [open $target w]
  puts -nonewline $channel $result
  close $channel
  return $instances
}

# LIBRARIES
# Only the standard cells and the SRAMs are read. The partitions' own Liberty views stay out, so that
# every partition is linked from its netlist.
suppress_msg 1212
source flow/scripts/libraries.tcl
foreach vt {RVT LVT SLVT} {
  foreach lib [library_files $corner $vt] {
    read_liberty $lib
  }
}
foreach sram $srams {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# NETLISTS
set widths [dict create]
foreach level {queue_tile retire_unit} {
  set netlist [level_file $level netlist]
  dict set widths $level [port_widths $netlist]
  read_verilog $netlist
}
set top_netlist $out/scheduler_top.v
set instances [split_bus_connections [level_file scheduler_top netlist] $top_netlist $widths]
if {$instances != [dict size $partitions]} {
  miss "the top's netlist has $instances partition instances, not [dict size $partitions]"
}
read_verilog $top_netlist
link_design scheduler_top

# LINK
# A black box with connections is a cell that no library holds. Taps, fill and other cells without
# pins are black boxes too, and are only counted.
set physical_only 0
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} {
    if {[llength [get_pins -quiet -of_objects $cell]]} {
      miss "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
    } else {
      incr physical_only
    }
  }
}
puts "cells without pins or Liberty (taps, fill): $physical_only"
dict for {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [$cell is_leaf] || [get_property $cell ref_name] ne $module} {
    miss "$instance is not linked from the netlist of $module"
    continue
  }
  set open 0
  foreach pin [get_pins $instance/*] {
    if {[$pin net] eq "NULL"} {
      incr open
    }
  }
  if {$open} {
    miss "$instance has $open pins without a net at the top"
  }
}

# PARASITICS
# The top's parasitics name a partition pin as a bit of the macro's bus (disp_desc[5]). Where the
# partitions' netlists have escaped bit ports, a copy names it as they do (disp_desc\[5\]).
#
# OpenSTA joins the top's part of a net to the parts inside the partitions only where the top drives
# the net. A net driven inside a partition would be timed on the partition's part alone, without the
# top's wire and loads, so each such net is written again as one network and read last.
set boundary_arguments [list --top [level_file scheduler_top spef] --top-out $out/top.spef --out $out/boundary.spef]
dict for {instance module} $partitions {
  lappend boundary_arguments --partition $instance=[level_file $module spef]
  if {[dict size [dict get $widths $module]]} {
    set escaped_ports 1
  }
}
if {[info exists escaped_ports]} {
  lappend boundary_arguments --escape-pins
}
set boundary [exec python3 $here/boundary_spef.py {*}$boundary_arguments]
read_spef $out/top.spef
dict for {instance module} $partitions {
  read_spef -path $instance [level_file $module spef]
}
puts $boundary
if {![regexp {boundary nets: (\d+) merged, (\d+) partition outputs} $boundary -> merged unmatched]} {
  error "boundary_spef.py: unparsed '$boundary'"
}
if {$unmatched} {
  miss "$unmatched partition outputs have no net in the top's parasitics"
}
if {$merged} {
  read_spef $out/boundary.spef
}

# A driver whose net has no load, such as a tree's dummy load or an unused input port, has nothing to
# annotate and is only counted.
proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
      incr count
    }
  }
  $pins finish
  return $count
}

set annotation [report_to $out/annotation.rpt { report_parasitic_annotation -report_unannotated }]
set section ""
set unannotated 0
set partial 0
set floating 0
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} {
    continue
  } elseif {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set found $section $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [load_count $pin] == 0} {
      incr floating
    } else {
      incr unannotated
    }
  } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line]} {
    incr partial
  } elseif {$section ne "partially unannotated" || ![regexp {^  \S+$} $line]} {
    error "report_parasitic_annotation: unparsed line '$line'"
  }
}
if {![info exists found] || [dict size $found] != 2 || $unannotated + $floating != [dict get $found unannotated] ||
    $partial != [dict get $found "partially unannotated"]} {
  error "report_parasitic_annotation: counts and lists disagree"
}
puts "drivers without loads, not annotated: $floating"
if {$unannotated || $partial} {
  miss "$unannotated drivers without parasitics and $partial partly annotated (annotation.rpt)"
}

# CONSTRAINTS
# The mean clock arrival in the top's constraints is taken on the built tree.
set ::clock_tree_built 1
read_sdc flow/sdc/scheduler_top.$mode.sdc
set_propagated_clock [all_clocks]

# The SRAMs have a typical view only, so they take 10% each way, as sign-off does.
foreach sram $srams {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

