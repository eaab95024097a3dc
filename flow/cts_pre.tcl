# Before the clock tree: barred cells
source [file join [file dirname [info script]] dont_use.tcl]
