set_thread_count $env(NUM_CORES)

# LIBRARIES
# The slow corner, RVT first: the first Liberty sets the units, and flops and port drivers stay RVT.
foreach lib $env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef [concat $env(TECH_LEF) $env(SC_LEF) $env(ADDITIONAL_LEFS)]

# DFFHQx4 has no scan twin, and the scan swap after the floorplan needs one for every plain flop.
set_dont_use $env(DONT_USE_CELLS)

# REGISTERS
# Registers keep their names and are neither joined nor dropped as constant, so that the sign-off RTL
# check can pair them. They store the true value, never its complement, for the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
set parameters {}
foreach assignment $env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $env(SYNTH_TOP) {*}$parameters {*}$env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize

# REPORTS
set reports $env(SYNTH_REPORTS)
report_results > $reports/results.rpt
report_cell_usage > $reports/cells.rpt
report_checks -path_count 20 > $reports/paths.rpt
report_estimate > $reports/estimate.rpt

write_netlist $env(SYNTH_NETLIST)
