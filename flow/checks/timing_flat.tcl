# Flat timing of the top with every slice copy expanded, at one corner and one
# mode. Run by make check-flat-timing under sta.
proc fail {message} {
    puts "FAIL flat $::corner $::mode: $message"
    exit 1
}

set corner $::env(QRE_FLAT_CORNER)
set mode $::env(QRE_FLAT_MODE)
foreach name {QRE_FLAT_TOP_V QRE_FLAT_SLICE_V QRE_FLAT_TOP_SPEF QRE_FLAT_SLICE_SPEF QRE_FLAT_SDC} {
    if {![file readable $::env($name)]} { fail "$name $::env($name) is missing" }
}

# design
foreach lib $::env(QRE_FLAT_LIBS) {
    if {![file readable $lib]} { fail "Liberty $lib is missing" }
    read_liberty $lib
}
read_verilog $::env(QRE_FLAT_TOP_V)
read_verilog $::env(QRE_FLAT_SLICE_V)
link_design qre_top

set slices {}
foreach cell [get_cells -hierarchical -filter "ref_name == qre_slice"] {
    lappend slices [get_full_name $cell]
}
set slices [lsort $slices]
if {[llength $slices] != 4} { fail "[llength $slices] qre_slice instances linked, 4 expected" }

# parasitics, the slice's once per copy
read_spef $::env(QRE_FLAT_TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(QRE_FLAT_SLICE_SPEF)
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(QRE_FLAT_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose test enable is held at 1,
# which leaves every gated flop untimed in shift. There the scan enable is
# held on the flops' own SE pins instead, and the clock gates see it free.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set enables {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
        lappend enables [get_pins [get_full_name $cell]/SE]
    }
    set_case_analysis 1 $enables
    puts "shift: scan enable held on [llength $enables] flop SE pins"
}

# The slice's filter ways have only a typical view. The top's constraints
# derate its own macros, so the slice's are derated here as its own
# constraints do.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# annotation
source [file join [file dirname [info script]] timing_lib.tcl]
lassign [unannotated_drivers] unannotated partial
puts "parasitics: [llength $unannotated] loaded drivers without parasitics, $partial partly annotated"
foreach name [lrange $unannotated 0 19] {
    puts "  unannotated $name"
}
set unannotated [llength $unannotated]

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts "\nworst setup endpoints"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
puts "\nworst hold endpoints"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
puts "\nworst setup path"
report_checks -path_delay max -format full_clock_expanded -digits 1
puts "\nworst hold path"
report_checks -path_delay min -format full_clock_expanded -digits 1

# clock arrival at every register clock pin
# Macro and clock gate pins are left out, so that only flops are counted. A
# pin without a clock or without a finite rising arrival is counted apart.
set arrivals {}
set missing {}
foreach pin [get_pins [all_registers -edge_triggered -clock_pins]] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match fakeram* $ref] || [string match ICG* $ref]} continue
    set instance [get_full_name $cell]
    set region top
    foreach slice $slices {
        if {[string match $slice/* $instance]} { set region $slice }
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        dict lappend missing [list none $region] [get_full_name $pin]
    }
    foreach clock $clocks {
        set key [list [get_full_name $clock] $region]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
            dict lappend missing $key [get_full_name $pin]
            continue
        }
        dict lappend arrivals $key [list $early $late]
        dict lappend arrivals [list [get_full_name $clock] flat] [list $early $late]
    }
}
if {![dict size $arrivals]} { fail "no register clock pin has a clock arrival" }

puts "\nclock arrival (ps), early is the least early arrival, late the latest, skew the spread of late arrivals"
puts [format "%-10s %-10s %7s %9s %9s %9s %9s %9s" clock region pins early_min late_min late_max skew no_arrival]
set order {}
foreach key [lsort [dict keys $arrivals]] {
    if {[lindex $key 1] ne "flat"} { lappend order $key }
}
foreach key [lsort [dict keys $arrivals]] {
    if {[lindex $key 1] eq "flat"} { lappend order $key }
}
foreach key $order {
    lassign $key clock region
    set early {}
    set late {}
    foreach pair [dict get $arrivals $key] {
        lappend early [lindex $pair 0]
        lappend late [lindex $pair 1]
    }
    set late_min [tcl::mathfunc::min {*}$late]
    set late_max [tcl::mathfunc::max {*}$late]
    set absent 0
    if {$region eq "flat"} {
        dict for {other names} $missing {
            if {[lindex $other 0] eq $clock} { incr absent [llength $names] }
        }
    } elseif {[dict exists $missing $key]} {
        set absent [llength [dict get $missing $key]]
    }
    puts [format "%-10s %-10s %7d %9.1f %9.1f %9.1f %9.1f %9d" $clock $region [llength $late] \
        [tcl::mathfunc::min {*}$early] $late_min $late_max [expr {$late_max - $late_min}] $absent]
}
dict for {key names} $missing {
    puts "  [lindex $key 0] [lindex $key 1]: no finite rising arrival at [llength $names] pins, first [lindex $names 0]"
}

# verdict
puts [format "\nflat %s %s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps, unannotated drivers %d, partly annotated %d" \
    $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns $unannotated $partial]
set missed {}
if {$unannotated > 0 || $partial > 0} { lappend missed "parasitics: $unannotated unannotated and $partial partly annotated drivers" }
if {$setup_wns < 0} { lappend missed [format "setup slack %.1f ps, tns %.1f ps" $setup_wns $setup_tns] }
if {$hold_wns < 0} { lappend missed [format "hold slack %.1f ps, tns %.1f ps" $hold_wns $hold_tns] }
set absent 0
dict for {key names} $missing {
    incr absent [llength $names]
}
if {$absent} { lappend missed "$absent flop clock pins without a clock or a rising clock arrival, so their paths are not timed" }
if {[llength $missed]} { fail [join $missed "; "] }
puts "PASS flat $corner $mode"
