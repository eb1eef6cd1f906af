# repair against global-route parasitics
# Every repair reroutes the nets that it changed, so the clock leaves are
# mended first: their late, slow edges make most of the hold misses.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
proc slack_line {label} {
    puts "grt repair $label: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, tns [format %.1f [total_negative_slack -max]] ps"
}
slack_line before

global_route -start_incremental
# clock leaves over the slew limit
# A leaf whose sinks see more than the limit at the slow corner gets the
# next larger buffer, up to four steps.
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set limit_ps $::env(QRE_CLOCK_SLEW_PS)
set worst_by_driver {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit_ps} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set name [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $worst_by_driver $name] || [dict get $worst_by_driver $name] < $slew} {
        dict set worst_by_driver $name $slew
    }
}
dict for {name slew} $worst_by_driver {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.)$} $master all size vt]} continue
    set step [lsearch $sizes $size]
    set target [lindex $sizes [expr {min($step + 4, [llength $sizes] - 1)}]]
    set new_master [[ord::get_db] findMaster ${target}_ASAP7_75t_$vt]
    if {$new_master eq "NULL"} continue
    $inst swapMaster $new_master
    puts "grt repair: clock pins behind $name at [format %.1f $slew] ps, $master -> [$new_master getName]"
}

# a buffer at each scan port
# The chains are stitched after the port buffers are placed, so the chain
# ends meet their ports directly. Each gets a buffer beside its pin.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set direct 1
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} { set direct 0 }
    }
    if {!$direct} continue
    set buffer [odb::dbInst_create $block $buffer_master scan_port_buf_$index]
    set inner [odb::dbNet_create $block scan_port_net_$index]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] { $iterm connect $inner }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "grt repair: [$bterm getName] buffered by scan_port_buf_$index"
    incr index
}

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_ports.rpt
estimate_parasitics -global_routing
slack_line "after clock leaves and port buffers"

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
slack_line "after repair_design"

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_buffer_percent 20 -repair_tns 100
repair_timing -hold -hold_margin $::env(QRE_GRT_HOLD_MARGIN) -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
global_connect
estimate_parasitics -global_routing
slack_line after
report_tns
report_clock_skew
write_guides $::env(RESULTS_DIR)/route.guide
