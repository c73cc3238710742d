name,figure,value
cherimoya_tvc,bench_latency_cycles,12
cherimoya_tvc,bench_out_pixels_per_cycle,2
cherimoya_tvc,cell_area_um2,15082.2
cherimoya_tvc,core_area_um2,46605.5
cherimoya_tvc,die_area_um2,48523.5
cherimoya_tvc,excepted_endpoints,342
cherimoya_tvc,exceptions,11
cherimoya_tvc,hold_slack_ns,0.001706
cherimoya_tvc,max_delays_ns,0.889
cherimoya_tvc,period_ns,0.889
cherimoya_tvc,power_mw,91.1208
cherimoya_tvc,setup_slack_ns,0.012336
cherimoya_tvc,synth_cells,122100
cherimoya_tvc,timed_endpoints,81363
cherimoya_tvc,wire_length_um,605864
