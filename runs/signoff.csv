name,figure,value
nefta_pcu,bench_cycles,28119
nefta_pcu,bench_latency_cycles,10
nefta_pcu,bench_pixels_per_cycle,2
nefta_pcu,cell_area_um2,932438
nefta_pcu,core_area_um2,2.39677e+06
nefta_pcu,die_area_um2,2.46573e+06
nefta_pcu,excepted_endpoints,364
nefta_pcu,exceptions,17
nefta_pcu,hold_slack_ns,0.036288
nefta_pcu,max_delays_ns,7.27
nefta_pcu,period_ns,7.27
nefta_pcu,power_mw,31.2799
nefta_pcu,setup_slack_ns,-0.73902
nefta_pcu,synth_cells,112237
nefta_pcu,timed_endpoints,22189
nefta_pcu,wire_length_um,3.28691e+06
