set here  [file dirname [file normalize [info script]]]
set mode  $::env(MODE)
set out   $::env(OUT)
set stage $::env(STAGE)
file mkdir $out

# A session that stops on an error leaves no summary, and the collector fails the level.
if {[catch {
  source $::env(SCRIPTS_DIR)/load.tcl
  if {![file isfile $build/$stage.odb]} {
    error "no database [file normalize $build/$stage.odb]"
  }
  load_stage $stage

  # PARASITICS
  if {[file exists $build/$stage.spef]} {
    foreach corner {ss ff} {
      read_spef -corner $corner $build/$stage.spef
    }
  } elseif {$stage eq "9_global_route"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }

  source $here/enable_paths.tcl
} message]} {
  puts "ERROR scan enable $::env(LEVEL) $mode: $message"
  exit 2
}
exit 0
