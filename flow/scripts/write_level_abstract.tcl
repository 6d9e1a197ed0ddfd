# KIT, MACRO AND PARTITION VIEWS
# The first library read sets the session's units, and the SRAM views count in ns, so the kit's cells
# come first. write_abstract.tcl then finds its list of the kit's files empty.
set corner $::env(ABSTRACT_CORNER)
set kit [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($kit) [string map [list CORNER $corner] $::env(ABSTRACT_LIBS)]] {
  if {![file readable $lib]} {
    error "no Liberty file $lib"
  }
  read_liberty $lib
}
set ::env($kit) ""
source [file join [file dirname [info script]] write_abstract.tcl]
