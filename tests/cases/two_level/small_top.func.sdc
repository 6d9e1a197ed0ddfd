set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk_core -period 640 [get_ports clk_core]
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 [get_pins half_clock_buffer/Y]
create_clock -name clk_rx0 -period 639.936 [get_ports clk_rx0]
create_clock -name clk_rx1 -period 639.936 [get_ports clk_rx1]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORTS
set_input_delay -clock clk_rx0 -max 256 [get_ports phy_p0_d]
set_input_delay -clock clk_rx0 -min 40 [get_ports phy_p0_d]
set_input_delay -clock clk_rx1 -max 256 [get_ports phy_p1_d]
set_input_delay -clock clk_rx1 -min 40 [get_ports phy_p1_d]
set_input_delay -clock clk_core -max 256 [get_ports in_d]
set_input_delay -clock clk_core -min 100 [get_ports in_d]

# The output budget is larger than the half cycle, so the one path to out_q misses setup. The allowed
# misses of this case list it.
set_output_delay -clock clk_half -max 1300 [get_ports out_q]
set_output_delay -clock clk_half -min 0 [get_ports out_q]
