# Drivers whose nets carry loads but no parasitics, from the annotation report
# of the session. A driver without a load (an unused macro output or input
# port, a clock tree's dummy load) has no parasitics in any file.
proc unannotated_drivers {} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} { error "no parasitic annotation summary" }
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} { error "no partial annotation summary" }
    set found {}
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {![llength $net] || $net eq "NULL"} continue
        set pins 0
        set connected [$net connected_pin_iterator]
        while {[$connected has_next]} {
            $connected next
            incr pins
        }
        if {$pins <= 1} continue
        lappend found $name
    }
    return [list $found $partial]
}
