# CORNER
set corner $::env(ABSTRACT_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}

# DATABASE
read_db $::env(ABSTRACT_DB)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# VIEWS
# A routed level carries its own clock tree and extracted wires into the views. A placed one has ideal
# clocks, so its views hold no insertion delay of this level yet.
set ::clock_tree_built $routed
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # The timer sees the extracted wires only once they are read back as SPEF. Without them the views
  # left out the clock tree's wires, and the outputs' clock-to-output came out 150 ps short at SS.
  write_spef $::env(ABSTRACT_OUTPUT)/$::env(DESIGN_NAME)_$corner.spef
  read_spef $::env(ABSTRACT_OUTPUT)/$::env(DESIGN_NAME)_$corner.spef
} else {
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(ABSTRACT_OUTPUT)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUTPUT)/$::env(DESIGN_NAME).lef
}
