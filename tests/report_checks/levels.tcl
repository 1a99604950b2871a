# LEVELS, top first
set level_names {}
set level_paths [dict create]
if {![info exists ::env(LEVELS)] || [llength $::env(LEVELS)] < 2} {
  puts "FAIL: LEVELS must name the top and at least one partition as NAME=DATABASE"
  exit 1
}
foreach pair $::env(LEVELS) {
  if {![regexp {^([^=]+)=(.+)$} $pair -> name path]} {
    puts "FAIL: cannot read the level $pair, which is not NAME=DATABASE"
    exit 1
  }
  lappend level_names $name
  dict set level_paths $name $path
}
set top [lindex $level_names 0]
set partitions [lrange $level_names 1 end]

# Each database is read into a database object of its own, so that one session holds every level.
proc read_level {name {path ""}} {
  if {$path eq ""} {
    set path [dict get $::level_paths $name]
  }
  if {![file isfile $path]} {
    puts "FAIL: $name: no database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} error]} {
    puts "FAIL: $name: cannot read $path: $error"
    exit 1
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "FAIL: $name: $path holds no block"
    exit 1
  }
  set block [$chip getBlock]
  if {[$block getName] ne $name} {
    puts "FAIL: $path holds the block [$block getName], not $name"
    exit 1
  }
  return $block
}

# logic (CORE, TIEHIGH, TIELOW), tap, filler (fill and decap), macro or other
proc cell_class {master} {
  if {[$master isBlock]} {
    return macro
  }
  switch [$master getType] {
    CORE - CORE_TIEHIGH - CORE_TIELOW { return logic }
    CORE_WELLTAP { return tap }
    CORE_SPACER { return filler }
  }
  return other
}

proc master_area {block master} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Copies of each partition placed in the top, by master name.
proc placements {block} {
  set counts [dict create]
  foreach partition $::partitions {
    dict set counts $partition 0
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $counts $master]} {
      dict incr counts $master
    }
  }
  dict for {partition count} $counts {
    if {$count == 0} {
      puts "FAIL: the top places no instance of $partition"
      exit 1
    }
    puts "$::top placements_$partition $count"
  }
  return $counts
}
