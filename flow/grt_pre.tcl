# Before global routing: barred cells for the repairs of this step
source [file join [file dirname [info script]] dont_use.tcl]
