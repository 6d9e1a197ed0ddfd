set_units -time ps -capacitance fF

# CORE CLOCK
create_clock -name clk_core -period 640 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DIVIDED CLOCKS
# Each is defined on the output of its test mux, the first gate after the divider register. Both divide
# the core clock from its rising edge, so clk_half and clk_qtr rise together on a clk_core rising edge.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_clock_gen.u_half_clock_mux.u_clock_gate_or/Y]
set_clock_uncertainty -setup 40 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 4 \
  [get_pins u_clock_gen.u_qtr_clock_mux.u_clock_gate_or/Y]
set_clock_uncertainty -setup 75 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [get_clocks clk_qtr]

# PHY CLOCKS
# 1.5625 GHz plus 100 ppm, the fastest a PHY may run.
for {set port 0} {$port < 8} {incr port} {
  create_clock -name clk_rx$port -period 639.936 [get_ports clk_rx$port]
  set_clock_uncertainty -setup 20 [get_clocks clk_rx$port]
  set_clock_uncertainty -hold 8 [get_clocks clk_rx$port]
}

# MODE
# In functional mode every clock mux passes its functional clock.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 outside shift; shift is timed in its own mode. The layout frees it again
# (cta_top.layout.sdc), so that the scan enables and scan inputs get buffers and hold repair.
set_case_analysis 0 [get_ports scan_en]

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

# PHY RECEIVE
# The PHY launches data and clock together, so these budgets count from the clk_rxN pin edge.
for {set port 0} {$port < 8} {incr port} {
  set_input_delay -clock clk_rx$port -max 256 [get_ports phy_p${port}_*]
  set_input_delay -clock clk_rx$port -min 40 [get_ports phy_p${port}_*]
}

# CREDIT UPDATES
set core_outside [at_mean_arrival clk_core]
set_output_delay {*}$core_outside -max 256 [get_ports crd_p*]
set_output_delay {*}$core_outside -min 0 [get_ports crd_p*]

# FABRIC
set qtr_outside [at_mean_arrival clk_qtr]
set_input_delay {*}$qtr_outside -max 1150 [get_ports fab_p*_ready]
set_input_delay {*}$qtr_outside -min 0 [get_ports fab_p*_ready]
set_output_delay {*}$qtr_outside -max 1150 [get_ports {fab_p*_valid fab_p*_data* fab_p*_desc*}]
set_output_delay {*}$qtr_outside -min 0 [get_ports {fab_p*_valid fab_p*_data* fab_p*_desc*}]

# PASS-THROUGH BUS
set_input_delay {*}$qtr_outside -max 1400 [get_ports pt_in*]
set_input_delay {*}$qtr_outside -min 0 [get_ports pt_in*]
set_output_delay {*}$qtr_outside -max 1280 [get_ports pt_out*]
set_output_delay {*}$qtr_outside -min 0 [get_ports pt_out*]

# REGISTERS
set half_outside [at_mean_arrival clk_half]
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$half_outside -max 640 $axi_inputs
set_input_delay {*}$half_outside -min 0 $axi_inputs
set_output_delay {*}$half_outside -max 640 $axi_outputs
set_output_delay {*}$half_outside -min 0 $axi_outputs

# READ CAPTURE TO GEARBOX
# The queue managers' read capture (candidate_*) loads only on the clk_half edges that fall between
# clk_qtr edges, on the enable high_read_done of the quarter phase, so the gearboxes never sample it on
# the edge it changes on. Its hold check is therefore moved to the next clk_half edge. The assertion
# read_capture_between_quarter_edges in rtl/cta_top.sv checks this enable in every bench run.
# Enable: rtl/cta_queue_manager.sv high_read_done
# Assertion: rtl/cta_top.sv read_capture_between_quarter_edges
set_multicycle_path -hold -start 1 -from [get_cells u_queue*.candidate_*] -to [get_clocks clk_qtr]

