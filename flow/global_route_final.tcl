# global route of the repaired design, from scratch
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_repaired.odb 5_1_grt_repaired.sdc

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt \
    -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "grt final: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, tns [format %.1f [total_negative_slack -max]] ps"
report_tns
report_clock_skew
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
