set_units -time ps -capacitance fF

# SHIFT CLOCK
# Every flop shifts on clk_core, through the test mux on the FIFO write side too.
create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# Scan shift: the clk_rx test mux passes clk_core.
set_case_analysis 1 [get_ports test_mode]
# scan_en is static through shift. The tester changes it only with clk_core stopped and gives it 3 ns
# before the next clock edge, the bound to which the layout holds it (cta_port.layout.sdc).
set_case_analysis 1 [get_ports scan_en]

# SCAN FLOPS
# With scan_en at 1 every scan flop takes SI and never D, so the checks at D are disabled. Timed, they
# would have hold delay spent on functional paths that shift does not use.
set_disable_timing -from CLK -to D [get_lib_cells */SDF*]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# PORTS
# 40% of the shift cycle in and out.
set data_inputs [get_ports {phy_valid phy_data[*] phase_* cfg_* qf_* scan_in}]
set_input_delay {*}$core_outside -max 2000 $data_inputs
set_input_delay {*}$core_outside -min 0 $data_inputs
set_output_delay {*}$core_outside -max 2000 [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]

# clk_rx reaches nothing in this mode, but as an input it still gets a budget.
set_input_delay {*}$core_outside -max 2000 [get_ports clk_rx]
set_input_delay {*}$core_outside -min 0 [get_ports clk_rx]

# RESETS
# The resets keep the functional budget, within the one core cycle that bounds them below.
set_input_delay {*}$core_outside -max 256 [get_ports {rst_n rst_rx_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {rst_n rst_rx_n}]

# Both resets assert asynchronously and are released through a synchronizer in each domain, so their
# release is not held to a hold check. The bound keeps both clock latencies, because the input delay
# counts from the mean register clock arrival; it then holds budget and wire to one core cycle.
set_max_delay 640 -from [get_ports {rst_n rst_rx_n}]
set_false_path -hold -from [get_ports {rst_n rst_rx_n}]
