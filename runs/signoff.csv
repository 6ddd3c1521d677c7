name,figure,value
dbe_slice,bench_cycles_per_spectrum,1024
dbe_slice,cell_area_um2,5191.57
dbe_slice,core_area_um2,14501
dbe_slice,die_area_um2,15560.1
dbe_slice,excepted_endpoints,0
dbe_slice,exceptions,2
dbe_slice,hold_slack_ns,0.006217
dbe_slice,period_ns,0.8888
dbe_slice,power_mw,47.1959
dbe_slice,setup_slack_ns,0.023814
dbe_slice,synth_cells,27942
dbe_slice,timed_endpoints,69603
dbe_slice,wire_length_um,138996
