# global route and repair against its parasitics
# In place of the stock step, whose reroute after power recovery stops on the
# slice's few overflowing gcells without the option to let them stand.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
    -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

proc slack_line {label} {
    puts "grt repair $label: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, tns [format %.1f [total_negative_slack -max]] ps"
}
proc reroute {label} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$label.rpt
    estimate_parasitics -global_routing
    slack_line "after $label"
}
slack_line before

# slew, capacitance and setup on global-route parasitics
repair_design -slew_margin 10 -cap_margin 10
reroute repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_buffer_percent 20 -repair_tns 100
reroute repair_setup

# hold on placement parasitics
# On global-route parasitics every hold buffer reroutes its nets at once, and
# the top's 4,270 endpoints had not passed the first iteration after four
# minutes. Placement parasitics count wires short, so the margin is raised to
# cover the difference; what is left goes to the ECO on extracted parasitics.
# The incremental router then crashed in legalisation (GlobalRouter::
# addDirtyNet), so the design is saved here and routed afresh in a session of
# its own (flow/global_route_final.tcl).
#
# The kit's delay cells (HB1xp67 to HB4xp67) are freed for this repair alone:
# the platform bars every *xp* cell, and with BUFx2 alone the repair added
# 13,159 buffers to the slice (utilization 59.59%) and stopped at its cap of
# 17,077 on the top with -51 ps left (RSZ-0064, pass b03). On the slice's
# b03 tree the same repair then added 5,070 cells instead of 13,194, for
# 6.5% more area instead of 12.1%. The setup margin of this stage is kept,
# since with delay cells the repair otherwise took setup from +62.7 ps to
# +0.1 ps there. The cells are barred again at once, so no other step places
# one (the physical check allows them on hold paths only).
estimate_parasitics -placement
set delay_cells [get_lib_cells $::env(QRE_DELAY_CELLS)]
if {[llength $delay_cells] == 0} { error "global route: no delay cells match $::env(QRE_DELAY_CELLS)" }
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(QRE_GRT_HOLD_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -max_buffer_percent 40
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_repaired.sdc
