set_units -time ps -capacitance fF

# CORE CLOCK
create_clock -name clk_core -period 640 [get_ports clk_core]

# DIVIDED CLOCKS
# -duty_cycle is an option the extraction does not read, so it must refuse the file.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 -duty_cycle 25 \
  [get_pins u_clock_gen.u_half_clock_mux.u_clock_gate_or/Y]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 4 \
  [get_pins u_clock_gen.u_qtr_clock_mux.u_clock_gate_or/Y]

# MODE
set_case_analysis 0 [get_ports test_mode]
