set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)
set keepout $::env(MACRO_PIN_KEEPOUT)

source [file join [file dirname [info script]] macros.tcl]

# pins lie on the bottom edge in R0, so R0 faces them south and MX north
set placements {}

# residual banks, south-east: even banks face up, odd banks face down across the channel
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set a0_even [find_macro $block u_res_a0_even $bank_master]
lassign [macro_size $a0_even] bank_width bank_height
set column_1 [expr {$core_x1 - $bank_width}]
set column_0 [expr {$column_1 - $::env(RESIDUAL_COLUMN_GAP) - $bank_width}]
set odd_y [expr {$core_y0 + $bank_height + $::env(RESIDUAL_CHANNEL)}]
lappend placements [list $a0_even $column_0 $core_y0 MX]
lappend placements [list [find_macro $block u_res_a1_even $bank_master] $column_1 $core_y0 MX]
lappend placements [list [find_macro $block u_res_a0_odd $bank_master] $column_0 $odd_y R0]
lappend placements [list [find_macro $block u_res_a1_odd $bank_master] $column_1 $odd_y R0]

# north row, west to east, facing south, gaps shared out evenly
set north {}
foreach {wrapper master} {
  u_context RM_IHPSG13_1P_256x48_c2_bm_bist
  u_stage_0 RM_IHPSG13_1P_512x32_c2_bm_bist
  u_hard_bits RM_IHPSG13_1P_256x16_c2_bm_bist
  u_stage_1 RM_IHPSG13_1P_512x32_c2_bm_bist
} {
  lappend north [find_macro $block $wrapper $master]
}
set row_width 0.0
set row_height 0.0
foreach inst $north {
  lassign [macro_size $inst] width height
  set row_width [expr {$row_width + $width}]
  set row_height [expr {max($row_height, $height)}]
}
set gap [expr {($core_x1 - $core_x0 - $row_width) / ([llength $north] - 1)}]
if {$gap < 2 * $halo} {
  error "macro placement: the north row leaves gaps of [format %.1f $gap] um, under twice the halo"
}
if {$odd_y + $bank_height + 2 * $halo > $core_y1 - $row_height} {
  error "macro placement: the residual banks reach the north row"
}
set x $core_x0
foreach inst $north {
  lassign [macro_size $inst] width height
  lappend placements [list $inst $x [expr {$core_y1 - $height}] R0]
  set x [expr {$x + $width + $gap}]
}

# place on the manufacturing grid and fix
foreach placement $placements {
  lassign $placement inst x y orient
  set x [expr {round($x * 200) / 200.0}]
  set y [expr {round($y * 200) / 200.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# halos as hard keep-outs, and a soft strip beyond the pin side for hold buffers and capture flops
foreach placement $placements {
  lassign $placement inst x y orient
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo * $dbu, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo * $dbu, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo * $dbu, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo * $dbu, [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  if {$orient eq "R0"} {
    set strip [odb::dbBlockage_create $block [$box xMin] [expr {$y0 - $keepout * $dbu}] [$box xMax] $y0]
  } else {
    set strip [odb::dbBlockage_create $block [$box xMin] $y1 [$box xMax] [expr {$y1 + $keepout * $dbu}]]
  }
  $strip setSoft
  puts "macro placement: [$inst getName] at [format {%.3f %.3f} $x $y] $orient"
}

# The context RAM's data pins span its whole bottom edge, and its buses run
# from them east towards the arbiter and the units that it serves. Cells
# below the RAM's east end and east of it are held to a lower density so
# that those wires find their horizontal tracks.
set context_box [[find_macro $block u_context RM_IHPSG13_1P_256x48_c2_bm_bist] getBBox]
set bus_x0 [expr {[$context_box xMax] - round($::env(CONTEXT_BUS_UNDER) * $dbu)}]
set bus_x1 [expr {[$context_box xMax] + round($::env(CONTEXT_BUS_EAST) * $dbu)}]
set bus_y1 [expr {[$context_box yMin] - $halo * $dbu}]
set bus_y0 [expr {$bus_y1 - round($::env(CONTEXT_BUS_HEIGHT) * $dbu)}]
set bus [odb::dbBlockage_create $block $bus_x0 $bus_y0 $bus_x1 $bus_y1]
$bus setMaxDensity $::env(CONTEXT_BUS_DENSITY)
puts "macro placement: bus area of the context RAM held to $::env(CONTEXT_BUS_DENSITY)% density"

# the north channel between the context RAM and staging 0, kept free of cells
if {[info exists ::env(NORTH_CHANNEL_BLOCK)] && $::env(NORTH_CHANNEL_BLOCK)} {
  set stage_box [[find_macro $block u_stage_0 RM_IHPSG13_1P_512x32_c2_bm_bist] getBBox]
  set channel_x0 [expr {[$context_box xMax] + $halo * $dbu}]
  set channel_x1 [expr {[$stage_box xMin] - $halo * $dbu}]
  set channel_y0 [expr {[$context_box yMin] - $halo * $dbu}]
  if {$channel_x1 > $channel_x0} {
    odb::dbBlockage_create $block $channel_x0 $channel_y0 $channel_x1 [$core yMax]
    puts "macro placement: north channel between the context RAM and staging 0 kept free of cells"
  }
}

# South of the context RAM its data wires run down and the estimate bus from
# the west pins runs east across them. Where a configuration names a box
# there, cells in it are held to a density of their own.
if {[info exists ::env(RAM_SOUTH_BOX)] && [llength $::env(RAM_SOUTH_BOX)] == 4} {
  lassign $::env(RAM_SOUTH_BOX) screen_x0 screen_y0 screen_x1 screen_y1
  set screen [odb::dbBlockage_create $block [expr {max(round($screen_x0 * $dbu), [$core xMin])}] \
    [expr {round($screen_y0 * $dbu)}] [expr {round($screen_x1 * $dbu)}] [expr {round($screen_y1 * $dbu)}]]
  $screen setMaxDensity $::env(RAM_SOUTH_DENSITY)
  puts "macro placement: area south of the context RAM held to $::env(RAM_SOUTH_DENSITY)% density"
}

# The residual channels take their wires in at their west mouths, so cells
# there are held to the same lower density.
foreach column [list $column_0 $column_1] {
  set mouth_x0 [expr {round(($column - $::env(CHANNEL_MOUTH_WIDTH) / 2.0) * $dbu)}]
  set mouth_x1 [expr {round(($column + $::env(CHANNEL_MOUTH_WIDTH) / 2.0) * $dbu)}]
  set mouth_y0 [expr {round(($core_y0 + $bank_height + $halo) * $dbu)}]
  set mouth_y1 [expr {round(($odd_y - $halo) * $dbu)}]
  set mouth [odb::dbBlockage_create $block $mouth_x0 $mouth_y0 $mouth_x1 $mouth_y1]
  $mouth setMaxDensity $::env(CONTEXT_BUS_DENSITY)
}

# sample input in the south-west corner beside the sample pins
set sample_x1 [expr {round(($column_0 - $halo) * $dbu)}]
set sample_y1 [expr {round(($core_y0 + $::env(SAMPLE_REGION_HEIGHT)) * $dbu)}]
set region [odb::dbRegion_create $block sample_input]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] $sample_x1 $sample_y1
set group [odb::dbGroup_create $region sample_input]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_smp_input[./]} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {!$members} {
  error "macro placement: no instance of the sample input found"
}
puts "macro placement: $members sample input cells kept in the south-west corner"
