name,figure,value
lagan_mod,bench_cycles,3.0217e+06
lagan_mod,bench_iteration_cycles,52451
lagan_mod,bench_symbol_cycles,868006
lagan_mod,bench_transform_cycles,24675
lagan_mod,cell_area_um2,867359
lagan_mod,core_area_um2,4.14605e+06
lagan_mod,die_area_um2,4.1859e+06
lagan_mod,excepted_endpoints,4836
lagan_mod,exceptions,8
lagan_mod,hold_slack_ns,0.101683
lagan_mod,max_delays_ns,61.764
lagan_mod,period_ns,11.764
lagan_mod,power_mw,15.6118
lagan_mod,setup_slack_ns,1.35849
lagan_mod,synth_cells,42606
lagan_mod,timed_endpoints,31500
lagan_mod,wire_length_um,2.73783e+06
lagan_mod_98m,bench_cycles,3.02232e+06
lagan_mod_98m,bench_iteration_cycles,52451
lagan_mod_98m,bench_symbol_cycles,868006
lagan_mod_98m,bench_transform_cycles,24675
lagan_mod_98m,cell_area_um2,865364
lagan_mod_98m,core_area_um2,4.14605e+06
lagan_mod_98m,die_area_um2,4.1859e+06
lagan_mod_98m,excepted_endpoints,4836
lagan_mod_98m,exceptions,8
lagan_mod_98m,hold_slack_ns,0.101823
lagan_mod_98m,max_delays_ns,60.172
lagan_mod_98m,period_ns,10.172
lagan_mod_98m,power_mw,17.4626
lagan_mod_98m,setup_slack_ns,0.133508
lagan_mod_98m,synth_cells,42864
lagan_mod_98m,timed_endpoints,31500
lagan_mod_98m,wire_length_um,2.59789e+06
lagan_mod_eco,bench_cycles,3.0217e+06
lagan_mod_eco,bench_iteration_cycles,52451
lagan_mod_eco,bench_symbol_cycles,868006
lagan_mod_eco,bench_transform_cycles,24675
lagan_mod_eco,cell_area_um2,871257
lagan_mod_eco,core_area_um2,4.14605e+06
lagan_mod_eco,die_area_um2,4.1859e+06
lagan_mod_eco,eco_instances,214
lagan_mod_eco,excepted_endpoints,4850
lagan_mod_eco,exceptions,8
lagan_mod_eco,hold_slack_ns,0.101111
lagan_mod_eco,max_delays_ns,61.764
lagan_mod_eco,period_ns,11.764
lagan_mod_eco,power_mw,15.6216
lagan_mod_eco,setup_slack_ns,1.35849
lagan_mod_eco,synth_cells,42829
lagan_mod_eco,timed_endpoints,31602
lagan_mod_eco,wire_length_um,2.76678e+06
lagan_mod_metal,bench_cycles,3.0217e+06
lagan_mod_metal,bench_iteration_cycles,52451
lagan_mod_metal,bench_symbol_cycles,868006
lagan_mod_metal,bench_transform_cycles,24675
lagan_mod_metal,cell_area_um2,867359
lagan_mod_metal,core_area_um2,4.14605e+06
lagan_mod_metal,die_area_um2,4.1859e+06
lagan_mod_metal,excepted_endpoints,4844
lagan_mod_metal,exceptions,8
lagan_mod_metal,hold_slack_ns,0.101683
lagan_mod_metal,max_delays_ns,61.764
lagan_mod_metal,metal_cells_changed,0
lagan_mod_metal,period_ns,11.764
lagan_mod_metal,power_mw,15.6127
lagan_mod_metal,setup_slack_ns,1.35849
lagan_mod_metal,synth_cells,44604
lagan_mod_metal,timed_endpoints,31510
lagan_mod_metal,wire_length_um,2.74179e+06
