source $::env(SCRIPTS_DIR)/load.tcl
load_stage 7_place

# PARTITION CLOCK PINS
# The tree builder balanced the top's registers against each partition's pin plus its whole insertion,
# with delay buffers on both, and every flop landed near 760 ps. The partitions' clock pins are taken
# off the clock nets here, and the clock stage drives them by chains of their own once the registers'
# tree is built.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net ni $clock_nets} {
      continue
    }
    set pin_net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]_clock"]
    $pin_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $pin_net
    puts "clock pin [$inst getName]/[[$iterm getMTerm] getName] taken off [$net getName]"
  }
}

write_db $build/7_place.odb
