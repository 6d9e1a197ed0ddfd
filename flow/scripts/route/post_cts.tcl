# PORT BUDGETS AGAINST THE TREE
# The SDC is read again with the tree in place, so that the port delays follow the registers' mean
# clock arrival. The flow no longer knows the SDC by then, so its path comes under a name of our own.
set ::clock_tree_built 1
read_sdc -mode func $::env(CTA_SDC)

# SHIFT MODE
# Hold is repaired in the shift mode too, timed beside the functional one: there the clk_rx registers
# and the divided domains shift on clk_core through the test muxes, so paths that the functional
# constraints leave without a hold check (the FIFO pointers into their synchronizers) get one.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(CTA_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPAIR
# A level may free delay cells for hold repair (HOLD_DELAY_CELLS), which the platform's dont-use list
# bars with the rest of its xp67 cells. They are freed for the hold repair alone, because setup repair
# took them as buffers too.
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
  repair_timing_helper -setup
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  repair_timing_helper -hold
  set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
