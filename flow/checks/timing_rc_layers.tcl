# Global-route parasitics of one database, written once with the platform's
# table and once per routing layer with unit R and C on that layer alone, so
# that each net's length per layer can be read back. The placement estimate
# on the signal wire values is written as well.
foreach lib $::env(QRE_TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(QRE_TIMING_DB)
set out $::env(QRE_RC_DIR)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing -spef_file $out/grt_platform.spef
estimate_parasitics -placement -spef_file $out/placement_platform.spef

# per layer, unit values there and next to nothing elsewhere
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
    set_layer_rc -via $via -resistance 0
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    foreach other $layers {
        set unit [expr {$other eq $layer ? 1.0 : 1e-9}]
        set_layer_rc -layer $other -resistance $unit -capacitance $unit
    }
    estimate_parasitics -global_routing -spef_file $out/grt_$layer.spef
}
foreach name [concat platform $layers] {
    if {$name in {M8 M9}} continue
    set file [expr {$name eq "platform" ? "$out/grt_platform.spef" : "$out/grt_$name.spef"}]
    if {![file exists $file] || [file size $file] == 0} {
        puts "FAIL timing_rc_layers: $file not written"
        exit 1
    }
}
puts "timing_rc_layers: done"
