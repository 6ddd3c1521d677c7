name,figure,value
dbe_slice,bench_cycles_per_spectrum,1024
dbe_slice,cell_area_um2,5202.38
dbe_slice,core_area_um2,14501
dbe_slice,die_area_um2,15560.1
dbe_slice,excepted_endpoints,0
dbe_slice,exceptions,2
dbe_slice,hold_slack_ns,0.012045
dbe_slice,period_ns,0.8888
dbe_slice,power_mw,47.8579
dbe_slice,setup_slack_ns,0.021984
dbe_slice,synth_cells,27798
dbe_slice,timed_endpoints,69612
dbe_slice,wire_length_um,140177
dbe_top,bench_cycles_per_spectrum,1024
dbe_top,cell_area_um2,5125.54
dbe_top,core_area_um2,113872
dbe_top,die_area_um2,116848
dbe_top,excepted_endpoints,4070
dbe_top,exceptions,19
dbe_top,hold_slack_ns,0.012026
dbe_top,max_delays_ns,35.8888
dbe_top,period_ns,0.8888
dbe_top,power_mw,271.863
dbe_top,setup_slack_ns,0
dbe_top,synth_cells,27822
dbe_top,timed_endpoints,53529
dbe_top,wire_length_um,546246
