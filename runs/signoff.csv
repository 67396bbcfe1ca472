name,figure,value
nefta_pcu,bench_cycles,28119
nefta_pcu,bench_latency_cycles,10
nefta_pcu,bench_pixels_per_cycle,2
nefta_pcu,cell_area_um2,940692
nefta_pcu,core_area_um2,2.50134e+06
nefta_pcu,die_area_um2,2.56629e+06
nefta_pcu,excepted_endpoints,366
nefta_pcu,exceptions,17
nefta_pcu,hold_slack_ns,0.047759
nefta_pcu,max_delays_ns,7.27
nefta_pcu,period_ns,7.27
nefta_pcu,power_mw,33.7399
nefta_pcu,setup_slack_ns,0.006742
nefta_pcu,synth_cells,113786
nefta_pcu,timed_endpoints,23740
nefta_pcu,wire_length_um,3.47175e+06
