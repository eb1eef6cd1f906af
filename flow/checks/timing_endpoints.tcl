# Setup slack and worst path of every endpoint of one database at one corner,
# on global-route estimates or on extracted parasitics.
source [file join [file dirname [info script]] timing_lib.tcl]

foreach lib $::env(QRE_TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(QRE_TIMING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics before the constraints, so that port budgets see the tree's arrival
set parasitics $::env(QRE_TIMING_PARASITICS)
if {$parasitics eq "grt"} {
    estimate_parasitics -global_routing
} else {
    read_spef $parasitics
}
set ::clock_tree_built 1
read_sdc $::env(QRE_TIMING_SDC)
set_propagated_clock [all_clocks]

lassign [unannotated_drivers] unannotated partial
puts "parasitics $parasitics: [llength $unannotated] loaded drivers without parasitics, $partial partly annotated"
foreach name [lrange $unannotated 0 19] {
    puts "  unannotated $name"
}
if {[llength $unannotated] || $partial} {
    puts "FAIL timing_endpoints: parasitics incomplete on [file tail $::env(QRE_TIMING_DB)]"
    exit 1
}

# The path delay is the data arrival at the endpoint less the launching
# clock's arrival at the startpoint's clock pin, or less the input delay for
# a port. Clock pin arrivals are read after the loop over the path ends,
# because a pin query can renew the search and free the paths.
proc path_fields {path_end} {
    set points [get_property $path_end points]
    set start [get_property [lindex $points 0] pin]
    return [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] \
        $start [get_property [lindex $points end] arrival] [get_property [lindex $points 0] arrival]]
}

proc path_rows {fields_list} {
    set rows {}
    foreach fields $fields_list {
        lassign $fields end slack start arrival first
        if {$start eq ""} {
            lappend rows "$end\tNA\tNA\tNA\tNA"
            continue
        }
        set launch $first
        if {![$start is_top_level_port]} {
            set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock"]
            if {[llength $clock_pin] == 1} {
                set launch [get_property $clock_pin arrival_max_rise]
            }
        }
        lappend rows [format "%s\t%.3f\t%s\t%.3f\t%.3f" $end $slack [get_full_name $start] $arrival [expr {$arrival - $launch}]]
    }
    return $rows
}

set path_count [expr {[info exists ::env(QRE_TIMING_PATH_COUNT)] ? $::env(QRE_TIMING_PATH_COUNT) : 500}]
set fields_list {}
set path_pins {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    lappend fields_list [path_fields $path_end]
    if {[llength $fields_list] <= $path_count} {
        foreach point [get_property $path_end points] {
            lappend path_pins [get_property $point pin]
        }
    }
}
set out [open $::env(QRE_TIMING_OUT) w]
puts $out "endpoint\tslack\tstartpoint\tarrival\tdelay"
foreach row [path_rows $fields_list] {
    puts $out $row
}
puts $out "# complete, [llength $fields_list] endpoints"
close $out
puts "timing_endpoints: [llength $fields_list] endpoints to $::env(QRE_TIMING_OUT)"

# nets of the worst paths
if {[info exists ::env(QRE_TIMING_NETS_OUT)] && $::env(QRE_TIMING_NETS_OUT) ne ""} {
    set nets {}
    foreach pin $path_pins {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && $net ne "NULL"} {
            dict set nets [get_full_name $net] 1
        }
    }
    set out [open $::env(QRE_TIMING_NETS_OUT) w]
    puts $out [join [dict keys $nets] \n]
    close $out
    puts "timing_endpoints: [dict size $nets] nets of the $path_count worst paths to $::env(QRE_TIMING_NETS_OUT)"
}

# the given startpoint and endpoint pairs, timed in this session
if {[info exists ::env(QRE_TIMING_PAIRS)] && $::env(QRE_TIMING_PAIRS) ne ""} {
    set pairs [open $::env(QRE_TIMING_PAIRS)]
    set out [open $::env(QRE_TIMING_PAIRS_OUT) w]
    puts $out "endpoint\tslack\tstartpoint\tarrival\tdelay"
    set fields_list {}
    foreach line [split [read $pairs] \n] {
        set parts [split $line \t]
        if {[llength $parts] != 2} continue
        lassign $parts start end
        set from [get_pins -quiet $start]
        if {![llength $from]} { set from [get_ports -quiet $start] }
        set to [get_pins -quiet $end]
        if {![llength $to]} { set to [get_ports -quiet $end] }
        set found {}
        if {[llength $from] && [llength $to]} {
            set found [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1]
        }
        if {[llength $found]} {
            lappend fields_list [path_fields [lindex $found 0]]
        } else {
            lappend fields_list [list $end NA "" NA NA]
        }
    }
    foreach row [path_rows $fields_list] {
        puts $out $row
    }
    set count [llength $fields_list]
    close $pairs
    puts $out "# complete, $count pairs"
    close $out
    puts "timing_endpoints: $count pairs to $::env(QRE_TIMING_PAIRS_OUT)"
}
