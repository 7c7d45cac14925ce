# Pool of spare cells after global placement (POST_GLOBAL_PLACE_TCL), for a
# layout built afresh with its pool: the module, grid, names, tie-offs and
# reach of flow/spare_pool.tcl, which adds the pool to a detailed route
# instead. Each module's cells go on free sites near their grid point, clear
# of macros, blockages and supply straps, and are fixed there, so that the
# detailed placement legalizes the design's cells around them and the router
# wires their tie nets with the design; no wire is moved after the fact.
# The flow sources hooks inside a procedure: the script runs itself again at
# global level, where its procedures share their variables.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}
set started [clock milliseconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(SPARE_REPORT_DIR)
file mkdir $report_dir

proc um {value} {
  expr {round($value * $::dbu)}
}
proc microns {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# module contents, largest cell first; the tie cell is the one without inputs
set module {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] function master count
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "spare pool: no cell $master"
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend module [list $function $copy $cell]
  }
}
set module [lmap entry [lsort -integer -decreasing -index 0 [lmap member $module {
  list [[lindex $member 2] getWidth] $member
}]] {
  lindex $entry 1
}]
set tie {}
foreach member $module {
  set inputs 0
  set outputs {}
  foreach mterm [[lindex $member 2] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    } else {
      incr inputs
    }
  }
  if {$inputs == 0 && [llength $outputs] == 1} {
    lappend tie [lindex $member 0] [lindex $member 1] [lindex $outputs 0]
  }
}
if {[llength $tie] != 3} {
  error "spare pool: the module needs exactly one tie cell, it has [expr {[llength $tie] / 3}]"
}
lassign $tie tie_function tie_copy tie_pin

# rows by height above the lowest
set row_pitch 0
set row_base ""
set rows_at {}
set row_count 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  if {[$row getSpacing] != [$site getWidth]} {
    error "spare pool: row [$row getName] has spacing [$row getSpacing] on sites [$site getWidth] wide"
  }
  set i $row_count
  incr row_count
  set row_x($i) $x
  set row_y($i) $y
  set row_step($i) [$site getWidth]
  set row_sites($i) [$row getSiteCount]
  set row_orient($i) [$row getOrient]
  set row_pitch [$site getHeight]
  set taken($i) {}
  dict lappend rows_at $y $i
  if {$row_base eq "" || $y < $row_base} {
    set row_base $y
  }
}
set row_levels 0
dict for {y members} $rows_at {
  if {($y - $row_base) % $row_pitch} {
    error "spare pool: a row at $y is off the row pitch $row_pitch"
  }
  set row_levels [expr {max($row_levels, ($y - $row_base) / $row_pitch + 1)}]
}


# taken sites: macros, blockages of every kind and the supply straps; the
# design's cells are not yet legal, and the detailed placement moves them
proc take {x0 y0 x1 y1} {
  set first [expr {($y0 - $::row_base) / $::row_pitch}]
  set last [expr {($y1 - $::row_base - 1) / $::row_pitch}]
  for {set level $first} {$level <= $last} {incr level} {
    set y [expr {$::row_base + $level * $::row_pitch}]
    if {![dict exists $::rows_at $y]} {
      continue
    }
    foreach i [dict get $::rows_at $y] {
      set step $::row_step($i)
      set a [expr {max(0, ($x0 - $::row_x($i)) / $step)}]
      set b [expr {min($::row_sites($i), ($x1 - $::row_x($i) + $step - 1) / $step)}]
      if {$a < $b} {
        lappend ::taken($i) [list $a $b]
      }
    }
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    lappend macros $inst
  }
}
set blockages {}
# The detailed placement takes a fixed cell under any blockage, a density
# screen too, for one outside the rows, so modules keep out of all of them.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  if {[$blockage isSoft]} {
    set kind soft
  } elseif {[$blockage getMaxDensity] > 0} {
    set kind partial
  } else {
    set kind hard
  }
  lappend blockages [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Straps are kept clear by their footprint on the rails and a margin, so
# that the new cells' pins stay reachable beside the via stacks.
set strap_margin [um $::env(SPARE_STRAP_MARGIN)]
set straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getWireShapeType] eq "FOLLOWPIN"} {
        continue
      }
      take [expr {[$box xMin] - $strap_margin}] [expr {[$box yMin] - $strap_margin}] \
        [expr {[$box xMax] + $strap_margin}] [expr {[$box yMax] + $strap_margin}]
      incr straps
    }
  }
}
# free runs of sites in each row
for {set i 0} {$i < $row_count} {incr i} {
  set runs {}
  set next 0
  foreach span [lsort -integer -index 0 $taken($i)] {
    lassign $span a b
    if {$a > $next} {
      lappend runs [list $next $a]
    }
    set next [expr {max($next, $b)}]
  }
  if {$next < $row_sites($i)} {
    lappend runs [list $next $row_sites($i)]
  }
  set base_free($i) $runs
}
unset taken

