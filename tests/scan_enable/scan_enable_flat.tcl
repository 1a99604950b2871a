set scan_enable_dir [file dirname [file normalize [info script]]]
set mode $::env(MODE)

# A session that stops on an error leaves no summary, and the collector fails the run.
if {[catch {
  source [file join $scan_enable_dir .. flat_timing flat_design.tcl]
  # The flat check's own judgments of the design (link, parasitics) leave it unfit to time here.
  if {[llength $misses]} {
    error "the flat design has [llength $misses] misses, first: [lindex $misses 0]"
  }
  set mode $mode.$corner
  source $scan_enable_dir/enable_paths.tcl
} message]} {
  puts "ERROR scan enable flat $mode: $message"
  exit 2
}
exit 0
