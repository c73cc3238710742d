name,figure,value
cherimoya_tvc,bench_latency_cycles,12
cherimoya_tvc,bench_out_pixels_per_cycle,2
cherimoya_tvc,cell_area_um2,15337.5
cherimoya_tvc,core_area_um2,46501.1
cherimoya_tvc,die_area_um2,48409.3
cherimoya_tvc,excepted_endpoints,342
cherimoya_tvc,exceptions,11
cherimoya_tvc,hold_slack_ns,0.007398
cherimoya_tvc,max_delays_ns,0.889
cherimoya_tvc,period_ns,0.889
cherimoya_tvc,power_mw,57.8503
cherimoya_tvc,setup_slack_ns,0.016952
cherimoya_tvc,synth_cells,122487
cherimoya_tvc,timed_endpoints,82115
cherimoya_tvc,wire_length_um,570795
