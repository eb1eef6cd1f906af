# Netlist and global-route parasitics of an unrouted database, in place of
# its 6_final.v and 6_final.spef, for a dry run of the flat timing check.
foreach lib $::env(QRE_TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(QRE_TIMING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(QRE_TIMING_NETLIST)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing -spef_file $::env(QRE_TIMING_SPEF)
if {![file exists $::env(QRE_TIMING_SPEF)] || [file size $::env(QRE_TIMING_SPEF)] == 0} {
    puts "FAIL timing_export: no parasitics written to $::env(QRE_TIMING_SPEF)"
    exit 1
}
puts "timing_export: $::env(QRE_TIMING_NETLIST) $::env(QRE_TIMING_SPEF)"
