source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] abstract_lef.tcl]
# Writes the block's timing view for one corner, and its LEF abstract.
# One corner per session: with several loaded, every view gets the slow
# corner's clock-to-output and hides hold at the top.
set corner $::env(QRE_VIEW_CORNER)
set views $::env(QRE_VIEW_DIR)
file mkdir $views

foreach lef $::env(QRE_VIEW_LEFS) {
    read_lef $lef
}
foreach lib $::env(QRE_VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(QRE_VIEW_DB)

# The constraints are read without set_driving_cell, which write_timing_model
# would otherwise count into every arc. The scan pins are left free, so the
# view holds the shift paths too.
set source [open $::env(QRE_VIEW_SDC)]
set text [read $source]
close $source
set stripped [file join $views $::env(QRE_VIEW_NAME)_$corner.sdc]
set sdc [open $stripped w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $sdc $line
    }
}
close $sdc
read_sdc $stripped
unset_case_analysis [get_ports {scan_en test_mode}]

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(QRE_VIEW_NAME)_$corner -cell_name $::env(QRE_VIEW_NAME) \
    [file join $views $::env(QRE_VIEW_NAME)_$corner.lib]
if {$corner eq "slow"} {
    write_block_abstract [file join $views $::env(QRE_VIEW_NAME).lef]
}
