set_thread_count $::env(FLOW_THREADS)
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
set level $::env(LEVEL)

# Cell outlines, macros, ports and the upper straps only, with the longer side at 400 pixels, so that
# the picture stays small.
gui::set_display_controls "*" visible false
foreach control {"Instances/*" "Pins/*" "Layers/M6" "Layers/M9"} {
  gui::set_display_controls $control visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
set die [[ord::get_db_block] getDieArea]
set width [expr {int(400.0 * [$die dx] / max([$die dx], [$die dy]))}]
save_image -width $width $::env(BUILD_DIR)/$level.png
