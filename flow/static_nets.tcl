# buffer trees on constant nets
# Repair does not hold a net under case analysis to the slew limit, but
# sign-off times every pin of it in both modes. Each net of QRE_STATIC_NETS
# loses the buffers that repair left on it and gets a tree by position. The
# tree is joined through the timing engine's commands, which name the new
# nets themselves: joined under a fixed name through odb, the loads of the
# b03 top were left undriven.

source $::env(QRE_ROOT)/flow/lib.tcl

set ::static_buffer BUFx4_ASAP7_75t_R
# A BUFx4 at the slow corner gives 0.15 ns at the end of 100 um of placement
# wire with 8 loads, half the 0.32 ns limit, so a routing detour of 1.4 times
# the distance still stays within it.
set ::static_segment 100.0
set ::static_halo 2.0
set ::static_group $::env(QRE_STATIC_GROUP)
set ::static_span $::env(QRE_STATIC_SPAN)

set block [ord::get_db_block]
set ::static_core [$block getCoreArea]
set ::static_blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::static_blocked [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] \
            [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
    }
}

proc static_position {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [dbu_to_um $x] [dbu_to_um $y]]
}

# a point outside every macro's halo and inside the core
proc static_clear {x y} {
    global static_blocked static_halo static_core
    foreach box $static_blocked {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 - $static_halo}]
        set y0 [expr {$y0 - $static_halo}]
        set x1 [expr {$x1 + $static_halo}]
        set y1 [expr {$y1 + $static_halo}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    set x [expr {min(max($x, [dbu_to_um [$static_core xMin]]), [dbu_to_um [$static_core xMax]] - 1.0)}]
    set y [expr {min(max($y, [dbu_to_um [$static_core yMin]]), [dbu_to_um [$static_core yMax]] - 1.0)}]
    return [list $x $y]
}

# a buffer that may go: movable, not kept, driving no port
proc static_removable {cell} {
    set inst [sta::sta_to_db_inst $cell]
    if {![[get_lib_cells -of_objects $cell] is_buffer] || [$inst isDoNotTouch] || [$inst isFixed]} {
        return 0
    }
    set output_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    return [expr {[llength $output_net] && ![llength [[sta::sta_to_db_net $output_net] getBTerms]]}]
}

proc static_place {name x y} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
    $inst setPlacementStatus PLACED
}

