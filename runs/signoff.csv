name,figure,value
perlite,bench_cycles_per_key,2
perlite,cell_area_um2,8461.95
perlite,core_area_um2,64719.5
perlite,die_area_um2,65832.7
perlite,excepted_endpoints,0
perlite,exceptions,2
perlite,hold_slack_ns,0.005084
perlite,period_ns,1.04
perlite,power_mw,90.922
perlite,setup_slack_ns,0.003558
perlite,synth_cells,57817
perlite,timed_endpoints,39474
perlite,wire_length_um,603933
perlite11,bench_cycles_per_key,2
perlite11,cell_area_um2,8492.81
perlite11,clear_added_area_um2,30.8563
perlite11,clear_changed_cells,338
perlite11,core_area_um2,64719.5
perlite11,die_area_um2,65832.7
perlite11,excepted_endpoints,0
perlite11,exceptions,2
perlite11,hold_slack_ns,0.000565
perlite11,period_ns,1.04
perlite11,power_mw,90.9297
perlite11,setup_slack_ns,0.005892
perlite11,synth_cells,56913
perlite11,timed_endpoints,39474
perlite11,wire_length_um,604996
perlite11_eco,bench_cycles_per_key,2
perlite11_eco,cell_area_um2,8492.81
perlite11_eco,core_area_um2,64719.5
perlite11_eco,die_area_um2,65832.7
perlite11_eco,eco_added_area_um2,0.00626
perlite11_eco,eco_changed_cells,48
perlite11_eco,excepted_endpoints,0
perlite11_eco,exceptions,2
perlite11_eco,hold_slack_ns,0.000565
perlite11_eco,period_ns,1
perlite11_eco,power_mw,93.0955
perlite11_eco,setup_slack_ns,0.010315
perlite11_eco,synth_cells,56913
perlite11_eco,timed_endpoints,39474
perlite11_eco,wire_length_um,604996
perlite4,bench_cycles_per_key,2
perlite4,cell_area_um2,11088.6
perlite4,core_area_um2,84219.1
perlite4,die_area_um2,85488.4
perlite4,excepted_endpoints,0
perlite4,exceptions,2
perlite4,hold_slack_ns,0.006843
perlite4,period_ns,1.04
perlite4,power_mw,119.894
perlite4,setup_slack_ns,0.041295
perlite4,synth_cells,75083
perlite4,timed_endpoints,48590
perlite4,wire_length_um,850190
perlite4_eco,bench_cycles_per_key,2
perlite4_eco,cell_area_um2,11088.6
perlite4_eco,core_area_um2,84219.1
perlite4_eco,die_area_um2,85488.4
perlite4_eco,eco_added_area_um2,0
perlite4_eco,eco_changed_cells,4
perlite4_eco,excepted_endpoints,0
perlite4_eco,exceptions,2
perlite4_eco,hold_slack_ns,0.006843
perlite4_eco,period_ns,1
perlite4_eco,power_mw,122.727
perlite4_eco,setup_slack_ns,0.012081
perlite4_eco,synth_cells,75083
perlite4_eco,timed_endpoints,48590
perlite4_eco,wire_length_um,850190
perlite_eco,bench_cycles_per_key,2
perlite_eco,cell_area_um2,8461.95
perlite_eco,core_area_um2,64719.5
perlite_eco,die_area_um2,65832.7
perlite_eco,eco_added_area_um2,0.00498
perlite_eco,eco_changed_cells,54
perlite_eco,excepted_endpoints,0
perlite_eco,exceptions,2
perlite_eco,hold_slack_ns,0.005084
perlite_eco,period_ns,1
perlite_eco,power_mw,93.0876
perlite_eco,setup_slack_ns,0.010056
perlite_eco,synth_cells,57817
perlite_eco,timed_endpoints,39474
perlite_eco,wire_length_um,603933
