# scan chains stitched leaf by leaf
# The chains were stitched by position before the tree existed, so most shift
# hops ran between two clock leaves, and hold repair put buffers on them (in
# pass b05, four in five of the slice's hold buffers fed a scan input). Once
# the tree is built, each chain keeps its members and its two ends, and its
# inner flops are reordered so that the flops of one leaf follow one another,
# leaves in the order the chain first reaches them. The chain list in the
# results is written again, since the scan shift check reads it.
set block [ord::get_db_block]
set chains_path [file join $::env(RESULTS_DIR) scan_chains.txt]

proc leaf_net {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

set handle [open $chains_path]
set lines [split [read $handle] \n]
close $handle

set written {}
set moved 0
set hops_before 0
set hops_after 0
foreach line $lines {
    if {![regexp {^chain (\S+) (\S+) (\d+) (.*)$} $line -> id clock count names]} {
        if {$line ne ""} { lappend written $line }
        continue
    }
    # names keep their escapes, so they are split on spaces, not read as a list
    set flops {}
    foreach name [split [string trim $names] " "] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "restitch: chain $id names $name, which the design lacks" }
        lappend flops $inst
    }
    if {[llength $flops] != $count} { error "restitch: chain $id lists [llength $flops] flops, $count stated" }

    set leaves {}
    set groups {}
    foreach inst [lrange $flops 1 end-1] {
        set leaf [leaf_net $inst]
        if {![dict exists $groups $leaf]} { lappend leaves $leaf }
        dict lappend groups $leaf $inst
    }
    set order [list [lindex $flops 0]]
    foreach leaf $leaves { lappend order {*}[dict get $groups $leaf] }
    if {[llength $flops] > 1} { lappend order [lindex $flops end] }

    for {set i 1} {$i < [llength $order]} {incr i} {
        if {[leaf_net [lindex $flops $i]] ne [leaf_net [lindex $flops $i-1]]} { incr hops_before }
        if {[leaf_net [lindex $order $i]] ne [leaf_net [lindex $order $i-1]]} { incr hops_after }
        set scan_input [[lindex $order $i] findITerm SI]
        set source [[[lindex $order $i-1] findITerm QN] getNet]
        if {[$scan_input getNet] ne $source} {
            $scan_input disconnect
            $scan_input connect $source
            incr moved
        }
    }
    lappend written "chain $id $clock $count [join [lmap inst $order {$inst getName}] { }]"
}

set handle [open $chains_path w]
puts $handle [join $written \n]
close $handle
puts "restitch: $moved scan inputs moved, hops between leaves $hops_before before and $hops_after after"
