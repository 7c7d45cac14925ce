# routed layout as the hand-off was cut from it
set platform $::env(PLATFORM_DIR)
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
