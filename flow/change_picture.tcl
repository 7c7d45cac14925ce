# a metal-only change over its part of the layout: the spares it uses and the
# nets it routed, with the other cells and wires dimmed
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set commands {
  {gui::set_display_controls "Nets/*" visible false}
  {gui::set_display_controls "Instances/Physical/*" visible false}
}
foreach name [split [string trim [read [open $::env(PICTURE_CELLS)]]] \n] {
  lappend commands "select -type Inst -name {$name} -highlight 0"
}
foreach name [split [string trim [read [open $::env(PICTURE_NETS)]]] \n] {
  lappend commands "select -type Net -name {$name} -highlight 1"
}
lappend commands "save_image -area {$::env(PICTURE_AREA)} -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)"
gui::show [join $commands \n] false
