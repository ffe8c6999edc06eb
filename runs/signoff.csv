name,figure,value
lagan_mod,bench_cycles,3.0217e+06
lagan_mod,bench_iteration_cycles,52451
lagan_mod,bench_symbol_cycles,868006
lagan_mod,bench_transform_cycles,24675
lagan_mod,cell_area_um2,866389
lagan_mod,core_area_um2,4.14605e+06
lagan_mod,die_area_um2,4.1859e+06
lagan_mod,excepted_endpoints,4962
lagan_mod,exceptions,8
lagan_mod,hold_slack_ns,0.071387
lagan_mod,max_delays_ns,61.764
lagan_mod,period_ns,11.764
lagan_mod,power_mw,22.5756
lagan_mod,setup_slack_ns,1.45678
lagan_mod,synth_cells,48811
lagan_mod,timed_endpoints,30016
lagan_mod,wire_length_um,2.8082e+06
