{
 "top": "cta_port",
 "files": [
  "rtl/cta_sync.sv",
  "rtl/cta_reset_sync.sv",
  "rtl/cta_clock_gate.sv",
  "rtl/cta_clock_mux.sv",
  "rtl/cta_rx_fifo.sv",
  "rtl/cta_crc16.sv",
  "rtl/cta_crc64.sv",
  "rtl/cta_flit_aligner.sv",
  "rtl/cta_slot_decoder.sv",
  "rtl/cta_order_tracker.sv",
  "rtl/cta_credit_counter.sv",
  "rtl/cta_port_output.sv",
  "rtl/cta_port.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.64,
   "target_ns": 0.64
  },
  {
   "port": "clk_rx",
   "period_ns": 0.639936,
   "target_ns": 0.639936
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_rx_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cta_tb",
  "files": [
   "rtl/cta_sram_256x256.sv",
   "rtl/cta_sram_256x64.sv",
   "rtl/cta_clock_gen.sv",
   "rtl/cta_queue_manager.sv",
   "rtl/cta_gearbox.sv",
   "rtl/cta_register_slice.sv",
   "rtl/cta_axi_regs.sv",
   "rtl/cta_pass_through.sv",
   "rtl/cta_top.sv",
   "model/cta_ref_pkg.sv",
   "tb/cta_partner_pkg.sv",
   "tb/cta_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_port0",
  "plusargs": [
   "+test=workload",
   "+test=back_to_back",
   "+test=snoop_collide",
   "+test=crc_retry,retry_reset_sweep",
   "+test=port_reset",
   "+test=block_reset,block_reset_epoch",
   "+test=backpressure",
   "+test=registers",
   "+test=pass_through",
   "+test=ppm_fast",
   "+test=ppm_slow",
   "+test=hunt"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/cta_ref_pkg.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/cta_port/config.mk",
  "sdc": [
   "constraints/cta_port.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}