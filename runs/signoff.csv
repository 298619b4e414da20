name,figure,value
elgon_gfpm,bench_throughput_gbps,288
elgon_gfpm,cell_area_um2,23309.4
elgon_gfpm,core_area_um2,50710
elgon_gfpm,die_area_um2,53251.6
elgon_gfpm,excepted_endpoints,284
elgon_gfpm,exceptions,13
elgon_gfpm,hold_slack_ns,-0.064741
elgon_gfpm,max_delays_ns,0.8
elgon_gfpm,period_ns,0.8889
elgon_gfpm,power_mw,192.618
elgon_gfpm,setup_slack_ns,-0.04383
elgon_gfpm,synth_cells,134036
elgon_gfpm,timed_endpoints,120768
elgon_gfpm,wire_length_um,1.22372e+06
