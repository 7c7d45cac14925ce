source [file join [file dirname [info script]] rev3_clock_drive.tcl]
if {[info exists ::env(CLOCK_RECENTRE_TCL)] && $::env(CLOCK_RECENTRE_TCL) ne ""} {
  source $::env(CLOCK_RECENTRE_TCL)
}
source [file join [file dirname [info script]] cts_repair.tcl]
