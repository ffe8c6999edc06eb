name,figure,value
lagan_mod,bench_cycles,3.0217e+06
lagan_mod,bench_iteration_cycles,52451
lagan_mod,bench_symbol_cycles,868006
lagan_mod,bench_transform_cycles,24675
lagan_mod,cell_area_um2,864260
lagan_mod,core_area_um2,4.14605e+06
lagan_mod,die_area_um2,4.1859e+06
lagan_mod,excepted_endpoints,4836
lagan_mod,exceptions,8
lagan_mod,hold_slack_ns,0.101915
lagan_mod,max_delays_ns,61.764
lagan_mod,period_ns,11.764
lagan_mod,power_mw,15.3325
lagan_mod,setup_slack_ns,1.52845
lagan_mod,synth_cells,42568
lagan_mod,timed_endpoints,31502
lagan_mod,wire_length_um,2.72738e+06
lagan_mod_98m,bench_cycles,3.02232e+06
lagan_mod_98m,bench_iteration_cycles,52451
lagan_mod_98m,bench_symbol_cycles,868006
lagan_mod_98m,bench_transform_cycles,24675
lagan_mod_98m,cell_area_um2,859944
lagan_mod_98m,core_area_um2,4.14605e+06
lagan_mod_98m,die_area_um2,4.1859e+06
lagan_mod_98m,excepted_endpoints,4836
lagan_mod_98m,exceptions,8
lagan_mod_98m,hold_slack_ns,0.102985
lagan_mod_98m,max_delays_ns,60.172
lagan_mod_98m,period_ns,10.172
lagan_mod_98m,power_mw,17.6336
lagan_mod_98m,setup_slack_ns,0.133764
lagan_mod_98m,synth_cells,42473
lagan_mod_98m,timed_endpoints,31502
lagan_mod_98m,wire_length_um,2.69452e+06
lagan_mod_eco,bench_cycles,3.0217e+06
lagan_mod_eco,bench_iteration_cycles,52451
lagan_mod_eco,bench_symbol_cycles,868006
lagan_mod_eco,bench_transform_cycles,24675
lagan_mod_eco,cell_area_um2,868205
lagan_mod_eco,core_area_um2,4.14605e+06
lagan_mod_eco,die_area_um2,4.1859e+06
lagan_mod_eco,eco_instances,220
lagan_mod_eco,excepted_endpoints,4850
lagan_mod_eco,exceptions,8
lagan_mod_eco,hold_slack_ns,0.101214
lagan_mod_eco,max_delays_ns,61.764
lagan_mod_eco,period_ns,11.764
lagan_mod_eco,power_mw,15.3417
lagan_mod_eco,setup_slack_ns,1.52868
lagan_mod_eco,synth_cells,42803
lagan_mod_eco,timed_endpoints,31604
lagan_mod_eco,wire_length_um,2.76074e+06
lagan_mod_metal,bench_cycles,3.0217e+06
lagan_mod_metal,bench_iteration_cycles,52451
lagan_mod_metal,bench_symbol_cycles,868006
lagan_mod_metal,bench_transform_cycles,24675
lagan_mod_metal,cell_area_um2,864260
lagan_mod_metal,core_area_um2,4.14605e+06
lagan_mod_metal,die_area_um2,4.1859e+06
lagan_mod_metal,excepted_endpoints,4844
lagan_mod_metal,exceptions,8
lagan_mod_metal,hold_slack_ns,0.101915
lagan_mod_metal,max_delays_ns,61.764
lagan_mod_metal,metal_cells_changed,0
lagan_mod_metal,period_ns,11.764
lagan_mod_metal,power_mw,15.3344
lagan_mod_metal,setup_slack_ns,1.52845
lagan_mod_metal,synth_cells,42622
lagan_mod_metal,timed_endpoints,31512
lagan_mod_metal,wire_length_um,2.73132e+06
