# clock gates against the registers' mean arrival
# The tree builder balances each gate's own subtree but not the gates against
# one another. At the top the gated subtrees' mean arrivals ranged from 58 ps
# before to 155 ps after the registers' mean (run b02, placement parasitics),
# which made most of the port skew and of the hold buffers. The tree built
# with the blocks off it keeps them within about 60 ps. An early gate then
# gets up to three buffers in front of its clock pin. A late gate is left as
# built: feeding it from an earlier net strung long wires on the upper tree
# and made it later still.
proc gate_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc gate_sinks {net depth} {
    set sinks {}
    if {$depth > 16} { return $sinks }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[$master isSequential]} {
            lappend sinks $iterm
        } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[gate_sinks [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $sinks
}

proc gate_mean {iterms} {
    set sum 0.0
    foreach iterm $iterms { set sum [expr {$sum + [get_property [gate_pin $iterm] arrival_max_rise]}] }
    return [expr {$sum / [llength $iterms]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set gate_buffer [[ord::get_db] findMaster $::env(QRE_GATE_BUFFER)]
set tolerance $::env(QRE_GATE_TOLERANCE_PS)
set gate_index 0

foreach clock $::env(QRE_GATE_CLOCKS) {
    set registers {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        lappend registers [$inst findITerm [get_property $pin lib_pin_name]]
    }
    if {![llength $registers]} continue
    set target [gate_mean $registers]
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set sinks [gate_sinks $output 0]
        if {![llength $sinks]} continue
        set clocks [lmap each [get_property [gate_pin [$inst findITerm CLK]] clocks] { get_full_name $each }]
        if {[lsearch -exact $clocks $clock] < 0} continue
        lappend gates [list $inst $sinks]
    }
    set before {}
    foreach gate $gates { lappend before [expr {[gate_mean [lindex $gate 1]] - $target}] }
    puts "cts gates: $clock registers at [format %.1f $target] ps, [llength $gates] gates from [format %+.1f [tcl::mathfunc::min {*}$before]] to [format %+.1f [tcl::mathfunc::max {*}$before]] ps"

    foreach gate $gates {
        lassign $gate inst sinks
        set clock_iterm [$inst findITerm CLK]
        set offset [expr {[gate_mean $sinks] - $target}]
        if {abs($offset) <= $tolerance} continue

        if {$offset > 0} {
            puts "cts gates: [$inst getName] [format %+.1f $offset] ps, late, left as built"
            continue
        }
        set count [expr {min(3, int(round(-$offset / 25.0)))}]
        if {$count < 1} continue
        set net [$clock_iterm getNet]
        lassign [$inst getLocation] x y
        for {set step 0} {$step < $count} {incr step} {
            set buffer [odb::dbInst_create $block $gate_buffer qre_gate_clkbuf_$gate_index]
            set feed [odb::dbNet_create $block qre_gate_clk_$gate_index]
            $feed setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $feed
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net $feed
            incr gate_index
        }
        $clock_iterm connect $net
        puts "cts gates: [$inst getName] [format %+.1f $offset] ps, $count buffers in front"
    }

    estimate_parasitics -placement
    set after {}
    foreach gate $gates {
        set offset [expr {[gate_mean [lindex $gate 1]] - $target}]
        lappend after $offset
        if {abs($offset) > $tolerance} { puts "cts gates: [[lindex $gate 0] getName] now [format %+.1f $offset] ps" }
    }
    puts "cts gates: $clock registers now at [format %.1f [gate_mean $registers]] ps, gates from [format %+.1f [tcl::mathfunc::min {*}$after]] to [format %+.1f [tcl::mathfunc::max {*}$after]] ps"
}
