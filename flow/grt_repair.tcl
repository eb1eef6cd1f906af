# repair against global-route parasitics
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
proc slack_line {label} {
    puts "grt repair $label: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, tns [format %.1f [total_negative_slack -max]] ps"
}
slack_line before

# The repairs run outside incremental mode, as the stock step does, and their
# changed nets are rerouted after legalisation.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
slack_line "after repair_design"

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_buffer_percent 20 -repair_tns 100
repair_timing -hold -hold_margin $::env(QRE_GRT_HOLD_MARGIN) -max_buffer_percent 40
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
global_connect
estimate_parasitics -global_routing
slack_line after
report_tns
report_clock_skew
write_guides $::env(RESULTS_DIR)/route.guide
