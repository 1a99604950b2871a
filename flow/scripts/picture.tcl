set_thread_count $::env(FLOW_THREADS)
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
set level $::env(LEVEL)

# Cell outlines, macros, ports and the upper straps only, with the longer side at 400 pixels unless
# PICTURE_PIXELS says otherwise, so that the picture stays small.
gui::set_display_controls "*" visible false
foreach control {"Instances/*" "Pins/*" "Layers/M6" "Layers/M9"} {
  gui::set_display_controls $control visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
set die [[ord::get_db_block] getDieArea]
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 400}]
set width [expr {int($pixels * [$die dx] / max([$die dx], [$die dy]))}]
set name [expr {[info exists ::env(PICTURE_NAME)] ? $::env(PICTURE_NAME) : $level}]
save_image -width $width $::env(BUILD_DIR)/$name.png
