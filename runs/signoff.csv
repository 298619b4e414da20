name,figure,value
elgon_gfpm,bench_throughput_gbps,288
elgon_gfpm,cell_area_um2,23441.2
elgon_gfpm,core_area_um2,51585
elgon_gfpm,die_area_um2,54145.7
elgon_gfpm,excepted_endpoints,284
elgon_gfpm,exceptions,13
elgon_gfpm,hold_slack_ns,0.004266
elgon_gfpm,max_delays_ns,0.8
elgon_gfpm,period_ns,0.8889
elgon_gfpm,power_mw,200.388
elgon_gfpm,setup_slack_ns,0.003337
elgon_gfpm,synth_cells,139529
elgon_gfpm,timed_endpoints,124892
elgon_gfpm,wire_length_um,1.25369e+06
