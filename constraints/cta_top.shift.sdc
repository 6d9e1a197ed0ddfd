set_units -time ps -capacitance fF

# SHIFT CLOCK
# Every flop shifts on clk_core, through the test muxes of the divided clocks and of each partition's
# PHY clock.
create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# In scan shift every test mux passes clk_core.
set_case_analysis 1 [get_ports test_mode]
# scan_en is static through shift. The tester changes it only with clk_core stopped and gives it 3 ns
# before the next clock edge, the bound to which the layout holds it (cta_top.layout.sdc).
set_case_analysis 1 [get_ports scan_en]

# SCAN FLOPS
# With scan_en at 1 every scan flop takes SI and never D, so the checks at D are disabled. Timed, they
# would have hold delay spent on functional paths that shift does not use.
set_disable_timing -from CLK -to D [get_lib_cells */SDF*]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own delays get twice the usual margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# PORTS
# 40% of the shift cycle in and out. The PHY clocks reach nothing in this mode, but as inputs they
# still get a budget. Each input gets one budget: once the clock tree is built, an input delay counts
# from a reference pin, and the timer can then neither replace nor unset it, so the resets and the
# top's chain heads, whose budgets follow, are left out of this set.
set top_chain_names {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![string match rst*_n $name] && [lsearch -exact $top_chain_names $name] < 0} {
    lappend shift_inputs $port
  }
}
set_input_delay {*}$core_outside -max 2000 $shift_inputs
set_input_delay {*}$core_outside -min 0 $shift_inputs
set_output_delay {*}$core_outside -max 2000 [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]
# The top's own chains start on falling-edge registers, the register slices' and SRAM input registers
# at the bottom of each column, so their scan inputs count from the falling edge.
set top_chains [get_ports $top_chain_names]
set_input_delay {*}$core_outside -clock_fall -max 2000 $top_chains
set_input_delay {*}$core_outside -clock_fall -min 0 $top_chains

# RESETS
# The resets keep the functional budget, within the one core cycle that bounds them below. rst_n
# reaches only the core reset synchronizer, which runs on an early tap of clk_core, so its budget
# counts from the clk_core pin edge, as in the functional mode. Each rst_rx*_n reaches only its
# partition's rst_rx_n pin, which the partition's timing view times against its clk_rx pin; no clock
# reaches that pin in shift, so the end has no clock latency, and a budget counted from the mean
# register arrival would charge the whole tree's latency to the port's wire (-266 ps at
# u_port0/rst_rx_n in the layout's timing of the shift mode, as the top's clock tree stood after
# t08). Its budget therefore counts from the clk_core pin edge too.
set_input_delay -clock clk_core -max 256 [get_ports rst_n]
set_input_delay -clock clk_core -min 0 [get_ports rst_n]
set_input_delay -clock clk_core -max 256 [get_ports {rst_rx*_n}]
set_input_delay -clock clk_core -min 0 [get_ports {rst_rx*_n}]

# The resets assert asynchronously and are released through a synchronizer in every domain they reach,
# so their release is not held to a hold check. The bound holds budget, port buffer and wire to one
# core cycle from the clk_core pin edge.
set_max_delay 640 -from [get_ports {rst_n rst_rx*_n}]
# Asynchronous assertion, synchronized release: no hold check on the reset ports.
set_false_path -hold -from [get_ports {rst_n rst_rx*_n}]

# The core reset synchronizer, on an early tap of clk_core, releases the divided clocks' reset
# synchronizers and clears the port reset delay. The synchronizers are built for a release at any time,
# and the port reset delay has all its inputs at 0 when the release comes (assertion
# port_delay_released_at_zero in rtl/cta_clock_gen.sv), so it stays at 0 whichever edge takes it.
# Their removal checks are left out; recovery stays timed.
set_false_path -hold -from [get_cells u_clock_gen.u_core_reset_sync.rst_sync_n*] \
  -to [get_cells {u_clock_gen.u_half_reset_sync.* u_clock_gen.u_qtr_reset_sync.* u_clock_gen.port_reset_delay*}]
