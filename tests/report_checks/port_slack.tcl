source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(MODE)
set out  $::env(OUT)

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc flow/sdc/scheduler_top.$mode.sdc
foreach corner {ss ff} {
  read_spef -corner $corner $build/final.spef
}

# WORST SLACK BY PORT
# Each pin of a partition instance keeps the worst slack of the paths through it, setup and hold each
# the worse of SS and FF. The pins are grouped by partition and by port name without the bit index,
# over all instances of the partition.
set rows [dict create]
set unread 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    # Clock pins are left out: the slack through them is that of their registers' paths.
    set net [$iterm getNet]
    if {$net eq "NULL" || [$mterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set port [regsub {\[\d+\]$} [string map {\\ {}} [$mterm getName]] {}]
    set pin [get_pins [string map {\\ {}} [$inst getName]]/[$mterm getName]]
    if {$pin eq ""} {
      incr unread
      continue
    }
    set key [list [$master getName] $port [string tolower [$mterm getIoType]]]
    dict set rows $key pins [expr {[dict exists $rows $key pins] ? [dict get $rows $key pins] + 1 : 1}]
    foreach {name property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {![string is double -strict $slack]} {
        error "port slack: no $name slack at [get_full_name $pin] ($slack)"
      }
      if {abs($slack) > 1e20} {
        continue
      }
      if {![dict exists $rows $key $name] || $slack < [dict get $rows $key $name]} {
        dict set rows $key $name $slack
      }
    }
  }
}
if {$unread} {
  error "port slack: $unread partition pins not found in the timing graph"
}

set file [open $out w]
dict for {key figures} $rows {
  lassign $key master port direction
  set setup [expr {[dict exists $figures setup] ? [format %.1f [dict get $figures setup]] : "-"}]
  set hold  [expr {[dict exists $figures hold] ? [format %.1f [dict get $figures hold]] : "-"}]
  puts $file [join [list $master $port $direction $mode $setup $hold] \t]
}
close $file
puts "port slack: [dict size $rows] ports of the partitions in $mode written to $out"
