source [file join [file dirname [info script]] .. .. scripts route post_route.tcl]
source [file join [file dirname [info script]] scan_hold_eco.tcl]
source [file join [file dirname [info script]] phase_hold_eco.tcl]
source [file join [file dirname [info script]] drc_repair.tcl]
