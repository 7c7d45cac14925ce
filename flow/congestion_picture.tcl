# congestion map of a placed layout, routed globally by the open router with the placer's capacities
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
source [file join [file dirname [info script]] fastroute.tcl]
global_route -allow_congestion

# the heat map fills only once the viewer runs
gui::show [join [list \
  {gui::set_display_controls "Nets/*" visible false} \
  {gui::set_display_controls "Heat Maps/Routing Congestion" visible true} \
  {gui::set_heatmap Routing ShowLegend 1} \
  "save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)"] "\n"] false
