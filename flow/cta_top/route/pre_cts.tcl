source [file join [file dirname [info script]] .. sram_clocks_detach.tcl]
source [file join [file dirname [info script]] clock_gen_detach.tcl]
source [file join [file dirname [info script]] .. .. scripts route clock_wires.tcl]
