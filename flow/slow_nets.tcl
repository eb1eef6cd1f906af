# nets over the slew limit that repair_design leaves alone
# Hierarchical synthesis keeps a module's logic behind an input that its
# parent ties off, so a gate with a tied input can drive a constant net with
# many loads (a NAND3x1 with 96 loads in a request queue's backing store
# reached 1.35 ns at the slow corner). The resizer does not repair a net that
# it knows to be constant, but every net is timed for slew at sign-off. Each
# driver of such a net with more than QRE_SLOW_NET_GROUP loads gets buffers
# in strips along the longer side of its loads, each buffer placed at its
# loads' centre and fed from the original net.
proc split_slow_nets {group master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "split_slow_nets: no master $master_name" }
    with_output_to_variable text { report_check_types -max_slew -violators }
    set nets {}
    set parsed 0
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        incr parsed
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set nets [$net getName] $net
    }
    set index 0
    set split 0
    dict for {name net} $nets {
        set loads {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
        if {$driver eq "" || [llength $loads] <= $group || [llength [$net getBTerms]]} continue
        set xs [lmap load $loads { lindex $load 0 }]
        set ys [lmap load $loads { lindex $load 1 }]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
        set groups [expr {int(ceil([llength $loads] / double($group)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        for {set g 0} {$g < $groups} {incr g} {
            set members [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
            if {![llength $members]} continue
            set buffer [odb::dbInst_create $block $master slow_net_buf_$index]
            set out [odb::dbNet_create $block slow_net_$index]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $out
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign $member x y iterm
                $iterm connect $out
                incr sum_x $x
                incr sum_y $y
            }
            $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $buffer setPlacementStatus PLACED
            incr index
        }
        puts "slow nets: $name with [llength $loads] loads split into $groups buffers"
        incr split
    }
    puts "slow nets: $parsed pins over the slew limit, $split nets split, $index buffers"
    return $index
}