# DIVIDER PHASE AND TEST
# Chains 0 to 7 start and end on clk_core flops of the partitions. The top's own chains 8 to 15 start
# and end on clk_half flops, because nearly all of the top's scan flops run on the divided clocks.
set partition_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set partition_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set top_chains [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set top_outputs [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_outside -max 256 [concat [get_ports {phase_half phase_qtr}] $partition_outputs]
set_output_delay {*}$core_outside -min 0 [concat [get_ports {phase_half phase_qtr}] $partition_outputs]
set_input_delay {*}$core_outside -max 256 [concat [get_ports {test_mode scan_en}] $partition_chains]
set_input_delay {*}$core_outside -min 0 [concat [get_ports {test_mode scan_en}] $partition_chains]
set_output_delay {*}$half_outside -max 512 $top_outputs
set_output_delay {*}$half_outside -min 0 $top_outputs
# The top's chains start on falling-edge clk_half registers, the SRAM input registers that lead them,
# so their scan inputs count from the falling edge.
set_input_delay {*}$half_outside -clock_fall -max 512 $top_chains
set_input_delay {*}$half_outside -clock_fall -min 0 $top_chains

# The scan ports carry data only in shift. Here scan_en is held at 0: every scan flop then takes its
# functional input, and each chain's last gate holds scan_out at 0. In the RTL, scan_in has no load and
# scan_out is tied to 0 (the chains are stitched in the layout), and the equivalence check of each
# level, which holds scan_en at 0, proves the netlist equal to it (make cta_port-equivalence,
# cta_top-equivalence), so no value on scan_in reaches a register or an output in this mode. Flat
# timing blocks these paths through scan_en; the partitions' views keep them whatever scan_en is, and
# timed by the functional budgets they failed at the partitions' scan_in (whole run t06). Their setup
# is therefore timed in the shift mode alone; their hold stays timed here.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# RESETS
# rst_n enters only the core reset synchronizer of cta_clock_gen, which runs with the dividers on an
# early tap of the clk_core tree (flow/cta_top/route/clock_gen_detach.tcl), so its budget counts from
# the clk_core pin edge and not from the mean arrival at the registers.
set_input_delay -clock clk_core -max 256 [get_ports rst_n]
set_input_delay -clock clk_core -min 0 [get_ports rst_n]
for {set port 0} {$port < 8} {incr port} {
  set rx_outside [at_mean_arrival clk_rx$port]
  set_input_delay {*}$rx_outside -max 256 [get_ports rst_rx${port}_n]
  set_input_delay {*}$rx_outside -min 0 [get_ports rst_rx${port}_n]
}

# The resets assert asynchronously and are released through a synchronizer in every domain they reach,
# so their release is not held to a hold check. The bound keeps both clock latencies, because the input
# delay counts from the mean register clock arrival; it then holds budget and wire to one core cycle.
set_max_delay 640 -from [get_ports {rst_n rst_rx*_n}]
set_false_path -hold -from [get_ports {rst_n rst_rx*_n}]

# The core reset synchronizer, on an early tap of clk_core, releases the divided clocks' reset
# synchronizers and clears the port reset delay. The synchronizers are built for a release at any time,
# and the port reset delay has all its inputs at 0 when the release comes (assertion
# port_delay_released_at_zero in rtl/cta_clock_gen.sv), so it stays at 0 whichever edge takes it.
# Their removal checks are left out; recovery stays timed.
set_false_path -hold -from [get_cells u_clock_gen.u_core_reset_sync.rst_sync_n*] \
  -to [get_cells {u_clock_gen.u_half_reset_sync.* u_clock_gen.u_qtr_reset_sync.* u_clock_gen.port_reset_delay*}]

# PHY CROSSINGS
# The port reset from cta_clock_gen is released on clk_core and enters each partition's clk_rx reset
# synchronizer, which retimes it. Its wire is bounded to a core cycle, and its release is not held to
# a hold check against the asynchronous PHY clocks.
set_max_delay -ignore_clock_latency 640 -from [get_clocks clk_core] -to [get_clocks clk_rx*]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx*]

# The FIFO pointers between clk_rxN and clk_core are Gray coded and pass two-flop synchronizers. Their
# delay is bounded to half a cycle, so that no two pointer bits land a whole cycle apart, and hold is not
# checked across the asynchronous boundary. These paths exist only where the partitions are timed flat.
# Towards clk_rx the bound names the read pointer's synchronizer, so that the port reset keeps its
# core cycle above.
if {[get_property [get_cells u_port0] is_hierarchical]} {
  for {set port 0} {$port < 8} {incr port} {
    set_max_delay -ignore_clock_latency 320 -from [get_clocks clk_rx$port] -to [get_clocks clk_core]
    set_max_delay -ignore_clock_latency 320 -from [get_clocks clk_core] \
      -to [get_cells u_port$port/u_rx_fifo.u_read_gray_sync.first_stage*]
    set_false_path -hold -from [get_clocks clk_rx$port] -to [get_clocks clk_core]
  }
}
