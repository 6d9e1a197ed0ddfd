source tests/cases/two_level/small_top.func.sdc

# A bound in place of a multicycle, which the clock pairs report has to refuse.
set_max_delay 1280 -from [get_clocks clk_core] -to [get_clocks clk_half]
