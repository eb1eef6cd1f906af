name,figure,value
qre_slice,bench_requests_per_kcycle,1000
qre_slice,bench_sweep_cycles,392
qre_slice,bench_west_east_cycles,9
qre_slice,cell_area_um2,6106.56
qre_slice,core_area_um2,15116.5
qre_slice,die_area_um2,15667.1
qre_slice,excepted_endpoints,0
qre_slice,exceptions,4
qre_slice,hold_slack_ns,-0.169846
qre_slice,period_ns,1.176
qre_slice,power_mw,23.1428
qre_slice,setup_slack_ns,-0.127026
qre_slice,synth_cells,32285
qre_slice,timed_endpoints,20738
qre_slice,wire_length_um,328591
