name,figure,value
perlite,bench_cycles_per_key,2
perlite,cell_area_um2,9145.06
perlite,core_area_um2,64719.5
perlite,die_area_um2,65832.7
perlite,excepted_endpoints,0
perlite,exceptions,2
perlite,hold_slack_ns,0.005849
perlite,period_ns,1.04
perlite,power_mw,91.0923
perlite,setup_slack_ns,0.018061
perlite,synth_cells,57817
perlite,timed_endpoints,39474
perlite,wire_length_um,592249
