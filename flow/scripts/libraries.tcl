# Standard-cell Liberty of one corner and threshold flavour, from the run-time copies in LIB_DIR.
proc library_files {corner vt} {
  set dir $::env(LIB_DIR)
  set files {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    lappend files $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
  }
  return $files
}

# The platform's weak drive strengths stay out, and DFFHQx4 too because it has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}
