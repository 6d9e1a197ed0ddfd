# PINS
# The ports of each edge. PHY, credit and PHY clock ports lie under their partition, fabric ports
# above their column, the pass-through bus across the partition band.
set pin_edges {north {} south {clk_core rst_n test_mode scan_en scan_in scan_out} west {pt_in phase_half phase_qtr} east {pt_out}}
for {set port 0} {$port < 8} {incr port} {
  dict lappend pin_edges north fab_p${port}_valid fab_p${port}_ready fab_p${port}_desc fab_p${port}_data
  dict lappend pin_edges south clk_rx$port rst_rx${port}_n phy_p${port}_valid phy_p${port}_data
  foreach field {valid init req rsp data io retry retry_seq ack_seq epoch} {
    dict lappend pin_edges south crd_p${port}_$field
  }
}
foreach name {awaddr awvalid awready wdata wstrb wvalid wready bresp bvalid bready araddr arvalid arready rdata rresp rvalid rready} {
  dict lappend pin_edges west s_axi_$name
}
set pin_layers {north M5 south M5 west M6 east M6}

# TARGETS
# Eight 79 um columns between two pass-through strips, and about 62% of the core in cells and macros.
set outline_width {650.0 665.0}
set target_utilization 62.0
set top_routing_layer M7
