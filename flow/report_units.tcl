# cells, flops and area by unit, the first level of the hierarchy
read_db $::env(QRE_REPORT_DB)
set block [ord::get_db_block]
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set name [$inst getName]
    set unit [expr {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> top] ? $top : "(slice)"}]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set flop [regexp {^(DFF|SDF)} [$master getName]]
    dict update units $unit entry {
        dict incr entry cells
        dict incr entry flops $flop
        if {![dict exists $entry area]} { dict set entry area 0.0 }
        dict set entry area [expr {[dict get $entry area] + $area}]
    }
}
set total 0
puts [format "%-16s %8s %8s %10s" unit cells flops area_um2]
foreach unit [lsort [dict keys $units]] {
    set entry [dict get $units $unit]
    puts [format "%-16s %8d %8d %10.1f" $unit [dict get $entry cells] [dict get $entry flops] [dict get $entry area]]
    incr total [dict get $entry cells]
}
puts [format "%-16s %8d" total $total]