# the nearest free run of sites for a cell of a given width, row by row
# outwards from the target
proc nearest_site {width tx ty} {
  set best {}
  set best_distance Inf
  set level0 [expr {int(floor(($ty - $::row_base) / double($::row_pitch)))}]
  for {set offset 0} {$offset <= $::row_levels + abs($level0)} {incr offset} {
    if {($offset - 1) * $::row_pitch > $best_distance} {
      break
    }
    foreach level [lsort -unique -integer [list [expr {$level0 - $offset}] [expr {$level0 + $offset}]]] {
      set y [expr {$::row_base + $level * $::row_pitch}]
      set dy [expr {abs($y + $::row_pitch / 2.0 - $ty)}]
      if {$dy >= $best_distance || ![dict exists $::rows_at $y]} {
        continue
      }
      foreach i [dict get $::rows_at $y] {
        set step $::row_step($i)
        set sites [expr {($width + $step - 1) / $step}]
        set index 0
        foreach run $::free($i) {
          lassign $run a b
          if {$::row_x($i) + $a * $step - $tx > $best_distance} {
            break
          }
          if {$b - $a >= $sites} {
            set site [expr {round(($tx - $::row_x($i)) / double($step) - $sites / 2.0)}]
            set site [expr {min(max($site, $a), $b - $sites)}]
            set cx [expr {$::row_x($i) + ($site + $sites / 2.0) * $step}]
            set distance [expr {hypot($cx - $tx, $dy)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $i $index $site $sites]
            }
          }
          incr index
        }
      }
    }
  }
  if {![llength $best]} {
    error "spare pool: no free run of [microns $width] um left in any row"
  }
  lassign $best i index site sites
  lassign [lindex $::free($i) $index] a b
  set parts {}
  if {$site > $a} {
    lappend parts [list $a $site]
  }
  if {$b > $site + $sites} {
    lappend parts [list [expr {$site + $sites}] $b]
  }
  set ::free($i) [lreplace $::free($i) $index $index {*}$parts]
  list $i [expr {$::row_x($i) + $site * $::row_step($i)}] $::row_y($i)
}

