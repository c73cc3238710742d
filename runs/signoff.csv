name,figure,value
cherimoya_tvc,bench_latency_cycles,12
cherimoya_tvc,bench_out_pixels_per_cycle,2
cherimoya_tvc,cell_area_um2,15471.1
cherimoya_tvc,core_area_um2,46501.1
cherimoya_tvc,die_area_um2,48409.3
cherimoya_tvc,excepted_endpoints,530
cherimoya_tvc,exceptions,10
cherimoya_tvc,hold_slack_ns,0.007125
cherimoya_tvc,max_delays_ns,0.889
cherimoya_tvc,period_ns,0.889
cherimoya_tvc,power_mw,59.1074
cherimoya_tvc,setup_slack_ns,-4.45819
cherimoya_tvc,synth_cells,122881
cherimoya_tvc,timed_endpoints,103132
cherimoya_tvc,wire_length_um,581865
