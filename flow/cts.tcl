source $::env(QRE_ROOT)/flow/lib.tcl
set block [ord::get_db_block]

# SRAM clock pins
# Each SRAM's clock pin gets a buffer of its own at the pin, fed from the
# free tree net that brings it closest to QRE_SRAM_CLOCK_LEAD ps before the
# mean arrival of the registers that take its read data. The SRAM's input
# hold wants it early, and the read path can spare the time. The candidates
# are the nets above the first read register's clock, up through buffers and
# clock gates; a gate's own output is never one, since the SRAM is not gated.
proc read_register_clocks {iterm depth} {
    set clocks {}
    set net [$iterm getNet]
    if {$net eq "NULL"} { return $clocks }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL"} { lappend clocks $clock }
        } elseif {$depth > 0 && [regexp {^(BUF|INV)} [$master getName]]} {
            lappend clocks {*}[read_register_clocks [$inst findITerm Y] [expr {$depth - 1}]]
        }
    }
    return $clocks
}

proc iterm_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_pins [string map {"\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"} $name]]
}

proc iterm_arrival {iterm} {
    return [get_property [iterm_pin $iterm] arrival_max_rise]
}

# free nets above a register's clock pin, nearest first: those above the
# last clock gate on the way up to the port
proc free_nets_above {clock} {
    set chain {}
    set net [$clock getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        lappend chain $net
        if {[llength [$net getBTerms]]} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set name [[$driver getMaster] getName]
        if {[string match ICG* $name]} {
            lappend chain gate
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $name]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    set last [lindex [lsearch -exact -all $chain gate] end]
    if {$last eq ""} { return $chain }
    return [lrange $chain [expr {$last + 1}] end]
}

if {[info exists ::qre_sram_clocks]} {
    set buffer_master [[ord::get_db] findMaster $::env(QRE_SRAM_CLOCK_BUFFER)]
    set lead $::env(QRE_SRAM_CLOCK_LEAD)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set index 0
    foreach entry $::qre_sram_clocks {
        lassign $entry name root
        set inst [$block findInst $name]
        set iterm [$inst findITerm clk]
        set readers {}
        foreach pin [$inst getITerms] {
            if {[string match rd_out* [[$pin getMTerm] getName]]} {
                lappend readers {*}[read_register_clocks $pin 2]
            }
        }
        # in the order of their instances' names: the database handles
        # sort by their memory addresses, which differ from run to run
        set by_name {}
        foreach clock $readers { dict set by_name [[$clock getInst] getName] $clock }
        set readers [lmap reader [lsort [dict keys $by_name]] { dict get $by_name $reader }]
        if {![llength $readers]} { error "cts: $name has no read register" }
        set sum 0.0
        foreach clock $readers { set sum [expr {$sum + [iterm_arrival $clock]}] }
        set target [expr {$sum / [llength $readers] - $lead}]

        set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
        set net [odb::dbNet_create $block sram_clk_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        set box [$iterm getBBox]
        set macro [$inst getBBox]
        set x [expr {[$box xMin] < ([$macro xMin] + [$macro xMax]) / 2 ? [$box xMin] - [$buffer_master getWidth] : [$box xMax]}]
        $buffer setLocation $x [expr {[$macro yMax] + [um_to_dbu $::env(QRE_SRAM_CLOCK_MOUTH)]}]
        $buffer setPlacementStatus PLACED

        # nearest candidate first; a higher one only while this one is late
        set chosen ""
        foreach feed [free_nets_above [lindex $readers 0]] {
            [$buffer findITerm A] connect $feed
            estimate_parasitics -placement
            set arrival [iterm_arrival $iterm]
            set chosen $feed
            if {$arrival <= $target + 10.0} break
            [$buffer findITerm A] disconnect
        }
        if {$chosen eq ""} { error "cts: no free clock net above the read registers of $name" }
        if {[[$buffer findITerm A] getNet] eq "NULL"} { [$buffer findITerm A] connect $chosen }
        estimate_parasitics -placement
        puts [format "cts: %s/clk by sram_clkbuf_%d from %s at %.1f ps, read registers at %.1f ps (%d), target %.1f ps" \
            $name $index [$chosen getName] [iterm_arrival $iterm] [expr {$target + $lead}] [llength $readers] $target]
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
# port registers off their mean arrival get a clock buffer of their own
if {[info exists ::env(QRE_PORT_CLOCK)]} {
    source $::env(QRE_ROOT)/flow/port_clocks.tcl
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    port_clock_balance $block $::env(QRE_PORT_CLOCK) "estimate_parasitics -placement"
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
# scan chains leaf by leaf, before hold repair
if {[info exists ::env(QRE_RESTITCH)] && $::env(QRE_RESTITCH)} {
    source $::env(QRE_ROOT)/flow/scan_restitch.tcl
    estimate_parasitics -placement
}
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
