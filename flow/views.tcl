source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] abstract_lef.tcl]
# Timing view of the routed slice for one corner, with its parasitics. The
# slow session also writes the LEF abstract. One corner a
# session: with several loaded, every view gets the slow clock-to-output.
set corner $::env(QRE_VIEW_CORNER)
set views $::env(QRE_VIEW_DIR)
set name $::env(QRE_VIEW_NAME)
file mkdir $views

foreach lef $::env(QRE_VIEW_LEFS) {
    read_lef $lef
}
foreach lib $::env(QRE_VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(QRE_VIEW_DB)

# constraints without set_driving_cell
# write_timing_model would count the clock port's driver into every arc.
set source [open $::env(QRE_VIEW_SDC)]
set text [read $source]
close $source
set stripped [file join $views ${name}_$corner.sdc]
set sdc [open $stripped w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $sdc $line
    }
}
close $sdc

# extracted parasitics, or placement estimates for an early view of a
# database that is not yet routed
if {[info exists ::env(QRE_VIEW_ESTIMATE)] && $::env(QRE_VIEW_ESTIMATE)} {
    source $::env(PLATFORM_DIR)/setRC.tcl
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(QRE_VIEW_RCX)
    write_spef [file join $views ${name}_$corner.spef]
    read_spef [file join $views ${name}_$corner.spef]
}

# The scan pins stay free, so the view holds the shift paths too.
set ::clock_tree_built 1
read_sdc $stripped
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
if {[info exists ::env(QRE_VIEW_ESTIMATE)] && $::env(QRE_VIEW_ESTIMATE)} {
    estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min
report_clock_latency -include_internal_latency

write_timing_model -library_name ${name}_$corner -cell_name $name [file join $views ${name}_$corner.lib]
if {$corner eq "slow"} {
    write_block_abstract [file join $views $name.lef]
}
