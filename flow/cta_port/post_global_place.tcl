source [file join [file dirname [info script]] .. scripts port_buffers.tcl]
source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]
