name,figure,value
lagan_mod,bench_cycles,3.0217e+06
lagan_mod,bench_iteration_cycles,52451
lagan_mod,bench_symbol_cycles,868006
lagan_mod,bench_transform_cycles,24675
lagan_mod,cell_area_um2,864228
lagan_mod,core_area_um2,4.14605e+06
lagan_mod,die_area_um2,4.1859e+06
lagan_mod,excepted_endpoints,4834
lagan_mod,exceptions,8
lagan_mod,hold_slack_ns,0.082101
lagan_mod,max_delays_ns,61.764
lagan_mod,period_ns,11.764
lagan_mod,power_mw,22.8397
lagan_mod,setup_slack_ns,1.24173
lagan_mod,synth_cells,49988
lagan_mod,timed_endpoints,29632
lagan_mod,wire_length_um,2.80231e+06
lagan_mod_eco,bench_cycles,3.0217e+06
lagan_mod_eco,bench_iteration_cycles,52451
lagan_mod_eco,bench_symbol_cycles,868006
lagan_mod_eco,bench_transform_cycles,24675
lagan_mod_eco,cell_area_um2,868954
lagan_mod_eco,core_area_um2,4.14605e+06
lagan_mod_eco,die_area_um2,4.1859e+06
lagan_mod_eco,eco_instances,315
lagan_mod_eco,excepted_endpoints,4856
lagan_mod_eco,exceptions,8
lagan_mod_eco,hold_slack_ns,0.082151
lagan_mod_eco,max_delays_ns,61.764
lagan_mod_eco,period_ns,11.764
lagan_mod_eco,power_mw,22.901
lagan_mod_eco,setup_slack_ns,1.248
lagan_mod_eco,synth_cells,50340
lagan_mod_eco,timed_endpoints,29734
lagan_mod_eco,wire_length_um,2.84307e+06