proc static_extent {sinks} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Halves the sinks along the longer side of their box until each part meets
# both limits. The cut goes through the widest gap in the middle half of the
# sorted sinks, so that the flops of neighbouring pin channels in the way row
# fall in different groups and no group wire has to run around a macro.
proc static_split {sinks limit span} {
    lassign [static_extent $sinks] width height
    if {[llength $sinks] <= $limit && $width + $height <= $span} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sinks [lsort -real -index $axis $sinks]
    set count [llength $sinks]
    set cut [expr {max(1, $count / 4)}]
    set widest -1.0
    for {set i $cut} {$i <= min($count - 1, $count - $count / 4)} {incr i} {
        set gap [expr {[lindex $sinks $i $axis] - [lindex $sinks $i-1 $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    return [concat [static_split [lrange $sinks 0 $cut-1] $limit $span] \
        [static_split [lrange $sinks $cut end] $limit $span]]
}

# Connects sinks to a net whose driver stands at x y. A sink beyond one
# segment is reached through a chain of repeaters on the straight line.
proc static_drive {net x y sinks prefix} {
    global static_buffer static_segment static_new
    foreach sink $sinks {
        lassign $sink sink_x sink_y pin
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        set steps [expr {int(ceil($distance / $static_segment))}]
        set from $net
        for {set step 1} {$step < $steps} {incr step} {
            set fraction [expr {double($step) / $steps}]
            set name ${prefix}_r[incr ::static_index]
            make_instance $name $static_buffer
            static_place $name {*}[static_clear [expr {$x + $fraction * ($sink_x - $x)}] \
                [expr {$y + $fraction * ($sink_y - $y)}]]
            connect_pin $from $name/A
            dict incr static_new $from
            set from [get_full_name [make_net ${name}_net]]
            connect_pin $from $name/Y
            incr ::static_repeaters
        }
        connect_pin $from $pin
        dict incr static_new $from
    }
}

proc static_tree {net_name} {
    global static_buffer static_group static_span static_new
    set block [ord::get_db_block]
    set db_net [$block findNet $net_name]
    if {$db_net eq "NULL"} {
        error "static nets: no net $net_name"
    }
    set prefix static_[regsub -all {[^A-Za-z0-9_]} $net_name _]

    # loads behind the buffers that repair left
    set sinks {}
    set removed {}
    set queue [list $net_name]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach pin [get_pins -of_objects [get_nets $current] -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[static_removable $cell]} {
                set output_net [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
                lappend removed [list [get_full_name $cell] $output_net]
                lappend queue $output_net
            } else {
                lappend sinks [concat [static_position $pin] [list $pin]]
            }
        }
    }
    foreach sink $sinks {
        set pin [lindex $sink 2]
        disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
    }
    foreach buffer $removed {
        lassign $buffer cell output_net
        delete_instance $cell
        delete_net $output_net
    }
    set loads [llength $sinks]
    if {$loads == 0} {
        puts "static nets: $net_name has no loads"
        return
    }

    # the driver, with a buffer of its own beside a port
    set driver [$db_net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        set x [dbu_to_um $x]
        set y [dbu_to_um $y]
        set driver_net $net_name
    } else {
        set box [[lindex [[lindex [$db_net getBTerms] 0] getBPins] 0] getBBox]
        lassign [static_clear [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]] x y
        set port_buffer [regsub -all {[^A-Za-z0-9_]} $net_name _]_buffer
        make_instance $port_buffer $static_buffer
        static_place $port_buffer $x $y
        connect_pin $net_name $port_buffer/A
        dict incr static_new $net_name
        set driver_net [get_full_name [make_net ${port_buffer}ed]]
        connect_pin $driver_net $port_buffer/Y
    }
    # groups by position, level by level
    # Sinks further apart than the span are paired instead, so that the
    # levels near the driver still end in one group.
    set level 0
    set buffers 0
    while {1} {
        set groups [static_split $sinks $static_group $static_span]
        if {[llength $groups] == 1} break
        set paired 0
        foreach group $groups {
            if {[llength $group] > 1} {
                set paired 1
            }
        }
        if {!$paired} {
            set groups [static_split $sinks 2 1e9]
        }
        set next {}
        incr level
        foreach group $groups {
            if {[llength $group] == 1} {
                lappend next [lindex $group 0]
                continue
            }
            set center_x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group]}]
            set center_y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
            lassign [static_clear $center_x $center_y] center_x center_y
            set name ${prefix}_l${level}_[incr ::static_index]
            make_instance $name $static_buffer
            static_place $name $center_x $center_y
            set group_net [get_full_name [make_net ${name}_net]]
            connect_pin $group_net $name/Y
            static_drive $group_net $center_x $center_y $group $prefix
            lappend next [list $center_x $center_y [get_pins $name/A]]
            incr buffers
        }
        set sinks $next
    }
    static_drive $driver_net $x $y $sinks $prefix
    puts [format "static nets: %s, %d loads, %d removed, %d levels, %d buffers" \
        $net_name $loads [llength $removed] $level $buffers]
}

set ::static_new [dict create]
set ::static_index 0
set ::static_repeaters 0
foreach net_name $::env(QRE_STATIC_NETS) {
    static_tree $net_name
}
puts "static nets: $::static_repeaters repeaters"

# loads on every new net, counted in odb and in the timing engine
proc static_check {expected} {
    set block [ord::get_db_block]
    dict for {net_name loads} $expected {
        set db_net [$block findNet $net_name]
        set found 0
        foreach iterm [$db_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr found
            }
        }
        set timed [llength [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]]
        set driven [expr {[$db_net getFirstOutput] ne "NULL" || [llength [$db_net getBTerms]]}]
        if {$found != $loads || $timed != $loads || !$driven} {
            error "static nets: $net_name has $found loads in odb and $timed timed (driven $driven), $loads wanted"
        }
    }
    puts "static nets: loads checked on [dict size $expected] nets"
}
static_check $::static_new
