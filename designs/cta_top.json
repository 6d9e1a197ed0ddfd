{
 "top": "cta_top",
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
  "rtl/cta_port.sv",
  "rtl/cta_sram_256x256.sv",
  "rtl/cta_sram_256x64.sv",
  "rtl/cta_clock_gen.sv",
  "rtl/cta_queue_manager.sv",
  "rtl/cta_gearbox.sv",
  "rtl/cta_register_slice.sv",
  "rtl/cta_axi_regs.sv",
  "rtl/cta_pass_through.sv",
  "rtl/cta_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.64,
   "target_ns": 0.64
  },
  {
   "port": "clk_rx0",
   "period_ns": 0.639936,
   "target_ns": 0.639936
  },
  {
   "port": "clk_rx1",
   "period_ns": 0.639936,
   "target_ns": 0.639936
  },
  {
   "port": "clk_rx2",
   "period_ns": 0.639936,
   "target_ns": 0.639936
  },
  {
   "port": "clk_rx3",
   "period_ns": 0.639936,
   "target_ns": 0.639936
  },
  {
   "port": "clk_rx4",
   "period_ns": 0.639936,
   "target_ns": 0.639936
  },
  {
   "port": "clk_rx5",
   "period_ns": 0.639936,
   "target_ns": 0.639936
  },
  {
   "port": "clk_rx6",
   "period_ns": 0.639936,
   "target_ns": 0.639936
  },
  {
   "port": "clk_rx7",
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
   "port": "rst_rx0_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_rx1_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_rx2_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_rx3_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_rx4_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_rx5_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_rx6_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_rx7_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cta_tb",
  "files": [
   "model/cta_ref_pkg.sv",
   "tb/cta_partner_pkg.sv",
   "tb/cta_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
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
 "macros": [
  "fakeram7_256x256",
  "fakeram_256x64",
  "cta_port"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/cta_top/config.mk",
  "sdc": [
   "constraints/cta_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_sustained_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}