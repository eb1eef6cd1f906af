source $::env(QRE_ROOT)/flow/cts_pre.tcl

# nets for the blocks' clock pins (flow/cts_balance.tcl)
# a leaf is ungated when its buffers lead back to the clock port alone
proc ungated_leaf {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $port}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

proc ungated_parent {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set above [[[$iterm getInst] findITerm A] getNet]
            if {$above ne "NULL"} { return $above }
        }
    }
    return $net
}

proc nearest_register_net {block x y port} {
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance && [ungated_leaf $net $port]} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}

proc nearest_tree_net {block x y port} {
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance && [ungated_leaf $net $port]} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}

# the designed trunk (flow/qre_top/cts_trunk.tcl), where QRE_TRUNK is 1
if {[info exists ::env(QRE_TRUNK)] && $::env(QRE_TRUNK)} {
    source $::env(QRE_ROOT)/flow/qre_top/cts_trunk.tcl
}
