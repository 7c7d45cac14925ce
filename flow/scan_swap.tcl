# every flop takes its scan twin under the same name, with the enable from scan_en
set db [ord::get_db]
set block [ord::get_db_block]
set twins {}
foreach pair $::env(SCAN_TWINS) {
  lassign [split $pair :] plain scan
  dict set twins $plain [$db findMaster $scan]
}
set enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}_plain"
  set twin [odb::dbInst_create $block [dict get $twins $master] $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan twins"
