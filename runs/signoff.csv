name,figure,value
elgon_gfpm,bench_throughput_gbps,288
elgon_gfpm,cell_area_um2,22213.2
elgon_gfpm,core_area_um2,51585
elgon_gfpm,die_area_um2,54145.7
elgon_gfpm,excepted_endpoints,284
elgon_gfpm,exceptions,13
elgon_gfpm,hold_slack_ns,0.000106
elgon_gfpm,max_delays_ns,0.8
elgon_gfpm,period_ns,0.8889
elgon_gfpm,power_mw,193.221
elgon_gfpm,setup_slack_ns,0.014594
elgon_gfpm,synth_cells,137591
elgon_gfpm,timed_endpoints,123002
elgon_gfpm,wire_length_um,1.21254e+06
