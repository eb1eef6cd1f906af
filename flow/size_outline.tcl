# Sizes the outline from the synthesized netlist until the outline is frozen
# in the block's config.mk (DIE_AREA and CORE_AREA set there).
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
    puts "outline: frozen at $::env(DIE_AREA)"
    return
}

set block [ord::get_db_block]
set db [ord::get_db]

# netlist area, with the growth of the scan swap counted exactly
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set scan_map {}
foreach pair $::env(QRE_SCAN_MAP) {
    lassign [split $pair :] plain scan
    dict set scan_map $plain $scan
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(\w+?)_ASAP7_75t_(\w+)$} [$master getName] -> base vt] && [dict exists $scan_map $base]} {
        set scan [$db findMaster [dict get $scan_map $base]_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + [$scan getWidth] * [$scan getHeight] / 1e6 - $area}]
    }
}

# Taps, the clock tree and timing repair add QRE_GROWTH on top of the scan
# netlist. The core then holds everything at the final utilization.
set final [expr {($cell_area + $scan_growth) * $::env(QRE_GROWTH) + $macro_area}]
set core_area [expr {$final / ($::env(QRE_FINAL_UTILIZATION) / 100.0)}]
set aspect $::env(QRE_ASPECT)
set margin 1.08
set core_height [expr {ceil(sqrt($core_area / $aspect) / 2.16) * 2.16}]
set core_width [expr {ceil($aspect * $core_height / 0.216) * 0.216}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "outline: cells %.0f um2, scan swap %.0f um2, macros %.0f um2, growth %.2f, final utilization %s%%" \
    $cell_area $scan_growth $macro_area $::env(QRE_GROWTH) $::env(QRE_FINAL_UTILIZATION)]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
