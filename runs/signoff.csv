name,figure,value
cta_port,bench_cycles,3000
cta_port,bench_sustained_gbps,199.952
cta_port,cell_area_um2,7950.75
cta_port,core_area_um2,10074.4
cta_port,die_area_um2,10553.6
cta_port,excepted_endpoints,308
cta_port,exceptions,13
cta_port,hold_slack_ns,0.0091
cta_port,max_delays_ns,0.96
cta_port,period_ns,0.64
cta_port,power_mw,19.7133
cta_port,setup_slack_ns,0.020208
cta_port,synth_cells,32779
cta_port,timed_endpoints,39304
cta_port,wire_length_um,239774
cta_top,bench_cycles,3000
cta_top,bench_sustained_gbps,199.952
cta_top,cell_area_um2,22128.3
cta_top,core_area_um2,242337
cta_top,die_area_um2,244557
cta_top,excepted_endpoints,4798
cta_top,exceptions,16
cta_top,hold_slack_ns,0.008085
cta_top,max_delays_ns,0.64
cta_top,multicycles,1
cta_top,period_ns,0.64
cta_top,power_mw,423.161
cta_top,setup_slack_ns,0.009569
cta_top,synth_cells,61719
cta_top,timed_endpoints,88033
cta_top,wire_length_um,2.88921e+06
