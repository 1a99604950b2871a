# A database from one of the hand-written DEF cases, on the kit's cells and the cases' own blocks.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef tests/cases/report_checks/partitions.lef
read_def $::env(DEF)
write_db $::env(ODB)
