source [file join [file dirname [info script]] rev3_clock_drive.tcl]
source [file join [file dirname [info script]] cts_repair.tcl]
