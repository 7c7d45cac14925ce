source [file join [file dirname [info script]] handoff_layout.tcl]
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# early and late arrival of a rising clock edge at a register's clock pin
proc clock_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 5 $pin }
  if {![regexp [format {\(%s \^\) r (-?[\d.]+):(-?[\d.]+)} $clock] $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

# least or most slew of a port's rise or fall
proc port_slew {port edge side} {
  with_output_to_variable text { report_slews -digits 5 $port }
  if {![regexp {\^ (-?[\d.]+):(-?[\d.]+) v (-?[\d.]+):(-?[\d.]+)} $text -> rise_min rise_max fall_min fall_max]} {
    error "no slew at [get_full_name $port]"
  }
  set ${edge}_$side
}

# Worst requirement or delay of the paths in one report, in ns from the clock
# edge at the block's clock port. Uncertainty and reconvergence credit are left
# out, as the top applies its own. A path under a bound that ignores clock
# latency shows no capture clock, so its latency is read at the register's
# clock pin.
proc worst {text kind clock} {
  set figures {}
  foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    set head [lindex [split $path \n] 0]
    set launch ""
    set start ""
    set arrival ""
    set capture ""
    set latency ""
    set margin ""
    set endpoint ""
    set external 0
    foreach line [split $path \n] {
      if {[regexp {input external delay} $line]} {
        set external 1
      } elseif {[regexp {^\s+-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)} $line -> edge]} {
        if {$arrival eq ""} { set launch $edge } else { set capture $edge }
      } elseif {[regexp {^\s+(-?[\d.]+)\s+data arrival time} $line -> time]} {
        if {$arrival eq ""} { set arrival $time }
      } elseif {[regexp {^\s+(-?[\d.]+)\s+-?[\d.]+\s+library \S+ time} $line -> delay]} {
        set margin $delay
      } elseif {[regexp {(-?[\d.]+) [v^] (\S+)( \(in\))?} $line -> time pin port]} {
        if {$external && $port ne "" && $start eq ""} { set start $time }
        if {$arrival eq ""} { set endpoint $pin }
        if {$arrival ne "" && $capture ne ""} { set latency [expr {$time - $capture}] }
      }
    }
    if {$arrival eq ""} { error "a path without its arrival: $head" }
    if {$kind in {late early}} {
      if {$launch eq ""} { error "a path to an output without its launch clock: $head" }
      lappend figures [expr {$arrival - $launch}]
      continue
    }
    if {$start eq "" || $margin eq ""} { error "a path from an input without its port or check: $head" }
    if {$latency eq ""} {
      set cell [get_cells -of_objects [get_pins $endpoint]]
      set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
      if {[llength $clock_pins] != 1} { error "no single clock pin on [get_full_name $cell]" }
      lassign [clock_arrival $clock_pins $clock] early late
      set latency [expr {$kind eq "setup" ? $early : $late}]
    }
    set delay [expr {$arrival - $start}]
    set required [expr {$latency + $margin}]
    lappend figures [expr {$kind eq "setup" ? $delay - $required : $required - $delay}]
  }
  if {![llength $figures]} { return "" }
  if {$kind eq "early"} { return [tcl::mathfunc::min {*}$figures] }
  tcl::mathfunc::max {*}$figures
}

# the block's own port timing, at the slew and load that the constraints give
set out [open $::env(HANDOFF_PORTS) w]
foreach clock [all_clocks] {
  set source [get_property $clock sources]
  puts $out "clock [get_name $clock] [get_full_name $source] slew [port_slew $source rise max]"
}
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]

foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports} continue
  set lines {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach transition {rise fall} {
      if {$direction eq "input"} {
        foreach {kind delay} {setup max hold min} {
          with_output_to_variable text {
            report_checks -${transition}_from $port -to $clock -path_delay $delay -format full_clock -digits 5 \
              -group_path_count 100000 -endpoint_path_count 1
          }
          set figure [worst $text $kind $clock_name]
          if {$figure eq ""} continue
          set slew [port_slew $port $transition $delay]
          lappend lines [format "input %s %s %s %s %.5f slew %s" $name $clock_name $kind $transition $figure $slew]
        }
        continue
      }
      foreach {kind delay} {late max early min} {
        with_output_to_variable text {
          report_checks -from $clock -${transition}_to $port -path_delay $delay -format full_clock -digits 5 \
            -fields capacitance
        }
        set figure [worst $text $kind $clock_name]
        if {$figure eq ""} continue

        # the port's net as its driver sees it, outside load included
        set driver {^\s+(-?[\d.]+)(?:\s+-?[\d.]+){2} [v^] \S+ .*\n(?:\s+-?[\d.]+){2} [v^] \S+ \(out\)}
        if {![regexp -line $driver $text -> load]} { error "no load on $name" }
        lappend lines [format "output %s %s %s %s %.5f load %s" $name $clock_name $kind $transition $figure $load]
      }
    }
  }
  if {![llength $lines]} { set lines [list "untimed $direction $name"] }
  puts $out [join $lines \n]
}
close $out