# One module around its grid point, largest cell first. Where the point lies
# in a macro or a blockage, the others gather round that cell instead. The
# module's place is the mean of its cells' centres.
proc plan_module {gx gy} {
  set anchored [expr {[off_grid_reason $gx $gy] ne ""}]
  set places {}
  set tx $gx
  set ty $gy
  set sum_x 0.0
  set sum_y 0.0
  foreach member $::module {
    set width [[lindex $member 2] getWidth]
    set height [[lindex $member 2] getHeight]
    lassign [nearest_site $width $tx $ty] i x y
    lappend places [list $i $x $y]
    set cx [expr {$x + $width / 2.0}]
    set cy [expr {$y + $height / 2.0}]
    if {[llength $places] == 1 && $anchored} {
      set tx $cx
      set ty $cy
    }
    set sum_x [expr {$sum_x + $cx}]
    set sum_y [expr {$sum_y + $cy}]
  }
  list $places [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
}

# the macro or blockage that holds a grid point, if any
proc off_grid_reason {gx gy {otherwise ""}} {
  foreach inst $::macros {
    set box [$inst getBBox]
    if {$gx >= [$box xMin] && $gx < [$box xMax] && $gy >= [$box yMin] && $gy < [$box yMax]} {
      return "in macro [$inst getName]"
    }
  }
  foreach blockage $::blockages {
    lassign $blockage kind x0 y0 x1 y1
    if {$gx >= $x0 && $gx < $x1 && $gy >= $y0 && $gy < $y1} {
      set nearest ""
      set nearest_distance Inf
      foreach inst $::macros {
        set box [$inst getBBox]
        set dx [expr {max([$box xMin] - $gx, 0, $gx - [$box xMax])}]
        set dy [expr {max([$box yMin] - $gy, 0, $gy - [$box yMax])}]
        if {hypot($dx, $dy) < $nearest_distance} {
          set nearest_distance [expr {hypot($dx, $dy)}]
          set nearest [$inst getName]
        }
      }
      return "in a $kind placement blockage, [microns $nearest_distance] um from macro $nearest"
    }
  }
  return $otherwise
}

# grid over the core
set near_limit [um $::env(SPARE_NEAR)]
set core [$block getCoreArea]
lassign $::env(SPARE_GRID) pitch_um
lassign $::env(SPARE_GRID_ORIGIN) origin_x origin_y
set pitch [um $pitch_um]
set points {}
for {set gy [expr {[$core yMin] + [um $origin_y]}]} {$gy < [$core yMax]} {incr gy $pitch} {
  for {set gx [expr {[$core xMin] + [um $origin_x]}]} {$gx < [$core xMax]} {incr gx $pitch} {
    lappend points [list $gx $gy]
  }
}

# standard cells at global placement, by their centres, in buckets of the
# planning reach: the reach less a margin for the cells that legalization,
# the clock tree and repair add or move later
# A cell that global placement left over a macro or in a hard blockage is
# counted at the nearest edge of that obstacle, where legalization puts it.
set reach [um $::env(SPARE_PLAN_REACH)]
set obstacles {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage $blockages {
  lassign $blockage kind x0 y0 x1 y1
  if {$kind eq "hard"} {
    lappend obstacles [list $x0 $y0 $x1 $y1]
  }
}
# Two halos may meet edge to edge, so a cell on their seam counts as inside,
# and a cell is moved across the nearest edge that leads out of every one.
proc blocked {x y} {
  foreach obstacle $::obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set moved_out 0
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set inside 0
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1 || ([blocked $cx $cy] && $cx >= $x0 && $cx <= $x1 \
          && $cy >= $y0 && $cy <= $y1 && [blocked [expr {$cx - 1}] $cy] && [blocked [expr {$cx + 1}] $cy] \
          && [blocked $cx [expr {$cy - 1}]] && [blocked $cx [expr {$cy + 1}]])} {
        set inside 1
        set steps {}
        set open {}
        foreach {distance axis edge beyond_x beyond_y} [list \
          [expr {$cx - $x0}] x $x0 [expr {$x0 - 1}] $cy [expr {$x1 - $cx}] x $x1 [expr {$x1 + 1}] $cy \
          [expr {$cy - $y0}] y $y0 $cx [expr {$y0 - 1}] [expr {$y1 - $cy}] y $y1 $cx [expr {$y1 + 1}]] {
          # an edge on the core's boundary leads nowhere
          if {$edge ni [list [$core xMin] [$core xMax] [$core yMin] [$core yMax]]} {
            lappend steps [list $distance $axis $edge]
            if {![blocked $beyond_x $beyond_y]} {
              lappend open [list $distance $axis $edge]
            }
          }
        }
        if {[llength $open]} {
          set steps $open
        }
        lassign [lindex [lsort -real -index 0 $steps] 0] distance axis edge
        if {$axis eq "x"} {
          set cx $edge
        } else {
          set cy $edge
        }
      }
    }
    if {!$inside} {
      break
    }
    if {$pass == 0} {
      incr moved_out
    }
  }
  set cell_index [llength $cells]
  lappend cells [list [$inst getName] $cx $cy]
  dict lappend buckets "[expr {int($cx) / $reach}] [expr {int($cy) / $reach}]" $cell_index
}
proc cells_within {x y} {
  set found {}
  set bx [expr {int($x) / $::reach}]
  set by [expr {int($y) / $::reach}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}] [expr {$by + $dy}]"
      if {![dict exists $::buckets $key]} {
        continue
      }
      foreach cell_index [dict get $::buckets $key] {
        lassign [lindex $::cells $cell_index] name cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$distance <= $::reach} {
          lappend found $cell_index $distance
        }
      }
    }
  }
  return $found
}

