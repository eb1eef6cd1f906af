run,block,variant,rtl,settings,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells,record
slice-r01,qre_slice,main,RECALL_DEPTH 16 (16:57),ABC_AREA 0,detailed placement,+41.4,0,+8.7,not routed,not routed,8438,50.2,40443,slice_r01_first_placement.rst
slice-r02,qre_slice,main,RECALL_DEPTH 16 (17:20),ABC_AREA 0,detailed placement,-99.7,-398.4,+6.9,not routed,not routed,8437,49.6,40612,slice_r02_rtl_path.rst
slice-r03,qre_slice,abcarea,RECALL_DEPTH 8 (17:43),ABC_AREA 1,detailed placement,+96.1,0,+5.0,not routed,not routed,7987,49.6,38573,slice_r03_abc_script.rst
slice-r04,qre_slice,main,RECALL_DEPTH 8 (17:43),ABC_AREA 0,detailed placement,+93.0,0,-2.4,not routed,not routed,7616,49.6,33895,slice_r03_abc_script.rst
top-r01,qre_top,main,slice views of slice-r02,ABC_AREA 0,global placement (stopped in repair),-217.3,-362419,not read,not routed,not routed,,,,top_r01_flow_sdc.rst
