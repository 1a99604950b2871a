set mode func
set insertion_limit 595.0   ;# the specification's, ps
set skew_limit      100.0
source [file join [file dirname [info script]] .. flat_timing flat_design.tcl]

# TT is measured for the record and judged only for what keeps it from running.
set judged [expr {$corner in {SS FF}}]
set sram_pins {rclk wclk}
set expected_srams {queue_tile 8 retire_unit 4}

# SINKS
# Flops come from the timer's registers, SRAM clock pins by name: the timer lists one clock pin of each
# SRAM only. Clock gates are not sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ni $srams} {
    lappend sinks $pin flop
  }
}
set sram_cells [get_cells -hierarchical * -filter "ref_name =~ fakeregfile_*"]
foreach cell $sram_cells {
  foreach name $sram_pins {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin eq ""} {
      miss "[get_full_name $cell] has no pin $name"
      continue
    }
    lappend sinks $pin sram
  }
}

proc owner {name} {
  set first [lindex [split $name /] 0]
  return [expr {[dict exists $::partitions $first] ? $first : "top"}]
}

# ARRIVALS
# The latency of the rising edge at each sink, from the clock's own edge at its port, early and late at
# this corner with the constraints' derates. The late one is judged.
proc latency {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || $path eq ""} {
    return {}
  }
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
    return {}
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  set seconds [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
  return [list $clock [expr {$seconds * 1e12}]]
}

set table [dict create]
set csv [open $out/sinks.csv w]
puts $csv "pin,instance,kind,clock,early_ps,late_ps"
set unclocked 0
foreach {pin kind} $sinks {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  lassign [latency $pin max] clock late
  lassign [latency $pin min] early_clock early
  if {[llength $clocks] != 1 || $clock eq "" || $early_clock ne $clock} {
    incr unclocked
    if {$unclocked <= 10} {
      miss "$name ($kind) is reached by [llength $clocks] clocks, late arrival '$clock', early '$early_clock'"
    }
    continue
  }
  set instance [owner $name]
  puts $csv [format "%s,%s,%s,%s,%.1f,%.1f" $name $instance $kind $clock $early $late]
  foreach group [list [list $clock all] [list $clock $instance $kind] [list $clock $instance all]] {
    dict lappend table $group $late
  }
}
close $csv
if {$unclocked > 10} {
  miss "[expr {$unclocked - 10}] more sinks without exactly one clock"
}

# PARTITION CLOCK PINS
# The arrival where the top's clock enters each partition, read at the leaf input pins that its clock pin
# drives inside the partition (the tree's first buffer), for the table of doc/clock_arrival_table.rst.
# A partition whose clock pin reaches no such pin is a miss.
set entries [open $out/partition_pins.csv w]
puts $entries "instance,pin,clock,early_ps,late_ps"
dict for {instance module} $partitions {
  set net [get_nets -quiet $instance/core_clk]
  set found 0
  if {$net ne ""} {
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      if {![string match $instance/* $name] || [get_property $pin is_hierarchical]
          || [get_property $pin direction] ne "input"} {
        continue
      }
      lassign [latency $pin max] clock late
      lassign [latency $pin min] early_clock early
      if {$clock eq "" || $early_clock ne $clock} {
        continue
      }
      puts $entries [format "%s,%s,%s,%.1f,%.1f" $instance $name $clock $early $late]
      incr found
    }
  }
  if {!$found} {
    miss "$instance: no clocked input pin behind its core_clk pin"
  }
}
close $entries

proc figures {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $high $mean [expr {$high - $low}]]
}

# COUNTS
dict for {instance module} $partitions {
  foreach {kind expected} [list flop 1 sram [expr {2 * [dict get $expected_srams $module]}]] {
    set count [expr {[dict exists $table [list core_clk $instance $kind]] ?
                     [llength [dict get $table [list core_clk $instance $kind]]] : 0}]
    if {($kind eq "sram" && $count != $expected) || ($kind eq "flop" && $count < $expected)} {
      miss "$instance has $count core_clk $kind sinks"
    }
  }
}
foreach clock {core_clk mgmt_clk} {
  if {![dict exists $table [list $clock top flop]]} {
    miss "no $clock flop at the top"
  }
}

# LIMITS
# Skew is judged flat over every sink of a clock, in all levels.
set summary [open $out/summary.txt w]
puts $summary "corner $corner"
puts $summary "judged [expr {$judged ? "yes" : "no, for the record"}]"
foreach clock {core_clk mgmt_clk} {
  if {![dict exists $table [list $clock all]]} {
    miss "$clock reaches no sink"
    continue
  }
  lassign [figures [dict get $table [list $clock all]]] count low high mean skew
  puts $summary [format "%s sinks %d min_ps %.1f max_ps %.1f mean_ps %.1f skew_ps %.1f" $clock $count $low $high $mean $skew]
  if {$judged && $high > $insertion_limit} {
    miss [format "%s insertion %.1f ps at %s, over %.0f ps" $clock $high $corner $insertion_limit]
  }
  if {$judged && $skew > $skew_limit} {
    miss [format "%s skew %.1f ps at %s over all its sinks, over %.0f ps" $clock $skew $corner $skew_limit]
  }
}

# Skew between launch and capture of timed paths, for comparison with the flat figure.
foreach check {setup hold} {
  puts $summary [format "path_skew_%s_ps %.1f" $check [worst_clock_skew -$check]]
}

# TABLE
set text [open $out/arrival.txt w]
puts $text [format "Clock arrival (late, ps) at %s\n" $corner]
puts $text [format "%-14s %-9s %-5s %7s %8s %8s %8s %8s" instance clock sinks count min max mean spread]
foreach instance [concat top [dict keys $partitions]] {
  foreach clock {core_clk mgmt_clk} {
    foreach kind {all flop sram} {
      set key [list $clock $instance $kind]
      if {![dict exists $table $key]} {
        continue
      }
      lassign [figures [dict get $table $key]] count low high mean spread
      puts $text [format "%-14s %-9s %-5s %7d %8.1f %8.1f %8.1f %8.1f" $instance $clock $kind $count $low $high $mean $spread]
      puts $summary [format "instance %s %s %s count %d min_ps %.1f max_ps %.1f mean_ps %.1f" \
                       $instance $clock $kind $count $low $high $mean]
    }
  }
}
close $text

puts $summary "misses [llength $misses]"
foreach miss_text $misses {
  puts $summary "miss $miss_text"
}
puts $summary "verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]"
close $summary

puts "clock arrival $corner: [expr {[llength $misses] ? "FAIL, [llength $misses] misses" : "PASS"}]"
exit [expr {[llength $misses] ? 1 : 0}]