# Every grid point gets a module first. A module that had to move off its
# point is dropped again while every cell stays within reach of the rest,
# the farthest moved first; its sites are left to fill.
array set free [array get base_free]
set planned {}
foreach point $points {
  lassign $point gx gy
  lassign [plan_module $gx $gy] places mx my
  lappend planned [list $gx $gy $mx $my [expr {hypot($mx - $gx, $my - $gy)}] $places]
}
set cover [lrepeat [llength $cells] 0]
set reached {}
set index 0
foreach plan $planned {
  lassign $plan gx gy mx my moved
  set within [cells_within $mx $my]
  dict set reached $index $within
  foreach {cell_index distance} $within {
    lset cover $cell_index [expr {[lindex $cover $cell_index] + 1}]
  }
  incr index
}
set dropped {}
set order {}
for {set point 0} {$point < [llength $planned]} {incr point} {
  lappend order [list $point [lindex $planned $point 4]]
}
foreach item [lsort -real -decreasing -index 1 $order] {
  lassign $item point moved
  if {$moved <= $near_limit} {
    continue
  }
  set needed 0
  foreach {cell_index distance} [dict get $reached $point] {
    if {[lindex $cover $cell_index] < 2} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    foreach {cell_index distance} [dict get $reached $point] {
      lset cover $cell_index [expr {[lindex $cover $cell_index] - 1}]
    }
    lappend dropped $point
  }
}

# the kept modules, where the first pass put them
set modules {}
set point 0
foreach plan $planned {
  if {$point ni $dropped} {
    lassign $plan gx gy mx my moved places
    lappend modules [list $gx $gy $places $mx $my]
  }
  incr point
}

# the standard cell farthest from its nearest module
proc farthest_cell {} {
  set nearest [lrepeat [llength $::cells] Inf]
  foreach entry $::modules {
    lassign $entry gx gy places mx my
    foreach {cell_index distance} [cells_within $mx $my] {
      if {$distance < [lindex $nearest $cell_index]} {
        lset nearest $cell_index $distance
      }
    }
  }
  set farthest 0
  set farthest_index -1
  set cell_index 0
  foreach cell $::cells distance $nearest {
    if {$distance == Inf} {
      lassign $cell name cx cy
      foreach entry $::modules {
        set distance [expr {min($distance, hypot([lindex $entry 3] - $cx, [lindex $entry 4] - $cy))}]
      }
    }
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_index $cell_index
    }
    incr cell_index
  }
  list $farthest $farthest_index
}

# Where the keep-out pushed a module away and left cells out of reach, a
# module is added at the farthest cell until every cell is within reach.
set added_modules {}
set grid_modules [llength $modules]
for {set round 0} {1} {incr round} {
  lassign [farthest_cell] farthest farthest_index
  if {$farthest <= $reach} {
    break
  }
  if {$round >= $::env(SPARE_ADD_LIMIT)} {
    lassign [lindex $cells $farthest_index] name cx cy
    error "spare pool: $name at ([microns $cx], [microns $cy]) is still [microns $farthest] um from a module\
      after $round added modules"
  }
  lassign [lindex $cells $farthest_index] name cx cy
  lassign [plan_module $cx $cy] places mx my
  lappend added_modules [list [llength $modules] $name $farthest]
  lappend modules [list [expr {round($cx)}] [expr {round($cy)}] $places $mx $my]
}

