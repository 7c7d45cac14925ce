# scan chains by location: chains 0 to 6 on clk, the last on clk_smp. The order
# goes to $DESIGN_NAME.scan_chains in the results, where every chain has a line
# "chain INDEX SCAN_IN SCAN_OUT CLOCK LENGTH" and then LENGTH lines of flop
# instance names as the netlist writes them, from scan_in to scan_out. Lines
# starting with # are comments. flow/scan_order.py reads and rewrites it.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band [expr {60 * $dbu}]

proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# scan flops by domain, each first synchronizer stage with its second
set domains {clk {} clk_smp {}}
set follower {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "scan: [$inst getName] is clocked from '$clock'"
  }
  dict lappend domains $clock $inst
  if {[regexp {(^|[./])stage1(\\?\[|[.$]|$)} [$inst getName]]} {
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [regexp {(^|[./])stage2(\\?\[|[.$]|$)} [[$load getInst] getName]]} {
        dict set follower [$inst getName] [$load getInst]
      }
    }
    if {![dict exists $follower [$inst getName]]} {
      error "scan: synchronizer stage [$inst getName] has no second stage"
    }
  }
}
set followers [lmap inst [dict values $follower] { $inst getName }]

# serpentine order in horizontal bands
proc serpentine {insts band followers} {
  set keyed {}
  foreach inst $insts {
    if {[$inst getName] in $followers} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc unit {inst follower} {
  if {[dict exists $follower [$inst getName]]} {
    return [list $inst [dict get $follower [$inst getName]]]
  }
  return [list $inst]
}

set order {}
set core_units [serpentine [dict get $domains clk] $band $followers]
set core_total [llength [dict get $domains clk]]
set chain 0
set count 0
set current {}
foreach inst $core_units {
  set members [unit $inst $follower]
  if {$chain < $chains - 2 && $count + [llength $members] / 2.0 > ($chain + 1) * $core_total / double($chains - 1)} {
    lappend order $current
    set current {}
    incr chain
  }
  lappend current {*}$members
  incr count [llength $members]
}
lappend order $current
set sample {}
foreach inst [serpentine [dict get $domains clk_smp] $band $followers] {
  lappend sample {*}[unit $inst $follower]
}
lappend order $sample
if {[llength $order] != $chains} {
  error "scan: [llength $order] chains formed instead of $chains"
}

# stitch, and drive each scan output from a buffer beside the last flop
set buffer [$db findMaster sg13g2_buf_2]
set index 0
foreach members $order {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set position 0
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
      $output connect $previous
    }
    incr position
  }
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      if {[llength [$tie getITerms]] > 1 && [[$tie getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
        error "scan: scan_out\[$index\] is driven by [$tie getName]"
      }
      odb::dbInst_destroy $tie
    }
  }
  set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
  [$driver findITerm A] connect $previous
  [$driver findITerm X] connect $port_net
  lassign [[lindex $members end] getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  puts "scan: chain $index of [llength $members] flops"
  incr index
}

# chain order
set path $::env(RESULTS_DIR)/$::env(DESIGN_NAME).scan_chains
set file [open $path w]
puts $file "# chain INDEX SCAN_IN SCAN_OUT CLOCK LENGTH, then the flops from scan_in to scan_out"
set index 0
foreach members $order {
  set clock [expr {$index < $chains - 1 ? "clk" : "clk_smp"}]
  puts $file "chain $index scan_in\[$index\] scan_out\[$index\] $clock [llength $members]"
  foreach inst $members {
    puts $file [regsub -all {\\(.)} [$inst getName] {\1}]
  }
  incr index
}
close $file
puts "scan: order written to $path"
