source tests/cases/two_level/small_top.func.sdc

# The blocks load their output only on the core edges that half_enable marks, which are also clk_half
# edges, so the half registers take it a whole clk_half cycle after its launch.
# Enable: tests/cases/clock_pairs/small_enable.sv half_enable
# Assertion: tests/cases/clock_pairs/small_enable.sv half_capture_held
set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to [get_clocks clk_half]
# The hold check moves back with the launch edge.
# Enable: tests/cases/clock_pairs/small_enable.sv half_enable
# Assertion: tests/cases/clock_pairs/small_enable.sv half_capture_held
set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to [get_clocks clk_half]
