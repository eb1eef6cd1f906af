# clock leaves with too many or too widely spread sinks
# Placement parasitics count a leaf's wire short: a leaf with 16 sinks over
# 96 um reached 248 ps of slew at the slow corner after global routing. A leaf
# with more than 32 sinks, or with sinks over more than 40 um (half the
# bounding box), is split into copies of its buffer with at most 24 sinks and
# about 30 um each, in strips along its longer side, each copy placed at its
# sinks' centre and fed from the leaf's own input net. A leaf over the slew
# limit that stays whole gets the largest buffer. Only leaves are touched:
# splitting a buffer that drives other clock buffers unbalances the tree.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set limit_ps $::env(QRE_CLOCK_SLEW_PS)
set worst_by_driver {}
foreach pin [all_registers -clock_pins] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set slew [get_property $pin slew_max]
    if {![dict exists $worst_by_driver $inst] || [dict get $worst_by_driver $inst] < $slew} {
        dict set worst_by_driver $inst $slew
    }
}
set split_index 0
dict for {inst slew} $worst_by_driver {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set sinks {}
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        if {[regexp {^(BUF|INV|ICG|CKINV)} [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x $y $iterm]
        lappend xs $x
        lappend ys $y
    }
    if {[llength $sinks] == 0 || !$leaf} continue
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    set groups [expr {[llength $sinks] > 32 ? int(ceil([llength $sinks] / 24.0)) : 1}]
    if {$width + $height > 40.0} {
        set groups [expr {max($groups, int(ceil(($width + $height) / 30.0)))}]
    }
    set groups [expr {min($groups, [llength $sinks])}]
    if {$groups < 2 && $slew <= $limit_ps} continue
    if {$groups < 2} {
        set stronger [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
        if {[$master getName] ne [$stronger getName]} {
            $inst swapMaster $stronger
            puts "clock fixes: [$inst getName] at [format %.1f $slew] ps, [$master getName] -> [$stronger getName]"
        }
        continue
    }
    set sinks [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set size [expr {int(ceil([llength $sinks] / double($groups)))}]
    set sum_x 0
    set sum_y 0
    foreach member [lrange $sinks 0 [expr {$size - 1}]] {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
    }
    $inst setLocation [expr {$sum_x / $size}] [expr {$sum_y / $size}]
    for {set group 1} {$group < $groups} {incr group} {
        set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        if {[llength $members] == 0} continue
        set copy [odb::dbInst_create $block $master clock_split_$split_index]
        set net [odb::dbNet_create $block clock_split_net_$split_index]
        $net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member x y iterm
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $copy setPlacementStatus PLACED
        incr split_index
    }
    puts "clock fixes: [$inst getName] at [format %.1f $slew] ps split into $groups buffers for [llength $sinks] sinks over [format %.1f [expr {$width + $height}]] um"
}

# a buffer at each scan port
# The chains are stitched after the port buffers are placed, so the chain
# ends meet their ports directly. Each gets a buffer beside its pin.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set direct 1
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} { set direct 0 }
    }
    if {!$direct} continue
    set buffer [odb::dbInst_create $block $buffer_master scan_port_buf_$index]
    set inner [odb::dbNet_create $block scan_port_net_$index]
    # The port keeps its own net, whose name the netlist gives the port. At
    # the top, moving an output port to the new net left its old net, named
    # like the port, on the chain's last flop and its functional loads, which
    # the written netlist joined to the port as a loop with two drivers.
    foreach iterm [$net getITerms] { $iterm connect $inner }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "clock fixes: [$bterm getName] buffered by scan_port_buf_$index"
    incr index
}

detailed_placement
estimate_parasitics -placement
