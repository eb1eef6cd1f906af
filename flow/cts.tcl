set block [ord::get_db_block]

# SRAM clock pins onto the register tree
# Each way takes the leaf net of the register nearest its clock pin, so that
# it is clocked with the flops around it.
# a leaf is ungated when its buffers lead back to the way's own clock port alone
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

# Where every register near the way is gated (the top), the way is fed from
# the nearest clock buffer of the ungated tree instead.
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

# Each way gets a clock buffer of its own beside its pin, fed from the net
# above that leaf, so that its large pin load leaves the leaf's slew alone and
# it is clocked about as late as the leaf's flops.
if {[info exists ::qre_sram_clocks]} {
    set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set index 0
    foreach entry $::qre_sram_clocks {
        lassign $entry name root
        set inst [$block findInst $name]
        set iterm [$inst findITerm clk]
        set box [$iterm getBBox]
        set leaf [nearest_register_net $block [$box xMin] [$box yMin] $root]
        if {$leaf ne ""} {
            set feed [ungated_parent $leaf]
        } else {
            set leaf [nearest_tree_net $block [$box xMin] [$box yMin] $root]
            set feed $leaf
        }
        set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
        set net [odb::dbNet_create $block sram_clk_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation [expr {[$box xMin] - [$buffer_master getWidth] - 500}] [$box yMin]
        $buffer setPlacementStatus PLACED
        puts "cts: $name/clk by sram_clkbuf_$index from [$feed getName] (leaf [$leaf getName], was $root)"
        incr index
    }
}

source $::env(QRE_ROOT)/flow/clock_fixes.tcl
if {[info exists ::env(QRE_BALANCE_BLOCKS)]} {
    source $::env(QRE_ROOT)/flow/cts_balance.tcl
}
if {[info exists ::env(QRE_GATE_CLOCKS)]} {
    source $::env(QRE_ROOT)/flow/cts_gates.tcl
}

# constraints against the built tree
# The port budgets count from the tree's mean arrival, so the SDC is read
# again now. The flow leaves scan_en free as the floorplan hook does.
set ::clock_tree_built 1
read_sdc $::env(QRE_BACKEND_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay max -format full_clock_expanded

# setup and hold repair after the tree
# Every scan flop's SI and every SRAM input needs hold buffers, so the
# default cap of 20% new buffers is raised.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
