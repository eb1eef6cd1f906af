# hardened blocks' clock pins against the top's registers
# Each block's pin is fed by a buffer of its own from the ancestor net of its
# leaf (or, for a pin taken off before the tree, of the nearest ungated leaf)
# that brings the mean arrival at the block's registers (pin arrival plus the
# midpoint of the block's own tree from its Liberty view) nearest the mean
# arrival at the top's registers. The port's own net is left out: loaded by
# the blocks' wires, its edge slowed every clock pin by 100 ps (run b02).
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
puts "cts balance: their own tree [format %.1f $block_tree] ps, top registers [format %.1f $registers] ps, pins wanted at [format %.1f $target] ps"

set buffer_master [[ord::get_db] findMaster $::env(QRE_BALANCE_BUFFER)]
set fed_from {}
foreach name $::env(QRE_BALANCE_BLOCKS) {
    set iterm [[$block findInst $name] findITerm $clock]
    set pin [get_pins $name/$clock]

    # ancestor nets of the pin's leaf, up to the clock port
    # A pin taken off before the tree starts from the nearest leaf of the
    # ungated register tree.
    set ancestors {}
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set box [$iterm getBBox]
        set net [nearest_register_net $block [$box xMin] [$box yMin] $clock]
        if {$net eq ""} { set net [nearest_tree_net $block [$box xMin] [$box yMin] $clock] }
        if {$net eq ""} { error "cts balance: no ungated leaf near $name" }
    }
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
    lappend fed_from $best
}
puts "cts balance: blocks' pins now [format %.1f [mean_arrival $block_pins]] ps, top registers [format %.1f [mean_arrival $register_pins]] ps"

# the top's own tree behind the blocks
# Even from the first net after the port, the blocks' pins come too late for
# their registers to meet the top's by 100 ps or so (run b02). The rest of
# that net's loads are then moved behind a chain of buffers, one buffer at a
# time, until the top's registers meet the blocks' registers.
set root [lindex $fed_from 0]
set blocks_at [expr {[mean_arrival $block_pins] + $block_tree}]
if {[llength [lsort -unique $fed_from]] == 1 && $blocks_at - [mean_arrival $register_pins] > 15.0} {
    set feeds {}
    foreach name $::env(QRE_BALANCE_BLOCKS) { lappend feeds qre_${name}_clkbuf }
    set driver [lindex [lmap iterm [$root getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    lassign [[$driver getInst] getLocation] x y
    set net $root
    for {set step 0} {$step < 8} {incr step} {
        set registers_at [mean_arrival $register_pins]
        if {$blocks_at - $registers_at <= 15.0} break
        set buffer [odb::dbInst_create $block $buffer_master qre_root_delay_$step]
        set delayed [odb::dbNet_create $block qre_root_delay_net_$step]
        $delayed setSigType CLOCK
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [lsearch -exact $feeds [[$iterm getInst] getName]] >= 0} continue
            $iterm connect $delayed
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend feeds [$buffer getName]
        set net $delayed
        estimate_parasitics -placement
        puts "cts balance: root delay [expr {$step + 1}], top registers at [format %.1f [mean_arrival $register_pins]] ps, blocks' registers at [format %.1f [expr {[mean_arrival $block_pins] + $block_tree}]] ps"
    }
}
