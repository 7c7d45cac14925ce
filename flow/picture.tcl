# layout picture from a DEF, without the power grid
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells only, with those that match PICTURE_HIGHLIGHT marked, over PICTURE_AREA
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  gui::show [join [list \
    {gui::set_display_controls "Nets/*" visible false} \
    {gui::set_display_controls "Instances/Physical/*" visible false} \
    "select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0" \
    "save_image -area {$::env(PICTURE_AREA)} -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)"] "\n"] false
} else {
  foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}
