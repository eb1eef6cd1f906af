# clock gates at their own sinks
# A gate placed by its enable logic drove its registers through a subtree of
# three levels, and the tree builder then padded the free branches with a
# chain of delay buffers to match, so both came out near 300 ps (pass b04).
# Each gate is copied here, one copy for every group of at most
# QRE_GATE_GROUP registers within QRE_GATE_SPAN um, and each copy is placed
# at its group's centre, where it drives the registers directly. Copies share
# the gate's clock, enable and test-enable nets, so every register keeps its
# gating function. The tree is then built on core_clk alone (CTS_ARGS
# -clk_nets), with the gates' clock pins as its sinks.
source $::env(QRE_ROOT)/flow/lib.tcl
set block [ord::get_db_block]
set gate_group $::env(QRE_GATE_GROUP)
set gate_span [um_to_dbu $::env(QRE_GATE_SPAN)]
set gate_master [[ord::get_db] findMaster $::env(QRE_GATE_MASTER)]

# recursive halving along the longer side
proc sink_groups {sinks limit span} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $limit && $width + $height <= $span} {
        return [list $sinks]
    }
    set sinks [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set half [expr {[llength $sinks] / 2}]
    return [concat [sink_groups [lrange $sinks 0 [expr {$half - 1}]] $limit $span] \
        [sink_groups [lrange $sinks $half end] $limit $span]]
}

proc group_centre {members} {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
    }
    return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

set copies 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        lappend sinks [list [$box xMin] [$box yMin] $iterm]
    }
    if {![llength $sinks]} continue
    set groups [sink_groups $sinks $gate_group $gate_span]
    set inputs {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $gate swapMaster $gate_master
    $gate setLocation {*}[group_centre [lindex $groups 0]]
    $gate setPlacementStatus PLACED
    set index 1
    foreach members [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
        foreach {pin net} $inputs { [$copy findITerm $pin] connect $net }
        set net [odb::dbNet_create $block "[$output getName]_copy$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach member $members { [lindex $member 2] connect $net }
        $copy setLocation {*}[group_centre $members]
        $copy setPlacementStatus PLACED
        incr index
        incr copies
    }
    puts "cts gates: [$gate getName] with [llength $sinks] sinks in [llength $groups] groups"
}
puts "cts gates: [llength $gates] gates, $copies copies, $::env(QRE_GATE_MASTER) at most $gate_group sinks over $::env(QRE_GATE_SPAN) um"
detailed_placement
