name,figure,value
elgon_gfpm,bench_throughput_gbps,288
elgon_gfpm,cell_area_um2,22516.5
elgon_gfpm,core_area_um2,50710
elgon_gfpm,die_area_um2,53251.6
elgon_gfpm,excepted_endpoints,284
elgon_gfpm,exceptions,13
elgon_gfpm,hold_slack_ns,-0.124141
elgon_gfpm,max_delays_ns,0.8
elgon_gfpm,period_ns,0.8889
elgon_gfpm,power_mw,191.032
elgon_gfpm,setup_slack_ns,-0.030532
elgon_gfpm,synth_cells,134036
elgon_gfpm,timed_endpoints,120768
elgon_gfpm,wire_length_um,1.20409e+06
