source [file join [file dirname [info script]] .. sram_clocks_attach.tcl]
source [file join [file dirname [info script]] clock_gen_attach.tcl]
source [file join [file dirname [info script]] .. .. scripts route post_cts.tcl]
