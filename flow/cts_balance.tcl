# register tree against the hardened blocks' own trees
# The tree builder delays the register tree by a chain of delay buffers so
# that it matches the blocks' insertion delay, but it counts the register
# tree itself far too short, so the top's registers end up about 300 ps after
# the blocks' registers. Buffers are taken off that chain until the mean
# arrival at the top's registers equals the mean arrival at the blocks' clock
# pins plus the midpoint of the blocks' own tree (their Liberty view).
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
set target [expr {[mean_arrival $block_pins] + $block_tree}]
set registers [mean_arrival $register_pins]
puts "cts balance: blocks' pins [format %.1f [mean_arrival $block_pins]] ps, their own tree [format %.1f $block_tree] ps, top registers [format %.1f $registers] ps"

# the chain of delay buffers above the register tree's root buffer
set chain {}
set root [$block findInst clkbuf_regs_0_$clock]
set net [[$root findITerm A] getNet]
while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]] || [llength [$net getITerms]] != 2} break
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
}
puts "cts balance: [llength $chain] delay buffers above clkbuf_regs_0_$clock"

# one buffer at a time, measured again after each
set removed 0
while {[llength $chain] > 0 && $registers - $target > 10.0} {
    set buffer [lindex $chain 0]
    set chain [lrange $chain 1 end]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} { $iterm connect $input }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    set registers [mean_arrival $register_pins]
    incr removed
}
puts "cts balance: $removed taken off, top registers now [format %.1f $registers] ps against [format %.1f $target] ps"
