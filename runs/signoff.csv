name,figure,value
cta_port,bench_cycles,3000
cta_port,bench_sustained_gbps,199.937
cta_port,cell_area_um2,7901.05
cta_port,core_area_um2,10074.4
cta_port,die_area_um2,10553.6
cta_port,excepted_endpoints,308
cta_port,exceptions,13
cta_port,hold_slack_ns,0.006735
cta_port,max_delays_ns,0.96
cta_port,period_ns,0.64
cta_port,power_mw,18.4089
cta_port,setup_slack_ns,0.005199
cta_port,synth_cells,32559
cta_port,timed_endpoints,39316
cta_port,wire_length_um,230443
cta_top,bench_cycles,3000
cta_top,bench_sustained_gbps,199.937
cta_top,cell_area_um2,21940.5
cta_top,core_area_um2,242337
cta_top,die_area_um2,244557
cta_top,excepted_endpoints,4796
cta_top,exceptions,16
cta_top,hold_slack_ns,0.006731
cta_top,max_delays_ns,0.64
cta_top,multicycles,1
cta_top,period_ns,0.64
cta_top,power_mw,410.566
cta_top,setup_slack_ns,0.007269
cta_top,synth_cells,61657
cta_top,timed_endpoints,88033
cta_top,wire_length_um,2.86113e+06
