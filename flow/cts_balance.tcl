# hardened blocks' clock pins against the top's registers
# The tree builder's delay chains for the blocks' insertion delay count the
# register tree far too short: they put the top's registers about 180 ps after
# the blocks' registers, with a chain in front of every gated branch. With
# -no_insertion_delay the blocks' pins are leaves of the one tree, and each is
# then fed early instead, by a buffer of its own from the ancestor net of its
# leaf that brings the mean arrival at the blocks' registers (pin arrival
# plus the midpoint of the block's own tree from its Liberty view) nearest
# the mean arrival at the top's registers. The port's own net is left out:
# loaded by the blocks' wires, its edge slowed every clock pin by 100 ps.
proc liberty_tree_midpoint {lib} {
    set text [read [set channel [open $lib]]]
    close $channel
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern "timing_type : $type;\\s*cell_rise\\(scalar\\)\[^\"\]*\"(\[0-9.\]+)\""
        if {![regexp $pattern $text all value]} { error "cts balance: no $type in $lib" }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set clock $::env(QRE_BALANCE_CLOCK)
set block_pins [get_pins -quiet [lmap name $::env(QRE_BALANCE_BLOCKS) {string cat $name / $clock}]]
set register_pins {}
foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend register_pins $pin
}
set block_tree [liberty_tree_midpoint $::env(QRE_BALANCE_LIB)]
set registers [mean_arrival $register_pins]
set target [expr {$registers - $block_tree}]
puts "cts balance: blocks' pins [format %.1f [mean_arrival $block_pins]] ps, their own tree [format %.1f $block_tree] ps, top registers [format %.1f $registers] ps, pins wanted at [format %.1f $target] ps"

set buffer_master [[ord::get_db] findMaster $::env(QRE_BALANCE_BUFFER)]
foreach name $::env(QRE_BALANCE_BLOCKS) {
    set iterm [[$block findInst $name] findITerm $clock]
    set pin [get_pins $name/$clock]

    # ancestor nets of the pin's leaf, up to the clock port
    set ancestors {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ancestors [linsert $ancestors 0 $net]
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        if {[llength [$net getBTerms]] > 0} break
    }

    set buffer [odb::dbInst_create $block $buffer_master qre_${name}_clkbuf]
    set feed [odb::dbNet_create $block qre_${name}_clk]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
    $iterm connect $feed
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED

    set best ""
    set best_error 1e9
    foreach net $ancestors {
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set arrival [get_property $pin arrival_max_rise]
        set error [expr {abs($arrival - $target)}]
        puts "cts balance: $name from [$net getName] at [format %.1f $arrival] ps"
        if {$error < $best_error} {
            set best_error $error
            set best $net
        }
    }
    [$buffer findITerm A] connect $best

    # leaf buffers left without a load
    set net [lindex $ancestors end]
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set above [[$driver findITerm A] getNet]
        puts "cts balance: [$driver getName] left without a load, removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
    estimate_parasitics -placement
    puts "cts balance: $name fed from [$best getName], pin at [format %.1f [get_property $pin arrival_max_rise]] ps"
}
puts "cts balance: blocks' pins now [format %.1f [mean_arrival $block_pins]] ps, top registers [format %.1f [mean_arrival $register_pins]] ps"