# the modules' cells, fixed on their sites, and their tie nets; the tie nets
# and cells are kept from repair, which would otherwise buffer a tie net of
# more than eight loads or resize a spare
set new_cells {}
set tie_nets {}
set counts {}
set index 0
foreach entry $modules {
  lassign $entry gx gy places
  set net [odb::dbNet_create $block "spare_${index}_low"]
  lappend tie_nets $net
  foreach member $::module place $places {
    lassign $member function copy master
    lassign $place i x y
    set inst [odb::dbInst_create $block $master "spare_${index}_${function}_${copy}"]
    $inst setOrient $row_orient($i)
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend new_cells $inst
    dict incr counts [$master getName]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {$function eq $tie_function && [$mterm getName] eq $tie_pin} {
        $iterm connect $net
      } elseif {[$mterm getIoType] ne "OUTPUT"} {
        $iterm connect $net
      }
    }
    $inst setDoNotTouch 1
  }
  incr index
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
global_connect
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spare pool: [$inst getName]/[$mterm getName] has no supply"
    }
  }
}

# distance of every standard cell to its nearest module, at global placement
lassign [farthest_cell] farthest farthest_index
set farthest_cell [lindex $cells $farthest_index 0]

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set handle [open $report_dir/spare_pool.rpt w]
puts $handle "stage after global placement"
puts $handle "grid $pitch_um um from [join $::env(SPARE_GRID_ORIGIN) { }] um inside the core corner, [llength $points] points"
puts $handle "modules [llength $modules]"
puts $handle "cells [llength $new_cells]"
dict for {master count} $counts {
  puts $handle "cell $master $count"
}
puts $handle "straps kept clear [microns $strap_margin] um about $straps supply shapes"
set off 0
set index 0
foreach entry [lrange $modules 0 [expr {$grid_modules - 1}]] {
  lassign $entry gx gy places mx my
  set moved [expr {hypot($mx - $gx, $my - $gy)}]
  if {$moved > $near_limit} {
    incr off
    puts $handle "off grid spare_$index at ([microns $gx], [microns $gy]) moved [microns $moved] um,\
      [off_grid_reason $gx $gy {rows near the point too full}]"
  }
  incr index
}
puts $handle "off grid modules $off (more than [microns $near_limit] um from their points)"
foreach point $dropped {
  lassign [lindex $planned $point] gx gy mx my moved
  puts $handle "left out point ([microns $gx], [microns $gy]) [off_grid_reason $gx $gy {rows near the point too full}],\
    its module would move [microns $moved] um, and every cell is within the planning reach of the others"
}
foreach entry $added_modules {
  lassign $entry index name distance
  lassign [lindex $modules $index] gx gy places mx my
  puts $handle "added module spare_$index at ([microns $mx], [microns $my]) for $name, [microns $distance] um from the\
    nearest module before"
}
puts $handle "added modules [llength $added_modules]"
puts $handle "farthest cell at global placement $farthest_cell [microns $farthest] um from its nearest module\
  (planning reach [microns $reach] um, reach $::env(SPARE_REACH) um on the final layout)"
puts $handle "cells counted at the edge of the macro or blockage that they overlap at global placement $moved_out"
puts $handle "tie nets [llength $tie_nets]"
puts $handle "run time [format %.1f $seconds] s"
close $handle

set handle [open $report_dir/spare_modules.tsv w]
puts $handle [join {module grid_x grid_y centre_x centre_y moved_um} \t]
set index 0
foreach entry $modules {
  lassign $entry gx gy places mx my
  puts $handle [join [list spare_$index [microns $gx] [microns $gy] [microns $mx] [microns $my] \
    [microns [expr {hypot($mx - $gx, $my - $gy)}]]] \t]
  incr index
}
close $handle

if {$farthest > $reach} {
  error "spare pool: $farthest_cell lies [microns $farthest] um from the nearest module, beyond the planning reach"
}
puts "spare pool: [llength $modules] modules, [llength $new_cells] cells, [llength $dropped] grid points left out,\
  farthest cell [microns $farthest] um at global placement, [format %.1f $seconds] s"
