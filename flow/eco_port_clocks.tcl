# Port registers near their mean clock arrival, on the routed block.
#
# Sign-off holds every register on a port path within 5% of the period
# (58.8 ps at 850 MHz) of those registers' mean clock arrival, at every
# corner. In the top of pass b10 (top-b10t) 20 of 2,238 such registers of
# core_clk were 113 to 167 ps after the mean at SS: the valid, ready and
# skid-valid registers of the egress lanes, of u_dev_ingress/u_rsp, of
# u_rsp_synth/u_merge and u_egress/u_arb/last. They are the ungated
# registers beside the ports' gated data registers, and hang from leaves of
# the register tree at the end of its repeater chain to the east strip
# (wire17429, wire17428: 448.7 ps, then 568.7 ps at the repeater outputs,
# 634.2 ps at clkbuf_leaf_67_core_clk_regs on the ECO's extraction). The
# clock gates' tree reaches the same places at 300 to 390 ps (the gate of
# g_lane[1] stands 3 um from its lane's registers at 353 ps).
#
# The tree stage's attempt (flow/port_clocks.tcl) feeds a late register
# from a net above its own leaf on its own branch, which here are all late
# or far. This step, run by the ECO (flow/eco.tcl) in the round
# QRE_ECO_PORT_CLOCK_ROUND on the extraction (settings QRE_ECO_PORT_CLOCK_*), feeds each group of late port
# registers on one leaf from an ungated net of the same clock (reached from
# the clock port through buffers only, so never past a clock gate, not a
# net that also clocks a macro or a slice, and routed) through a chain of
# QRE_ECO_PORT_CLOCK_BUFFER cells, as many as bring the group's latest register
# nearest QRE_ECO_PORT_CLOCK_TARGET_PS after the mean. A feed counts only if one
# of its net's pins stands within QRE_ECO_PORT_CLOCK_REACH_UM of the group's
# centre and the chain's first input stays within QRE_ECO_PORT_CLOCK_SLEW_PS.
# The chain's cells stand at the group's centre; the ECO's placement
# legalizes them and its incremental route routes the changed nets.
#
# Port registers are counted as sign-off counts them: every register (not a
# clock gate) that an input port reaches through any logic, or that reaches
# an output port through any logic; clock, reset and scan ports left out.
# The mean is over those registers of the clock. A register moved earlier
# loses setup margin at its data input and hold margin at its fan-out; the
# ECO's repair after this step mends what it can, and the round's slack
# report tells. The new wires are not in the extraction while the chain is
# chosen, so each choice is timed with the feed net's wire as extracted and
# the new nets as pins only (a few picoseconds early over 40 um).

source [file join [file dirname [info script]] port_clocks.tcl]

proc eco_port_clock_registers {block clock} {
    set clocked {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        dict set clocked [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
    }
    set found {}
    set seen {}
    set stack {}
    foreach bterm [$block getBTerms] {
        if {[regexp {clk|rst_n|scan_en|test_mode|scan_in|scan_out} [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        lappend stack [list $net [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
    }
    while {[llength $stack]} {
        lassign [lindex $stack end] net way
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $way,[$net getId]]} continue
        dict set seen $way,[$net getId] 1
        foreach iterm [$net getITerms] {
            if {$way eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                if {$way eq "forward" && [[$iterm getMTerm] getName] eq "CLK"} continue
                if {![string match ICG* [$master getName]]} { dict set found $inst 1 }
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
                if {$way eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend stack [list $next $way]
                }
            }
        }
    }
    set kept {}
    foreach inst [dict keys $found] {
        if {![dict exists $clocked $inst]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        lappend kept $inst
    }
    return $kept
}

# nets of the clock port's tree above every clock gate, from the port down
# through buffers: a dict of name to {net, whether it clocks a macro or a
# slice}
proc eco_port_clock_ungated_nets {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "port clocks: no clock port $port" }
    set nets {}
    set stack [list [$bterm getNet]]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $nets [$net getName]]} continue
        set macro 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} { set macro 1; continue }
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set out [$inst findITerm Y]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend stack [$out getNet] }
        }
        dict set nets [$net getName] [list $net $macro]
    }
    return $nets
}

proc eco_port_clock_nearest {net x y} {
    set best 1e18
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    return $best
}

proc eco_port_clock_latest {pins} {
    set latest -1e9
    foreach pin $pins { set latest [expr {max($latest, [port_clock_arrival $pin])}] }
    return $latest
}

