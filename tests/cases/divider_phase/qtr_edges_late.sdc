set_units -time ps -capacitance fF

# CORE CLOCK
create_clock -name clk_core -period 640 [get_ports clk_core]

# DIVIDED CLOCKS
# clk_qtr is moved one core cycle later than the divider runs, so that it no longer rises with
# clk_half at edge R+1.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_clock_gen.u_half_clock_mux.u_clock_gate_or/Y]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -edges {3 7 11} \
  [get_pins u_clock_gen.u_qtr_clock_mux.u_clock_gate_or/Y]

# MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
