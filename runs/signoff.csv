name,figure,value
qre_slice,bench_requests_per_kcycle,1000
qre_slice,bench_sweep_cycles,392
qre_slice,bench_west_east_cycles,9
qre_slice,cell_area_um2,4868.92
qre_slice,core_area_um2,15116.5
qre_slice,die_area_um2,15667.1
qre_slice,excepted_endpoints,0
qre_slice,exceptions,4
qre_slice,hold_slack_ns,0.008633
qre_slice,period_ns,1.176
qre_slice,power_mw,23.9952
qre_slice,setup_slack_ns,0.021006
qre_slice,synth_cells,32285
qre_slice,timed_endpoints,21432
qre_slice,wire_length_um,289106
qre_top,bench_requests_per_kcycle,1000
qre_top,bench_sweep_cycles,392
qre_top,bench_west_east_cycles,9
qre_top,cell_area_um2,6582.88
qre_top,core_area_um2,131865
qre_top,die_area_um2,133542
qre_top,excepted_endpoints,210
qre_top,exceptions,14
qre_top,hold_slack_ns,0.003583
qre_top,max_delays_ns,6.176
qre_top,period_ns,1.176
qre_top,power_mw,119.88
qre_top,setup_slack_ns,0.050256
qre_top,synth_cells,29990
qre_top,timed_endpoints,38266
qre_top,wire_length_um,807660
