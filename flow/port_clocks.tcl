# Port registers near their mean clock arrival.
# Sign-off holds every register on a port path within 5% of the period
# (58.8 ps) of those registers' mean clock arrival. In the top of pass b09
# the tree stage left 7 such registers of core_clk outside that window on
# placement parasitics (u_egress/u_data/out_valid at +168.4 ps behind two
# repeaters of an upper tree net and a leaf, the in_ready registers of the
# ports at +65 to +105 ps), and sign-off found 20.
#
# A port register is one that an input port reaches, or that reaches an
# output port, through at most three buffers or inverters; clock, reset and
# scan ports are left out. Each one of QRE_PORT_CLOCK more than
# QRE_PORT_CLOCK_TOLERANCE_PS from the mean gets a clock buffer of its own
# (QRE_PORT_CLOCK_BUFFER) beside it. A late one feeds it from the net above
# its leaf, up through buffers and never past a clock gate, that brings it
# nearest the mean; an early one from its own net, so that the buffer's
# delay comes on top. A feed counts only if its driver stands within
# QRE_PORT_CLOCK_REACH_UM of the register and the new buffer's input stays
# within QRE_PORT_CLOCK_SLEW_PS: in the first form (pass b10, stopped after
# the tree stage) four registers hung from the register tree's root net
# through wires of 100 um or more, a clock buffer's input there read 440 ps
# at SS, and 819 registers came more than 58.8 ps after the mean (158 as
# the tree was built). Arrivals are read at the slow corner on the
# parasitics that the caller has set; the caller passes a command that
# estimates them again after each change ("" where they are extracted and
# a moved pin keeps the net's wire).
#
# Sourced by flow/cts.tcl after the tree, and by flow/eco.tcl in its first
# round after its clock changes.

proc port_clock_is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# registers behind an input port's net, through buffers
proc port_clock_forward {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} { lappend found $inst; continue }
        if {$depth > 0 && [port_clock_is_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[port_clock_forward [$out getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

# the register ahead of an output port's net, through buffers
proc port_clock_backward {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} { return {} }
        if {[$master isSequential]} { return [list $inst] }
        if {$depth > 0 && [port_clock_is_buffer $inst]} {
            set input [$inst findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [port_clock_backward [$input getNet] [expr {$depth - 1}]]
            }
        }
    }
    return {}
}

proc port_clock_sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_pins [string map {"\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"} $name]]
}

proc port_clock_arrival {iterm} {
    return [get_property [port_clock_sta_pin $iterm] arrival_max_rise]
}

# port registers of one clock, as odb instances
proc port_clock_registers {block clock} {
    set clocked {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        dict set clocked [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
    }
    set registers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {clk|rst_n|scan_en|test_mode|scan_in|scan_out} $name]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} {
            lappend registers {*}[port_clock_forward $net 3]
        } else {
            lappend registers {*}[port_clock_backward $net 3]
        }
    }
    # in the order of the registers' names: the database handles sort by
    # their memory addresses, which differ from run to run
    set by_name {}
    foreach inst $registers { dict set by_name [$inst getName] $inst }
    set kept {}
    foreach name [lsort [dict keys $by_name]] {
        set inst [dict get $by_name $name]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        if {![dict exists $clocked $inst]} continue
        lappend kept $inst
    }
    return $kept
}

# nets above a clock pin, up through buffers, stopping at a clock gate or
# the port
proc port_clock_nets_above {iterm} {
    set nets {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
        lappend nets $net
        if {[llength [$net getBTerms]]} break
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $nets
}

proc port_clock_mean {registers} {
    set sum 0.0
    foreach inst $registers { set sum [expr {$sum + [port_clock_arrival [$inst findITerm CLK]]}] }
    return [expr {$sum / max([llength $registers], 1)}]
}

proc port_clock_driver_distance {net inst} {
    lassign [$inst getLocation] x y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] dx dy
            return [expr {abs($dx - $x) + abs($dy - $y)}]
        }
    }
    return 1e18
}

proc port_clock_balance {block clock estimate} {
    set tolerance $::env(QRE_PORT_CLOCK_TOLERANCE_PS)
    set reach [expr {$::env(QRE_PORT_CLOCK_REACH_UM) * [$block getDbUnitsPerMicron]}]
    set slew_limit $::env(QRE_PORT_CLOCK_SLEW_PS)
    set master [[ord::get_db] findMaster $::env(QRE_PORT_CLOCK_BUFFER)]
    if {$master eq "NULL"} { error "port clocks: no master $::env(QRE_PORT_CLOCK_BUFFER)" }
    set registers [port_clock_registers $block $clock]
    if {![llength $registers]} { error "port clocks: no port register of $clock found" }
    set mean [port_clock_mean $registers]
    set off {}
    foreach inst $registers {
        set arrival [port_clock_arrival [$inst findITerm CLK]]
        if {abs($arrival - $mean) > $tolerance} { lappend off [list $inst $arrival] }
    }
    puts [format "port clocks: %d port registers of %s, mean %.1f ps, %d more than %.1f ps off" \
        [llength $registers] $clock $mean [llength $off] $tolerance]
    set index 0
    foreach entry $off {
        lassign $entry inst before
        set clock_pin [$inst findITerm CLK]
        set leaf [$clock_pin getNet]
        set candidates [expr {$before > $mean ? [lrange [port_clock_nets_above $clock_pin] 1 end] : [list $leaf]}]
        if {![llength $candidates]} {
            puts "port clocks: [$inst getName] at [format %.1f $before] ps has no net above its leaf, left"
            continue
        }
        while {[$block findInst port_clkbuf_$index] ne "NULL" || [$block findNet port_clk_$index] ne "NULL"} { incr index }
        set buffer [odb::dbInst_create $block $master port_clkbuf_$index]
        set net [odb::dbNet_create $block port_clk_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $clock_pin connect $net
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set best ""
        set best_error 1e9
        foreach candidate $candidates {
            if {[port_clock_driver_distance $candidate $inst] > $reach} continue
            [$buffer findITerm A] connect $candidate
            if {$estimate ne ""} { eval $estimate }
            set arrival [port_clock_arrival $clock_pin]
            set error [expr {abs($arrival - $mean)}]
            if {[get_property [port_clock_sta_pin [$buffer findITerm A]] slew_max] > $slew_limit} { set error 1e9 }
            if {[info exists ::env(QRE_PORT_CLOCK_VERBOSE)]} { puts [format "port clocks:   %s from %s: %.1f ps" [$inst getName] [$candidate getName] $arrival] }
            if {$error < $best_error} {
                set best_error $error
                set best $candidate
            }
            [$buffer findITerm A] disconnect
        }
        if {$best_error >= abs($before - $mean)} {
            # no candidate is nearer the mean than the register stands
            $clock_pin connect $leaf
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            if {$estimate ne ""} { eval $estimate }
            puts [format "port clocks: %s at %.1f ps, no feed nearer the mean, left" [$inst getName] $before]
            continue
        }
        [$buffer findITerm A] connect $best
        if {$estimate ne ""} { eval $estimate }
        puts [format "port clocks: %s from %.1f ps to %.1f ps, fed by port_clkbuf_%d from %s" \
            [$inst getName] $before [port_clock_arrival $clock_pin] $index [$best getName]]
        incr index
    }
    set mean_after [port_clock_mean $registers]
    set worst 0.0
    foreach inst $registers {
        set worst [expr {max($worst, abs([port_clock_arrival [$inst findITerm CLK]] - $mean_after))}]
    }
    puts [format "port clocks: mean now %.1f ps, farthest %.1f ps from it" $mean_after $worst]
}