# the worst setup slack at the data inputs of a group's registers, or at a
# clock gate's enable
proc eco_port_clock_setup {pins} {
    set worst 1e9
    foreach pin $pins {
        set data [[$pin getInst] findITerm D]
        if {$data eq "NULL"} { set data [[$pin getInst] findITerm ENA] }
        if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
        set slack [get_property [port_clock_sta_pin $data] slack_max]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# the clock gate above a gated leaf, through buffers, whose own clock input
# hangs from an ungated net; "" if there is none
proc eco_port_clock_gate {net ungated} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { return "" }
            if {![dict exists $ungated [[$clock_pin getNet] getName]]} { return "" }
            return $inst
        }
        if {![string match BUF* $name]} { return "" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

proc eco_port_clock_balance {block clock} {
    set tolerance $::env(QRE_ECO_PORT_CLOCK_TOLERANCE_PS)
    set target_offset $::env(QRE_ECO_PORT_CLOCK_TARGET_PS)
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$::env(QRE_ECO_PORT_CLOCK_REACH_UM) * $dbu}]
    set slew_limit $::env(QRE_ECO_PORT_CLOCK_SLEW_PS)
    set chain_max $::env(QRE_ECO_PORT_CLOCK_CHAIN_MAX)
    set setup_floor $::env(QRE_ECO_PORT_CLOCK_SETUP_FLOOR_PS)
    set master [[ord::get_db] findMaster $::env(QRE_ECO_PORT_CLOCK_BUFFER)]
    if {$master eq "NULL"} { error "port clocks: no master $::env(QRE_ECO_PORT_CLOCK_BUFFER)" }
    set registers [eco_port_clock_registers $block $clock]
    if {![llength $registers]} { error "port clocks: no port register of $clock found" }
    set mean [port_clock_mean $registers]
    set target [expr {$mean + $target_offset}]
    set ungated [eco_port_clock_ungated_nets $block $clock]
    set feeds {}
    dict for {name entry} $ungated {
        lassign $entry net macro
        # a feed is a routed net, whose delay the extraction gives: a net
        # that this round made (a leaf split, a register split) has no wire
        # yet and reads early (pass b11u: u_egress/u_data/out_valid fed
        # from such a net read 502.4 ps, 62 ps after the mean)
        if {!$macro && [llength [$net getBTerms]] == 0 && [$net getWire] ne "NULL"} { lappend feeds $net }
    }
    # late registers grouped by their leaf net; a register behind a clock
    # gate keeps its gate and is only reported
    # Late registers grouped by their leaf net. With QRE_ECO_PORT_CLOCK_GATES
    # a late register behind a clock gate is grouped by its gate, and the
    # chain feeds the gate's clock input instead: in run c14 the ECO's second
    # round left 71 gated data registers of u_dev_ingress/u_rsp and the port
    # lanes 50 to 58.6 ps after the mean on its estimate, where sign-off
    # allows 58.8 ps.
    set gates_fed [expr {[env_var_exists_and_non_empty QRE_ECO_PORT_CLOCK_GATES] && $::env(QRE_ECO_PORT_CLOCK_GATES)}]
    set groups {}
    set late 0
    set gated 0
    foreach inst $registers {
        set pin [$inst findITerm CLK]
        set arrival [port_clock_arrival $pin]
        if {$arrival - $mean > $tolerance} {
            incr late
            if {![dict exists $ungated [[$pin getNet] getName]]} {
                incr gated
                set gate [expr {$gates_fed ? [eco_port_clock_gate [$pin getNet] $ungated] : ""}]
                if {$gate ne ""} {
                    set gate_pin [$gate findITerm CLK]
                    if {![dict exists $groups gate:[$gate getName]]} {
                        dict set groups gate:[$gate getName] [list [$gate_pin getNet] [list $gate_pin] {}]
                    }
                    set entry [dict get $groups gate:[$gate getName]]
                    lset entry 2 [concat [lindex $entry 2] [list $pin]]
                    dict set groups gate:[$gate getName] $entry
                } elseif {$gated <= 5} {
                    puts [format "port clocks: %s at %.1f ps stands behind a clock gate, left" [$inst getName] $arrival]
                }
                continue
            }
            set leaf_name [[$pin getNet] getName]
            if {![dict exists $groups $leaf_name]} {
                dict set groups $leaf_name [list [$pin getNet] {} {}]
            }
            set entry [dict get $groups $leaf_name]
            lset entry 1 [concat [lindex $entry 1] [list $pin]]
            lset entry 2 [concat [lindex $entry 2] [list $pin]]
            dict set groups $leaf_name $entry
        }
    }
    puts [format "port clocks: %d port registers of %s, mean %.1f ps, %d more than %.1f ps after it (%d behind clock gates), %d groups to feed from %d ungated nets; target %.1f ps" \
        [llength $registers] $clock $mean $late $tolerance $gated [dict size $groups] [llength $feeds] $target]
    set index 0
    dict for {leaf_name entry} $groups {
        # movers are the clock pins that change net, pins the late registers' clock pins
        lassign $entry leaf movers pins
        set before [eco_port_clock_latest $pins]
        set sum_x 0
        set sum_y 0
        foreach pin $movers {
            lassign [[$pin getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set cx [expr {$sum_x / [llength $movers]}]
        set cy [expr {$sum_y / [llength $movers]}]
        set names [lmap pin $movers { [$pin getInst] getName }]
        if {[string match gate:* $leaf_name]} {
            lappend names "for [llength $pins] late registers"
        }
        # the group's own net, driven by the chain's last cell
        while {[$block findInst eco_port_clkbuf_$index] ne "NULL" || [$block findNet eco_port_clk_$index] ne "NULL"} { incr index }
        set group_net [odb::dbNet_create $block eco_port_clk_$index]
        $group_net setSigType CLOCK
        foreach pin $movers { $pin connect $group_net }
        set best ""
        set best_error [expr {abs($before - $target)}]
        foreach feed $feeds {
            if {[eco_port_clock_nearest $feed $cx $cy] > $reach} continue
            # build the chain one cell at a time, from the registers upwards
            set chain {}
            set nets [list $group_net]
            for {set length 1} {$length <= $chain_max} {incr length} {
                set cell [odb::dbInst_create $block $master eco_port_clkbuf_${index}_t$length]
                $cell setLocation $cx $cy
                $cell setPlacementStatus PLACED
                if {$length == 1} {
                    [$cell findITerm Y] connect $group_net
                } else {
                    set top [lindex $chain 0]
                    [$top findITerm A] disconnect
                    set link [odb::dbNet_create $block eco_port_clk_${index}_t$length]
                    $link setSigType CLOCK
                    [$top findITerm A] connect $link
                    [$cell findITerm Y] connect $link
                    set nets [linsert $nets 0 $link]
                }
                set chain [linsert $chain 0 $cell]
                [$cell findITerm A] connect $feed
                set arrival [eco_port_clock_latest $pins]
                set slew [get_property [port_clock_sta_pin [$cell findITerm A]] slew_max]
                set setup [eco_port_clock_setup [concat $pins $movers]]
                set error [expr {abs($arrival - $target)}]
                if {[info exists ::env(QRE_ECO_PORT_CLOCK_VERBOSE)]} {
                    puts [format "port clocks:   %s from %s through %d: %.1f ps (input slew %.1f, setup %.1f)" $leaf_name [$feed getName] $length $arrival $slew $setup]
                }
                if {$slew <= $slew_limit && $setup >= $setup_floor && $error < $best_error} {
                    set best_error $error
                    set best [list $feed $length $arrival]
                }
                # a longer chain only moves farther from the target
                if {$arrival >= $target && $setup >= $setup_floor} break
            }
            # take the trial chain down again
            foreach cell $chain { odb::dbInst_destroy $cell }
            foreach net [lrange $nets 0 end-1] { odb::dbNet_destroy $net }
        }
        if {$best eq ""} {
            foreach pin $movers { $pin connect $leaf }
            odb::dbNet_destroy $group_net
            puts [format "port clocks: %s (%s) at %.1f ps, no feed nearer the target, left" $leaf_name [join $names " "] $before]
            continue
        }
        lassign $best feed length
        set upper $group_net
        for {set k 1} {$k <= $length} {incr k} {
            set cell [odb::dbInst_create $block $master eco_port_clkbuf_${index}_$k]
            $cell setLocation $cx $cy
            $cell setPlacementStatus PLACED
            [$cell findITerm Y] connect $upper
            if {$k < $length} {
                set upper [odb::dbNet_create $block eco_port_clk_${index}_$k]
                $upper setSigType CLOCK
                [$cell findITerm A] connect $upper
            } else {
                [$cell findITerm A] connect $feed
            }
        }
        puts [format "port clocks: %s (%s) from %.1f ps to %.1f ps, fed from %s through %d %s, setup at their data inputs %.1f ps" \
            $leaf_name [join $names " "] $before [eco_port_clock_latest $pins] [$feed getName] $length [$master getName] [eco_port_clock_setup [concat $pins $movers]]]
        incr index
    }
    set mean_after [port_clock_mean $registers]
    set worst 0.0
    set worst_name ""
    foreach inst $registers {
        set off [expr {[port_clock_arrival [$inst findITerm CLK]] - $mean_after}]
        if {abs($off) > abs($worst)} { set worst $off; set worst_name [$inst getName] }
    }
    puts [format "port clocks: mean now %.1f ps, farthest %+.1f ps from it (%s)" $mean_after $worst $worst_name]
}
