source tests/cases/two_level/small_top.func.sdc

set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to [get_clocks clk_half]
set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to [get_clocks clk_half]
