name,figure,value
lagan_mod,bench_cycles,3.0217e+06
lagan_mod,bench_iteration_cycles,52451
lagan_mod,bench_symbol_cycles,868006
lagan_mod,bench_transform_cycles,24675
lagan_mod,cell_area_um2,869969
lagan_mod,core_area_um2,4.14605e+06
lagan_mod,die_area_um2,4.1859e+06
lagan_mod,excepted_endpoints,4834
lagan_mod,exceptions,8
lagan_mod,hold_slack_ns,0.101424
lagan_mod,max_delays_ns,61.764
lagan_mod,period_ns,11.764
lagan_mod,power_mw,23.0157
lagan_mod,setup_slack_ns,1.3888
lagan_mod,synth_cells,49988
lagan_mod,timed_endpoints,29684
lagan_mod,wire_length_um,2.80938e+06
lagan_mod_eco,bench_cycles,3.0217e+06
lagan_mod_eco,bench_iteration_cycles,52451
lagan_mod_eco,bench_symbol_cycles,868006
lagan_mod_eco,bench_transform_cycles,24675
lagan_mod_eco,cell_area_um2,874644
lagan_mod_eco,core_area_um2,4.14605e+06
lagan_mod_eco,die_area_um2,4.1859e+06
lagan_mod_eco,eco_instances,308
lagan_mod_eco,excepted_endpoints,4848
lagan_mod_eco,exceptions,8
lagan_mod_eco,hold_slack_ns,0.101527
lagan_mod_eco,max_delays_ns,61.764
lagan_mod_eco,period_ns,11.764
lagan_mod_eco,power_mw,23.0776
lagan_mod_eco,setup_slack_ns,1.38878
lagan_mod_eco,synth_cells,50340
lagan_mod_eco,timed_endpoints,29786
lagan_mod_eco,wire_length_um,2.85011e+06
lagan_mod_metal,bench_cycles,3.0217e+06
lagan_mod_metal,bench_iteration_cycles,52451
lagan_mod_metal,bench_symbol_cycles,868006
lagan_mod_metal,bench_transform_cycles,24675
lagan_mod_metal,cell_area_um2,869969
lagan_mod_metal,core_area_um2,4.14605e+06
lagan_mod_metal,die_area_um2,4.1859e+06
lagan_mod_metal,excepted_endpoints,4842
lagan_mod_metal,exceptions,8
lagan_mod_metal,hold_slack_ns,0.101509
lagan_mod_metal,max_delays_ns,61.764
lagan_mod_metal,metal_cells_changed,0
lagan_mod_metal,period_ns,11.764
lagan_mod_metal,power_mw,23.0174
lagan_mod_metal,setup_slack_ns,1.3888
lagan_mod_metal,synth_cells,50414
lagan_mod_metal,timed_endpoints,29694
lagan_mod_metal,wire_length_um,2.81576e+06
